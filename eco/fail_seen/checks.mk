# own checks of release 1.3
# The targets of release 1.2 run in a make of their own on the build folder
# of 1.3 with the layout stage metal. That make takes the layout, the netlist
# of the patched rtl and the base's database as they are (-o), so that no
# check can start the metal ECO stage, synthesis or a stage of the base.
ECO_BASE_BUILD ?= $(BUILD)
ECO_VIEWS = $(ECO_BUILD)/views
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_FIXED = $(addprefix $(ECO_BUILD)/,metal.sum metal.odb metal.gds synth/pdec.v) \
	$(addprefix $(ECO_BASE_BUILD)/,eco.sum eco.odb eco.gds)
eco_make = VIEW_ABSTRACT_OF=eco $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) \
	ECO_BASE_BUILD=$(ECO_BASE_BUILD) ECO_BASE_DB=$(ECO_BASE_BUILD)/eco.odb ECO_CHANGES=$(ECO_CHANGES) \
	VIEW_STAGE=metal THREADS=$(ECO_THREADS) $(addprefix -o ,$(ECO_FIXED))

ECO_CHECK_STEPS = eco-abstract eco-check-floorplan eco-check-cells eco-spares eco-check-clock eco-scan-flush \
	eco-views-check eco-reset-x eco-macro-clocks eco-power-check eco-power-idle eco-base-layers

.PHONY: eco-checks eco-inputs eco-views eco-views-update eco-checks-faults $(ECO_CHECK_STEPS)

eco-checks:
	@$(MAKE) --no-print-directory eco-views
	@$(call run_steps,$(ECO_CHECK_STEPS))

eco-inputs:
	@for file in $(ECO_BUILD)/metal.odb $(ECO_BUILD)/metal.def $(ECO_BUILD)/metal.v $(ECO_BUILD)/metal.spef \
	    $(ECO_BUILD)/metal.gds $(ECO_BASE_BUILD)/eco.def $(ECO_BASE_BUILD)/eco.gds; do \
	  test -s $$file || { echo "$$file is missing, make metal-eco first"; exit 1; }; \
	done

# files of the base that a metal-only change keeps, where the targets look for them
ECO_KEPT = $(addprefix $(ECO_BUILD)/,swap.def spares.tsv scan_chains.txt)

$(ECO_KEPT): $(ECO_BUILD)/%: $(ECO_BASE_BUILD)/%
	cp $< $@

# power.mk reads the layout as eco.def and eco.v
$(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v: $(ECO_BUILD)/eco.%: $(ECO_BUILD)/metal.%
	cp $< $@

# views
ECO_VIEW_TEXT = $(addprefix $(ECO_VIEWS)/,$(notdir $(VIEW_TEXT)))

eco-views: eco-inputs
	@$(eco_make) -j $(VIEW_JOBS) views

eco-views-update: eco-views
	cmp views/pdec.lef $(ECO_VIEWS)/pdec.lef
	@mkdir -p views/1.3
	@rm -f views/1.3/*
	cp $(ECO_VIEW_TEXT) views/1.3/

eco-abstract: eco-inputs
	@cmp views/pdec.lef $(ECO_VIEWS)/pdec.lef && echo "abstract: $(ECO_VIEWS)/pdec.lef is views/pdec.lef byte for byte"

# floorplan, cells and spares
# The spares that the edits take into use are exempt from the tie rule only.
eco-check-floorplan: eco-inputs $(ECO_KEPT)
	$(PYTHON) scripts/check_floorplan.py --spares $(ECO_BUILD)/spares.tsv --def $(ECO_BUILD)/metal.def \
	  --floorplan-def $(ECO_BUILD)/swap.def --changes $(ECO_CHANGES)

eco-check-cells: eco-inputs $(ECO_KEPT)
	@$(eco_make) check-cells CHECK_CELLS="$(PYTHON) scripts/check_cells.py --spares $(ECO_BUILD)/spares.tsv --changes $(ECO_CHANGES)"

eco-spares: eco-inputs
	@$(PYTHON) scripts/spares_left.py --def $(ECO_BUILD)/metal.def --spares $(ECO_BASE_BUILD)/spares.tsv \
	  --changes $(ECO_CHANGES)

# clock tree
# The clock tree stage of 1.2 wrote its report before routing. The same
# columns are written here from the routed database of 1.3 and its
# parasitics.
ECO_CLOCK_TREE = $(ECO_REPORTS)/clock_tree.tsv

$(ECO_CLOCK_TREE): $(ECO_BUILD)/metal.def $(ECO_BUILD)/metal.spef scripts/clock_tree.tcl $(BACKEND_INPUTS) $(FLOW_COMMON)
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	@BUILD=$(ECO_BUILD) CLOCK_STAGE=metal CLOCK_REPORT=$@ SDC="$(PNR_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit scripts/clock_tree.tcl > $(ECO_BUILD)/logs/clock_tree.log 2>&1 || \
	  { grep '^FAIL' $(ECO_BUILD)/logs/clock_tree.log || tail -n 20 $(ECO_BUILD)/logs/clock_tree.log; exit 1; }
	@grep '^clock tree:' $(ECO_BUILD)/logs/clock_tree.log

eco-check-clock: eco-inputs $(ECO_CLOCK_TREE)
	@set -o pipefail; $(PYTHON) scripts/check_clock.py $(ECO_CLOCK_TREE) | tee $(ECO_REPORTS)/clock_check.txt

# scan, views, base layers
eco-scan-flush: eco-inputs $(ECO_BUILD)/scan_chains.txt
	@$(eco_make) scan-flush

eco-views-check: eco-inputs
	@$(eco_make) views-check

eco-base-layers: eco-inputs
	@$(eco_make) base-layers BASE_LAYOUT=$(ECO_BASE_BUILD)/eco ECO_LAYOUT=$(ECO_BUILD)/metal

# rtl
# The reset check runs on a tree of its own: the patched rtl, the project's
# models and cells, and a testbench that samples u_seq.fail_seen too.
ECO_XCHECK = $(ECO_BUILD)/xcheck

# tree, rtl folder
define xcheck_tree
	rm -rf $(1) && mkdir -p $(1)/tests/xcheck
	cp design.json $(1)/
	ln -s $(abspath $(2)) $(1)/rtl
	ln -s $(abspath models) $(1)/models
	ln -s $(abspath tb) $(1)/tb
	cp tests/xcheck/reset_x_tb.sv $(1)/tests/xcheck/
	patch -p1 -F0 --no-backup-if-mismatch -s -d $(1) -i $(abspath $(ECO_DIR)/reset_x_tb.patch)
endef

$(ECO_XCHECK)/tree.stamp: $(ECO_BUILD)/rtl.stamp design.json tests/xcheck/reset_x_tb.sv $(ECO_DIR)/reset_x_tb.patch
	@$(call xcheck_tree,$(ECO_XCHECK)/tree,$(ECO_BUILD)/rtl)
	@touch $@

eco-reset-x: $(ECO_XCHECK)/tree.stamp
	$(PYTHON) scripts/reset_x_check --root $(ECO_XCHECK)/tree --build $(abspath $(ECO_XCHECK))

# The macro clock check runs the bench of 1.3 on the patched rtl. Its tree
# holds the design description of 1.3 with the build folder taken off the
# paths, the testbench of 1.3 and the link to the cases that the testbench
# reads from the tree's root. MACRO_CLOCKS_RTL reaches every script of the
# target as options, so it carries the tree too.
ECO_MACRO_TREE = $(ECO_BUILD)/macro_clocks_tree

$(ECO_MACRO_TREE).stamp: $(ECO_BUILD)/design.json $(ECO_TB) $(ECO_BUILD)/cases.stamp
	@rm -rf $(ECO_MACRO_TREE) && mkdir -p $(ECO_MACRO_TREE)/tb $(ECO_MACRO_TREE)/$(ECO_BUILD)
	@sed 's|"$(ECO_BUILD)/|"|' $(ECO_BUILD)/design.json > $(ECO_MACRO_TREE)/design.json
	@ln -s $(abspath models) $(abspath checks) $(ECO_MACRO_TREE)/
	@ln -s $(abspath tb/icg_cell.sv) $(abspath $(ECO_TB)) $(ECO_MACRO_TREE)/tb/
	@ln -s $(abspath $(ECO_BUILD)/tests) $(ECO_MACRO_TREE)/$(ECO_BUILD)/tests
	@touch $@

eco-macro-clocks: $(ECO_BUILD)/rtl.stamp $(ECO_MACRO_TREE).stamp
	@$(eco_make) macro-clocks MACRO_CLOCKS_RTL="$(ECO_BUILD)/rtl --root $(ECO_MACRO_TREE)"

# power
# Sign-off of 1.3 gives the parasitics and the activity, and the analysis on
# the netlist of 1.3 must give its power.
ECO_POWER_RUN ?= build/signoff/pdec-eco
ECO_POWER_SPEF ?= $(ECO_POWER_RUN)/parasitics/TT.spef
eco_power = $(eco_make) POWER_RUN=$(ECO_POWER_RUN) POWER_SPEF=$(ECO_POWER_SPEF)

eco-power-check: eco-inputs $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v
	@$(eco_power) power-check
	@sed -n '/^Against the reference run/,/^Reference: /p' $(ECO_BUILD)/power/check.txt

eco-power-idle: eco-inputs $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v
	@$(eco_power) power-idle

# faults
# Each must fail: the reset check on rtl without the flag's reset, the
# floorplan check with the edits of spare13 left out of the list, the spare
# table on the base's layout and the clock report without ring_clk.
ECO_FAULTS = $(ECO_BUILD)/faults

eco-checks-faults: $(ECO_BUILD)/rtl.stamp $(ECO_KEPT) eco-inputs
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)/reset_x $(ECO_FAULTS)/clock_tree
	@cp -r $(ECO_BUILD)/rtl $(ECO_FAULTS)/reset_x/rtl
	@sed -i '/fail_seen *<= 1.b0;/d' $(ECO_FAULTS)/reset_x/rtl/pdec_seq.sv
	@! cmp -s $(ECO_BUILD)/rtl/pdec_seq.sv $(ECO_FAULTS)/reset_x/rtl/pdec_seq.sv
	@$(call xcheck_tree,$(ECO_FAULTS)/reset_x/tree,$(ECO_FAULTS)/reset_x/rtl)
	@if $(PYTHON) scripts/reset_x_check --root $(ECO_FAULTS)/reset_x/tree --build $(abspath $(ECO_FAULTS)/reset_x) \
	    > $(ECO_FAULTS)/reset_x.log; then echo "reset_x: not caught"; exit 1; fi
	@grep -q 'unknown after reset: fail_seen ' $(ECO_FAULTS)/reset_x.log || { cat $(ECO_FAULTS)/reset_x.log; exit 1; }
	@echo "reset_x: $$(grep -m1 FAIL $(ECO_FAULTS)/reset_x.log)"
	@grep -v '^connect spare13\|^disconnect spare13' $(ECO_CHANGES) > $(ECO_FAULTS)/changes.txt
	@if $(PYTHON) scripts/check_floorplan.py --spares $(ECO_BUILD)/spares.tsv --def $(ECO_BUILD)/metal.def \
	    --floorplan-def $(ECO_BUILD)/swap.def --changes $(ECO_FAULTS)/changes.txt > $(ECO_FAULTS)/floorplan.log; then \
	  echo "floorplan: not caught"; exit 1; fi
	@grep -q '^FAIL: .*spare13_' $(ECO_FAULTS)/floorplan.log || { tail -n 5 $(ECO_FAULTS)/floorplan.log; exit 1; }
	@echo "floorplan: $$(grep -m1 '^FAIL' $(ECO_FAULTS)/floorplan.log)"
	@if $(PYTHON) scripts/spares_left.py --def $(ECO_BASE_BUILD)/eco.def --spares $(ECO_BUILD)/spares.tsv \
	    --changes $(ECO_CHANGES) > $(ECO_FAULTS)/spares.log; then echo "spares: not caught"; exit 1; fi
	@echo "spares: $$(grep -m1 '^FAIL' $(ECO_FAULTS)/spares.log)"
	@sed '/create_clock -name ring_clk/d' constraints/pdec_func.sdc > $(ECO_FAULTS)/clock_tree/pdec_func.sdc
	@cp constraints/pdec_common.sdc $(ECO_FAULTS)/clock_tree/
	@if BUILD=$(ECO_BUILD) CLOCK_REPORT=$(ECO_FAULTS)/clock_tree/clock_tree.tsv SDC=$(ECO_FAULTS)/clock_tree/pdec_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit scripts/clock_tree.tcl > $(ECO_FAULTS)/clock_tree.log 2>&1; then \
	  echo "clock_tree: not caught"; exit 1; fi
	@echo "clock_tree: $$(grep '^FAIL' $(ECO_FAULTS)/clock_tree.log | tail -n 1)"
