# model, cases, bench and design description of release 1.3
ECO_TB = $(ECO_BUILD)/tb/pdec_tb.sv

.PHONY: eco-bench-inputs eco-bench eco-bench-runs eco-bench-released eco-mutants

eco-bench-inputs: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp $(ECO_TB) $(ECO_BUILD)/design.json

# model and cases
# The generator is copied before the patch, which also makes it write STAT_DEC after
# each codeword and the reads at each reset of a case.
ECO_CASES = $(wildcard $(ECO_DIR)/*.toml)

$(ECO_BUILD)/cases.stamp: $(wildcard model/pdec_model/*.py) scripts/gen_cases.py $(wildcard tests/cases/*.toml) \
		$(ECO_DIR)/model.patch $(ECO_CASES)
	rm -rf $(ECO_BUILD)/model $(ECO_BUILD)/scripts $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/model $(ECO_BUILD)/scripts $(ECO_BUILD)/tests/cases
	cp -r model/pdec_model $(ECO_BUILD)/model/
	rm -rf $(ECO_BUILD)/model/pdec_model/__pycache__
	cp scripts/gen_cases.py $(ECO_BUILD)/scripts/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath $(ECO_DIR)/model.patch)
	cp tests/cases/*.toml $(ECO_CASES) $(ECO_BUILD)/tests/cases/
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

# the twelve base runs, five of them with a FAIL_SEEN scenario after their own test (+eco=NAME)
ECO_SCENARIOS = iterations=fail_sticky core_reset=fail_core_reset ring_reset=fail_ring_reset \
	reset_phase=fail_reset_read abandon=fail_at_reset

$(ECO_BUILD)/design.json: design.json $(ECO_DIR)/design.py $(ECO_DIR)/bench.mk $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp $(ECO_TB)
	$(PYTHON) $(ECO_DIR)/design.py --build $(ECO_BUILD) $(addprefix --scenario ,$(ECO_SCENARIOS)) --output $@

# bench runs on the patched rtl
# ECO_BENCH_RTL=released builds the same bench on rtl/, where the new runs must fail.
ECO_BENCH_RTL ?= patched
ECO_BENCH_ARGS ?= +test=iterations +seed=4 +eco=fail_sticky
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

# every run of the design description
eco_run_list = $(PYTHON) -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	$(ECO_BUILD)/design.json

eco-bench-runs: $(ECO_BENCH_PROGRAM) $(ECO_BUILD)/cases.stamp $(ECO_BUILD)/design.json
	@$(eco_run_list) | { failed=0; while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO_BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s%N); \
		$(ECO_BENCH_PROGRAM) $$args +period_ns=0.941 > $$log 2>&1 < /dev/null; \
		seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
		verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^$$' | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-46s pass %6.1f s\n' "$$name" "$$seconds"; \
		else \
			printf '%-46s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'ERROR' $$log)"; failed=1; \
		fi; \
	done; grep -h '^FIGURE ' $(ECO_BENCH_DIR)/run.test=workload,*.log; exit $$failed; }

# Each scenario must count errors of its own on the released rtl, where bit 6 reads 0.
ECO_RELEASED_DIR = $(ECO_BUILD)/bench/released

eco-bench-released: $(ECO_BUILD)/cases.stamp $(ECO_BUILD)/design.json
	@$(MAKE) --no-print-directory ECO_BENCH_RTL=released $(ECO_RELEASED_DIR)/obj/bench
	@$(eco_run_list) | grep -e '+eco=' | { failed=0; while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		scenario=$$(echo "$$args" | sed 's/.*+eco=\([a-z_]*\).*/\1/'); \
		log=$(ECO_RELEASED_DIR)/run.$$name.log; \
		$(ECO_RELEASED_DIR)/obj/bench $$args +period_ns=0.941 +shown_errors=1000 > $$log 2>&1 < /dev/null; \
		count=$$(sed -n "s/^eco $$scenario: \([0-9]*\) errors$$/\1/p" $$log); \
		if [ -n "$$count" ] && [ "$$count" -gt 0 ] && grep -q '^BENCH FAIL' $$log; then \
			printf '%-46s fails on the released rtl, %s errors in %s: %s\n' "$$name" "$$count" "$$scenario" \
				"$$(sed -n "/^eco $$scenario begins/,\$$p" $$log | grep -m 1 'ERROR')"; \
		else \
			printf '%-46s NOT FAILED on the released rtl (%s errors in %s)\n' "$$name" "$${count:-no count of}" "$$scenario"; \
			failed=1; \
		fi; \
	done; exit $$failed; }

# hand mutants of the patched pdec_seq.sv, four builds at a time on one thread each
ECO_MUTANTS ?= $(ECO_DIR)/mutants.txt

eco-mutants: BENCH_JOBS = 1
eco-mutants: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp $(ECO_BUILD)/design.json $(ECO_TB)
	$(PYTHON) $(ECO_DIR)/mutants.py --list $(ECO_MUTANTS) --source $(ECO_BUILD)/rtl/pdec_seq.sv \
		--design $(ECO_BUILD)/design.json --work $(ECO_BUILD)/mutants --jobs 4 \
		-- $(VERILATOR) $(VERILATOR_FLAGS) $(BENCH_MODELS) $(ECO_RTL_FILES) $(ECO_TB)
