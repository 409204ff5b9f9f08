POWER_DIR = $(BUILD)/power
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_SETTLE ?= 400
POWER_WINDOW ?= 2000
POWER_MIN_COVERAGE ?= 0.95
POWER_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

.PHONY: power-idle power-check

power-idle: $(POWER_DIR)/idle.txt
power-check: $(POWER_DIR)/check.txt

# typical corner, all three flavors, macros last
POWER_LIBS = $(foreach vt,RVT LVT SLVT,$(filter-out %FAKE.lib,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*)))) \
	$(POWER_MACRO_LIBS)
POWER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
POWER_SDC = constraints/pdec_func.sdc constraints/pdec_common.sdc
POWER_MACRO_MW = $(shell $(PYTHON) -c 'import tomllib; \
	print(" ".join(f"{k} {v}" for k, v in tomllib.load(open("$(SIGNOFF_LIMITS)", "rb"))["power"]["macro_mw"].items()))')
POWER_PERIODS = $(shell $(PYTHON) -c 'import json; \
	print(" ".join("%s %s" % (c["port"], c["period_ns"]) for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
POWER_ENV = POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_LEFS)" POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC="$(POWER_SDC)" POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_PERIODS="$(POWER_PERIODS)" \
	POWER_MIN_COVERAGE=$(POWER_MIN_COVERAGE)

# gate-level simulation of the final netlist
# The kit models only the RVT cells, so the LVT and SLVT ones are the same
# models renamed.
POWER_SIM = $(POWER_DIR)/sim
POWER_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*_RVT_*.v))
POWER_MACRO_MODELS = $(sort $(wildcard models/*.sv))

$(POWER_SIM)/cells.v: $(POWER_CELL_MODELS)
	@test -n "$(POWER_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(POWER_SIM)
	@{ cat $^; for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done; } > $@

POWER_SIM_FILES = $(POWER_SIM)/cells.v $(POWER_MACRO_MODELS) $(BUILD)/eco.v power/idle_tb.sv

# clk runs at the grade's period, as in the workload run
$(POWER_SIM)/idle.vcd $(POWER_SIM)/run.log &: $(POWER_SIM_FILES) $(DESIGN_JSON)
	rm -f $(POWER_SIM)/idle.vcd
	$(call sim_netlist,pdec_idle_tb,$(POWER_SIM_FILES),$(POWER_SIM)/run.log,+settle=$(POWER_SETTLE) \
		+window=$(POWER_WINDOW) +period_ns=$(BENCH_PERIOD_NS) +vcd=$(POWER_SIM)/idle.vcd) || { tail -n 5 $(POWER_SIM)/run.log; exit 1; }
	@grep -q '^IDLE PASS' $(POWER_SIM)/run.log || { tail -n 5 $(POWER_SIM)/run.log; exit 1; }

$(POWER_DIR)/idle/activity/activity.tsv: $(POWER_SIM)/idle.vcd $(POWER_SIM)/run.log power/activity.py scripts/power_record.py
	mkdir -p $(@D)
	$(PYTHON) power/activity.py --out $@.part vcd $(POWER_SIM)/idle.vcd $(POWER_SIM)/run.log $(BUILD)/eco.v \
		$(addprefix --macro-lib ,$(POWER_MACRO_LIBS))
	mv $@.part $@

# the same analysis with sign-off's activity of the bench workload, which
# must give sign-off's power before the idle figure is taken
$(POWER_DIR)/check/activity/activity.tsv: $(POWER_RUN)/activity/activity.tcl power/activity.py scripts/power_record.py
	mkdir -p $(@D)
	$(PYTHON) power/activity.py --out $@.part signoff $<
	mv $@.part $@

# power analysis of one activity
define power_run
$(POWER_DIR)/$(1)/report.json: $(POWER_DIR)/$(1)/activity/activity.tsv $(BUILD)/eco.def $(POWER_SPEF) \
		power/power.tcl $(POWER_SDC) $(POWER_MACRO_LIBS)
	@mkdir -p $(POWER_DIR)/$(1)/power
	@rm -f $$@
	@echo "power analysis of $(POWER_DIR)/$(1)"
	@$(POWER_ENV) POWER_DEF=$(BUILD)/eco.def POWER_ACTIVITY=$$< POWER_OUT=$(POWER_DIR)/$(1) \
		openroad -no_splash -no_init -threads $(THREADS) -exit power/power.tcl > $(POWER_DIR)/$(1)/power.log 2>&1 \
		|| { grep -v STA-1212 $(POWER_DIR)/$(1)/power.log | tail -n 5; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
	@grep -E '^(activity on|power) ' $(POWER_DIR)/$(1)/power.log
endef

$(eval $(call power_run,check))
$(eval $(call power_run,idle))

$(POWER_DIR)/check.txt: $(POWER_DIR)/check/report.json $(POWER_RUN)/power/instances.tsv scripts/power_record.py
	$(PYTHON) scripts/power_record.py $(POWER_DIR)/check $(BUILD)/eco.v \
		$(addprefix --macro-lib ,$(POWER_MACRO_LIBS)) --against $(POWER_RUN) > $@.part
	mv $@.part $@

$(POWER_DIR)/idle.txt: $(POWER_DIR)/idle/report.json $(POWER_DIR)/check.txt scripts/power_record.py
	{ $(PYTHON) scripts/power_record.py $(POWER_DIR)/idle $(BUILD)/eco.v \
		$(addprefix --macro-lib ,$(POWER_MACRO_LIBS)) && \
	  sed -n '/^Against the reference run/,/^Reference: /p' $(POWER_DIR)/check.txt; } > $@.part
	mv $@.part $@
	@sed -n '/^Totals/,/^Internal, switching/p' $@
