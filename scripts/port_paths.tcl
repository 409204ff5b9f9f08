# Worst port path of each interface in mode func at one corner (setup at SS,
# hold at FF), on a routed layout with its sign-off parasitics and the
# grade's constraints. Fails on an interface with no timed path or a
# negative slack. PORTS_DB, PORTS_SPEF, PORTS_CORNER (SS or FF), GRADE_SDC
# and PORTS_OUT (a file) come from make port-paths.
source flow/common.tcl

set corner $::env(PORTS_CORNER)
set side [dict get {SS max FF min} $corner]

# one corner a session, as sign-off times it
source scripts/timed_layout.tcl
open_timed_layout $::env(PORTS_DB) $::env(PORTS_SPEF) $corner \
  [concat $::env(GRADE_SDC) constraints/pdec_func.sdc]

# the interfaces, as constraints/pdec_func.sdc gives them budgets
set interfaces {
  pt_in     from {pt_in_data[*] pt_in_valid}
  pt_out    to   {pt_out_data[*] pt_out_valid}
  llr_in    from {llr_data[*] llr_valid llr_last}
  llr_ready to   {llr_ready}
  trs_in    from {trs_data[*] trs_valid trs_first trs_last}
  trs_ready to   {trs_ready}
  seq_in    from {seq_start seq_lift[*] seq_restore}
  seq_ready to   {seq_ready}
  dec_ready from {dec_ready}
  dec_out   to   {dec_data[*] dec_valid dec_last dec_pass}
  corr_out  to   {corr_freq[*] corr_time[*] corr_valid}
  ring_in   from {ring_in_data[*] ring_in_valid ring_out_ready}
  ring_out  to   {ring_in_ready ring_out_data[*] ring_out_valid}
}

set out [open $::env(PORTS_OUT) w]
set failed 0
foreach {name direction ports} $interfaces {
  set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0 || [[lindex $ends 0] slack] > 1e-6} {
    fail "$name: no timed $side path [expr {$direction eq "from" ? "from" : "to"}] its ports"
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [[lindex [$end points] 0] pin]]
  set finish [get_full_name [$end pin]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "%s %-9s %s %s: %+.1f ps, %s to %s" $verdict $name $corner \
    [dict get {max setup min hold} $side] $slack $start $finish]
  puts $line
  puts $out $line
}
puts $out "[expr {[llength $interfaces] / 3}] interfaces at $corner, $failed with negative slack"
close $out
puts "port paths: $corner, $failed interfaces with negative slack"
exit [expr {$failed ? 1 : 0}]
