# a codeword that does not converge in two iterations, then a clean one
[config]
ring = []
restore = false

[[codeword]]
lift = 8
seed = 601
kind = "stubborn"
max_iter = 2

[[codeword]]
lift = 8
seed = 602
kind = "clean"
max_iter = 2
