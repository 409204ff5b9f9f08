# a failing codeword, then a ring reset while the next one decodes
[config]
ring = []
restore = false

[[codeword]]
lift = 32
seed = 921
kind = "stubborn"

[[codeword]]
lift = 32
seed = 922
kind = "stubborn"

[[codeword]]
lift = 32
seed = 923
kind = "clean"

[[reset]]
kind = "ring"
after = 1
