MACRO_CLOCKS_DIR = $(BUILD)/macro_clocks
MACRO_CLOCKS_REPORT = $(BUILD)/reports/macro_clocks.txt
MACRO_CLOCKS_FAULTS = app_read_gate_open message_gate_open message_word_gate_open

.PHONY: macro-clocks macro-clocks-faults

# check in folder, report, further options
macro_clocks_check = $(PYTHON) scripts/check_macro_clocks --build $(1) --report $(2) \
	--compile '$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(abspath $(1))/obj -o macro_clocks' \
	--program $(1)/obj/macro_clocks $(3)

# MACRO_CLOCKS_RTL=folder checks a copy of rtl/ kept elsewhere, and
# MACRO_CLOCKS_DESIGN=file takes the RTL, testbench and runs from another design
# description, such as the ECO's. The held state check runs on the same program,
# which binds every monitor in checks/.
# The runs take the grade's clk period from its design description.
MACRO_CLOCKS_DESIGN ?= $(DESIGN_JSON)
HELD_STATE_DESIGN ?= $(DESIGN_JSON)
macro_clocks_inputs = $(if $(MACRO_CLOCKS_RTL),--rtl $(MACRO_CLOCKS_RTL)) $(if $(MACRO_CLOCKS_DESIGN),--design $(MACRO_CLOCKS_DESIGN))

macro-clocks:
	@status=0; \
	$(call macro_clocks_check,$(MACRO_CLOCKS_DIR),$(MACRO_CLOCKS_REPORT),$(macro_clocks_inputs)) || status=1; \
	$(call held_state_check,$(MACRO_CLOCKS_DIR)/held_state,$(HELD_STATE_REPORT),--program $(MACRO_CLOCKS_DIR)/obj/macro_clocks $(macro_clocks_inputs)) || status=1; \
	exit $$status

# scratch RTL with one clock gate held open
macro-clocks-fault-app_read_gate_open: FAULT_FILE = pdec_ram_app.sv
macro-clocks-fault-app_read_gate_open: FAULT_EDIT = /u_read_icg/,/);/ s/(read_enable)/(1'b1)/
macro-clocks-fault-message_gate_open: FAULT_FILE = pdec_ram_msg.sv
macro-clocks-fault-message_gate_open: FAULT_EDIT = /u_icg/,/);/ s/(chip_enable)/(1'b1)/
macro-clocks-fault-message_word_gate_open: FAULT_FILE = pdec_msg.sv
macro-clocks-fault-message_word_gate_open: FAULT_EDIT = /u_read_icg/,/);/ s/(read_taken)/(1'b1)/

# Every fault leaves the function as it was, so the workload run passes and
# only the edges without an access can fail the check.
macro-clocks-fault-%:
	@rm -rf $(MACRO_CLOCKS_DIR)/faults/$* && mkdir -p $(MACRO_CLOCKS_DIR)/faults/$*/rtl
	@cp rtl/*.sv $(MACRO_CLOCKS_DIR)/faults/$*/rtl/
	@sed -i "$(FAULT_EDIT)" $(MACRO_CLOCKS_DIR)/faults/$*/rtl/$(FAULT_FILE)
	@! cmp -s rtl/$(FAULT_FILE) $(MACRO_CLOCKS_DIR)/faults/$*/rtl/$(FAULT_FILE) \
	  || { echo "$*: no such gate in rtl/$(FAULT_FILE)"; exit 1; }
	@if $(call macro_clocks_check,$(MACRO_CLOCKS_DIR)/faults/$*,$(MACRO_CLOCKS_DIR)/faults/$*/macro_clocks.txt,--rtl $(MACRO_CLOCKS_DIR)/faults/$*/rtl) \
	  > $(MACRO_CLOCKS_DIR)/faults/$*/check.log; then echo "$*: not caught"; exit 1; fi
	@grep -q '^workload run: BENCH PASS' $(MACRO_CLOCKS_DIR)/faults/$*/check.log \
	  || { echo "$*: $$(grep -m 1 '^FAIL' $(MACRO_CLOCKS_DIR)/faults/$*/check.log)"; exit 1; }
	@echo "$*: $$(grep -m 1 '^FAIL' $(MACRO_CLOCKS_DIR)/faults/$*/check.log)"

# one fault at a time, since each build runs $(BENCH_JOBS) jobs
macro-clocks-faults:
	@for fault in $(MACRO_CLOCKS_FAULTS); do \
	  $(MAKE) --no-print-directory macro-clocks-fault-$$fault || exit 1; \
	done

HELD_STATE_DIR = $(BUILD)/held_state
HELD_STATE_REPORT = $(BUILD)/reports/held_state.txt
HELD_STATE_FAULTS = lane25_gate_open check_gate_open chunk_stage_past_end s1_single_every_edge stat_free_early

.PHONY: held-state held-state-faults

# check in folder, report, further options
held_state_check = $(PYTHON) scripts/check_held_state --build $(1) --report $(2) $(3)
held_state_build = --compile '$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(abspath $(1))/obj -o held_state' \
	--program $(1)/obj/held_state

# HELD_STATE_RTL and HELD_STATE_DESIGN as for the macro clock check
held-state:
	@$(call held_state_check,$(HELD_STATE_DIR),$(HELD_STATE_REPORT),$(call held_state_build,$(HELD_STATE_DIR)) \
	  $(if $(HELD_STATE_RTL),--rtl $(HELD_STATE_RTL)) $(if $(HELD_STATE_DESIGN),--design $(HELD_STATE_DESIGN)))

# scratch RTL with a surviving mutant of sign-off's draw, up to three edits
held-state-fault-lane25_gate_open: FAULT_FILE = pdec_lane.sv
held-state-fault-lane25_gate_open: FAULT_EDIT = s/^($$/\#(parameter bit MAIN_OPEN = 1'b0) (/
held-state-fault-lane25_gate_open: FAULT_FILE2 = pdec_lane.sv
held-state-fault-lane25_gate_open: FAULT_EDIT2 = /u_main_icg/,/);/ s/(rst | (lane_enable \& active))/(rst | (lane_enable \& active) | MAIN_OPEN)/
held-state-fault-lane25_gate_open: FAULT_FILE3 = pdec.sv
held-state-fault-lane25_gate_open: FAULT_EDIT3 = s/pdec_lane u_lane (/pdec_lane \#(.MAIN_OPEN(k == 25)) u_lane (/
held-state-fault-check_gate_open: FAULT_FILE = pdec_check.sv
held-state-fault-check_gate_open: FAULT_EDIT = /u_check_icg/,/);/ s/(rst | decoding)/(1'b1)/
held-state-fault-chunk_stage_past_end: FAULT_FILE = pdec_ldr.sv
held-state-fault-chunk_stage_past_end: FAULT_EDIT = s/((k >= chunk_stage\[2\].pointer/((k >= (k == 18 ? 5'd0 : chunk_stage[2].pointer)/
held-state-fault-s1_single_every_edge: FAULT_FILE = pdec_trs_desc.sv
held-state-fault-s1_single_every_edge: FAULT_EDIT = /^      s1_single <= single_now;$$/d
held-state-fault-s1_single_every_edge: FAULT_FILE2 = pdec_trs_desc.sv
held-state-fault-s1_single_every_edge: FAULT_EDIT2 = /^    s1_data <= trs_data;$$/ a \    s1_single <= single_now;
held-state-fault-stat_free_early: FAULT_FILE = pdec_cdc.sv
held-state-fault-stat_free_early: FAULT_EDIT = s/!stat_req \&\& !stat_ack_core;/!stat_req;/
held-state-fault-stat_free_early: FAULT_PORT_RUNS = test=abandon,seed=7

# Each fault leaves every port as it was, so all runs pass and only the
# monitors can fail the check. Since release 1.4 the abandon run also sees
# stat_free_early at the ports, in the ring's first read after a core reset,
# so the runs that a fault may fail are listed with it.
held-state-fault-%:
	@rm -rf $(HELD_STATE_DIR)/faults/$* && mkdir -p $(HELD_STATE_DIR)/faults/$*/rtl
	@cp rtl/*.sv $(HELD_STATE_DIR)/faults/$*/rtl/
	@for edit in "$(FAULT_FILE)|$(FAULT_EDIT)" "$(FAULT_FILE2)|$(FAULT_EDIT2)" "$(FAULT_FILE3)|$(FAULT_EDIT3)"; do \
	  file=$${edit%%|*}; [ -n "$$file" ] || continue; \
	  before=$$(cksum < $(HELD_STATE_DIR)/faults/$*/rtl/$$file); \
	  sed -i "$${edit#*|}" $(HELD_STATE_DIR)/faults/$*/rtl/$$file; \
	  [ "$$before" != "$$(cksum < $(HELD_STATE_DIR)/faults/$*/rtl/$$file)" ] || { echo "$*: an edit finds nothing in rtl/$$file"; exit 1; }; \
	done
	@if $(call held_state_check,$(HELD_STATE_DIR)/faults/$*,$(HELD_STATE_DIR)/faults/$*/held_state.txt,$(call held_state_build,$(HELD_STATE_DIR)/faults/$*) --rtl $(HELD_STATE_DIR)/faults/$*/rtl) \
	  > $(HELD_STATE_DIR)/faults/$*/check.log; then echo "$*: not caught"; exit 1; fi
	@runs=$$(sed -n 's/^run \([^:]*\): .*/\1/p' $(HELD_STATE_DIR)/faults/$*/check.log | sort); \
	passed=$$(sed -n 's/^run \([^:]*\): BENCH PASS .*/\1/p' $(HELD_STATE_DIR)/faults/$*/check.log | sort); \
	failed=$$(comm -23 <(echo "$$runs") <(echo "$$passed") | xargs); \
	expected=$$(echo $(FAULT_PORT_RUNS) | xargs -n 1 | sort | xargs); \
	[ -n "$$passed" ] && [ "$$failed" = "$$expected" ] \
	  || { echo "$*: runs failed at the ports: $${failed:-none}, listed: $${expected:-none}"; exit 1; }; \
	grep '^FAIL' $(HELD_STATE_DIR)/faults/$*/check.log | grep -Evq '^FAIL: [^:]*: (ERROR|BENCH FAIL|%Error)' \
	  || { echo "$*: no monitor failed"; exit 1; }
	@echo "$*: $$(grep -m 1 '^FAIL' $(HELD_STATE_DIR)/faults/$*/check.log)"

# one fault at a time, since each build runs $(BENCH_JOBS) jobs
held-state-faults:
	@for fault in $(HELD_STATE_FAULTS); do \
	  $(MAKE) --no-print-directory held-state-fault-$$fault || exit 1; \
	done
