VIEW_STAGE ?= final
VIEW_DIR = $(BUILD)/views
VIEW_WORK = $(BUILD)/views.work
VIEW_DB = $(BUILD)/$(VIEW_STAGE).odb
VIEW_CLOCK_TREE ?= $(if $(filter place,$(VIEW_STAGE)),0,1)
VIEW_ENV = BUILD=$(BUILD) VIEWS=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_STAGE=$(VIEW_STAGE) \
	VIEW_CLOCK_TREE=$(VIEW_CLOCK_TREE) PLATFORM_DIR=$(PLATFORM_DIR)
VIEW_CORNERS = ss ff
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pdec_$(corner).lib $(VIEW_DIR)/pdec_shift_$(corner).lib)
VIEW_FILES = $(VIEW_DIR)/pdec.lef $(VIEW_DIR)/pdec.v $(VIEW_DIR)/pdec.spef $(VIEW_LIBS) \
	$(VIEW_DIR)/pdec_func.sdc $(VIEW_DIR)/pdec_shift.sdc $(if $(filter place,$(VIEW_STAGE)),,$(VIEW_DIR)/pdec.gds)
SDC_SOURCES = constraints/pdec_common.sdc flow/views_sdc.py

.PHONY: views scan-flush scan-flush-faults check-cells check-cells-faults

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# constraints for the top, each with the shared file inlined
$(VIEW_DIR)/pdec_%.sdc: constraints/pdec_%.sdc $(SDC_SOURCES)
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) flow/views_sdc.py $< -o $@

$(VIEW_WORK)/%.sdc: constraints/pdec_%.sdc $(SDC_SOURCES)
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) flow/views_sdc.py --no-driver $< -o $@

# abstract, netlist and parasitics in one session
$(VIEW_DIR)/pdec.lef $(VIEW_DIR)/pdec.v $(VIEW_DIR)/pdec.spef &: $(VIEW_DB) flow/views_abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	@echo "views: abstract, netlist and parasitics of $(VIEW_STAGE)"
	@start=$$(date +%s); \
	$(VIEW_ENV) $(PNR) -exit flow/views_abstract.tcl > $(BUILD)/logs/views_abstract.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_abstract.log; exit 1; }; \
	echo "views: abstract done in $$(( $$(date +%s) - start )) s"

# timing models, one session for each corner and mode
define timing_view
$(VIEW_DIR)/pdec_$(1)$(2).lib: $(VIEW_DB) $(VIEW_DIR)/pdec.spef $(VIEW_WORK)/$(3).sdc flow/views_timing.tcl $(FLOW_COMMON)
	@echo "views: $(3) timing model at $(2)"
	@start=$$$$(date +%s); \
	$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_LIB=$$@ \
	  $(PNR) -exit flow/views_timing.tcl > $(BUILD)/logs/views_$(3)_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_$(3)_$(2).log; exit 1; }; \
	echo "views: $(3) model at $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,,$(corner),func)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,shift_,$(corner),shift)))

$(VIEW_DIR)/pdec.gds: $(BUILD)/$(VIEW_STAGE).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# scan shift through every chain
SCAN_NETLIST ?= $(VIEW_DIR)/pdec.v
SCAN_WORK = $(BUILD)/scan
SCAN_LIBS = $(foreach vt,RVT LVT SLVT,$(filter-out %FAKE.lib,$(sort \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
SCAN_MODELS = $(sort $(wildcard models/*.sv))
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --liberty $(SCAN_LIBS) --models $(SCAN_MODELS) \
	--chains $(BUILD)/scan_chains.txt --threads 4

scan-flush: $(SCAN_NETLIST)
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/netlist

# Every fault in tests/scan/faults must make the flush fail.
scan-flush-faults: $(SCAN_NETLIST)
	@for fault in tests/scan/faults/*.sed; do \
	  name=$$(basename $$fault .sed); dir=$(SCAN_WORK)/$$name; \
	  mkdir -p $$dir; sed -f $$fault $(SCAN_NETLIST) > $$dir/pdec.v; \
	  if $(SCAN_FLUSH) --netlist $$dir/pdec.v --work $$dir > $$dir/flush.log 2>&1; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$dir/flush.log || { echo "$$name: failed without a finding"; tail -n 5 $$dir/flush.log; exit 1; }; \
	  echo "$$name: $$(grep -m1 '^FAIL' $$dir/flush.log)"; \
	done

# cell flavors, utilization and layers
CHECK_CELLS = $(PYTHON) scripts/check_cells.py

check-cells: $(BUILD)/$(VIEW_STAGE).odb $(VIEW_DIR)/pdec.lef
	$(CHECK_CELLS) --def $(BUILD)/$(VIEW_STAGE).def --floorplan-def $(BUILD)/swap.def --lef $(VIEW_DIR)/pdec.lef

# Every fault in tests/cells must raise a failure that the layout itself does
# not have. Faults named floorplan_* break the floorplan DEF, the others the
# layout's DEF.
check-cells-faults: $(BUILD)/$(VIEW_STAGE).odb
	@mkdir -p $(VIEW_WORK)/faults
	@$(CHECK_CELLS) --def $(BUILD)/$(VIEW_STAGE).def --floorplan-def $(BUILD)/swap.def \
	  | grep '^FAIL' > $(VIEW_WORK)/faults/baseline.txt || true
	@for fault in tests/cells/*.sed; do \
	  name=$$(basename $$fault .sed); \
	  layout=$(BUILD)/$(VIEW_STAGE).def; floorplan=$(BUILD)/swap.def; \
	  case $$name in \
	    floorplan_*) floorplan=$(VIEW_WORK)/faults/$$name.def; sed -f $$fault $(BUILD)/swap.def > $$floorplan ;; \
	    *) layout=$(VIEW_WORK)/faults/$$name.def; sed -f $$fault $(BUILD)/$(VIEW_STAGE).def > $$layout ;; \
	  esac; \
	  $(CHECK_CELLS) --def $$layout --floorplan-def $$floorplan > $(VIEW_WORK)/faults/$$name.log; \
	  status=$$?; \
	  grep '^FAIL' $(VIEW_WORK)/faults/$$name.log | grep -vxFf $(VIEW_WORK)/faults/baseline.txt \
	    > $(VIEW_WORK)/faults/$$name.new; \
	  if [ $$status -eq 0 ] || [ ! -s $(VIEW_WORK)/faults/$$name.new ]; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  echo "$$name: $$(head -n 1 $(VIEW_WORK)/faults/$$name.new)"; \
	done
