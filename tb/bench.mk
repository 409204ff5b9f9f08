BENCH_DIR = $(BUILD)/bench
BENCH_JOBS ?= 4
# The testbench's tasks compile into one large function, which took 7 minutes
# at -O1 and 1 minute at -O0, while every run stays within seconds.
BENCH_OPT ?= -O0
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
# the grade's clk period, as sign-off gives it to every run
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print("%g" % json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_MODELS = $(sort $(wildcard models/*.sv)) tb/icg_cell.sv
BENCH_PROGRAM = $(BENCH_DIR)/obj/bench

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
	--x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	-MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)"

.PHONY: bench bench-build cases

cases:
	$(PYTHON) scripts/gen_cases.py

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# each run is named after its plusargs, as sign-off names it
bench: $(BENCH_PROGRAM)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
		verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^$$' | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-28s pass %6.1f s\n' "$$name" "$$seconds"; \
		else \
			printf '%-28s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'ERROR' $$log)"; failed=1; \
		fi; \
	done; exit $$failed; }

# Hand mutants of the sequencer's FAIL_SEEN lines, each built with the bench and run through every run of
# design.json, four builds at a time on one thread each. Every mutant must fail a run.
MUTANTS_DIR = $(BUILD)/mutants
FAIL_SEEN_MUTANTS ?= tests/mutants/fail_seen.txt

.PHONY: mutants-fail-seen

mutants-fail-seen: BENCH_JOBS = 1
mutants-fail-seen:
	$(PYTHON) scripts/hand_mutants.py --list $(FAIL_SEEN_MUTANTS) --source rtl/pdec_seq.sv --design $(DESIGN_JSON) \
		--work $(MUTANTS_DIR)/fail_seen --jobs 4 \
		-- $(VERILATOR) $(VERILATOR_FLAGS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)

# The reset phase sweep takes twenty ring clock phases, each moved to the
# nearest phase that clk edges reach. At 800 ps the two clocks meet every 20 ns,
# so clk edges stand at only 25 ring phases 0.4 ns apart and the sweep runs on
# twenty of them. These runs take clk 1 ps either side of the grade's period,
# where the edges walk through the ring period in 1 ps steps and the sweep
# keeps its evenly spaced phases.
PHASE_WALK_RUN = +test=reset_phase +seed=13
PHASE_WALK_PERIODS_PS = $(shell echo $$(( $(CLK_PERIOD_PS) - 1 )) $$(( $(CLK_PERIOD_PS) + 1 )))

bench-phase-walk: $(BENCH_PROGRAM)
	@grep -qF -- '"$(PHASE_WALK_RUN)"' $(DESIGN_JSON) || { echo "FAIL: $(DESIGN_JSON) has no run $(PHASE_WALK_RUN)"; exit 1; }
	@failed=0; for ps in $(PHASE_WALK_PERIODS_PS); do \
	  log=$(BENCH_DIR)/phase_walk.$$ps.log; \
	  $(BENCH_PROGRAM) $(PHASE_WALK_RUN) +period_ns=$$(awk "BEGIN { print $$ps / 1000 }") > $$log 2>&1 < /dev/null; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep -v '^$$' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "reset_phase at $$ps ps: pass, $$(grep -m1 'core resets over' $$log)"; \
	  else \
	    echo "reset_phase at $$ps ps: FAIL $$(grep -m 1 'ERROR' $$log)"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: bench-phase-walk
