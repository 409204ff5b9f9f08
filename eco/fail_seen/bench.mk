# model, cases, bench and design description of release 1.3
ECO_TB = $(ECO_BUILD)/tb/pdec_tb.sv

.PHONY: eco-bench-inputs eco-bench

eco-bench-inputs: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp $(ECO_TB) $(ECO_BUILD)/design.json

# model and cases
$(ECO_BUILD)/cases.stamp: $(wildcard model/pdec_model/*.py) scripts/gen_cases.py $(wildcard tests/cases/*.toml) \
		$(ECO_DIR)/model.patch $(ECO_DIR)/fail_seen.toml
	rm -rf $(ECO_BUILD)/model $(ECO_BUILD)/scripts $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/model $(ECO_BUILD)/scripts $(ECO_BUILD)/tests/cases
	cp -r model/pdec_model $(ECO_BUILD)/model/
	rm -rf $(ECO_BUILD)/model/pdec_model/__pycache__
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath $(ECO_DIR)/model.patch)
	cp scripts/gen_cases.py $(ECO_BUILD)/scripts/
	cp tests/cases/*.toml $(ECO_DIR)/fail_seen.toml $(ECO_BUILD)/tests/cases/
	$(PYTHON) $(ECO_BUILD)/scripts/gen_cases.py > $(ECO_BUILD)/cases.log
	touch $@

# bench
# The copy reads its cases from the ECO build, since every run starts in the project root.
$(ECO_TB): tb/pdec_tb.sv $(ECO_DIR)/pdec_tb.patch
	mkdir -p $(ECO_BUILD)/tb
	cp tb/pdec_tb.sv $@.new
	cd $$(realpath $(ECO_BUILD)/tb) && patch -F0 --no-backup-if-mismatch pdec_tb.sv.new $(abspath $(ECO_DIR)/pdec_tb.patch)
	sed -i 's|"tests/cases/"|"$(ECO_BUILD)/tests/cases/"|g' $@.new
	grep -q '"$(ECO_BUILD)/tests/cases/"' $@.new
	mv $@.new $@

ECO_RUN_ARGS = --run "+test=workload +seed=1" --run "+test=fail_seen +seed=15"

$(ECO_BUILD)/design.json: design.json $(ECO_DIR)/design.py $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp $(ECO_TB)
	$(PYTHON) $(ECO_DIR)/design.py --build $(ECO_BUILD) $(ECO_RUN_ARGS) --output $@

# bench runs on the patched rtl
# ECO_BENCH_RTL=released builds the same bench on rtl/, where the new runs must fail.
ECO_BENCH_RTL ?= patched
ECO_BENCH_ARGS ?= +test=fail_seen +seed=15
ifeq ($(ECO_BENCH_RTL),released)
eco_bench_rtl = $(ECO_SOURCES)
else
eco_bench_rtl = $(ECO_RTL_FILES)
endif
ECO_BENCH_DIR = $(ECO_BUILD)/bench/$(ECO_BENCH_RTL)
ECO_BENCH_PROGRAM = $(ECO_BENCH_DIR)/obj/bench

$(ECO_BENCH_PROGRAM): $(eco_bench_rtl) $(ECO_TB) $(BENCH_MODELS)
	mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ECO_BENCH_DIR)/obj -o bench \
		$(BENCH_MODELS) $(eco_bench_rtl) $(ECO_TB) > $(ECO_BENCH_DIR)/build.log 2>&1 \
		|| (grep -m 5 '%Error' $(ECO_BENCH_DIR)/build.log; exit 1)

eco-bench: $(ECO_BENCH_PROGRAM) $(ECO_BUILD)/cases.stamp
	@log=$(ECO_BENCH_DIR)/run.log; \
	start=$$(date +%s%N); \
	$(ECO_BENCH_PROGRAM) $(ECO_BENCH_ARGS) +period_ns=0.941 > $$log 2>&1 < /dev/null; \
	seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	grep 'STAT_DEC' $$log; \
	verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^$$' | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
		printf 'eco bench on the %s rtl: pass %.1f s\n' $(ECO_BENCH_RTL) "$$seconds"; \
	else \
		printf 'eco bench on the %s rtl: FAIL %.1f s  %s\n' $(ECO_BENCH_RTL) "$$seconds" "$$(grep -m 1 'ERROR' $$log)"; \
		exit 1; \
	fi
