source flow/backend_settings.tcl
open_scenes post_cts

set reports $build/reports
file mkdir $reports

# global route
# The router writes a congestion report only where demand is over capacity,
# so a report left after either pass stops the stage.
file delete $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
set_thread_count $route_threads
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
set_thread_count $threads
if {[file exists $reports/route_congestion.rpt]} {
  fail "global route overflows, see $reports/route_congestion.rpt"
}

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
spare_flops_free 1
repair_hold $hold_margin
spare_flops_free 0
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
if {[file exists $reports/route_congestion_repaired.rpt]} {
  fail "global route overflows after repair, see $reports/route_congestion_repaired.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/groute_setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/groute_hold_ends.rpt

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $threads

# antennas
# The kit's technology LEF gives no antenna rules, so this check can find
# nothing. It runs to show that no rule was read.
check_antennas -report_file $reports/route_antenna.rpt

save_stage route
