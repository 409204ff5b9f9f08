# 1.25 GHz grade (release 2.0): clk at 800 ps
BUILD ?= build/pdec_fast
SIGNOFF_NAME = pdec_fast
# written from design.json with the grade's period by scripts/grade_design.py
DESIGN_JSON = design_fast.json
VIEWS_COMMITTED = views/fast
ECO_BUILD ?= build/eco_fast
# flow settings of the grade, each with its cause
GRADE_FLOW = flow/grade_fast.tcl
# the routed layout's picture in doc/
ROUTED_PICTURE = doc/layout_fast.png
