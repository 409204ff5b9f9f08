source flow/backend_settings.tcl

set stage [env_or CLOCK_STAGE metal]
set spef [env_or CLOCK_SPEF $build/$stage.spef]
set report_path [env_or CLOCK_REPORT $build/reports/clock_tree.tsv]
foreach file [list $build/$stage.odb $spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# routed layout at the corners of the clock tree stage
open_corners $stage {slow fast typical}
read_constraints
read_spef $spef
set_propagated_clock [all_clocks]
report_clock_skew

# registers on a path from or to a timed port
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set untimed_ports [concat $chain_clock $ring_chain_clock scan_en $async_inputs scan_in* scan_out*]
set timed_inputs [lmap port [all_inputs] {
  if {[matches_any $untimed_ports [get_full_name $port]]} continue
  set port
}]
set timed_outputs [lmap port [all_outputs] {
  if {[matches_any $untimed_ports [get_full_name $port]]} continue
  set port
}]
set port_registers {}
foreach inst [concat [get_fanout -from $timed_inputs -endpoints_only -only_cells] \
    [get_fanin -to $timed_outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}

# the columns of the clock tree stage's report
# A clock pin without an arrival at a corner is a failure here, because the
# check would otherwise judge the tree without it.
set block [ord::get_db_block]
set report [open $report_path.new w]
puts $report "clock\tcorner\tpin\tkind\tarrival_ps\tslew_ps\tport"
set unclocked {}
set rows 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  set kind [expr {[[[$block findInst $name] getMaster] isBlock] ? "macro" : "register"}]
  set port [dict exists $port_registers $name]
  foreach corner {slow fast typical} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      lappend unclocked "[get_full_name $pin] at $corner"
      continue
    }
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $clock $corner [get_full_name $pin] \
      $kind [expr {($early + $late) / 2}] $slew $port]
    incr rows
  }
}
close $report
foreach entry [lrange $unclocked 0 9] {
  puts "FAIL: no clock arrival at $entry"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins without an arrival"
}
file rename -force $report_path.new $report_path
puts "clock tree: $rows pins and corners of $stage with $spef in $report_path"
