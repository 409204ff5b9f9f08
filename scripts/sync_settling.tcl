# Setup slack at SS of every synchronizer stage-to-stage path, which is the
# time a new level has to settle in the first stages, on a routed layout with
# its sign-off parasitics. SETTLE_DB, SETTLE_SPEF, GRADE_SDC, SETTLE_FLOOR (ps)
# and SETTLE_OUT come from make sync-settling.
source flow/common.tcl

source scripts/timed_layout.tcl
open_timed_layout $::env(SETTLE_DB) $::env(SETTLE_SPEF) SS \
  [concat $::env(GRADE_SDC) constraints/pdec_func.sdc]

# stage registers by synchronizer, in stage order
set stages [dict create]
foreach cell [get_cells -hierarchical *_sync.stage*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*_sync)\.stage\[(\d+)\]} $name -> sync index]} {
    fail "synchronizer register $name is not named by its stage"
  }
  dict set stages $sync $index $name
}
if {[dict size $stages] == 0} {
  fail "no synchronizer registers in $::env(SETTLE_DB)"
}

set out [open $::env(SETTLE_OUT) w]
set floor $::env(SETTLE_FLOOR)
set failed 0
set pairs 0
foreach sync [lsort [dict keys $stages]] {
  set chain [dict get $stages $sync]
  set count [dict size $chain]
  for {set index 0} {$index < $count - 1} {incr index} {
    if {![dict exists $chain $index] || ![dict exists $chain [expr {$index + 1}]]} {
      fail "$sync lacks stage $index or [expr {$index + 1}]"
    }
    set slack [get_property [get_pins [dict get $chain [expr {$index + 1}]]/D] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      fail "$sync stage [expr {$index + 1}] has no timed setup check"
    }
    set verdict [expr {$slack >= $floor ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    incr pairs
    set line [format "%s %s stage %d to %d: %.1f ps to settle, floor %s ps" $verdict $sync $index [expr {$index + 1}] $slack $floor]
    puts $line
    puts $out $line
  }
}
puts $out "$pairs stage pairs, $failed below the floor"
close $out
puts "sync settling: $pairs stage pairs, $failed below the floor"
exit [expr {$failed ? 1 : 0}]
