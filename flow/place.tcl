source flow/common.tcl
open_stage swap
read_constraints

set block [ord::get_db_block]
set problems {}

# constraints
foreach query $::unmatched {
  lappend problems "constraint matches nothing: $query"
}
# An SI pin on no net is passed over, since the chains are stitched after
# global placement. So is an endpoint that only a path exception bounds (the
# first stages of the reset synchronizers), which check_setup counts as
# unconstrained.
tee -variable report -quiet {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[regexp {^(.*)/SI$} $name -> inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] > 0 && [get_property [lindex $ends 0] slack] < 1e20} {
      puts "bounded by a path exception alone: $name"
      continue
    }
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  lappend problems "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 9]"
}

# macros
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name is not inside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % [dbu 0.048] != 0} {
    lappend problems "macro $name is off the site and M4 track grid"
  }
  set expected [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "macro $name is [$inst getOrient], not $expected"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend problems "[llength $macros] macros, not 8"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr loose
      if {$loose <= 10} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "supply $net is not connected: $message"
  }
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  exit 1
}

# regions
proc hold_in_region {name patterns box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    fail "no instance matches $patterns"
  }
  puts "$name: $members cells"
}

# The first stage of the pass-through bus is held along the north edge and
# the second along the south edge of the resync band, under their pins.
set band_right [expr {[$core xMin] + [dbu $resync_band]}]
hold_in_region pass_north $pass_first_stage \
  [list [$core xMin] [expr {[$core yMax] - [dbu $pass_stage_depth]}] $band_right [$core yMax]]
hold_in_region pass_south $pass_second_stage \
  [list [$core xMin] [$core yMin] $band_right [expr {[$core yMin] + [dbu $pass_stage_depth]}]]

# The ring node and the crossings are held in the east strip beside their
# pins, where the placer would otherwise pull them west to the units they
# configure.
set strip_left [expr {[[[lindex [find_macros fakeram7_64x256 u_msg] 0] getBBox] xMax] + [dbu $macro_halo]}]
hold_in_region east_strip $east_strip_cells [list $strip_left [$core yMin] [$core xMax] [$core yMax]]

# global placement
set_thread_count $place_threads
global_placement -timing_driven -density $place_density
set_thread_count $threads

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gplace
