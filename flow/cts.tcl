source flow/backend_settings.tcl
open_corners place {slow fast typical}
read_constraints

set block [ord::get_db_block]

# macro clock pins
# Left on, the tree builder gives the macros a tree of their own, which it
# does not balance against the registers. A macro's own clock gate, one that
# drives nothing but that macro's pin, is taken off the tree instead and
# placed beside the pin afterwards on a branch of its own. Any other macro
# pin comes off its net and gets a buffer of its own.
proc macro_gate {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      return NULL
    }
  }
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
    return NULL
  }
  return $driver
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate [macro_gate $net]
    if {$gate ne "NULL"} {
      set clock_pin [$gate findITerm CLK]
      lappend macro_gates [list $gate $iterm [$clock_pin getNet]]
      $clock_pin disconnect
    } else {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_gates] macro clock gates and [llength $macro_clocks] macro clock pins off the tree"

# tree
spare_flops_free 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]

# macro clocks
# A macro pin without a gate of its own gets a buffer beside it, fed from
# the net it was on, which is the root of a gated branch for the reference
# RAM. It is then clocked ahead of the branch's registers, as the macros on
# branches of their own are below.
proc leaf_drivers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lappend pending [$output getNet]
        foreach load [[$output getNet] getITerms] {
          if {[regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

proc nearest_leaf {root iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach leaf [leaf_drivers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $best
}

proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set inst [$iterm getInst]
  set outward [expr {[$inst getOrient] eq "MY" ? $::macro_clock_offset : -$::macro_clock_offset}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 + [dbu $outward]}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set parent $root
  $iterm connect $parent
  lassign [beside_pin $iterm] x y
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [micron $x] [micron $y]] -buffer_name macro_clock -net_name macro_clock
  puts [format "cts: %s beside its pin, fed from %s" $pin_name [$parent getName]]
}

# macro clock branches
# Each column of macros gets one branch buffer, fed from the net
# macro_clock_feed_depth buffers below the clock port on the way to the
# nearest leaf, that drives the gates beside the pins. The macros are then
# clocked well ahead of the registers that drive their inputs, which meets
# their 50 ps of hold without buffers. Their inputs have setup to spare, and
# their outputs have over 200 ps of access time.
proc feed_net {leaf depth} {
  set chain {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    set chain [linsert $chain 0 $net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [lindex $chain [expr {min($depth, [llength $chain] - 1)}]]
}

set columns {}
foreach entry $macro_gates {
  lassign $entry gate iterm root
  lassign [beside_pin $iterm] x y
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set column [expr {round([micron $x] / $macro_clock_column_width)}]
  dict lappend columns $column [list $gate $iterm $root $y]
}

set branch 0
dict for {column members} $columns {
  lassign [lindex $members 0] gate iterm root
  set feed [feed_net [nearest_leaf $root $iterm] $macro_clock_feed_depth]
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign $member gate iterm root y
    [$gate findITerm CLK] connect $feed
    lappend pins [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] gate_x gate_y
    incr x_sum $gate_x
    incr y_sum $y
  }
  set count [llength $members]
  set location [list [micron [expr {$x_sum / $count}]] [micron [expr {$y_sum / $count}]]]
  insert_buffer -buffer_cell $macro_clock_branch_buffer -load_pins $pins -location $location \
    -buffer_name macro_branch_$branch -net_name macro_branch_$branch
  puts [format "cts: macro branch %d at (%.1f %.1f) drives %d gates, fed from %s" $branch {*}$location \
    $count [$feed getName]]
  foreach member $members {
    lassign $member gate iterm
    puts [format "cts:   %s for %s/%s" [$gate getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  incr branch
}

# scan chains in leaf order
# Each chain is stitched again so that the flops of one leaf follow each
# other. Neighbours on one leaf see almost no skew, so only the links
# between leaves can need hold buffers. Ends and lengths stay as stitched.

# Repair may have put buffers or inverter pairs into a link.
proc chain_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [expr {$inversions % 2 == 0 ? $inst : "NULL"}]
    }
    # repair may put a clock inverter on a link that shares a functional net
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc chain_flops {last} {
  set chain [list $last]
  set inst $last
  while {[set previous [chain_source [[$inst findITerm SI] getNet]]] ne "NULL"} {
    set chain [linsert $chain 0 $previous]
    set inst $previous
  }
  return $chain
}

# buffers and inverters left without a load after the new stitch
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_window 48
set chain_list [open $build/scan_chains.txt]
set restitched 0
set released {}
while {[gets $chain_list line] >= 0} {
  lassign [split $line " "] index clock length first_name last_name
  set last [$block findInst $last_name]
  if {$last eq "NULL"} {
    fail "scan chain $index: no flop $last_name"
  }
  set chain [chain_flops $last]
  if {[llength $chain] != $length || [[lindex $chain 0] getName] ne $first_name} {
    fail "scan chain $index: traced [llength $chain] flops from [[lindex $chain 0] getName], the stitch gave $length"
  }

  # Each next flop is the first of the coming chain_window flops that shares
  # the leaf of the one before, else the first of them. The window keeps
  # every link as short as the stitch by location made it.
  set leaf {}
  foreach inst $chain {
    dict set leaf $inst [[[$inst findITerm CLK] getNet] getName]
  }
  set waiting [lrange $chain 1 end-1]
  set order [list [lindex $chain 0]]
  while {[llength $waiting] > 0} {
    set current_leaf [dict get $leaf [lindex $order end]]
    set pick 0
    set window [expr {min($chain_window, [llength $waiting])}]
    for {set candidate 0} {$candidate < $window} {incr candidate} {
      if {[dict get $leaf [lindex $waiting $candidate]] eq $current_leaf} {
        set pick $candidate
        break
      }
    }
    lappend order [lindex $waiting $pick]
    set waiting [lreplace $waiting $pick $pick]
  }
  lappend order [lindex $chain end]
  set leaves [llength [lsort -unique [dict values $leaf]]]

  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set net [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    set scan_pin [$inst findITerm SI]
    set old_net [$scan_pin getNet]
    if {$old_net ne $net} {
      $scan_pin disconnect
      $scan_pin connect $net
      lappend released $old_net
      incr restitched
    }
  }
  puts "cts: scan chain $index in leaf order, $length flops on $leaves leaves"
}
close $chain_list
foreach net [lsort -unique $released] {
  remove_unloaded $net
}
puts "cts: $restitched scan inputs moved"

detailed_placement
check_placement

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# The clock report lists each clock pin at every corner, with the midpoint
# of its early and late arrival as sign-off takes it, its slew, its kind and
# whether the register sits on a path from or to a timed port.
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

set report [open $reports/clock_tree.tsv w]
puts $report "clock\tcorner\tpin\tkind\tarrival_ps\tslew_ps\tport"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  set kind [expr {[[[$block findInst $name] getMaster] isBlock] ? "macro" : "register"}]
  set port [dict exists $port_registers $name]
  foreach corner {slow fast typical} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      continue
    }
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $clock $corner [get_full_name $pin] \
      $kind [expr {($early + $late) / 2}] $slew $port]
  }
}
close $report

spare_flops_free 0
save_stage cts
