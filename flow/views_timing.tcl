source flow/common.tcl

set stage [env_or VIEW_STAGE eco]
set views [env_or VIEWS $build/views]
set corner [env_or VIEW_CORNER ss]
set mode [env_or VIEW_MODE func]
set lib_file [env_or VIEW_LIB $views/pdec_$corner.lib]

# one corner a session
# With both corners loaded the fast model would take the slow clock-to-output
# arcs, which hides hold at the top.
set corner_tag [dict get {ss _SS_ ff _FF_} $corner]
foreach lib $slow_libs {
  set lib [string map [list _SS_ $corner_tag] $lib]
  if {![file exists $lib]} {
    fail "no $corner library $lib"
  }
  read_liberty $lib
}
read_db $build/$stage.odb
read_spef $views/pdec.spef
set ::clock_tree_built [env_or VIEW_CLOCK_TREE 1]

# mean clock arrivals for the hand-off constraints
# They are measured under the block's own constraints, driving cell included,
# so that they match what the layout's sessions count the budgets from.
if {[info exists ::env(VIEW_ARRIVALS)]} {
  read_sdc $::env(VIEW_SDC)
  set out [open $::env(VIEW_ARRIVALS) w]
  puts $out "build [file normalize $build]"
  puts $out "stage $stage"
  puts $out "corner $corner"
  puts $out "mode $mode"
  foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock]
    puts "views: mean arrival of $clock at $corner in mode $mode is [format %.3f $arrival] ps"
    puts $out "$clock [format %.3f $arrival]"
  }
  close $out
  exit
}

# The port budgets follow the clock tree once it is built. These constraints
# have no driving cell, because the model would otherwise count it into every
# arc.
read_sdc [env_or VIEW_WORK $build/views.work]/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name [file rootname [file tail $lib_file]] -cell_name pdec $lib_file
