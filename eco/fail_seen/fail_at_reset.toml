# a failing codeword and a core reset, a passing codeword, then a failing one whose last word is taken in the
# cycle in which rst_n falls
[config]
ring = []
restore = false

[[codeword]]
lift = 24
seed = 941
kind = "stubborn"

[[codeword]]
lift = 24
seed = 942
kind = "clean"

[[codeword]]
lift = 24
seed = 943
kind = "stubborn"

[[reset]]
kind = "core"
after = 1

[[reset]]
kind = "core"
after = 3
race = true
