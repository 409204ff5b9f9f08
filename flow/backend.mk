BACKEND_INPUTS = flow/backend_settings.tcl $(PNR_CONSTRAINTS) constraints/pdec_shift.sdc
CLOCK_CHECK = $(BUILD)/reports/clock_check.txt
export ECO_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_SPEF = $(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_PARASITICS)/layout.sha256)

.PHONY: cts post-cts route finish eco layout check-clock check-clock-faults

$(eval $(call stage,cts,flow/cts.tcl,$(BUILD)/place.odb $(BACKEND_INPUTS)))
$(eval $(call stage,post_cts,flow/post_cts.tcl,$(BUILD)/cts.odb $(CLOCK_CHECK) $(BACKEND_INPUTS)))
$(eval $(call stage,route,flow/route.tcl,$(BUILD)/post_cts.odb $(BACKEND_INPUTS)))
$(eval $(call stage,final,flow/finish.tcl,$(BUILD)/route.odb $(BACKEND_INPUTS)))
$(eval $(call stage,eco,flow/eco.tcl,$(BUILD)/final.odb $(ECO_SPEF) $(BACKEND_INPUTS)))

cts: $(CLOCK_CHECK)
post-cts: $(BUILD)/post_cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds
eco: $(BUILD)/eco.gds
# The layout ends with the ECO stage, which passes a layout without a miss
# through unchanged; sign-off and the views read its outputs.
layout: eco

# The tree goes no further than the clock check.
$(CLOCK_CHECK): $(BUILD)/cts.odb scripts/check_clock.py flow/backend_settings.tcl
	@$(PYTHON) scripts/check_clock.py $(BUILD)/reports/clock_tree.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the stored verdict is printed again when the tree is up to date
check-clock: $(CLOCK_CHECK)
	@cat $(CLOCK_CHECK)

# A clock report with a register pin moved 80 ps late, and one with a
# column missing, must both fail the check.
check-clock-faults: $(BUILD)/cts.odb
	@mkdir -p $(BUILD)/faults
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$4 == "register" && !done && $$2 == "slow" { $$5 += 80; done = 1 } { print }' \
	  $(BUILD)/reports/clock_tree.tsv > $(BUILD)/faults/clock_late.tsv
	@cut -f 1-4,6,7 $(BUILD)/reports/clock_tree.tsv > $(BUILD)/faults/clock_columns.tsv
	@for fault in clock_late clock_columns; do \
	  if $(PYTHON) scripts/check_clock.py $(BUILD)/faults/$$fault.tsv > $(BUILD)/faults/$$fault.log; then \
	    echo "$$fault: not caught"; exit 1; \
	  fi; \
	  echo "$$fault: $$(grep -m1 '^FAIL' $(BUILD)/faults/$$fault.log)"; \
	done

# GDS
GDS_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
GDS_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GDS_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(GDS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout of its fake memories, which stay empty cells.
GDS_ALLOW_EMPTY = fake.*

define gds
$(BUILD)/$(1).gds: $(BUILD)/$(1).odb flow/gds.py
	@echo "gds: $(1)"
	@$(PYTHON) flow/gds.py --def $(BUILD)/$(1).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(GDS_TOP) \
	  --out $$@ > $(BUILD)/logs/$(1)_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/$(1)_gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/logs/$(1)_gds.log
endef
$(eval $(call gds,final))
$(eval $(call gds,eco))

# picture of the routed block, with the supply straps left out
routed-picture: $(BUILD)/eco.odb flow/picture.tcl flow/png_palette.py
	BUILD=$(BUILD) PICTURE=$(BUILD)/routed.png PICTURE_DEF=$(BUILD)/eco.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1
	$(PYTHON) flow/png_palette.py $(BUILD)/routed.png $(ROUTED_PICTURE) --spares $(BUILD)/spares.tsv --def $(BUILD)/eco.def

.PHONY: routed-picture
