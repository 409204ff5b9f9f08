# Flow settings of the 1.25 GHz grade (clk at 800 ps), over flow/settings.tcl
# and flow/backend_settings.tcl. Each stands here with the report that asked
# for it; the period itself is in constraints/grade_fast.sdc.
