TRIAL_BUILD ?= build/trial
TRIAL_NETLIST ?= $(TRIAL_BUILD)/metal.v
TRIAL_THREADS ?= 4
TRIAL_BENCH_ARGS ?= +test=fail_seen +seed=15
TRIAL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TRIAL_RTL_FILES = $(addprefix $(TRIAL_BUILD)/,$(TRIAL_SOURCES))
TRIAL_TB = $(TRIAL_BUILD)/tb/pdec_tb.sv

.PHONY: trial-rtl trial-synth trial-equiv trial-bench

trial-rtl: $(TRIAL_BUILD)/rtl.stamp $(TRIAL_BUILD)/cases.stamp $(TRIAL_TB) $(TRIAL_BUILD)/design.json

# patched rtl
# The patch must apply without fuzz, so a moved line in the released file stops the build.
$(TRIAL_BUILD)/rtl.stamp: $(TRIAL_SOURCES) eco/trial/pdec_seq.patch
	rm -rf $(TRIAL_BUILD)/rtl
	mkdir -p $(TRIAL_BUILD)
	cp -r rtl $(TRIAL_BUILD)/rtl
	patch -p1 -F0 --no-backup-if-mismatch -d $(TRIAL_BUILD) -i $(abspath eco/trial/pdec_seq.patch)
	touch $@

$(TRIAL_RTL_FILES): $(TRIAL_BUILD)/rtl.stamp ;

# model and cases
$(TRIAL_BUILD)/cases.stamp: $(wildcard model/pdec_model/*.py) scripts/gen_cases.py $(wildcard tests/cases/*.toml) \
		eco/trial/model.patch eco/trial/fail_seen.toml
	rm -rf $(TRIAL_BUILD)/model $(TRIAL_BUILD)/scripts $(TRIAL_BUILD)/tests
	mkdir -p $(TRIAL_BUILD)/model $(TRIAL_BUILD)/scripts $(TRIAL_BUILD)/tests/cases
	cp -r model/pdec_model $(TRIAL_BUILD)/model/
	rm -rf $(TRIAL_BUILD)/model/pdec_model/__pycache__
	patch -p1 -F0 --no-backup-if-mismatch -d $(TRIAL_BUILD) -i $(abspath eco/trial/model.patch)
	cp scripts/gen_cases.py $(TRIAL_BUILD)/scripts/
	cp tests/cases/*.toml eco/trial/fail_seen.toml $(TRIAL_BUILD)/tests/cases/
	$(PYTHON) $(TRIAL_BUILD)/scripts/gen_cases.py > $(TRIAL_BUILD)/cases.log
	touch $@

# bench
# The copy reads its cases from the trial build, since every run starts in the project root.
$(TRIAL_TB): tb/pdec_tb.sv eco/trial/pdec_tb.patch
	mkdir -p $(TRIAL_BUILD)/tb
	cp tb/pdec_tb.sv $@.new
	cd $$(realpath $(TRIAL_BUILD)/tb) && patch -F0 --no-backup-if-mismatch pdec_tb.sv.new $(abspath eco/trial/pdec_tb.patch)
	sed -i 's|"tests/cases/"|"$(TRIAL_BUILD)/tests/cases/"|g' $@.new
	grep -q '"$(TRIAL_BUILD)/tests/cases/"' $@.new
	mv $@.new $@

$(TRIAL_BUILD)/design.json: design.json eco/trial/design.py $(TRIAL_BUILD)/rtl.stamp $(TRIAL_BUILD)/cases.stamp $(TRIAL_TB)
	$(PYTHON) eco/trial/design.py --build $(TRIAL_BUILD) --run "+test=workload +seed=1" --run "$(TRIAL_BENCH_ARGS)" \
		--output $@

# synthesis and equivalence
trial-synth: $(TRIAL_BUILD)/rtl.stamp
	$(MAKE) --no-print-directory synth BUILD=$(TRIAL_BUILD) RTL_FILES="$(TRIAL_RTL_FILES)" THREADS=$(TRIAL_THREADS)

trial-equiv: $(TRIAL_BUILD)/rtl.stamp eco/trial/pairs.txt
	$(MAKE) --no-print-directory equiv BUILD=$(TRIAL_BUILD) RTL_FILES="$(TRIAL_RTL_FILES)" \
		NETLIST=$(TRIAL_NETLIST) EQ_PAIRS=eco/trial/pairs.txt THREADS=$(TRIAL_THREADS)

# bench run
# TRIAL_BENCH_RTL=released builds the same bench on rtl/, where the run must fail.
TRIAL_BENCH_RTL ?= patched
ifeq ($(TRIAL_BENCH_RTL),released)
trial_bench_rtl = $(TRIAL_SOURCES)
else
trial_bench_rtl = $(TRIAL_RTL_FILES)
endif
TRIAL_BENCH_DIR = $(TRIAL_BUILD)/bench/$(TRIAL_BENCH_RTL)
TRIAL_BENCH_PROGRAM = $(TRIAL_BENCH_DIR)/obj/bench

$(TRIAL_BENCH_PROGRAM): $(trial_bench_rtl) $(TRIAL_TB) $(BENCH_MODELS)
	mkdir -p $(TRIAL_BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(TRIAL_BENCH_DIR)/obj -o bench \
		$(BENCH_MODELS) $(trial_bench_rtl) $(TRIAL_TB) > $(TRIAL_BENCH_DIR)/build.log 2>&1 \
		|| (grep -m 5 '%Error' $(TRIAL_BENCH_DIR)/build.log; exit 1)

trial-bench: $(TRIAL_BENCH_PROGRAM) $(TRIAL_BUILD)/cases.stamp
	@log=$(TRIAL_BENCH_DIR)/run.log; \
	start=$$(date +%s%N); \
	$(TRIAL_BENCH_PROGRAM) $(TRIAL_BENCH_ARGS) +period_ns=0.941 > $$log 2>&1 < /dev/null; \
	seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	grep 'STAT_DEC' $$log; \
	verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^$$' | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
		printf 'trial bench on the %s rtl: pass %.1f s\n' $(TRIAL_BENCH_RTL) "$$seconds"; \
	else \
		printf 'trial bench on the %s rtl: FAIL %.1f s  %s\n' $(TRIAL_BENCH_RTL) "$$seconds" "$$(grep -m 1 'ERROR' $$log)"; \
		exit 1; \
	fi
