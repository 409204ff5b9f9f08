source flow/common.tcl
open_stage swap

# the VDD pin of one flop taken off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(FAULT_BUILD)/swap.odb
