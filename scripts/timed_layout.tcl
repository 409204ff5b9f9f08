# Opens a routed layout for timing at one corner, as sign-off times it: the
# corner's libraries, the database, sign-off's parasitics of that layout and
# the constraints, with the clocks propagated through the built tree, from
# whose mean arrival the port budgets count.
proc open_timed_layout {db spef corner sdcs} {
  foreach lib $::slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file exists $lib]} {
      fail "no $corner library $lib"
    }
    read_liberty $lib
  }
  read_db $db
  if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "/"} {
    fail "$spef does not divide names by /"
  }
  read_spef $spef
  set ::clock_tree_built 1
  foreach sdc $sdcs {
    uplevel #0 [list read_sdc $sdc]
  }
  set_propagated_clock [all_clocks]
}
