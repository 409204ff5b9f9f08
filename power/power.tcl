proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {POWER_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT
              POWER_MACRO_MW POWER_PERIODS POWER_MIN_COVERAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_LEFS) $::env(POWER_DEF) $::env(POWER_SPEF) \
                $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} { fail "$file is missing" }
}

# layout and parasitics at the typical corner
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} { fail "$spef uses the divider '$divider'" }
read_spef $spef

# port drivers and loads of the func constraints, in the library's units
set port_lines 0
foreach sdc $::env(POWER_SDC) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      eval $line
      incr port_lines
    }
  }
  close $file
}
if {$port_lines < 2} { fail "$::env(POWER_SDC) give no port drivers and loads" }

# activity, in transitions per second
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
if {[gets $file] ne "pin\tdensity_per_s\tduty"} { fail "$::env(POWER_ACTIVITY) has no header" }
while {[gets $file line] >= 0} {
  if {[llength [split $line \t]] != 3} { fail "$::env(POWER_ACTIVITY): line '$line'" }
  lassign [split $line \t] key density duty
  dict set activity $key [list $density $duty]
}
close $file

set_cmd_units -time ns
set pins 0
set annotated 0
set left [open $::env(POWER_OUT)/power/unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} { fail "[get_full_name $inst] is hierarchical" }
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
    incr pins
    set name [string map {\\ {}} [get_full_name $pin]]
    regsub {/([^/]*)$} $name {.\1} key
    if {![dict exists $activity $key]} {
      puts $left $key
      continue
    }
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
close $left
set coverage [expr {double($annotated) / $pins}]
puts [format "activity on %d of %d pins (%.2f%%)" $annotated $pins [expr {100 * $coverage}]]
if {$coverage < $::env(POWER_MIN_COVERAGE)} {
  fail [format "activity covers %.2f%% of the pins, under %.0f%%" [expr {100 * $coverage}] \
          [expr {100 * $::env(POWER_MIN_COVERAGE)}]]
}

# power of every instance
set table [open $::env(POWER_OUT)/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set spec 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $power] != 4} { fail "no power for [get_full_name $inst]" }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set sums [lmap sum $sums part $power { expr {$sum + $part} }]
  if {[dict exists $::env(POWER_MACRO_MW) $cell]} {
    set spec [expr {$spec + [dict get $::env(POWER_MACRO_MW) $cell]}]
  }
}
close $table
report_power -digits 6

# figures as sign-off names them
lassign $sums internal switching leakage total
set figures [list \
  power_mw [expr {$total * 1e3 + $spec}] \
  internal_power_mw [expr {$internal * 1e3}] \
  switching_power_mw [expr {$switching * 1e3}] \
  leakage_power_mw [expr {$leakage * 1e3}] \
  macro_figures_mw $spec \
  activity_coverage $coverage]
foreach {clock period} $::env(POWER_PERIODS) { lappend figures period_${clock}_ns $period }
set entries {}
foreach {name value} $figures { lappend entries [format "  \"%s\": %.9g" $name $value] }
set report [open $::env(POWER_OUT)/report.json w]
puts $report "{\"figures\": {\n[join $entries ",\n"]\n}}"
close $report
puts [format "power %.3f mW, %.3f mW without the specification's macro figures" \
        [expr {$total * 1e3 + $spec}] [expr {$total * 1e3}]]
