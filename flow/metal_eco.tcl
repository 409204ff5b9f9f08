source flow/backend_settings.tcl
set started [clock seconds]
set base_stage [env_or ECO_BASE eco]
set changes [env_or ECO_CHANGES eco/changes.txt]
set out [env_or ECO_BUILD [file dirname $build]/eco]
file mkdir $out
open_scenes $base_stage

set block [ord::get_db_block]
set report [open $out/metal_eco.txt w]

proc record {line} {
  puts $line
  puts $::report $line
}

proc cells {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# worst slack of each scene, in ps, over one path of each group
proc scene_slacks {} {
  set slacks {}
  dict for {mode files} $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          fail "no $side path in scene $scene"
        }
        dict set slacks $scene $side $worst
      }
    }
  }
  return $slacks
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [micron [$wire getLength]]}]
}

# changes
# One edit a line: "net NAME" makes a net, "disconnect INST PIN" takes a pin
# off its net and "connect INST PIN NET" puts it on one, where NET may also
# be INST/PIN for the net on that pin. Names are those of the DEF,
# backslashes included. Pins of registers and synthesized gates keep their
# names from one layout to the next, where repair buffers and their nets
# don't.
set edits {}
set handle [open $changes]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net { set size 2 }
    disconnect { set size 3 }
    connect { set size 4 }
    default { fail "$changes:$number: unknown edit [lindex $words 0]" }
  }
  if {[llength $words] != $size} {
    fail "$changes:$number: [lindex $words 0] takes [expr {$size - 1}] names"
  }
  lappend edits [list $number {*}$words]
}
close $handle

# timing before
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/base.spef
read_spef $out/base.spef
set before_slacks [scene_slacks]
set before_cells [cells]

# edits
# The dont-touch mark is lifted from each instance and net that an edit
# names, and put back once the edits are done.
global_route -start_incremental
set touched {}
set lifted {}
proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}
proc find_iterm {number name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "line $number: $name has no pin $pin"
  }
  lift $inst
  return $iterm
}
foreach edit $edits {
  set number [lindex $edit 0]
  switch -- [lindex $edit 1] {
    net {
      set name [lindex $edit 2]
      if {[$block findNet $name] ne "NULL"} {
        fail "line $number: net $name is there already"
      }
      odb::dbNet_create $block $name
    }
    disconnect {
      set iterm [find_iterm $number [lindex $edit 2] [lindex $edit 3]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "line $number: [lindex $edit 2]/[lindex $edit 3] is on no net"
      }
      lift $net
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    connect {
      set iterm [find_iterm $number [lindex $edit 2] [lindex $edit 3]]
      if {[$iterm getNet] ne "NULL"} {
        fail "line $number: [lindex $edit 2]/[lindex $edit 3] is on [[$iterm getNet] getName]; disconnect it first"
      }
      set target [lindex $edit 4]
      if {[regexp {^(.+)/([^/]+)$} $target -> other_inst other_pin]} {
        set other [find_iterm $number $other_inst $other_pin]
        set net [$other getNet]
      } else {
        set net [$block findNet $target]
      }
      if {$net eq "NULL"} {
        fail "line $number: no net $target"
      }
      lift $net
      dict set touched [$net getName] $net
      $iterm connect $net
    }
  }
}
foreach object $lifted {
  $object setDoNotTouch 1
}

# no instance may change
proc compare_cells {before after when} {
  set problems {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend problems "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend problems "$name changed from {$entry} to {[dict get $after $name]}"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend problems "$name added"
    }
  }
  foreach problem [lrange $problems 0 9] {
    puts "FAIL: $problem $when"
  }
  if {[llength $problems] > 0} {
    fail "[llength $problems] instances differ from the base $when"
  }
}
compare_cells $before_cells [cells] "after the edits"

# new wires for the touched nets
# A net left with one pin or none needs no wire.
set lengths {}
dict for {name net} $touched {
  dict set lengths $name [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record "metal eco: [llength $edits] edits, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $out/metal_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $out/metal_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $threads

# fill
# The rows are full already, so filling again must add nothing.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
compare_cells $before_cells [cells] "after fill"
detailed_route -check_only -output_drc $out/metal_final_drc.rpt

# outputs, before extraction
write_db $out/metal.odb
write_def $out/metal.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $out/metal.v

# timing after
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/metal.spef
read_spef $out/metal.spef
set after_slacks [scene_slacks]

record "net\twire_before_um\twire_after_um"
set total_before 0.0
set total_after 0.0
dict for {name before} $lengths {
  set net [$block findNet $name]
  set after [expr {$net eq "NULL" ? 0.0 : [wire_length $net]}]
  record [format "%s\t%.2f\t%.2f" $name $before $after]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
}
record [format "total\t%.2f\t%.2f" $total_before $total_after]
record "scene\tside\tslack_before_ps\tslack_after_ps"
dict for {scene sides} $before_slacks {
  foreach side {max min} {
    set old [dict get $sides $side]
    set new [dict get $after_slacks $scene $side]
    record [format "%s\t%s\t%+.1f\t%+.1f" $scene [expr {$side eq "max" ? "setup" : "hold"}] $old $new]
  }
}
# the changed logic itself
record "scene\tside\tslack_through_changed_nets_ps"
set changed_nets [lmap name [dict keys $touched] {get_nets -quiet $name}]
set changed_nets [concat {*}$changed_nets]
dict for {mode files} $modes {
  foreach corner $corners {
    foreach side {max min} {
      set worst ""
      set paths {}
      if {[llength $changed_nets] > 0} {
        set paths [find_timing_paths -path_delay $side -scenes ${mode}_$corner -through $changed_nets \
          -group_path_count 1]
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      record [format "%s\t%s\t%s" ${mode}_$corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {$worst eq "" ? "none" : [format %+.1f $worst]}]]
    }
  }
}
record "metal eco: done in [expr {[clock seconds] - $started}] s"
close $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end
}
