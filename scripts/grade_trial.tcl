# Times a routed layout at one corner and mode under a grade's constraints,
# with the sign-off parasitics of that layout, and writes every failing
# endpoint's worst path for scripts/grade_trial.py.
# TRIAL_DB, TRIAL_SPEF, TRIAL_CORNER (SS or FF), TRIAL_MODE (func or shift),
# GRADE_SDC and TRIAL_OUT (a folder) come from make grade-trial.
source flow/common.tcl

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set out $::env(TRIAL_OUT)/${mode}_$corner
file mkdir $::env(TRIAL_OUT)

# one corner a session, as sign-off times it
source scripts/timed_layout.tcl
open_timed_layout $::env(TRIAL_DB) $::env(TRIAL_SPEF) $corner \
  [concat $::env(GRADE_SDC) constraints/pdec_$mode.sdc]

# every failing endpoint's worst path, setup and hold; the summary is counted from them
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -fields {fanout} -format json > $out.$side.json
}
