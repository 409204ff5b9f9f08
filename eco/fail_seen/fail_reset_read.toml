# a failing codeword, a ring reset and a core reset, then a passing codeword
[config]
ring = []
restore = false

[[codeword]]
lift = 20
seed = 931
kind = "stubborn"

[[codeword]]
lift = 20
seed = 932
kind = "clean"

[[reset]]
kind = "ring"
after = 1

[[reset]]
kind = "core"
after = 1
