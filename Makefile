# Eudialyte-PDEC build
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
VIEW_JOBS ?= 4
LANES ?= 32
# the memory wrappers hold exactly 32 lanes (specification, Other lane counts)
ifneq ($(LANES),32)
$(error LANES=$(LANES): the RTL as it stands supports 32 lanes only)
endif

# speed grade: base, clk at 941 ps (1.0625 GHz), or fast, clk at 800 ps
# (1.25 GHz). The period stands in constraints/grade_$(GRADE).sdc, and the
# rest that differs in flow/grade_$(GRADE).mk and the Tcl file that it names.
GRADE ?= base
GRADES = base fast
ifneq ($(words $(filter $(GRADE),$(GRADES))),1)
$(error GRADE=$(GRADE): the grades are $(GRADES))
endif
include flow/grade_$(GRADE).mk
GRADE_SDC = constraints/grade_$(GRADE).sdc
CLK_PERIOD_PS := $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(GRADE_SDC))
ifeq ($(CLK_PERIOD_PS),)
$(error $(GRADE_SDC) sets no clk_period)
endif
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_LIMITS = signoff/$(SIGNOFF_NAME).limits.toml
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)

.PHONY: all rtl cases bench synth floorplan pdn place early equiv check-floorplan ci signoff views clean

all: place

include tools/tools.mk tools/sim.mk tb/bench.mk
include flow/flow.mk
-include flow/backend.mk flow/views.mk flow/hold.mk flow/macro_clocks.mk flow/power.mk flow/metal_eco.mk flow/base_layers.mk

# The generated table is committed; rtl writes it anew and rtl-check holds
# the committed copy to its generator, so no build depends on file dates.
rtl:
	$(PYTHON) scripts/gen_bg2.py > rtl/pdec_bg2_pkg.sv

clean:
	rm -rf $(BUILD)

# every step runs, and the summary line counts them
run_steps = passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One interpreter serves every step. The model, its tests and the bench
# vectors need py3gpp and pytest, the GDS merge and the DRC window count need
# the klayout module.
PYTHON_MODULES = py3gpp pytest numpy klayout.db

python-check:
	@for name in $(PYTHON_MODULES); do \
	  $(PYTHON) -c "import $$name" 2>/dev/null || { echo "$(PYTHON) cannot import $$name"; missing=1; }; \
	done; [ -z "$$missing" ] && echo "$(PYTHON) imports $(PYTHON_MODULES)"

# continuous integration
# CI takes the 1.25 GHz grade, whose bench runs and closing are the harder,
# through placement; make signoff builds and signs off both grades.
CI_GRADE = fast
CI_STEPS = python-check rtl-check design-check model-test signoff-function macro-clocks bench-phase-walk \
	place check-floorplan equiv-place early reset-x

rtl-check:
	$(PYTHON) scripts/gen_bg2.py | diff -q - rtl/pdec_bg2_pkg.sv

# Each grade but the 1.0625 GHz one has a design description written from
# design.json with its period; design-check holds the committed ones to it.
grade-designs:
	$(foreach grade,$(filter-out base,$(GRADES)),$(PYTHON) scripts/grade_design.py $(grade);)

design-check:
	$(foreach grade,$(filter-out base,$(GRADES)),$(PYTHON) scripts/grade_design.py $(grade) --check;)

model-test:
	$(PYTHON) -m pytest -q tests/model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-function -j $(THREADS)

$(BUILD)/place.v: $(BUILD)/place.odb ;

equiv-place: $(BUILD)/place.odb
	$(MAKE) equiv NETLIST=$(BUILD)/place.v

reset-x:
	$(PYTHON) scripts/reset_x_check --build $(abspath $(BUILD)/xcheck)

# the testbench builds take every thread that CI is given
ci: export BENCH_JOBS = $(THREADS)
ci: export GRADE = $(CI_GRADE)
ci:
	@$(call run_steps,$(CI_STEPS))

.PHONY: python-check rtl-check grade-designs design-check model-test signoff-function equiv-place reset-x

# whole sign-off from a clean checkout: the layout to GDS, the views, the command and the own checks
# The own checks in SIGNOFF_OWN read the layout and views alone, those in
# SIGNOFF_AFTER the sign-off run's parasitics too.
SIGNOFF_OWN = check-floorplan check-clock check-cells spares-left scan-flush views-check reset-x \
	macro-clocks equiv-layout
SIGNOFF_AFTER = power-check power-idle eco-ready sync-settling port-paths
SIGNOFF_STEPS = signoff-run $(SIGNOFF_OWN) $(SIGNOFF_AFTER)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# The checksum of the judged DEF, beside sign-off's parasitics, tells the ECO
# stage whether they belong to its input.
signoff-run: layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	if [ -d $(SIGNOFF_OUT)/parasitics ]; then \
	  sha256sum $(BUILD)/eco.def > $(SIGNOFF_OUT)/parasitics/layout.sha256; fi; \
	exit $$status

# the layout's netlist against the rtl, with no register paired by hand
equiv-layout: $(BUILD)/eco.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/eco.v

# one grade: make signoff-grade GRADE=fast
signoff-grade:
	@$(MAKE) --no-print-directory python-check
	@$(MAKE) --no-print-directory signoff-build
	@$(call run_steps,$(SIGNOFF_STEPS))

signoff-build:
	@$(MAKE) --no-print-directory layout
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) views

signoff-own:
	@$(call run_steps,$(SIGNOFF_OWN))

signoff-after:
	@$(call run_steps,$(SIGNOFF_AFTER))

# Both grades from the RTL. The layouts and views are built side by side,
# then each grade's sign-off run goes alone, beside the other grade's own
# checks on four threads, and the checks that read the sign-off runs come last.
SIGNOFF_LOGS = build/logs
side_by_side = { $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(3).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(3).status; } & \
	{ $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(4).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(4).status; }; wait; \
	for part in $(3) $(4); do echo "==== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; done

signoff:
	@$(MAKE) --no-print-directory python-check
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call side_by_side,GRADE=base signoff-build,GRADE=fast signoff-build,build-base,build-fast)
	@$(call side_by_side,GRADE=base signoff-run,GRADE=fast THREADS=4 signoff-own,run-base,own-fast)
	@$(call side_by_side,GRADE=fast signoff-run,GRADE=base THREADS=4 signoff-own,run-fast,own-base)
	@$(call side_by_side,GRADE=base THREADS=4 signoff-after,GRADE=fast THREADS=4 signoff-after,after-base,after-fast)
	@failed=""; for part in build-base build-fast run-base run-fast own-base own-fast after-base after-fast; do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$part.status)" = 0 ] || failed="$$failed $$part"; \
	  echo "$$part: $$(grep -h 'SIGNOFF \|passed, [0-9]* failed$$' $(SIGNOFF_LOGS)/$$part.log | tail -n 1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed$$failed"; exit 1; fi; echo "signoff: both grades passed every step"

.PHONY: signoff-run equiv-layout signoff-grade signoff-build signoff-own signoff-after

# A routed layout of another grade (by default the 1.0625 GHz one) timed
# under this grade's constraints at SS and FF in both modes, with its
# sign-off parasitics, and its failing endpoints classed by unit and cause:
# make GRADE=fast grade-trial
TRIAL_LAYOUT ?= build/pdec
TRIAL_PARASITICS ?= build/signoff/pdec/parasitics
TRIAL_OUT = $(BUILD)/trial

grade-trial:
	@mkdir -p $(TRIAL_OUT)
	@for mode in func shift; do for corner in SS FF; do \
	  TRIAL_DB=$(TRIAL_LAYOUT)/eco.odb TRIAL_SPEF=$(TRIAL_PARASITICS)/$$corner.spef TRIAL_CORNER=$$corner \
	  TRIAL_MODE=$$mode TRIAL_OUT=$(TRIAL_OUT) GRADE_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit scripts/grade_trial.tcl > $(TRIAL_OUT)/$${mode}_$$corner.log 2>&1 || \
	    { tail -n 5 $(TRIAL_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/grade_trial.py $(TRIAL_OUT) | tee $(TRIAL_OUT)/classes.txt

.PHONY: grade-trial

# Each synchronizer's stage-to-stage setup slack at SS on the grade's layout,
# the settling time of its first stages. The kit gives no metastability
# figures, so the floor is half the period and the records give each figure.
SETTLE_FLOOR = $(shell echo $$(( $(CLK_PERIOD_PS) / 2 )))

sync-settling: $(BUILD)/eco.odb
	@mkdir -p $(BUILD)/reports
	@SETTLE_DB=$(BUILD)/eco.odb SETTLE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef GRADE_SDC=$(GRADE_SDC) \
	  SETTLE_FLOOR=$(SETTLE_FLOOR) SETTLE_OUT=$(BUILD)/reports/sync_settling.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit scripts/sync_settling.tcl > $(BUILD)/logs/sync_settling.log 2>&1; status=$$?; \
	  grep '^\(PASS\|FAIL\)' $(BUILD)/logs/sync_settling.log; tail -n 1 $(BUILD)/logs/sync_settling.log; exit $$status

.PHONY: sync-settling

# The worst port path of each interface in mode func, setup at SS and hold at
# FF, on the layout with sign-off's parasitics: the sign-off record quotes them.
# PORTS_GRADE_SDC times the same layout under another period file, which
# leaves the layout's stages as they are.
PORTS_GRADE_SDC ?= $(GRADE_SDC)
port-paths: $(BUILD)/eco.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; for corner in SS FF; do \
	  PORTS_DB=$(BUILD)/eco.odb PORTS_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef PORTS_CORNER=$$corner \
	  GRADE_SDC=$(PORTS_GRADE_SDC) PORTS_OUT=$(BUILD)/reports/port_paths_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit scripts/port_paths.tcl > $(BUILD)/logs/port_paths_$$corner.log 2>&1 || status=1; \
	  grep '^\(PASS\|FAIL\|port paths\)' $(BUILD)/logs/port_paths_$$corner.log || \
	    { tail -n 5 $(BUILD)/logs/port_paths_$$corner.log; status=1; }; \
	done; exit $$status

.PHONY: port-paths
