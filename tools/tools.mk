SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# slow corner liberty, all three flavors, macros last
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_64x64 fakeram7_64x256 fakeram_256x64
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(filter-out %FAKE.lib,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)

# synthesis
DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC = $(GRADE_SDC) constraints/pdec_func.sdc
SYNTH_KEEP = pdec_lane pdec_shift
TOP_PARAMS = LANES=$(LANES)

synth: $(SYNTH_NETLIST)

# The reader only warns of a constraint line that it can't run (SDC-002), which
# would leave synthesis without the grade's clock: such a line stops the build.
$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_PARAMS="$(addprefix -parameter ,$(TOP_PARAMS))" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if grep 'SDC-002\] [^ ]*\.sdc:' $(SYNTH_DIR)/synth.log; then \
	  rm -f $@; echo "FAIL: synthesis could not run a constraint line"; exit 1; fi

# one unit alone, for its cell count and worst paths (make synth-unit UNIT=pdec_lane)
UNIT ?= pdec_lane
UNIT_DIR = $(BUILD)/units/$(UNIT)

synth-unit: $(RTL_FILES)
	mkdir -p $(UNIT_DIR)
	set -o pipefail; SYNTH_TOP=$(UNIT) SYNTH_OUT=$(UNIT_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC= \
	SYNTH_KEEP= SYNTH_PARAMS= \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(UNIT_DIR)/synth.log

# equivalence of a netlist with the rtl
# The checker refuses links and inputs in its own folder, so it runs in the real path of
# the build folder with its inputs one level down.
NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR = $(BUILD)/eqcheck
# a file of pairs: a spare register taken into use by a metal-only change is
# named in the checker's copy after the register whose part it plays
EQ_PAIRS ?=

equiv: $(NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(TOP_PARAMS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/eqcheck/prepare.py --netlist $(NETLIST) --top $(DESIGN_TOP) \
	  --template tools/eqcheck/pdec.yaml.in --findings $(EQ_DIR)/in/ref.findings \
	  --threads $(THREADS) --folder $(EQ_DIR) $(if $(EQ_PAIRS),--pairs $(EQ_PAIRS)) $(SYNTH_LIBS)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

.PHONY: synth-unit
