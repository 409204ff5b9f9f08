POPPY_DIR = $(BUILD)/poppy
POPPY_FILELIST = $(POPPY_DIR)/bench.f
POPPY_THREADS ?= 2

.PHONY: bench-four-state

$(POPPY_FILELIST): $(DESIGN_JSON)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(sort $(wildcard models/*.sv)) tb/icg_cell.sv $(RTL_FILES) \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') > $@

bench-four-state: $(POPPY_FILELIST)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(POPPY_DIR)/run.$$name.log; \
		$(SIM) sim -f $(POPPY_FILELIST) --top pdec_tb --seed 1 --threads $(POPPY_THREADS) \
			--timescale 1ns/1ps $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		if [ "$$(grep -v '^FIGURE ' $$log | grep -v '^poppy: ' | grep -v '^$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$$name pass"; \
		else \
			echo "$$name FAIL  $$(grep -m 1 'ERROR' $$log)"; failed=1; \
		fi; \
	done; exit $$failed; }

# gate-level run of a netlist: $(call sim_netlist,TOP,FILES,LOG,PLUSARGS)
# The kit's flops are tables and start at random values. Every other variable,
# the macro models' read words among them, starts at 0, because a start from X
# leaves X on idle nets and the dump then gives no activity for them.
SIM_NETLIST_START ?= -initreg random:1 --x-initial 0

sim_netlist = $(SIM) sim $(2) --top $(1) --seed 1 --timescale 1ns/1ps -nospecify \
	$(SIM_NETLIST_START) --threads $(THREADS) $(4) > $(3) 2>&1 < /dev/null
