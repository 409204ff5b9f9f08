source flow/backend_settings.tcl
open_scenes route

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# fill
# Decaps take the gaps first, which keeps the count of fill cells small.
# Signal routing starts on M2, so their first-metal shapes meet no wire,
# and the router's check runs again over the filled rows to show it.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are on no net after fill"
}

# final outputs
# The database and the DEF are written before extraction, which would drop
# the router's patches.
save_stage final
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $build/final.v

# timing on extracted wires
file delete $reports/final_scenes.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
foreach mode [dict keys $modes] {
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 1 -format end \
        >> $reports/final_scenes.rpt
    }
  }
}
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/final_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/final_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
