source flow/common.tcl

set stage [env_or VIEW_STAGE final]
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

# The port budgets follow the clock tree once it is built. These constraints
# have no driving cell, because the model would otherwise count it into every
# arc.
set ::clock_tree_built [env_or VIEW_CLOCK_TREE 1]
read_sdc [env_or VIEW_WORK $build/views.work]/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name [file rootname [file tail $lib_file]] -cell_name pdec $lib_file
