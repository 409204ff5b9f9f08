source flow/backend_settings.tcl
open_scenes final

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# parasitics
# Sign-off's extraction is read once a whole sign-off run has made one from
# this layout. An older one, or none, leaves the stage to extract for itself.
set parasitics [env_or ECO_PARASITICS build/signoff/pdec/parasitics]
set signoff_spef [dict create slow $parasitics/SS.spef fast $parasitics/FF.spef]
set from_signoff 1
dict for {corner path} $signoff_spef {
  if {![file exists $path] || [file mtime $path] < [file mtime $build/final.def]} {
    set from_signoff 0
  }
}
if {$from_signoff} {
  puts "eco: parasitics of sign-off from $parasitics"
  dict for {corner path} $signoff_spef {
    foreach mode [dict keys $modes] {
      read_spef -corner ${mode}_$corner $path
    }
  }
} else {
  puts "eco: no sign-off parasitics of this layout in $parasitics, extracting"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_before.spef
  read_spef $build/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/eco_before_hold_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/eco_before_setup_ends.rpt

# pins of every net, with the master and place of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set before [net_pins]
set places [cell_places]

# repair
# Cells stay where they are, so only the nets of new and resized cells need
# new wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
      [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# new wires for changed nets
set after [net_pins]
set changed 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: [llength $locked] cells kept in place, $changed nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $threads

# fill
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt

# outputs, before extraction
save_stage eco
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $build/eco.v

# timing after the round
file delete $reports/eco_scenes.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
foreach mode [dict keys $modes] {
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 1 -format end \
        >> $reports/eco_scenes.rpt
    }
  }
}
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/eco_setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/eco_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
