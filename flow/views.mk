VIEW_STAGE ?= eco
VIEW_DIR = $(BUILD)/views
VIEW_WORK = $(BUILD)/views.work
VIEW_DB = $(BUILD)/$(VIEW_STAGE).odb
VIEW_CLOCK_TREE ?= $(if $(filter place,$(VIEW_STAGE)),0,1)
VIEW_ENV = BUILD=$(BUILD) VIEWS=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_STAGE=$(VIEW_STAGE) \
	VIEW_CLOCK_TREE=$(VIEW_CLOCK_TREE) PLATFORM_DIR=$(PLATFORM_DIR) GRADE_SDC=$(GRADE_SDC)
VIEW_CORNERS = ss ff
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pdec_$(corner).lib $(VIEW_DIR)/pdec_shift_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pdec_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_DIR)/pdec.lef $(VIEW_DIR)/pdec.v $(VIEW_DIR)/pdec.spef $(VIEW_LIBS) $(VIEW_SDCS) \
	$(if $(filter place,$(VIEW_STAGE)),,$(VIEW_DIR)/pdec.gds)
SDC_SOURCES = $(GRADE_SDC) constraints/pdec_common.sdc flow/views_sdc.py
VIEW_COMMON = $(FLOW_COMMON) flow/views_stamp.tcl
SIGNOFF_SDC = /opt/signoff/sdc.tcl

.PHONY: views views-update views-check views-check-faults scan-flush scan-flush-faults check-cells check-cells-faults

# Files of earlier views that these no longer write are removed, so that the
# top finds only what is current.
views: $(VIEW_FILES)
	@rm -f $(filter-out $(VIEW_FILES),$(wildcard $(VIEW_DIR)/*))
	@ls -l $(VIEW_FILES)

# constraints for the timing models, with the shared file inlined
$(VIEW_WORK)/%.sdc: constraints/pdec_%.sdc $(SDC_SOURCES)
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) flow/views_sdc.py --grade $(GRADE_SDC) --no-driver $< -o $@

# constraints for the top, one for each mode and corner
# Every port gets the clock arrival that the block's own constraints give it,
# written in as a number so that the top needs no sign-off helper. A session
# of one corner with the block's own constraints gives the mean arrivals and
# the port slacks; a second one times the file written from the means, and
# the gap between the two moves each port onto the block's own slack.
define handoff_sdc
$(VIEW_WORK)/arrival_$(1)_$(2).txt $(VIEW_WORK)/own_$(1)_$(2).slacks &: $(VIEW_DB) $(VIEW_DIR)/pdec.spef \
		$(GRADE_SDC) constraints/pdec_$(1).sdc constraints/pdec_common.sdc $(SIGNOFF_SDC) flow/views_timing.tcl $(VIEW_COMMON)
	@mkdir -p $(VIEW_WORK) $(BUILD)/logs
	@$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SDC=constraints/pdec_$(1).sdc \
	  VIEW_ARRIVALS=$(VIEW_WORK)/arrival_$(1)_$(2).txt.new VIEW_SLACKS=$(VIEW_WORK)/own_$(1)_$(2).slacks.new \
	  $(PNR) -exit flow/views_timing.tcl > $(BUILD)/logs/views_arrival_$(1)_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_arrival_$(1)_$(2).log; exit 1; }
	@mv $(VIEW_WORK)/arrival_$(1)_$(2).txt.new $(VIEW_WORK)/arrival_$(1)_$(2).txt
	@mv $(VIEW_WORK)/own_$(1)_$(2).slacks.new $(VIEW_WORK)/own_$(1)_$(2).slacks
	@grep '^views: mean arrival' $(BUILD)/logs/views_arrival_$(1)_$(2).log

$(VIEW_WORK)/mean_$(1)_$(2).sdc: constraints/pdec_$(1).sdc $(VIEW_WORK)/arrival_$(1)_$(2).txt $(SDC_SOURCES)
	$(PYTHON) flow/views_sdc.py --grade $(GRADE_SDC) --arrivals $(VIEW_WORK)/arrival_$(1)_$(2).txt $$< -o $$@

$(VIEW_WORK)/mean_$(1)_$(2).slacks: $(VIEW_WORK)/mean_$(1)_$(2).sdc $(VIEW_DB) $(VIEW_DIR)/pdec.spef \
		flow/views_timing.tcl $(VIEW_COMMON)
	@$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SDC=$$< VIEW_SLACKS=$$@.new \
	  $(PNR) -exit flow/views_timing.tcl > $(BUILD)/logs/views_mean_$(1)_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_mean_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@

$(VIEW_DIR)/pdec_$(1)_$(2).sdc: constraints/pdec_$(1).sdc $(VIEW_WORK)/arrival_$(1)_$(2).txt \
		$(VIEW_WORK)/own_$(1)_$(2).slacks $(VIEW_WORK)/mean_$(1)_$(2).slacks $(SDC_SOURCES)
	@mkdir -p $(VIEW_DIR)
	$(PYTHON) flow/views_sdc.py --grade $(GRADE_SDC) --arrivals $(VIEW_WORK)/arrival_$(1)_$(2).txt \
	  --slacks $(VIEW_WORK)/own_$(1)_$(2).slacks $(VIEW_WORK)/mean_$(1)_$(2).slacks $$< -o $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# abstract, netlist and parasitics in one session
$(VIEW_DIR)/pdec.lef $(VIEW_DIR)/pdec.v $(VIEW_DIR)/pdec.spef &: $(VIEW_DB) flow/views_abstract.tcl $(VIEW_COMMON)
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	@echo "views: abstract, netlist and parasitics of $(VIEW_STAGE)"
	@start=$$(date +%s); \
	$(VIEW_ENV) $(PNR) -exit flow/views_abstract.tcl > $(BUILD)/logs/views_abstract.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_abstract.log; exit 1; }; \
	echo "views: abstract done in $$(( $$(date +%s) - start )) s"

# timing models, one session for each corner and mode
define timing_view
$(VIEW_DIR)/pdec_$(1)$(2).lib: $(VIEW_DB) $(VIEW_DIR)/pdec.spef $(VIEW_WORK)/$(3).sdc flow/views_timing.tcl $(VIEW_COMMON)
	@echo "views: $(3) timing model at $(2)"
	@start=$$$$(date +%s); \
	$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_LIB=$$@ \
	  $(PNR) -exit flow/views_timing.tcl > $(BUILD)/logs/views_$(3)_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/views_$(3)_$(2).log; exit 1; }; \
	echo "views: $(3) model at $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,,$(corner),func)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,shift_,$(corner),shift)))

# The views that the top reads as text are committed in views/, and the
# whole sign-off run holds them to the ones just built.
VIEW_TEXT = $(VIEW_DIR)/pdec.lef $(VIEW_LIBS) $(VIEW_SDCS)

views-update: $(VIEW_TEXT)
	@mkdir -p $(VIEWS_COMMITTED)
	@find $(VIEWS_COMMITTED) -maxdepth 1 -type f -delete
	cp $(VIEW_TEXT) $(VIEWS_COMMITTED)/

$(VIEW_DIR)/pdec.gds: $(BUILD)/$(VIEW_STAGE).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# the views as the top reads them
# Every session reads only the views folder and the kit. VIEW_CHECK_DIR
# points the check at another folder, which is then taken as it is.
VIEW_CHECK_DIR ?= $(VIEW_DIR)
VIEW_CHECK_WORK ?= $(VIEW_CHECK_DIR).check
VIEW_CHECK_GROUPS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
VIEW_CHECK_MACROS = fakeregfile_64x64 fakeram7_64x256 fakeram_256x64
view_check_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(VIEW_CHECK_GROUPS), \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) \
	$(foreach macro,$(VIEW_CHECK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEW_CHECK_SESSION = VIEWS=$(VIEW_CHECK_DIR) VIEW_CHECK_WORK=$(VIEW_CHECK_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_CHECK_CONSTRAINTS=$(abspath constraints) VIEW_CHECK_GRADE=$(abspath $(GRADE_SDC)) \
	$(PNR) -exit flow/views_check.tcl
VIEW_CHECK_PARTS = views place $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	model_$(mode)_$(corner) netlist_$(mode)_$(corner) own_$(mode)_$(corner)))

views-check: $(if $(filter $(VIEW_DIR),$(VIEW_CHECK_DIR)),views) scripts/check_views.py flow/views_check.tcl
	@rm -rf $(VIEW_CHECK_WORK)
	@mkdir -p $(VIEW_CHECK_WORK)
	@-$(PYTHON) scripts/check_views.py --views $(VIEW_CHECK_DIR) --files "$(notdir $(VIEW_FILES))" \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --document doc/integration.rst \
	  --constraints constraints --grade $(GRADE_SDC) --wrapper $(VIEW_CHECK_WORK)/pdec_top.v > $(VIEW_CHECK_WORK)/views.log 2>&1
	@-VIEW_CHECK_PART=place $(VIEW_CHECK_SESSION) > $(VIEW_CHECK_WORK)/place.log 2>&1
	@-$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach part,model netlist own, \
	  VIEW_CHECK_PART=$(part) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) \
	  VIEW_CHECK_LIBS="$(strip $(call view_check_libs,$(subst ss,SS,$(subst ff,FF,$(corner)))))" \
	  $(VIEW_CHECK_SESSION) > $(VIEW_CHECK_WORK)/$(part)_$(mode)_$(corner).log 2>&1;)))
	@for part in $(VIEW_CHECK_PARTS); do \
	  log=$(VIEW_CHECK_WORK)/$$part.log; \
	  grep -h '^\(PASS\|FAIL\|INFO\) ' $$log; \
	  if ! grep -Eq '^([a-z]+ ?)*:? ?[0-9]+ passed, [0-9]+ failed$$' $$log; then \
	    echo "FAIL $$part: the session ended without its count"; tail -n 5 $$log | sed 's/^/  /'; \
	  fi; \
	done > $(VIEW_CHECK_WORK)/summary.txt; \
	cat $(VIEW_CHECK_WORK)/summary.txt; \
	passed=$$(grep -c '^PASS' $(VIEW_CHECK_WORK)/summary.txt); failed=$$(grep -c '^FAIL' $(VIEW_CHECK_WORK)/summary.txt); \
	echo "views-check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every fault must make the check fail with a finding that names it. A fault
# breaks one file of a copy of the views, whose other files are links.
VIEW_FAULT_WORK = $(VIEW_WORK)/faults
VIEW_FAULTS = liberty_pin_renamed budget_loosened helper_sourced net_unannotated handoff_from_mean

views-check-faults: views
	@for name in $(VIEW_FAULTS); do \
	  case $$name in \
	    liberty_pin_renamed) file=pdec_ss.lib; finding=dec_valid; \
	      fault() { sed 's/pin("dec_valid")/pin("dec_valid_q")/'; } ;; \
	    budget_loosened) file=pdec_func_ss.sdc; finding="own constraints"; \
	      fault() { awk '/^set_input_delay .* -max .*llr_data/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) = sprintf("%.3f", $$(i + 1) - 25) } 1'; } ;; \
	    helper_sourced) file=pdec_shift_ff.sdc; finding=outside; \
	      fault() { sed '1a source /opt/signoff/sdc.tcl'; } ;; \
	    net_unannotated) file=pdec.spef; finding=parasitics; \
	      fault() { awk '/^\*D_NET/ { count++; if (count == 100) skip = 1 } skip { if (/^\*END/) skip = 0; next } 1'; } ;; \
	    handoff_from_mean) file=pdec_func_ss.sdc; finding="own constraints"; \
	      fault() { cat $(VIEW_WORK)/mean_func_ss.sdc; } ;; \
	  esac; \
	  dir=$(VIEW_FAULT_WORK)/$$name; rm -rf $$dir $$dir.check; mkdir -p $$dir; \
	  for view in $(VIEW_FILES); do ln -s $$(realpath $$view) $$dir/; done; \
	  rm $$dir/$$file; fault < $(VIEW_DIR)/$$file > $$dir/$$file; \
	  if cmp -s $$dir/$$file $(VIEW_DIR)/$$file; then echo "$$name: the fault changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory views-check VIEW_CHECK_DIR=$$dir > $$dir.log 2>&1; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep '^FAIL' $$dir.log | grep -q -- "$$finding" || { echo "$$name: failed without a finding on $$finding"; tail -n 5 $$dir.log; exit 1; }; \
	  echo "$$name: $$(grep '^FAIL' $$dir.log | grep -m1 -- "$$finding")"; \
	done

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
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --spares $(BUILD)/spares.tsv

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
