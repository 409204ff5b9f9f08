# a failing codeword, then a core reset while the next one loads, which is sent again after it
[config]
ring = []
restore = false

[[codeword]]
lift = 16
seed = 911
kind = "stubborn"

[[codeword]]
lift = 16
seed = 912
kind = "clean"

[[codeword]]
lift = 16
seed = 913
kind = "noisy"
ebno_db = 2.5

[[reset]]
kind = "core"
after = 1
