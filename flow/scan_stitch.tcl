source flow/common.tcl
open_stage gplace
spare_flops_free 1

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# clock domain of a net: the port at the root, through buffers, inverters
# and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      set next [single_input $inst]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# source of a data net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set input [single_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# scan flops by domain
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {[lsearch -exact [list $chain_clock $ring_chain_clock] $root] < 0} {
    fail "[$inst getName] is clocked from '$root', not $chain_clock or $ring_chain_clock"
  }
  dict set domains $inst $root
  lappend flops $inst
}

# first stages of synchronizers
# A chain that ends on one of these would carry a metastable value straight
# to its scan_out port.
set first_stages {}
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set source [data_source $data_net]
  if {[lindex $source 0] eq "port" && [lsearch -exact $async_inputs [lindex $source 1]] >= 0} {
    dict set first_stages $inst 1
  } elseif {[lindex $source 0] eq "flop" && [dict get $domains [lindex $source 1]] ne [dict get $domains $inst]} {
    dict set first_stages $inst 1
  }
}
puts "scan stitch: [llength $flops] flops, [dict size $first_stages] synchronizer first stages"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by location
# Chains on the core clock take equal bands of flops from north to south.
# Each runs west along the upper half of its band and back east along the
# lower half, so both ends lie near its ports on the east edge.
proc band_order {insts} {
  set placed [lmap inst $insts {list $inst {*}[centre $inst]}]
  set placed [lsort -integer -decreasing -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set lower [lsort -integer -increasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

set core_flops {}
set ring_flops {}
foreach inst $flops {
  if {[dict get $domains $inst] eq $chain_clock} {
    lappend core_flops [list $inst {*}[centre $inst]]
  } else {
    lappend ring_flops $inst
  }
}
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend chains [band_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}
lappend chains [band_order $ring_flops]

# keep synchronizer first stages off the chain ends
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {$last >= 0 && [dict exists $first_stages [lindex $chain $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      fail "a chain holds only synchronizer first stages"
    }
    set moved [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $moved]]
  }
  lappend ordered $chain
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan_out is driven by a tie, or a buffer of one, until it is stitched
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch
# SDFH has only QN, so each chain inverts at every flop.
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $ordered {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  release_port $scan_out
  $scan_out connect $net
  set clock [expr {$index < $scan_chains ? $chain_clock : $ring_chain_clock}]
  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "scan chain $index on $clock: [llength $chain] flops"
  incr index
}
close $report

spare_flops_free 0
save_stage stitch
