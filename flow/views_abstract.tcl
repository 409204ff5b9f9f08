source flow/common.tcl

set stage [env_or VIEW_STAGE eco]
set views [env_or VIEWS $build/views]
file mkdir $views

open_stage $stage

write_abstract_lef -bloat_occupied_layers $views/pdec.lef

# taps, fill and decaps stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/pdec.v

# parasitics
# The kit has one set of extraction rules, so a single SPEF serves both
# corners. A layout without wires gets the placement estimate instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/pdec.spef
} else {
  puts "views: $stage is not routed, parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $views/pdec.spef
}
