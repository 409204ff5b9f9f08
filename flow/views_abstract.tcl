source flow/common.tcl

set stage [env_or VIEW_STAGE eco]
set views [env_or VIEWS $build/views]
file mkdir $views

open_stage $stage

write_abstract_lef -bloat_occupied_layers $views/pdec.lef

# The top joins the supply straps on M9 from its own M9, so the obstruction
# of that layer leaves the straps open and covers only the rest of the die.
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
if {[llength $straps] == 0} {
  fail "no supply pin on M9"
}
set die [$block getDieArea]
set open_x [$die xMin]
set free {}
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap x_low y_low x_high y_high
  lappend free [list $open_x [$die yMin] $x_low [$die yMax]]
  lappend free [list $x_low [$die yMin] $x_high $y_low]
  lappend free [list $x_low $y_high $x_high [$die yMax]]
  set open_x $x_high
}
lappend free [list $open_x [$die yMin] [$die xMax] [$die yMax]]
set rects ""
foreach box $free {
  lassign $box x_low y_low x_high y_high
  if {$x_high > $x_low && $y_high > $y_low} {
    append rects [format "     RECT  %s %s %s %s ;\n" {*}[lmap value $box {format %g [micron $value]}]]
  }
}
set handle [open $views/pdec.lef]
set lef [read $handle]
close $handle
if {[regsub {(\n    LAYER M9 ;\n)     RECT [^\n]*\n} $lef "\\1$rects" lef] != 1} {
  fail "the abstract has no single M9 obstruction to open"
}
set handle [open $views/pdec.lef w]
puts -nonewline $handle $lef
close $handle

# taps, fill and decaps stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/pdec.v

# parasitics
# The kit has one set of extraction rules, so a single SPEF serves both
# corners. A layout without wires gets the placement estimate instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/pdec.spef
} else {
  puts "views: $stage is not routed, parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $views/pdec.spef
}
