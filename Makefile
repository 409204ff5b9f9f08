# Eudialyte-PDEC build
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build/pdec
THREADS ?= 8
LANES ?= 32

.PHONY: all rtl cases bench sim synth floorplan pdn place early eqcheck check-floorplan ci signoff views clean

all: place

include tools/tools.mk tools/sim.mk tb/bench.mk
include flow/flow.mk

rtl/pdec_bg2_pkg.sv: scripts/gen_bg2.py
	$(PYTHON) scripts/gen_bg2.py > $@

rtl: rtl/pdec_bg2_pkg.sv

clean:
	rm -rf $(BUILD)
