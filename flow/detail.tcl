source flow/common.tcl
open_stage stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven placement with the chains
set_thread_count $place_threads
global_placement -incremental -timing_driven -density $place_density
set_thread_count $threads

# repair at the slow corner
# The functional constraints hold scan_en by case analysis, which hides its
# load from repair. It is released for one repair to get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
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
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_cell_usage > $reports/place_cells.rpt

save_stage place
