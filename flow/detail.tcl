source flow/common.tcl
open_stage stitch
read_constraints

# port buffers
# Every port that switches gets a buffer of its own. scan_en is released from
# its case analysis meanwhile, which would otherwise leave it out.
unset_case_analysis [get_ports scan_en]
spare_flops_free 1
buffer_ports -inputs -outputs
spare_flops_free 0
set_case_analysis 0 [get_ports scan_en]

# The wires between ports and their buffers are frozen, because repair would
# otherwise fold some port buffers into inverter pairs far from the edge.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set clock [expr {[lsearch -exact [list $chain_clock $ring_chain_clock] [$bterm getName]] >= 0}]
  if {$net ne "NULL" && ![$net isSpecial] && !$clock} {
    $net setDoNotTouch 1
  }
}

# timing-driven placement with the chains
set_thread_count $place_threads
global_placement -incremental -timing_driven -density $place_density
set_thread_count $threads

# repair at the slow corner
# scan_en is released again for one repair, which gives it a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
spare_flops_free 1
repair_design
spare_flops_free 0
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# congestion
set reports $build/reports
file mkdir $reports
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_cell_usage > $reports/place_cells.rpt

# static drop
# The kit gives M8 and M9 no resistance, which the drop analysis refuses.
# Macro powers are the specification's, read from its limits.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set limits [read [open signoff/pdec.limits.toml]]
foreach {match master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_power $master [expr {$milliwatts * 1e-3}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_power_activity -input -activity $input_activity
report_power > $reports/place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/place_ir_$net.csv
}

write_verilog -remove_cells $tap_cell $build/place.v
save_stage place
