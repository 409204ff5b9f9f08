# Eudialyte-PDEC build
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build/pdec
THREADS ?= 8
VIEW_JOBS ?= 4
LANES ?= 32
# the memory wrappers hold exactly 32 lanes (specification, Other lane counts)
ifneq ($(LANES),32)
$(error LANES=$(LANES): the RTL as it stands supports 32 lanes only)
endif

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
CI_STEPS = python-check rtl-check model-test signoff-function macro-clocks place check-floorplan equiv-place early reset-x

rtl-check:
	$(PYTHON) scripts/gen_bg2.py | diff -q - rtl/pdec_bg2_pkg.sv

model-test:
	$(PYTHON) -m pytest -q tests/model

signoff-function:
	signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

$(BUILD)/place.v: $(BUILD)/place.odb ;

equiv-place: $(BUILD)/place.odb
	$(MAKE) equiv NETLIST=$(BUILD)/place.v

reset-x:
	$(PYTHON) scripts/reset_x_check --build $(abspath $(BUILD)/xcheck)

# the testbench builds take every thread that CI is given
ci: export BENCH_JOBS = $(THREADS)
ci:
	@$(call run_steps,$(CI_STEPS))

.PHONY: python-check rtl-check model-test signoff-function equiv-place reset-x

# whole sign-off from a clean checkout: the layout to GDS, the views, the command and the own checks
SIGNOFF_STEPS = signoff-run check-floorplan check-clock check-cells spares-left scan-flush views-check reset-x \
	macro-clocks power-check power-idle equiv-layout eco-ready

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# The checksum of the judged DEF, beside sign-off's parasitics, tells the ECO
# stage whether they belong to its input.
signoff-run: layout
	signoff run signoff/pdec.toml -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	if [ -d build/signoff/pdec/parasitics ]; then \
	  sha256sum $(BUILD)/eco.def > build/signoff/pdec/parasitics/layout.sha256; fi; \
	exit $$status

# the layout's netlist against the rtl, with no register paired by hand
equiv-layout: $(BUILD)/eco.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/eco.v

signoff:
	@$(MAKE) --no-print-directory python-check
	@$(MAKE) --no-print-directory layout
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) views
	@$(call run_steps,$(SIGNOFF_STEPS))

.PHONY: signoff-run equiv-layout
