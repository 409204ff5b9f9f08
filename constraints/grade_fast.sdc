# 1.25 GHz grade: the core clock period in ps
# Each grade's file is read ahead of the mode's constraints, and is the one
# place that sets the period; every bound of one core period follows it.
set clk_period 800
