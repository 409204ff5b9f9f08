source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# constraints
# A query typed in a constraint file itself (level 1) that comes back empty
# is recorded as a constraint that matches nothing, because the timer would
# only warn and drop it.
proc read_constraints {} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::sdc_$query
    proc $query {args} [format {
      set found [::sdc_%1$s {*}$args]
      if {[info level] == 1 && [llength $found] == 0} {
        lappend ::unmatched "%1$s $args"
      }
      return $found
    } $query]
  }
  foreach file $::sdc_files {
    read_sdc $file
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::sdc_$query ::$query
  }
}

# macros by master and instance name
proc macro_index {inst group} {
  if {[regexp "${group}(\\d*)\[./\]u_mem\$" [$inst getName] -> index]} {
    return [expr {$index eq "" ? 0 : $index}]
  }
  return -1
}

proc find_macros {master group} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set index [macro_index $inst $group]
      if {$index < 0} {
        fail "macro [$inst getName] of $master does not match ${group}N/u_mem"
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# spare cells
# Spares and their tie nets carry the dont-touch mark, which keeps them out
# of every repair and resizing. The flops lose it only while a step must
# reach their pins: the scan stitch, the scan enable's buffers, the clock
# tree and hold buffers on their scan inputs.
proc spares_touchable {touchable} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} {
      $inst setDoNotTouch [expr {!$touchable}]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare*_low [$net getName]]} {
      $net setDoNotTouch [expr {!$touchable}]
    }
  }
}

proc spare_flops_free {free} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch [expr {!$free}]
    }
  }
}
