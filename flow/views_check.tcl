set views $::env(VIEWS)
set work $::env(VIEW_CHECK_WORK)
set platform_dir $::env(PLATFORM_DIR)
set part $::env(VIEW_CHECK_PART)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set label [string trim "$part $mode $corner"]
set_thread_count 4

set passed 0
set failed 0
proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "PASS $::label: $message"
  } else {
    incr ::failed
    puts "FAIL $::label: $message"
  }
}

proc finish {} {
  puts "$::label: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc need {path} {
  if {![file exists $path]} {
    verdict 0 "no file $path"
    finish
  }
  return $path
}

proc read_kit_liberty {} {
  foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty [need $lib]
  }
}

# constraints
# Every query typed in the file must find something, so that a name that
# is in neither the views nor the kit fails instead of being dropped with a
# warning. Ports held by case analysis are noted, because they are not timed.
proc read_constraints {file} {
  set ::unmatched {}
  set ::held {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::check_$query
    proc $query {args} [format {
      set found [::check_%1$s {*}$args]
      if {[info level] == 1 && [llength $found] == 0} {
        lappend ::unmatched "%1$s $args"
      }
      return $found
    } $query]
  }
  rename set_case_analysis ::check_set_case_analysis
  proc set_case_analysis {value objects} {
    foreach object $objects {
      lappend ::held [get_full_name $object]
    }
    ::check_set_case_analysis $value $objects
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::check_$query ::$query
  }
  rename set_case_analysis {}
  rename ::check_set_case_analysis ::set_case_analysis
  verdict [expr {!$status}] "[file tail $file] reads without error[expr {$status ? ": $message" : ""}]"
  verdict [expr {![llength $::unmatched]}] "every query of [file tail $file] finds something[expr {[llength $::unmatched] ? ": [join $::unmatched {, }]" : ""}]"
  if {$status} {
    finish
  }
}

# worst slack of the port paths
# A port with no late check, other than a clock or a port held by case
# analysis, is unconstrained. Hold has no check on the asynchronous resets and,
# in mode func, on the scan ports, so only its worst slack is judged.
proc time_ports {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set setup {}
  set hold {}
  set open {}
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $::held} {
      continue
    }
    incr count
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {$late eq "INF"} {
      lappend open $name
    } else {
      lappend setup [list $late $name]
    }
    if {$early ne "INF"} {
      lappend hold [list $early $name]
    }
  }
  verdict [expr {![llength $open]}] "[expr {$count - [llength $open]}] of $count ports constrained[expr {[llength $open] ? ", unconstrained: [lrange $open 0 9]" : ""}]"
  foreach {side slacks} [list setup $setup hold $hold] {
    if {![llength $slacks]} {
      verdict 0 "no port path has a $side check"
      continue
    }
    lassign [lindex [lsort -real -index 0 $slacks] 0] worst port
    verdict [expr {$worst >= 0}] "worst $side slack of the port paths [format %.2f $worst] ps at $port"
  }
  report_checks -path_delay min_max -from [all_inputs] -format end
  report_checks -path_delay min_max -to [all_outputs] -format end
}

# {port {setup hold}} of every port, INF where a side has no check
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc write_slacks {slacks file} {
  set handle [open $file w]
  dict for {port pair} $slacks {
    puts $handle "$port [join $pair]"
  }
  close $handle
}

proc read_slacks {file} {
  set slacks {}
  set handle [open [need $file]]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 3} {
      verdict 0 "[file tail $file] has a line that is no port and two slacks: $line"
      finish
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  return $slacks
}

# largest gap between two sets of port slacks, side by side
proc compare_slacks {reference other what limit} {
  foreach side {setup hold} index {0 1} {
    set worst 0.0
    set where ""
    set lopsided {}
    set compared 0
    dict for {port pair} $reference {
      if {![dict exists $other $port]} {
        lappend lopsided $port
        continue
      }
      set first [lindex $pair $index]
      set second [lindex [dict get $other $port] $index]
      if {$first eq "INF" && $second eq "INF"} {
        continue
      }
      if {$first eq "INF" || $second eq "INF"} {
        lappend lopsided $port
        continue
      }
      incr compared
      set gap [expr {abs($second - $first)}]
      if {$gap > $worst} {
        set worst $gap
        set where $port
      }
    }
    set found [expr {$where eq "" ? "" : " at $where"}]
    verdict [expr {$compared > 0 && ![llength $lopsided] && $worst <= $limit}] \
      "$side slack of $compared ports from $what within $limit ps of the block's own constraints, largest gap [format %.2f $worst] ps$found[expr {[llength $lopsided] ? ", a check on one side only at [lrange $lopsided 0 9]" : ""}]"
  }
}

switch $part {
  place {
    # a top of one instance, placed in a die with a margin around it
    read_lef [need $platform_dir/lef/asap7_tech_1x_201209.lef]
    read_lef [need $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
    read_lef [need $views/pdec.lef]
    read_verilog [need $work/pdec_top.v]
    link_design pdec_top

    set block [[ord::get_db_block] findInst u_pdec]
    set master [$block getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    set margin 21.6
    set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set core [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
    set status [catch {place_inst -name u_pdec -location [list $margin $margin] -orientation R0 -status FIRM} message]
    verdict [expr {!$status}] "pdec placed at ($margin, $margin) in a die of [format %.3f [lindex $die 2]] x [format %.3f [lindex $die 3]] um[expr {$status ? ": $message" : ""}]"

    set box [$block getBBox]
    set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 &&
                      [$box xMax] <= round([lindex $die 2] * $micron) && [$box yMax] <= round([lindex $die 3] * $micron)}]
    verdict [expr {[$block isPlaced] && $inside}] "pdec is [$block getPlacementStatus] within the die, [format %.3f $width] x [format %.3f $height] um"

    # every signal pin of the abstract reaches a port of the top
    set loose {}
    set signals 0
    foreach term [$block getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      if {[$term getNet] eq "NULL"} {
        lappend loose [[$term getMTerm] getName]
      }
    }
    verdict [expr {$signals > 0 && ![llength $loose]}] "[expr {$signals - [llength $loose]}] of $signals signal pins connected[expr {[llength $loose] ? ", open: [lrange $loose 0 9]" : ""}]"
    set ports [llength [[ord::get_db_block] getBTerms]]
    verdict [expr {$ports == $signals}] "the top has $ports ports for $signals pins"

    set status [catch {check_placement -verbose} message]
    verdict [expr {!$status}] "check_placement finds no fault[expr {$status ? ": $message" : ""}]"

    # wires from the die edge to every pin
    # The abstract's obstructions cover its pins too, so this shows that the
    # router still reaches each of them from outside the outline.
    source [need $platform_dir/openRoad/make_tracks.tcl]
    place_pins -hor_layers M4 -ver_layers M5
    set_routing_layers -signal M2-M7
    set status [catch {
      global_route
      detailed_route -output_drc $work/route_drc.rpt
    } message]
    verdict [expr {!$status}] "the top's nets route without error[expr {$status ? ": $message" : ""}]"
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    set violations -1
    if {[file exists $work/route_drc.rpt]} {
      set handle [open $work/route_drc.rpt]
      set report [read $handle]
      close $handle
      set violations [expr {[string trim $report] eq "" ? 0 : max(1, [regexp -all -nocase -line {^\s*violation type} $report])}]
    }
    verdict [expr {![llength $unrouted] && $violations == 0}] "[expr {$signals - [llength $unrouted]}] of $signals nets routed to the pins with $violations violations[expr {[llength $unrouted] ? ", unrouted: [lrange $unrouted 0 9]" : ""}]"
  }
  model {
    read_kit_liberty
    set model [expr {$mode eq "func" ? "pdec_$corner.lib" : "pdec_${mode}_$corner.lib"}]
    read_liberty [need $views/$model]
    read_verilog [need $work/pdec_top.v]
    link_design pdec_top

    set pins [lsort [lmap pin [get_pins u_pdec/*] {string range [get_full_name $pin] 7 end}]]
    set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
    set open [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    verdict [expr {$pins eq $ports}] "$model gives u_pdec [llength $pins] pins for the [llength $ports] ports of the top[expr {[llength $open] ? ", none for [lrange $open 0 9]" : ""}]"

    read_constraints [need $views/pdec_${mode}_$corner.sdc]
    # as the top will have it after its own clock tree
    set_propagated_clock [all_clocks]
    time_ports

    # The file's own derate also applies to the model's arcs, as a top's would.
    # Taken off them, the change shows what the arcs leave to the top.
    set clocks {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
      }
    }
    set derated [port_slacks]
    set cell [get_lib_cells */pdec]
    set_timing_derate -early 1.0 -cell_delay $cell
    set_timing_derate -late 1.0 -cell_delay $cell
    set bare [port_slacks]
    foreach direction {input output} {
      foreach side {setup hold} index {0 1} {
        set worst {INF INF}
        set largest 0.0
        set where ""
        foreach port [all_${direction}s] {
          set name [get_full_name $port]
          set first [lindex [dict get $derated $name] $index]
          set second [lindex [dict get $bare $name] $index]
          if {$name in $clocks || $name in $::held || $first eq "INF" || $second eq "INF"} {
            continue
          }
          if {[lindex $worst 0] eq "INF" || $first < [lindex $worst 0]} {
            lset worst 0 $first
          }
          if {[lindex $worst 1] eq "INF" || $second < [lindex $worst 1]} {
            lset worst 1 $second
          }
          if {abs($second - $first) > abs($largest)} {
            set largest [expr {$second - $first}]
            set where $name
          }
        }
        if {[lindex $worst 0] eq "INF"} {
          verdict 0 "no $direction has a $side check to time with and without the derate on the model's arcs"
          continue
        }
        puts "INFO $label: worst $direction $side slack [format %.2f [lindex $worst 0]] ps with the derate on the model's arcs,\
          [format %.2f [lindex $worst 1]] ps without,\
          [expr {$where eq "" ? "no port moves" : "the largest move [format %+.2f $largest] ps at $where"}]"
      }
    }
  }
  netlist {
    read_kit_liberty
    read_verilog [need $views/pdec.v]
    link_design pdec
    read_spef [need $views/pdec.spef]

    # A driver without parasitics is a fault unless its net has no load.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      verdict 0 "report_parasitic_annotation not understood: [string range $annotation 0 200]"
      finish
    }
    set listed 0
    set loaded {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        verdict 0 "report_parasitic_annotation lists $name, which is no pin"
        continue
      }
      incr listed
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$loads} {
        lappend loaded $name
      }
    }
    verdict [expr {$listed == $count + $partial}] "report_parasitic_annotation lists $listed drivers of the $count + $partial it counts"
    set driven [expr {[llength $loaded] ? "[llength $loaded] of them with a load: [lrange $loaded 0 9]" : "none of them drives a load"}]
    verdict [expr {![llength $loaded] && !$partial}] "$count drivers lack parasitics from pdec.spef and $partial have them in part, $driven"

    read_constraints [need $views/pdec_${mode}_$corner.sdc]
    set_propagated_clock [all_clocks]
    time_ports
    write_slacks [port_slacks] $work/handoff_${mode}_$corner.slacks

    foreach side {max min} name {setup hold} {
      with_output_to_variable text {report_worst_slack -$side -digits 2}
      if {![regexp "worst slack $side (\\S+)" $text -> worst] || ($worst ne "INF" && ![string is double $worst])} {
        verdict 0 "report_worst_slack -$side not understood: [string trim $text]"
        continue
      }
      verdict [expr {$worst ne "INF" && $worst >= 0}] "worst $name slack of the whole block $worst ps"
    }
  }
  own {
    # the netlist and parasitics under the block's own constraints, whose
    # port slacks the hand-off file must give
    read_lef [need $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
      read_lef [need $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
      read_lef [need $platform_dir/lef/$macro.lef]
    }
    read_kit_liberty
    read_verilog [need $views/pdec.v]
    link_design pdec
    read_spef [need $views/pdec.spef]
    set ::clock_tree_built 1
    set status [catch {
      read_sdc [need $::env(VIEW_CHECK_GRADE)]
      read_sdc [need $::env(VIEW_CHECK_CONSTRAINTS)/pdec_$mode.sdc]
    } message]
    verdict [expr {!$status}] "the block's own pdec_$mode.sdc reads without error[expr {$status ? ": $message" : ""}]"
    if {$status} {
      finish
    }
    set_propagated_clock [all_clocks]
    set own [port_slacks]
    write_slacks $own $work/own_${mode}_$corner.slacks
    compare_slacks $own [read_slacks $work/handoff_${mode}_$corner.slacks] pdec_${mode}_$corner.sdc 1.0
  }
  default {
    verdict 0 "no part named $part"
  }
}

finish
