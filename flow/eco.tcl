source flow/backend_settings.tcl
open_scenes final

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# parasitics
# Sign-off's extraction is read when it was made from this very layout: the
# sign-off target writes the checksum of the DEF that it judged beside the
# parasitics, and the stage compares it with the checksum of its own input.
# Otherwise the stage extracts for itself.
set parasitics [env_or ECO_PARASITICS build/signoff/pdec/parasitics]
set signoff_spef [dict create slow $parasitics/SS.spef fast $parasitics/FF.spef]
set layout_sum [lindex [exec sha256sum $build/final.def] 0]
set stamp $parasitics/layout.sha256
set from_signoff [expr {[file exists $stamp] &&
  [lindex [split [string trim [read [set handle [open $stamp]]]]] 0] eq $layout_sum}]
if {[info exists handle]} {
  close $handle
}
dict for {corner path} $signoff_spef {
  if {![file exists $path]} {
    set from_signoff 0
  }
}
if {$from_signoff} {
  puts "eco: parasitics of sign-off from $parasitics, made from this layout"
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

# The stage acts only on a miss: negative setup or hold slack in any scene,
# or a slew, capacitance or fanout over its limit. A layout without one
# passes through unchanged.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
  puts [format "eco: nothing misses (setup %+.1f ps, hold %+.1f ps, no limit over), the layout passes through unchanged" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
  save_stage eco
  write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $build/eco.v
  file copy -force $build/final.spef $build/eco.spef
  exit 0
}
puts [format "eco: setup %+.1f ps, hold %+.1f ps, %d limits over: repairing" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $limit_misses]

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
spare_flops_free 1
repair_hold $eco_hold_margin -skip_cell_moves
spare_flops_free 0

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
