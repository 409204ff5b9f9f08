source flow/common.tcl
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# clocks and scan enable
foreach name [list $chain_clock $ring_chain_clock scan_en] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no $name net"
  }
  dict set nets $name $net
}

# east strip, where the ring clock's registers are held
set strip_left [micron [expr {[[[lindex [find_macros fakeram7_64x256 u_msg] 0] getBBox] xMax] + [dbu $macro_halo]}]]

# taken sites of each row: taps and anything else placed so far
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc find_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# first free place at or after x in the row, for a cell of this width
proc free_place {row x width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
  set spans [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
  while {1} {
    if {$x + $width > [$box xMax]} {
      return -1
    }
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $left < $x + $width} {
        set x [expr {$origin + (($right - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
}

# groups: the grid first, then those beside the units most likely to change
set groups {}
foreach y $spare_rows {
  foreach x $spare_columns {
    lappend groups [list grid $x $y]
  }
}
foreach {role x y} $spare_extra {
  lappend groups [list $role $x $y]
}

set plan [open $build/spares.tsv w]
puts $plan "group\trole\tinstance\tmaster\tx_um\ty_um\torient\tclock"
set count 0
set area 0.0
set index 0
foreach group $groups {
  lassign $group role x y
  set name [format spare%02d $index]
  set row [find_row [dbu $x] [dbu $y]]
  if {$row eq "NULL"} {
    fail "$name: no row at ($x, $y)"
  }
  set cells {}
  foreach {kind master number} $spare_mix {
    for {set copy 0} {$copy < $number} {incr copy} {
      lappend cells [list $kind$copy $master $chain_clock]
    }
  }
  if {$x >= $strip_left} {
    lappend cells [list ring_flop0 $spare_ring_flop $ring_chain_clock]
  }

  set low [odb::dbNet_create $block ${name}_low]
  set cursor [dbu $x]
  foreach cell $cells {
    lassign $cell kind master_name clock
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    set place [free_place $row $cursor [$master getWidth]]
    if {$place < 0} {
      fail "$name: the row at ($x, $y) has no room for $kind"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $place [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [[$row getBBox] yMin] [list $place [expr {$place + [$master getWidth]}]]
    set cursor [expr {$place + [$master getWidth]}]

    # tie output, clock, scan enable and inputs
    # A spare flop is clocked and scanned like every other register, so that
    # one taken into use by a change needs no new clock or chain wiring.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tie0"} {
          $iterm connect $low
        }
      } elseif {[$iterm isInputSignal]} {
        switch $pin {
          CLK { $iterm connect [dict get $nets $clock] }
          SE { $iterm connect [dict get $nets scan_en] }
          SI { }
          default { $iterm connect $low }
        }
      }
    }
    set clock_name [expr {[$master isSequential] ? $clock : "-"}]
    puts $plan [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $role [$inst getName] $master_name \
      [micron $place] [micron [[$row getBBox] yMin]] [$inst getOrient] $clock_name]
    incr count
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  incr index
}
close $plan

global_connect
spares_touchable 0
puts [format "spares: %d groups, %d cells, %.1f um2" [llength $groups] $count $area]

save_stage spares
