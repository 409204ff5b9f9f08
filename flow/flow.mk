PNR_NETLIST ?= $(BUILD)/synth/pdec.v
PNR_SDC ?= constraints/pdec_func.sdc
PNR_CONSTRAINTS = $(GRADE_SDC) $(PNR_SDC) $(filter-out $(PNR_SDC),$(wildcard constraints/pdec_common.sdc))
PNR_ENV = BUILD=$(BUILD) NETLIST=$(PNR_NETLIST) SDC="$(PNR_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) \
	GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(GRADE_FLOW)
PICTURE ?= doc/layout.png
PIN_PLACES = flow/pins.tsv

.PHONY: spares scan-swap global-place scan-stitch picture grid-picture check-floorplan-faults check-place-faults FORCE

# A stage reruns only when the content of its inputs changes. The stamp holds
# their checksums and keeps its date while they stay the same.
# stage name, script, inputs
define stage
$(BUILD)/$(1).sum: $(3) $(2) $(FLOW_COMMON) FORCE
	@mkdir -p $(BUILD)/logs
	@new=$$@.$$$$$$$$; { sha256sum $(3) $(2) $(FLOW_COMMON); echo "$(PNR_ENV)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@rm -f $$@ $(BUILD)/$(1).def
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR) -exit $(2) > $(BUILD)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(PNR_NETLIST) $(PIN_PLACES)))
$(eval $(call stage,pdn,flow/pdn.tcl,$(BUILD)/floorplan.odb))
$(eval $(call stage,spares,flow/spares.tcl,$(BUILD)/pdn.odb))
$(eval $(call stage,swap,flow/scan_swap.tcl,$(BUILD)/spares.odb))
$(eval $(call stage,gplace,flow/place.tcl,$(BUILD)/swap.odb $(PNR_CONSTRAINTS)))
$(eval $(call stage,stitch,flow/scan_stitch.tcl,$(BUILD)/gplace.odb))
$(eval $(call stage,place,flow/detail.tcl,$(BUILD)/stitch.odb $(PNR_CONSTRAINTS)))

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
spares: $(BUILD)/spares.odb
scan-swap: $(BUILD)/swap.odb
global-place: $(BUILD)/gplace.odb
scan-stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb

picture: $(BUILD)/place.odb flow/picture.tcl flow/png_palette.py
	BUILD=$(BUILD) PICTURE=$(BUILD)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON) flow/png_palette.py $(BUILD)/layout.png $(PICTURE) --spares $(BUILD)/spares.tsv --def $(BUILD)/place.def

grid-picture: $(BUILD)/pdn.odb flow/picture.tcl
	BUILD=$(BUILD) PICTURE=$(BUILD)/grid.png PICTURE_DEF=$(BUILD)/pdn.def PICTURE_GRID=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/grid_picture.log 2>&1

check-floorplan: $(BUILD)/place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/place.def --floorplan-def $(BUILD)/swap.def

# Every fault in tests/faults/floorplan must raise a failure that the layout
# itself does not have. Faults named floorplan_* break the floorplan DEF, the
# others the placed DEF.
FAULT_DIR = $(BUILD)/faults
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --spares $(BUILD)/spares.tsv

check-floorplan-faults: $(BUILD)/place.odb
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_FLOORPLAN) --def $(BUILD)/place.def --floorplan-def $(BUILD)/swap.def \
	  | grep '^FAIL' > $(FAULT_DIR)/baseline.txt || true
	@for fault in tests/faults/floorplan/*.sed; do \
	  name=$$(basename $$fault .sed); \
	  placed=$(BUILD)/place.def; floorplan=$(BUILD)/swap.def; \
	  case $$name in \
	    floorplan_*) floorplan=$(FAULT_DIR)/$$name.def; sed -f $$fault $(BUILD)/swap.def > $$floorplan ;; \
	    *) placed=$(FAULT_DIR)/$$name.def; sed -f $$fault $(BUILD)/place.def > $$placed ;; \
	  esac; \
	  $(CHECK_FLOORPLAN) --def $$placed --floorplan-def $$floorplan > $(FAULT_DIR)/$$name.log; \
	  status=$$?; \
	  grep '^FAIL' $(FAULT_DIR)/$$name.log | grep -vxFf $(FAULT_DIR)/baseline.txt > $(FAULT_DIR)/$$name.new; \
	  if [ $$status -eq 0 ] || [ ! -s $(FAULT_DIR)/$$name.new ]; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  echo "$$name: $$(head -n 1 $(FAULT_DIR)/$$name.new)"; \
	done

# Every fault in tests/faults/placement must stop the global placement stage
# with a finding. A Tcl fault breaks a copy of the database after the scan
# swap, an SDC fault is read after the constraints.
check-place-faults: $(BUILD)/swap.odb
	@for fault in tests/faults/placement/*; do \
	  name=$$(basename $${fault%.*}); dir=$(FAULT_DIR)/$$name; sdc="$(PNR_SDC)"; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    *.tcl) $(PNR_ENV) FAULT_BUILD=$$dir $(PNR) -exit $$fault > $$dir/break.log 2>&1 || \
	             { echo "$$name: could not be set up"; exit 1; } ;; \
	    *.sdc) cp $(BUILD)/swap.odb $$dir/swap.odb; sdc="$(PNR_SDC) $$fault" ;; \
	  esac; \
	  if BUILD=$$dir NETLIST=$(PNR_NETLIST) SDC="$$sdc" PLATFORM_DIR=$(PLATFORM_DIR) \
	    GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW) $(PNR) -exit flow/place.tcl > $$dir/place.log 2>&1; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$dir/place.log || { echo "$$name: stopped without a finding"; exit 1; }; \
	  echo "$$name: $$(grep -m1 '^FAIL' $$dir/place.log)"; \
	done

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# A pin list without clk, and one with rst_n off its track, must each stop
# the floorplan with a finding.
pins-faults: $(PNR_NETLIST)
	@mkdir -p $(FAULT_DIR)/pins
	@grep -v '^clk	' $(PIN_PLACES) > $(FAULT_DIR)/pins/missing.tsv
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "rst_n" { $$5 += 0.01 } { print }' $(PIN_PLACES) > $(FAULT_DIR)/pins/off_track.tsv
	@for fault in missing off_track; do \
	  dir=$(FAULT_DIR)/pins/$$fault; mkdir -p $$dir; \
	  if BUILD=$$dir NETLIST=$(PNR_NETLIST) PIN_PLACES=$$dir.tsv SDC="$(PNR_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW) $(PNR) -exit flow/floorplan.tcl > $$dir/floorplan.log 2>&1; then \
	    echo "$$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$dir/floorplan.log || { echo "$$fault: stopped without a finding"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 '^FAIL' $$dir/floorplan.log)"; \
	done

.PHONY: pins-faults
