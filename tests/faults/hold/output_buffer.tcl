source flow/common.tcl
read_libraries
read_db $::env(HOLD_DB)

# the buffer before an output port named as a hold buffer, so that its worst
# hold path ends at a port, which has no class
set block [ord::get_db_block]
set port [$block findBTerm pt_out_valid]
set driver NULL
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
  fail "pt_out_valid is not driven by a buffer"
}
if {[$block findInst hold0] ne "NULL"} {
  fail "hold0 exists already"
}
puts "[$driver getName] renamed hold0"
$driver rename hold0
write_db $::env(FAULT_BUILD)/eco.odb
