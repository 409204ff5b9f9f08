source flow/backend_settings.tcl

set database [env_or HOLD_DB $build/eco.odb]
set spef [env_or HOLD_SPEF ""]
set logs [env_or HOLD_LOGS [file dirname $database]/logs]
set reports $build/reports
file mkdir $reports
set table_file $reports/hold_classes.txt
set paths_file $reports/hold_paths.rpt
file delete $table_file $paths_file

foreach path [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# hold buffers that the stages report
set logged {}
foreach stage {post_cts route eco} {
  set path $logs/$stage.log
  if {![file exists $path]} {
    fail "no log $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  dict set logged $stage 0
  foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
    dict incr logged $stage $count
  }
}
set logged_total [tcl::mathop::+ {*}[dict values $logged]]

# layout
foreach lib [corner_libs fast] {
  read_liberty $lib
}
read_db $database

# hold buffers
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    fail "$name is a [[$inst getMaster] getName], not a buffer or delay cell"
  }
  lappend buffers $name
}
if {[llength $buffers] == 0 && $logged_total > 0} {
  fail "no hold buffers in $database, though the logs in $logs report $logged_total"
}
set buffers [lsort -dictionary $buffers]

# both modes at the fast corner, where hold is tightest
dict for {mode files} $modes {
  set_mode $mode
}
set scenes {}
dict for {mode files} $modes {
  define_scene ${mode}_fast -mode $mode -liberty [corner_libs fast]
  lappend scenes ${mode}_fast
  dict set scene_modes ${mode}_fast $mode
}

# parasitics
# They are read ahead of the constraints, so that the reference register of
# the port budgets is picked on the arrivals of this layout.
if {$spef eq ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build/hold_classes.spef
  write_spef $spef
}
foreach scene $scenes {
  read_spef -corner $scene $spef
}

# constraints, with the tree built
set ::clock_tree_built 1
dict for {mode files} $modes {
  foreach file $files {
    read_sdc -mode $mode $file
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex [dict keys $modes] 0]
report_worst_slack -min

# clock arrivals at the registers and the macros
# The port budgets count from the mean of the registers, midway between early
# and late as the sign-off helper takes it.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {$master in $macro_masters ? "macro" : "register"}]
    dict lappend times "$kind early" [get_property $pin arrival_min_rise]
    dict lappend times "$kind late" [get_property $pin arrival_max_rise]
  }
  dict set arrivals $name [list [mean_clock_arrival $name [lindex $scenes 0]] $times]
}

# chains
# A chain is a run of hold buffers that drive each other. It is named by
# its first buffer.
proc chain_head {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^hold\d+$} [$driver getName]]} {
      return [$inst getName]
    }
    set inst $driver
  }
}

# clock leaf of a clock pin: the cell that drives its net
proc leaf_of {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_full_name [get_property $other instance]]
    }
  }
  return ""
}

# clock gates on a clock path, from the clock port down
proc path_gates {pins} {
  set gates {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[string match ICG* [get_property $inst ref_name]] && [get_full_name $inst] ni $gates} {
      set gates [linsert $gates 0 [get_full_name $inst]]
    }
  }
  return $gates
}

# Input delays count from a reference register that the constraints pick.
# The timer gives its arrival only in the path report, so it is read there
# once for every scene and clock.
set references {}
proc port_launch {buffer scene clock} {
  global references
  if {![dict exists $references $scene $clock]} {
    with_output_to_variable text {
      report_checks -through [get_pins $buffer/A] -path_delay min -scenes $scene -format full_clock_expanded
    }
    if {![regexp {\^ (\S+) \([^)]+\)\n\s+[-0-9.]+\s+([-0-9.]+) [\^v] input external delay} $text -> pin time]} {
      fail "no reference register in the path report through $buffer in $scene"
    }
    dict set references $scene $clock [list $pin $time]
  }
  return [lindex [dict get $references $scene $clock] 1]
}

set macro_kinds {fakeregfile_64x64 app fakeram7_64x256 message fakeram_256x64 reference}
set macro_pins {
  wdata_in data wd_in data
  addr_in address waddr_in address raddr_in address
  we_in enable ce_in enable wen_in enable ren_in enable
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# worst path through every buffer
# Each buffer is followed forward to the endpoint of its worst hold path
# over both modes, and takes that endpoint's class.
set records {}
foreach buffer $buffers {
  set worst {}
  set scene_slacks {}
  foreach scene $scenes {
    foreach end [find_timing_paths -through [get_pins $buffer/A] -path_delay min -scenes $scene] {
      # an unconstrained path comes back with an infinite slack
      if {[$end slack] > 1e-6} {
        continue
      }
      lappend scene_slacks [format %.2f [ps [$end slack]]]
      if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
        set worst [list $end [$end slack] $scene]
      }
    }
  }
  if {$worst eq ""} {
    fail "$buffer: no timed hold path runs through it"
  }
  lassign $worst end slack scene
  set mode [expr {[llength [lsort -unique $scene_slacks]] == 1 && [llength $scene_slacks] == [llength $scenes] ?
    "both modes" : [dict get $scene_modes $scene]}]

  # hold buffers on the path
  set points [$end points]
  set chain_delay 0.0
  set run_start ""
  foreach point [concat $points {{}}] {
    set name [expr {$point eq "" ? "" : [get_full_name [$point pin]]}]
    if {[regexp {^hold\d+/(A|Y)$} $name]} {
      if {$run_start eq ""} {
        set run_start [$point arrival]
      }
      set run_end [$point arrival]
    } elseif {$run_start ne ""} {
      set chain_delay [expr {$chain_delay + $run_end - $run_start}]
      set run_start ""
    }
  }

  # start and end
  set start_pin [[lindex $points 0] pin]
  set start [get_full_name $start_pin]
  set end_pin [$end pin]
  set endpoint [get_full_name $end_pin]
  set end_port [get_property $end_pin is_port]
  set end_cell [expr {$end_port ? "" : [get_property $end_pin instance]}]
  set end_name [expr {$end_port ? $endpoint : [get_property $end_pin name]}]
  set capture [ps [$end target_clk_arrival]]
  set start_port [get_property $start_pin is_port]
  set start_macro [expr {!$start_port && [get_property [get_property $start_pin instance] ref_name] in $macro_masters}]
  set launch_leaf ""
  set capture_leaf ""
  set launch_gates {}
  set capture_gates {}
  if {$start_port} {
    set launch [port_launch $buffer $scene [get_name [$end startpoint_clock]]]
  } else {
    set clock_pin [lindex [[$end path] pins] [llength $points]]
    set launch [get_property $clock_pin arrival_min_rise]
    set launch_leaf [leaf_of $clock_pin]
    set launch_gates [path_gates [lrange [[$end path] pins] [llength $points] end]]
  }
  set end_macro [expr {$end_cell ne "" && [get_property $end_cell ref_name] in $macro_masters}]
  if {$end_cell ne "" && !$end_macro} {
    set capture_leaf [leaf_of [get_pins -of_objects $end_cell -filter "is_register_clock"]]
    set capture_gates [path_gates [[$end target_clk_path] pins]]
  }

  # class
  set class ""
  set detail ""
  if {$end_macro} {
    set master [get_property $end_cell ref_name]
    regsub {\[\d+\]$} $end_name {} bus
    if {[dict exists $macro_kinds $master] && [dict exists $macro_pins $bus]} {
      set kind [dict get $macro_kinds $master]
      set class [expr {$kind eq "app" ? "app_macro" : "msg_ref_macro"}]
      set detail "$kind [dict get $macro_pins $bus]"
    }
  } elseif {$end_cell ne "" && !$start_macro} {
    if {$start_port && ($end_name eq "SI" || $end_name eq "SE") &&
        [regexp {^(scan_in\[\d+\]|scan_en)$} $start]} {
      set class scan_port
      set detail $end_name
    } elseif {$start_port && $end_name eq "D"} {
      set class input_port
      regsub {\[\d+\]$} $start {} detail
    } elseif {!$start_port && $end_name eq "SI"} {
      set class scan_link
      set detail [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "across leaves"}]
    } elseif {!$start_port && $end_name eq "D"} {
      set class leaf_skew
      set detail [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "across leaves"}]
    }
  }
  if {$class eq ""} {
    fail "$buffer: no class for its worst path from $start to $endpoint in $scene"
  }

  # where the two clock paths part
  if {$launch_leaf eq $capture_leaf} {
    set branch "one leaf"
  } elseif {$launch_gates eq $capture_gates} {
    set branch [expr {[llength $launch_gates] > 0 ? "one gate" : "tree"}]
  } elseif {[llength $launch_gates] > 0 && [llength $capture_gates] > 0} {
    set branch "two gates"
  } else {
    set branch "gate and tree"
  }
  set gates [join [lmap side [list $launch_gates $capture_gates] {
    expr {[llength $side] > 0 ? [join $side ,] : "tree"}
  }] " > "]

  set required [ps [$end data_required_time]]
  set arrival [ps [$end data_arrival_time]]
  lappend records [dict create buffer $buffer chain [chain_head $buffer] class $class detail $detail \
    scene $scene mode $mode start $start endpoint $endpoint slack [ps $slack] chain_delay [ps $chain_delay] \
    branch $branch gates $gates credit [expr {-[ps [$end check_crpr]]}] \
    launch $launch capture $capture hold [expr {$required - $capture}] \
    data [expr {$arrival - $launch - [ps $chain_delay]}]]
}

# classes
set class_order {app_macro msg_ref_macro input_port scan_link scan_port leaf_skew}
set class_text {
  app_macro "inputs of the APP macros"
  msg_ref_macro "inputs of the message and reference macros"
  input_port "registers behind an input port"
  scan_link "scan links, register to SI"
  scan_port "scan_in to SI and scan_en to SE"
  leaf_skew "register to register, D pins"
}
set members {}
foreach record [lsort -real -index 0 [lmap record $records {list [dict get $record slack] $record}]] {
  set record [lindex $record 1]
  dict set record without [expr {[dict get $record slack] - [dict get $record chain_delay]}]
  dict lappend members [dict get $record class] $record
}

proc field {records key} {
  return [lmap record $records {dict get $record $key}]
}

proc span {values} {
  return [format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc short_endpoints {records} {
  return [llength [lsort -unique [lmap record $records {
    if {[dict get $record without] >= 0} continue
    dict get $record endpoint
  }]]]
}

# table
set out [open $table_file w]
puts $out "hold buffers by cause"
puts $out ""
puts $out "database      $database"
puts $out "parasitics    $spef"
puts $out "scenes        [join $scenes {, }]"
puts $out [format "hold buffers  %d found, %d inserted by the logs (%s)" [llength $buffers] $logged_total \
  [join [lmap {stage count} $logged {set count "$stage $count"}] {, }]]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
dict for {clock entry} $arrivals {
  lassign $entry mean_arrival times
  puts $out [format "clock         %s at the registers, mean %.2f ps" $clock $mean_arrival]
  foreach kind {register macro} {
    if {![dict exists $times "$kind early"]} {
      continue
    }
    set early [dict get $times "$kind early"]
    set late [dict get $times "$kind late"]
    puts $out [format "              %d %s pins, early %s (mean %.2f), late %s (mean %.2f)" \
      [llength $early] $kind [span $early] [mean $early] [span $late] [mean $late]]
  }
}
dict for {scene clocks} $references {
  dict for {clock reference} $clocks {
    puts $out [format "input delays  %s in %s count from %s, early at %.2f ps" $clock $scene {*}$reference]
  }
}
puts $out ""
puts $out "Every hold buffer is counted once, in the class of the worst hold path through it over"
puts $out "both modes. A chain of hold buffers driving each other counts as many buffers as it holds,"
puts $out "and chains counts the chains with a buffer in the class. Slack is the worst of the class"
puts $out "with the buffers, without the same less the delay of the hold buffers on the path, and"
puts $out "short counts the endpoints that would miss without them. Launch and capture are the early"
puts $out "and late clock arrivals (for a port, the early arrival of the input delay's reference"
puts $out "register), hold is the required time after the capture clock (library hold and"
puts $out "uncertainty, less the pessimism credit) and data the delay from the launch clock without"
puts $out "the buffers, so that slack without = launch + data - capture - hold. Times are in ps."
puts $out ""
set format "%-14s %7s %6s %9s %6s %7s %8s %13s %13s %11s %12s"
puts $out [format $format class buffers chains endpoints short slack without launch capture hold data]
foreach class $class_order {
  if {![dict exists $members $class]} {
    puts $out [format $format $class 0 0 0 0 - - - - - -]
    continue
  }
  set group [dict get $members $class]
  puts $out [format $format $class [llength $group] [llength [lsort -unique [field $group chain]]] \
    [llength [lsort -unique [field $group endpoint]]] [short_endpoints $group] \
    [format %.1f [dict get [lindex $group 0] slack]] [format %.1f [tcl::mathfunc::min {*}[field $group without]]] \
    [span [field $group launch]] [span [field $group capture]] [span [field $group hold]] \
    [span [field $group data]]]
}
if {[llength $records] > 0} {
  puts $out [format $format total [llength $records] [llength [lsort -unique [field $records chain]]] \
    [llength [lsort -unique [field $records endpoint]]] [short_endpoints [concat {*}[dict values $members]]] \
    [format %.1f [tcl::mathfunc::min {*}[field $records slack]]] "" "" "" "" ""]
}

# groups and examples, and the worst path of each class
set paths [open $paths_file w]
foreach class $class_order {
  if {![dict exists $members $class]} {
    continue
  }
  set group [dict get $members $class]
  puts $out ""
  puts $out "$class: [dict get $class_text $class]"
  set kinds {}
  foreach record $group {
    dict incr kinds "[dict get $record detail], [dict get $record mode]"
  }
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $out [format "  %5d  %s" $count $kind]
  }
  set shown {}
  foreach record $group {
    if {[dict get $record endpoint] in $shown} {
      continue
    }
    lappend shown [dict get $record endpoint]
    puts $out [format "  %7.2f ps  %s from %s through %s" [dict get $record slack] [dict get $record endpoint] \
      [dict get $record start] [dict get $record buffer]]
    if {[llength $shown] == 3} {
      break
    }
  }

  set worst [lindex $group 0]
  with_output_to_variable text {
    report_checks -through [get_pins [dict get $worst buffer]/A] -path_delay min \
      -scenes [dict get $worst scene] -format full_clock_expanded -fields input_pins
  }
  puts $paths "$class, worst path through [dict get $worst buffer]"
  puts $paths $text
}

# scan links and register paths by clock branch and slack without buffers
# A buffer above the hold margin was not needed on these parasitics. The
# repair put it in on its own estimates, or padded an end that met its margin.
set branch_order {"two gates" "gate and tree" "one gate" "tree" "one leaf"}
puts $out ""
puts $out "scan_link and leaf_skew by where the two clock paths part, and by the slack without buffers:"
puts $out [format "short under 0, inside under the hold margin of %.1f ps, above it. Gap is the mean capture less" \
  $hold_margin]
puts $out "launch arrival, credit the mean common path credit and data as above, in ps."
set format "%-11s %-14s %7s %6s %7s %6s %7s %7s %7s"
puts $out [format $format class branch buffers short inside above gap credit data]
foreach class {scan_link leaf_skew} {
  set group [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
  foreach branch [concat $branch_order total] {
    set rows [lmap record $group {
      if {$branch ne "total" && [dict get $record branch] ne $branch} continue
      set record
    }]
    set withouts [field $rows without]
    set short [llength [lmap value $withouts {if {$value >= 0} continue; set value}]]
    set above [llength [lmap value $withouts {if {$value < $hold_margin} continue; set value}]]
    set means {- - -}
    if {[llength $rows] > 0} {
      set gaps [lmap record $rows {expr {[dict get $record capture] - [dict get $record launch]}}]
      set means [lmap values [list $gaps [field $rows credit] [field $rows data]] {format %.1f [mean $values]}]
    }
    puts $out [format $format $class $branch [llength $rows] $short [expr {[llength $rows] - $short - $above}] \
      $above {*}$means]
  }
}
puts $out ""
puts $out "gates of launch and capture, most buffers first"
foreach class {scan_link leaf_skew} {
  if {![dict exists $members $class]} {
    continue
  }
  set pairs {}
  foreach record [dict get $members $class] {
    dict incr pairs [dict get $record gates]
  }
  # the five largest
  foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 9] {
    puts $out [format "  %-10s %5d  %s" $class $count $pair]
  }
}

close $paths
close $out

puts "hold classes: [llength $buffers] buffers in [dict size $members] classes, see $table_file"
