# a passing codeword, a failing one, then passing ones at other lifting sizes
[config]
ring = []
restore = false

[[codeword]]
lift = 8
seed = 901
kind = "clean"
max_iter = 4

[[codeword]]
lift = 8
seed = 902
kind = "stubborn"
max_iter = 3

[[codeword]]
lift = 12
seed = 903
kind = "clean"

[[codeword]]
lift = 12
seed = 904
kind = "noisy"
ebno_db = 2.5
max_iter = 8

[[codeword]]
lift = 32
seed = 905
kind = "clean"
