source flow/common.tcl
open_stage swap

# first message macro pushed 16.2 um east, past the edge of the core
set inst [lindex [find_macros fakeram7_64x256 u_msg] 0]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + [dbu 16.2]}] [lindex $location 1]
$inst setPlacementStatus FIRM
write_db $::env(FAULT_BUILD)/swap.odb
