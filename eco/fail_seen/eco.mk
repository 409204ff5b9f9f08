# release 1.3: FAIL_SEEN made in metal on the layout of release 1.2
ECO_DIR = eco/fail_seen
ECO_BUILD ?= $(dir $(BUILD))eco
ECO_CHANGES ?= $(ECO_DIR)/changes.txt
ECO_LAYOUT ?= $(ECO_BUILD)/metal
ECO_NETLIST ?= $(ECO_BUILD)/metal.v
ECO_THREADS ?= 4
ECO_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(ECO_SOURCES))

.PHONY: eco-rtl eco-synth eco-equiv eco-equiv-base

# patched rtl
# The patch must apply without fuzz, so a moved line in the released file stops the build.
$(ECO_BUILD)/rtl.stamp: $(ECO_SOURCES) $(ECO_DIR)/pdec_seq.patch
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath $(ECO_DIR)/pdec_seq.patch)
	touch $@

$(ECO_RTL_FILES): $(ECO_BUILD)/rtl.stamp ;

eco-rtl: $(ECO_BUILD)/rtl.stamp

# synthesis and equivalence
eco-synth: $(ECO_BUILD)/rtl.stamp
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(ECO_THREADS)

# the layout's netlist against the patched rtl, the spare register paired by name
eco-equiv: $(ECO_BUILD)/rtl.stamp $(ECO_DIR)/pairs.txt
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
		NETLIST=$(ECO_NETLIST) EQ_PAIRS=$(ECO_DIR)/pairs.txt THREADS=$(ECO_THREADS)

# The same job on the netlist of release 1.2 must not pass.
eco-equiv-base: $(ECO_BUILD)/rtl.stamp $(ECO_DIR)/pairs.txt
	@if $(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) EQ_DIR=$(ECO_BUILD)/eqcheck_base \
		RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(BUILD)/eco.v EQ_PAIRS=$(ECO_DIR)/pairs.txt THREADS=$(ECO_THREADS) \
		> $(ECO_BUILD)/base_equiv.log 2>&1; then \
	  echo "eco-equiv-base: the 1.2 netlist passed against the 1.3 rtl"; exit 1; fi
	@echo "eco-equiv-base: no pass for the 1.2 netlist against the 1.3 rtl ($$(tail -n 1 $(ECO_BUILD)/base_equiv.log))"

# picture of the 1.3 layout with the changed nets drawn over it
$(ECO_BUILD)/changed_nets.txt: $(ECO_BUILD)/metal.odb
	awk '$$1 == "total" { exit } found { print $$1 } $$1 == "net" { found = 1 }' $(ECO_BUILD)/metal_eco.txt > $@
	test -s $@

eco-picture: $(ECO_BUILD)/metal.odb $(ECO_BUILD)/changed_nets.txt flow/picture.tcl flow/png_palette.py
	BUILD=$(BUILD) PICTURE=$(ECO_BUILD)/routed.png PICTURE_DEF=$(ECO_BUILD)/metal.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/routed_picture.log 2>&1
	$(PYTHON) flow/png_palette.py $(ECO_BUILD)/routed.png doc/layout_eco.png --spares $(BUILD)/spares.tsv \
	  --def $(ECO_BUILD)/metal.def --nets $(ECO_BUILD)/changed_nets.txt

.PHONY: eco-picture
