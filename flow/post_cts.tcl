source flow/backend_settings.tcl
open_scenes cts
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
repair_design
repair_timing -setup -setup_margin $post_cts_setup_margin
spare_flops_free 1
repair_hold $hold_margin
spare_flops_free 0

detailed_placement
check_placement

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/cts_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_clock_skew > $reports/cts_skew.rpt

save_stage post_cts
