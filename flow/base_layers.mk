BASE_LAYOUT ?= $(BUILD)/eco
ECO_LAYOUT ?= $(ECO_BUILD)/metal
BASE_LAYERS_REPORT = $(BUILD)/reports/base_layers.txt
BASE_LAYERS_FAULT_DIR = $(BUILD)/faults/base_layers
CHANGED_LAYERS_REPORT = $(BUILD)/reports/changed_layers.txt
CHANGED_LAYERS_FAULT_DIR = $(BUILD)/faults/changed_layers
# sign-off's DRC windows of the die, as scripts/drc_windows.py counts them
DRC_WINDOW_GRID = 21 17
BASE_LAYERS_FAULTS = move_both move_def move_gds resize_both resize_def resize_gds \
	base_shape unknown_layer def_unparsed missing_input

.PHONY: base-layers base-layers-faults changed-layers-faults

# base DEF, base GDS, ECO DEF, ECO GDS
base_layers_check = $(PYTHON) scripts/check_base_layers.py --base-def $(1) --base-gds $(2) \
	--def $(3) --gds $(4) --top $(GDS_TOP) --threads $(THREADS)

# base GDS, ECO GDS, the ECO stage's report if there is one
changed_layers = $(PYTHON) scripts/changed_layers.py --base-gds $(1) --gds $(2) --top $(GDS_TOP) \
	--threads $(THREADS) --grid $(DRC_WINDOW_GRID) $(if $(wildcard $(3)),--touched $(3))

# metal-only ECO against its base, then the masks, nets and windows it changed
# The listing runs after a failed check too, and the target fails with either.
base-layers:
	@mkdir -p $(dir $(BASE_LAYERS_REPORT))
	@set -o pipefail; \
	$(call base_layers_check,$(BASE_LAYOUT).def,$(BASE_LAYOUT).gds,$(ECO_LAYOUT).def,$(ECO_LAYOUT).gds) \
	  | tee $(BASE_LAYERS_REPORT); status=$$?; \
	$(call changed_layers,$(BASE_LAYOUT).gds,$(ECO_LAYOUT).gds,$(dir $(ECO_LAYOUT))metal_eco.txt) \
	  | tee $(CHANGED_LAYERS_REPORT) || status=1; \
	exit $$status

# change made, copies written, findings that each must raise
base-layers-fault-move_%: FAULT_CHANGE = move
base-layers-fault-resize_%: FAULT_CHANGE = resize
base-layers-fault-%_both: FAULT_COPIES = def gds
base-layers-fault-%_both: FAULT_FINDINGS = def.component gds.instance
base-layers-fault-%_def: FAULT_COPIES = def
base-layers-fault-%_def: FAULT_FINDINGS = def.component
base-layers-fault-%_gds: FAULT_COPIES = gds
base-layers-fault-%_gds: FAULT_FINDINGS = gds.instance
base-layers-fault-base_shape: FAULT_CHANGE = base_shape
base-layers-fault-base_shape: FAULT_COPIES = gds
base-layers-fault-base_shape: FAULT_FINDINGS = gds.top gds.flattened
base-layers-fault-unknown_layer: FAULT_CHANGE = unknown_layer
base-layers-fault-unknown_layer: FAULT_COPIES = gds
base-layers-fault-unknown_layer: FAULT_FINDINGS = gds.layer
base-layers-fault-def_unparsed: FAULT_CHANGE = def_unparsed
base-layers-fault-def_unparsed: FAULT_COPIES = def
base-layers-fault-def_unparsed: FAULT_FINDINGS = def.statement
base-layers-fault-missing_input: FAULT_FINDINGS = input.file
base-layers-fault-metal_shape: FAULT_CHANGE = metal_shape
base-layers-fault-metal_shape: FAULT_COPIES = gds

# A copy not written is read from the base, and a GDS that is neither is
# looked for in the fault's folder, where it is missing.
fault_folder = $(BASE_LAYERS_FAULT_DIR)/$*
fault_def = $(if $(filter def,$(FAULT_COPIES)),$(fault_folder)/fault.def,$(BASE_LAYOUT).def)
fault_gds = $(if $(filter gds,$(FAULT_COPIES)),$(fault_folder)/fault.gds,$(if $(FAULT_CHANGE),$(BASE_LAYOUT).gds,$(fault_folder)/missing.gds))

base-layers-fault-%:
	@rm -rf $(fault_folder) && mkdir -p $(fault_folder)
	@$(if $(FAULT_COPIES),$(PYTHON) tests/faults/base_layers/build_fault.py --fault $(FAULT_CHANGE) \
	  --def $(BASE_LAYOUT).def --gds $(BASE_LAYOUT).gds --top $(GDS_TOP) \
	  $(if $(filter def,$(FAULT_COPIES)),--out-def $(fault_def)) $(if $(filter gds,$(FAULT_COPIES)),--out-gds $(fault_gds)) \
	  > $(fault_folder)/build.log 2>&1 || { cat $(fault_folder)/build.log; echo "$*: could not be built"; exit 1; },true)
	@start=$$(date +%s); \
	$(call base_layers_check,$(BASE_LAYOUT).def,$(BASE_LAYOUT).gds,$(fault_def),$(fault_gds)) > $(fault_folder)/check.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ -z "$(FAULT_FINDINGS)" ]; then \
	  [ $$status -eq 0 ] || { grep '^FAIL' $(fault_folder)/check.log; echo "$*: fails in $$seconds s"; exit 1; }; \
	  echo "$*: passes in $$seconds s"; exit 0; \
	fi; \
	[ $$status -ne 0 ] || { echo "$*: not caught"; exit 1; }; \
	grep '^FAIL' $(fault_folder)/check.log | grep -vxFf $(BASE_LAYERS_FAULT_DIR)/unchanged.log > $(fault_folder)/new.log; \
	for finding in $(FAULT_FINDINGS); do \
	  grep -q "^FAIL: $$finding" $(fault_folder)/new.log || { echo "$*: no $$finding finding"; exit 1; }; \
	done; \
	echo "$*: caught in $$seconds s, $$(head -n 1 $(fault_folder)/new.log)"

# The unchanged layout, checked against itself, must pass, and every fault
# must then raise a finding that it has not. An M3 shape must pass.
base-layers-faults:
	@rm -rf $(BASE_LAYERS_FAULT_DIR) && mkdir -p $(BASE_LAYERS_FAULT_DIR)
	@start=$$(date +%s); \
	$(call base_layers_check,$(BASE_LAYOUT).def,$(BASE_LAYOUT).gds,$(BASE_LAYOUT).def,$(BASE_LAYOUT).gds) \
	  > $(BASE_LAYERS_FAULT_DIR)/unchanged.log 2>&1 || \
	  { cat $(BASE_LAYERS_FAULT_DIR)/unchanged.log; echo "unchanged: fails"; exit 1; }; \
	echo "unchanged: passes in $$(( $$(date +%s) - start )) s"
	@for fault in $(BASE_LAYERS_FAULTS) metal_shape; do \
	  $(MAKE) --no-print-directory base-layers-fault-$$fault || exit 1; \
	done

# The base against itself lists no mask, and a missing GDS fails. Copies of
# the ECO's GDS with a box added on the lowest via layer that it leaves alone,
# or a wire taken off the highest such metal, must list that layer besides
# the ECO's own, with the shape's count, net and window.
changed-layers-faults:
	@rm -rf $(CHANGED_LAYERS_FAULT_DIR) && mkdir -p $(CHANGED_LAYERS_FAULT_DIR)
	@folder=$(CHANGED_LAYERS_FAULT_DIR); \
	$(call changed_layers,$(BASE_LAYOUT).gds,$(BASE_LAYOUT).gds) > $$folder/unchanged.log 2>&1 || \
	  { tail -n 5 $$folder/unchanged.log; echo "unchanged: fails"; exit 1; }; \
	grep -q '^masks changed: none (' $$folder/unchanged.log || \
	  { grep '^masks' $$folder/unchanged.log; echo "unchanged: lists a mask"; exit 1; }; \
	echo "unchanged: $$(grep '^masks' $$folder/unchanged.log)"; \
	if $(call changed_layers,$(BASE_LAYOUT).gds,$$folder/missing.gds) > $$folder/missing_input.log 2>&1; then \
	  echo "missing_input: not caught"; exit 1; fi; \
	grep -q '^FAIL: input file' $$folder/missing_input.log || { cat $$folder/missing_input.log; exit 1; }; \
	echo "missing_input: $$(head -n 1 $$folder/missing_input.log)"; \
	$(call changed_layers,$(BASE_LAYOUT).gds,$(ECO_LAYOUT).gds) > $$folder/eco.log 2>&1 || \
	  { tail -n 5 $$folder/eco.log; echo "eco: fails"; exit 1; }; \
	echo "eco: $$(grep '^masks' $$folder/eco.log)"; \
	for fault in added_shape removed_shape; do \
	  $(PYTHON) tests/faults/changed_layers/build_fault.py --fault $$fault --gds $(ECO_LAYOUT).gds \
	    --listing $$folder/eco.log --top $(GDS_TOP) --grid $(DRC_WINDOW_GRID) --out $$folder/$$fault.gds \
	    > $$folder/$$fault.build 2>&1 || { cat $$folder/$$fault.build; echo "$$fault: could not be built"; exit 1; }; \
	  $(call changed_layers,$(BASE_LAYOUT).gds,$$folder/$$fault.gds) > $$folder/$$fault.log 2>&1 || \
	    { tail -n 5 $$folder/$$fault.log; echo "$$fault: fails"; exit 1; }; \
	  expected=$$(sed -n 's/^expect masks: //p' $$folder/$$fault.build); \
	  grep -qxF "masks changed: $$expected" $$folder/$$fault.log || \
	    { grep '^masks' $$folder/$$fault.log; echo "$$fault: not $$expected"; exit 1; }; \
	  sed -n 's/^expect: //p' $$folder/$$fault.build | while IFS='|' read -r head part; do \
	    grep -F -- "$$head" $$folder/$$fault.log | grep -qF -- "$$part" || { echo "$$fault: no line $$head...$$part"; exit 1; }; \
	  done || exit 1; \
	  echo "$$fault: $$(head -n 1 $$folder/$$fault.build | cut -d' ' -f2-), listed as $$expected"; \
	done
