# metal-only ECO on the released layout
# The stage reads the ECO stage's database and a list of edits, and writes
# its layout into a folder of its own. It reruns when the content of either
# changes.
ECO_CHANGES ?= eco/changes.txt
ECO_BASE_DB = $(BUILD)/eco.odb
METAL_ENV = BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) ECO_CHANGES=$(ECO_CHANGES) ECO_BASE=eco \
	SDC="$(PNR_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) GRADE_SDC=$(GRADE_SDC) GRADE_FLOW=$(GRADE_FLOW)

.PHONY: metal-eco

$(ECO_BUILD)/metal.sum: $(ECO_BASE_DB) $(ECO_CHANGES) flow/metal_eco.tcl $(BACKEND_INPUTS) $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO_BUILD)
	@new=$@.$$$$; { sha256sum $(ECO_BASE_DB) $(ECO_CHANGES) flow/metal_eco.tcl $(BACKEND_INPUTS) $(FLOW_COMMON); \
	  echo "$(METAL_ENV)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_BUILD)/metal.odb: $(ECO_BUILD)/metal.sum
	@rm -f $@ $(ECO_BUILD)/metal.def $(ECO_BUILD)/metal.gds
	@echo "metal eco: $(ECO_CHANGES) on $(ECO_BASE_DB)"
	@$(METAL_ENV) $(PNR) -exit flow/metal_eco.tcl > $(ECO_BUILD)/metal_eco.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/metal_eco.log; exit 1; }
	@grep '^metal eco:' $(ECO_BUILD)/metal_eco.log

$(ECO_BUILD)/metal.gds: $(ECO_BUILD)/metal.odb flow/gds.py
	@$(PYTHON) flow/gds.py --def $(ECO_BUILD)/metal.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(GDS_TOP) \
	  --out $@ > $(ECO_BUILD)/metal_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/metal_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_BUILD)/metal_gds.log

metal-eco: $(ECO_BUILD)/metal.gds
	@cat $(ECO_BUILD)/metal_eco.txt

# the ECO's layout against the plan of spares, with those it took into use
# exempt from the tie rule
metal-eco-cells: $(ECO_BUILD)/metal.odb
	$(CHECK_CELLS) --def $(ECO_BUILD)/metal.def --floorplan-def $(BUILD)/swap.def --changes $(ECO_CHANGES)

.PHONY: metal-eco-cells

# every spare of the plan free in the layout, as long as the change list is empty
spares-left: $(BUILD)/eco.odb
	$(PYTHON) scripts/spares_left.py --def $(BUILD)/eco.def --spares $(BUILD)/spares.tsv --changes $(ECO_CHANGES)

# The stage must run on the layout as made. With no edit listed it must
# leave every mask as the base has it.
eco-ready: metal-eco
	@$(MAKE) --no-print-directory base-layers
	@if grep -q '^[a-z]' $(ECO_CHANGES); then \
	  echo "eco-ready: $(ECO_CHANGES) lists edits, so masks may change"; \
	else \
	  grep -q '^masks changed: none (' $(CHANGED_LAYERS_REPORT) || { grep '^masks' $(CHANGED_LAYERS_REPORT); \
	    echo "eco-ready: an empty change list changed a mask"; exit 1; }; \
	  echo "eco-ready: no edit, no mask changed"; \
	fi

.PHONY: spares-left eco-ready
