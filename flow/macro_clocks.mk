MACRO_CLOCKS_DIR = $(BUILD)/macro_clocks
MACRO_CLOCKS_REPORT = $(BUILD)/reports/macro_clocks.txt
MACRO_CLOCKS_FAULTS = app_read_gate_open message_gate_open message_word_gate_open

.PHONY: macro-clocks macro-clocks-faults

# check in folder, report, further options
macro_clocks_check = $(PYTHON) scripts/check_macro_clocks --build $(1) --report $(2) \
	--compile '$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(abspath $(1))/obj -o macro_clocks' \
	--program $(1)/obj/macro_clocks $(3)

# MACRO_CLOCKS_RTL=folder checks a copy of rtl/ kept elsewhere
macro-clocks:
	@$(call macro_clocks_check,$(MACRO_CLOCKS_DIR),$(MACRO_CLOCKS_REPORT),$(if $(MACRO_CLOCKS_RTL),--rtl $(MACRO_CLOCKS_RTL)))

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
