source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# areas by query
# Each flop is counted at the area of the scan flop that replaces it after
# the floorplan, because the core is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set area [master_area [$db findMaster SDFH$suffix]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap_master [$db findMaster $tap_cell]
set tap_area [master_area $tap_master]
set site_width [micron [[$tap_master getSite] getWidth]]
set row_height [micron [[$tap_master getSite] getHeight]]

# core size
# The size is found by iteration, because the taps depend on the core they
# fill.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$aspect_ratio * $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int($core_width / (2.0 * $tap_distance)))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: the cells ask for a core of %.3f x %.3f um" $core_width $core_height]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps about %d" \
  $cell_area $flop_count $macro_area $taps]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]

# macros
# Origins sit on the M4 track pitch so that every macro pin lies on a track.
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set m4_pitch 0.048
set ref_macros [find_macros fakeram_256x64 u_ref]
set app_macros [find_macros fakeregfile_64x64 u_app]
set msg_macros [find_macros fakeram7_64x256 u_msg]
if {[llength $ref_macros] != 1 || [llength $app_macros] != 4 || [llength $msg_macros] != 3} {
  fail "expected 1 reference, 4 APP and 3 message macros"
}

set ref [lindex $ref_macros 0]
set ref_height [micron [[$ref getMaster] getHeight]]
set ref_bottom [snap [expr {$core_bottom + ($core_height - $ref_height) / 2}] $m4_pitch nearest]
place_block $ref $core_left $ref_bottom MY

set app_count [llength $app_macros]
set app_width [micron [[[lindex $app_macros 0] getMaster] getWidth]]
set app_height [micron [[[lindex $app_macros 0] getMaster] getHeight]]
set app_left [snap [expr {$core_left + $resync_band + ($app_band - $app_width) / 2}] $site_width nearest]
foreach inst $app_macros {
  set index [macro_index $inst u_app]
  set centre [expr {$core_top - ($index + 0.5) * $core_height / $app_count}]
  place_block $inst $app_left [snap [expr {$centre - $app_height / 2}] $m4_pitch nearest] MY
}

set msg_count [llength $msg_macros]
set msg_width [micron [[[lindex $msg_macros 0] getMaster] getWidth]]
set msg_height [micron [[[lindex $msg_macros 0] getMaster] getHeight]]
if {$msg_count * $msg_height > $core_height} {
  fail "the message macros need [expr {$msg_count * $msg_height}] um of core height"
}
set msg_left [snap [expr {$core_right - $east_strip - $msg_width}] $site_width down]
foreach inst $msg_macros {
  set index [macro_index $inst u_msg]
  set bottom [expr {$core_bottom + ($core_height - $msg_height) * ($msg_count - 1 - $index) / ($msg_count - 1)}]
  if {$index == 0} {
    set bottom [snap $bottom $m4_pitch down]
  } else {
    set bottom [snap $bottom $m4_pitch up]
  }
  place_block $inst $msg_left $bottom R0
}

# pin-side keep-outs
# Cells beside the macro pins are thinned out to leave room for the hold
# buffers of the clock-tree stage. The band starts past the row-end taps,
# which may not lie under a blockage.
set band_start [expr {$macro_halo + 4 * $site_width}]
foreach inst [concat $ref_macros $app_macros $msg_macros] {
  set box [$inst getBBox]
  set bottom [micron [$box yMin]]
  set top [micron [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[micron [$box xMax]] + $band_start}]
  } else {
    set left [expr {[micron [$box xMin]] - $band_start - $macro_pin_halo}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] \
    [dbu [expr {$left + $macro_pin_halo}]] [dbu $top]]
  $blockage setMaxDensity [expr {100.0 * $macro_pin_density}]
}

# pass-through pins
# Each bit keeps its x from the north edge to the south edge, so the bus runs
# straight down the resync band.
set pass_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^pt_in_(\w+)(?:\[(\d+)\])?$} [$bterm getName] -> field bit]} {
    lappend pass_pins [list [expr {$field eq "valid" ? 1 : 0}] [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
  }
}
set pass_pins [lsort -integer -index 1 $pass_pins]
set pass_pins [lsort -integer -index 0 $pass_pins]
set m5_pitch 0.048
set m5_offset 0.012
set pass_count [llength $pass_pins]
if {$pass_pin_start + $pass_count * $pass_pin_pitch > $resync_band} {
  fail "$pass_count pass-through pins do not fit in the resync band"
}
set x [expr {$core_left + $pass_pin_start}]
foreach entry $pass_pins {
  set name [lindex $entry 2]
  set mate [string map {pt_in_ pt_out_} $name]
  if {[$block findBTerm $mate] eq "NULL"} {
    fail "$name has no $mate"
  }
  set track [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track $die_height] -force_to_die_boundary
  place_pin -pin_name $mate -layer $pin_layer_vertical -location [list $track 0] -force_to_die_boundary
  set x [expr {$x + $pass_pin_pitch}]
}
set pass_end [expr {$x + 1.0}]

# scan pins
# Chain i runs in the i-th band of flops from the north, so its ports sit on
# the east edge at the middle of that band.
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$core_top - ($chain + 0.5) * $core_height / $scan_chains}]
  set track [expr {0.012 + round(($centre - 0.012) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_horizontal \
    -location [list $die_width [expr {$track + 2 * $m4_pitch}]] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_horizontal \
    -location [list $die_width [expr {$track - 2 * $m4_pitch}]] -force_to_die_boundary
  lappend scan_pins $track
}

# other pins by group
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

if {$pin_places ne ""} {
  set listed {}
  set handle [open $pin_places]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name layer edge x y width depth
    if {[$block findBTerm $name] eq "NULL"} {
      fail "$pin_places: $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set listed $name [list $layer $x $y $width $depth]
  }
  close $handle

  # each pin exactly as listed
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed $name]} {
      fail "$pin_places has no place for port $name"
    }
    lassign [dict get $listed $name] layer x y width depth
    set pins [$bterm getBPins]
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $pins] != 1 || [llength $boxes] != 1} {
      fail "port $name has [llength $pins] pins"
    }
    set box [lindex $boxes 0]
    set centre_x [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2}]
    set centre_y [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
    set sizes [lsort -real [list [micron [$box getDX]] [micron [$box getDY]]]]
    if {[[$box getTechLayer] getName] ne $layer || abs($centre_x - $x) > 0.0005 || abs($centre_y - $y) > 0.0005
        || abs([lindex $sizes 0] - min($width, $depth)) > 0.0005 || abs([lindex $sizes 1] - max($width, $depth)) > 0.0005} {
      fail "port $name placed at $centre_x $centre_y, listed at $x $y"
    }
  }
  puts "floorplan: [dict size $listed] pins at the places of $pin_places"
} else {
  set app_right [expr {$app_left + $app_width}]
  set lanes_left [expr {$app_right + $shift_band}]
  set ref_top [expr {$ref_bottom + $ref_height}]
  set middle [expr {[llength $scan_pins] / 2}]
  set ring_low [expr {[lindex $scan_pins $middle] + 2.0}]
  set ring_high [expr {[lindex $scan_pins [expr {$middle - 1}]] - 2.0}]
  set_io_pin_constraint -pin_names [ports_like {trs_*}] \
    -region top:[format %.3f $pass_end]-[format %.3f [expr {$app_right + 1.0}]]
  set_io_pin_constraint -pin_names [ports_like {llr_*}] \
    -region top:[format %.3f $lanes_left]-[format %.3f $msg_left]
  set_io_pin_constraint -pin_names [ports_like {seq_* clk rst_n}] \
    -region left:[format %.3f [expr {$ref_top + 2.0}]]-[format %.3f [expr {$die_height - $pin_corner_keepout}]]
  set_io_pin_constraint -pin_names [ports_like {dec_* corr_*}] \
    -region left:[format %.3f $pin_corner_keepout]-[format %.3f [expr {$ref_bottom - 2.0}]]
  set ring_pins [concat [ports_like {ring_* scan_en}] [list scan_in\[$scan_chains\] scan_out\[$scan_chains\]]]
  set_io_pin_constraint -pin_names $ring_pins \
    -region right:[format %.3f $ring_low]-[format %.3f $ring_high]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
