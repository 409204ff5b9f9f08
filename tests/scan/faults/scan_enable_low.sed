# the first scan flop of the netlist loads D instead of SI while the chains shift
/^ SDFHx/,/;$/ {
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
