set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# slow corner, macros last so that the cells set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# cells
# Only plain rising flops with a scan twin are allowed, because the layout swaps every
# DFFHQN for its SDFH twin. The small xp cells are barred as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_thread_count $::env(SYNTH_THREADS)

# registers stay as written, for the register-level checks against the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_rtl -top $top {*}$::env(SYNTH_PARAMS) {*}$::env(SYNTH_RTL)
link_design

# instantiated clock gates stay, also where an enable turns out constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# constraints
# Port budgets count from the registers' mean clock arrival, so no clock tree is added
# at the ports. A unit run has no constraints and takes one period for every clock.
# The grade's file sets the period and the mode's file uses it: the reader runs
# each file in a session of its own, so one file in the build folder sources
# them in order, and the reader may open their folders.
if {$::env(SYNTH_SDC) ne ""} {
  set entry [open $out/constraints.sdc w]
  set folders {}
  foreach sdc $::env(SYNTH_SDC) {
    puts $entry "source [file normalize $sdc]"
    lappend folders -read_dir [file dirname [file normalize $sdc]]
  }
  close $entry
  read_sdc -read_dir /opt/signoff {*}[lsort -unique -stride 2 -index 1 $folders] $out/constraints.sdc
  set_clock_latency 0 [all_clocks]
  set period {}
} else {
  set period {-period 941}
}

# a late derate 5% over the layout's leaves room for what placement and routing lose
set_layout_estimate -figures {derate 0.05}
synthesize -effort high {*}$period -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# threshold voltage mix
set flavors [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor]} {
    dict incr flavors $flavor
    incr total
  }
}
set file [open $out/vt.txt w]
dict for {flavor count} $flavors {
  puts $file [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $file [format "all %7d" $total]
close $file

write_netlist -flat -paths $out/$top.v
