# the first scan flop of the netlist has its SI pin left open
/^ SDFHx/,/;$/ {
  s/\.SI([^)]*)/.SI()/
  t rest
}
b
:rest
n
b rest
