# the first scan input in the netlist left unconnected
0,/ SI )/ s/( [^()]* SI )//
