# 1.0625 GHz grade (releases 1.1 to 1.4): clk at 941 ps
BUILD ?= build/pdec
SIGNOFF_NAME = pdec
DESIGN_JSON = design.json
# the hand-off views that the top reads as text
VIEWS_COMMITTED = views
ECO_BUILD ?= build/eco
# flow settings of the grade, over flow/settings.tcl: none, the flow's own
GRADE_FLOW =
# the routed layout's picture in doc/
ROUTED_PICTURE = doc/layout_routed.png
