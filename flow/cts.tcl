source flow/backend_settings.tcl
open_corners place {slow fast typical}
read_constraints

set block [ord::get_db_block]

# macro clock pins
# The macros' clock pins are taken off their nets while the tree is built
# and hung on the leaves of the register tree afterwards. Left on, the tree
# builder gives them a tree of their own that reaches them well before the
# registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins off the tree"

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]

# macro clock pins onto the leaves
# Each pin gets a buffer of its own beside it, fed from the net above the
# nearest leaf below the net it was on, so it is clocked at the level of the
# leaf buffers. Clock gates bound the search, so a gated macro stays on its
# own gate's branch.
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

foreach entry $macro_clocks {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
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
    fail "no leaf of [$root getName] for $pin_name"
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set outward [expr {[$inst getOrient] eq "MY" ? $macro_clock_offset : -$macro_clock_offset}]
  set location [list [micron [expr {$x + [dbu $outward]}]] [micron $y]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] -location $location \
    -buffer_name macro_clock -net_name macro_clock
  puts [format "cts: %s beside its pin, fed from %s" $pin_name [$parent getName]]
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
    if {[string match INV* $master]} {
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
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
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

save_stage cts
