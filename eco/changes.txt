# edits of the next metal-only change, one a line (see flow/metal_eco.tcl); none yet
