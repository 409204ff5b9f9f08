HOLD_DB ?= $(BUILD)/eco.odb
HOLD_LOGS ?= $(dir $(HOLD_DB))logs
# fast-corner parasitics to read; left empty, the layout is extracted
HOLD_SPEF ?=
HOLD_ENV = BUILD=$(BUILD) HOLD_DB=$(HOLD_DB) HOLD_LOGS=$(HOLD_LOGS) HOLD_SPEF=$(HOLD_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW)
HOLD_FAULT_DIR = $(BUILD)/faults/hold

.PHONY: hold-classes hold-classes-faults

# hold buffers by the endpoint they protect and its cause
hold-classes:
	@mkdir -p $(BUILD)/logs
	@$(HOLD_ENV) $(PNR) -exit scripts/hold_classes.tcl > $(BUILD)/logs/hold_classes.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/hold_classes.log; exit 1; }
	@cat $(BUILD)/reports/hold_classes.txt

# Each fault must stop the classes with a finding: a parasitics file or a log
# folder that is not there, the clock tree stage's database, which has no hold
# buffers while the logs report some, and a copy of the layout in which the
# buffer before an output port is named as a hold buffer.
hold-classes-faults:
	@rm -rf $(HOLD_FAULT_DIR)
	@mkdir -p $(HOLD_FAULT_DIR)/output_buffer
	@$(HOLD_ENV) FAULT_BUILD=$(HOLD_FAULT_DIR)/output_buffer $(PNR) -exit tests/faults/hold/output_buffer.tcl \
	  > $(HOLD_FAULT_DIR)/output_buffer/break.log 2>&1 || { echo "output_buffer: could not be set up"; exit 1; }
	@for fault in missing_spef missing_logs no_buffers output_buffer; do \
	  database=$(HOLD_DB); spef=$(HOLD_SPEF); logs=$(HOLD_LOGS); \
	  case $$fault in \
	    missing_spef) spef=$(HOLD_FAULT_DIR)/missing.spef ;; \
	    missing_logs) logs=$(HOLD_FAULT_DIR)/missing_logs ;; \
	    no_buffers) database=$(dir $(HOLD_DB))cts.odb ;; \
	    output_buffer) database=$(HOLD_FAULT_DIR)/output_buffer/eco.odb ;; \
	  esac; \
	  if BUILD=$(HOLD_FAULT_DIR)/$$fault HOLD_DB=$$database HOLD_LOGS=$$logs HOLD_SPEF=$$spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW) $(PNR) -exit scripts/hold_classes.tcl > $(HOLD_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "$$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(HOLD_FAULT_DIR)/$$fault.log || { echo "$$fault: stopped without a finding"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 '^FAIL' $(HOLD_FAULT_DIR)/$$fault.log)"; \
	done
