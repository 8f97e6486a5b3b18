# Scheat-ILX tool commands of the ECO stages

# Synthesis, layout stage, placed views and equivalence of one revision
define eco_tools
$(BUILD)/$(1)/syn/scheat_ilx.v: $(STAMPS)/$(1)_synth.sha
	@echo "synthesis: $$@"
	@mkdir -p $(BUILD)/$(1)/syn
	SYNTH_DIR=$(abspath $(BUILD)/$(1)/syn) RTL_FILES="$(call eco_rtl,$(1))" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/syn/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/syn/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/syn/synth.log

$(BUILD)/$(1)/syn/reference_no_scan.v: $(STAMPS)/$(1)_synth.sha
	@mkdir -p $(BUILD)/$(1)/syn
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $$@ $(call eco_rtl,$(1)) > $(BUILD)/$(1)/syn/reference_no_scan.log 2>&1

$(BUILD)/$(1)/pnr/eco.done: $(STAMPS)/$(1)_eco.sha
	@echo "layout: $(1) on $(call eco_start,$(1))"
	@mkdir -p $(BUILD)/$(1)/pnr
	@touch $(BUILD)/$(1)/pnr/.eco.start
	BUILD_DIR=$(abspath $(BUILD)/$(1)/pnr) START_DIR=$(abspath $(call eco_start,$(1))) ECO_REVISION=$(1) \
	  ECO_PATCH=$(abspath $(BUILD)/$(1)/pnr/patch.tcl) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/pnr/eco.log flow/eco.tcl
	@find $(BUILD)/$(1)/pnr -maxdepth 1 -type f -newer $(BUILD)/$(1)/pnr/.eco.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $$@

$(BUILD)/$(1)/pnr/placed.def: $(STAMPS)/$(1)_export.sha
	@echo "layout: DEF and netlist of the placed $(1)"
	ODB=$(abspath $(BUILD)/$(1)/pnr/eco_placed.odb) DEF=$(abspath $(BUILD)/$(1)/pnr/placed.def) \
	  VERILOG=$(abspath $(BUILD)/$(1)/pnr/placed.v) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/pnr/export.log tools/export.tcl

$(BUILD)/$(1)/pnr/placed.v: $(BUILD)/$(1)/pnr/placed.def

$(BUILD)/$(1)/eq/final.pass: $(STAMPS)/$(1)_eqcheck_final.sha $(call eco_hints,$(1))/ladder.txt
	tools/eqcheck.sh $(BUILD)/$(1)/eq/final $(BUILD)/$(1)/syn/reference_no_scan.v $(BUILD)/$(1)/pnr/final.v \
	  $(call eco_hints,$(1)) scan
	@touch $$@

# Hints named as the start netlist names its registers, for the repair revisions
# Their start is itself an ECO, whose registers keep the instance names of an older synthesis.
$(BUILD)/$(1)/syn/hints_start/ladder.txt: $(STAMPS)/$(1)_synth.sha $(BUILD)/$(1)/syn/scheat_ilx.v $(call eco_start,$(1))/final.v tools/start_hints.py
	python3 tools/start_hints.py --hints $(BUILD)/$(1)/syn/hints --netlist $(call eco_start,$(1))/final.v --out $(BUILD)/$(1)/syn/hints_start
endef

eco_hints = $(BUILD)/$(1)/syn/$(if $(filter $(REPAIR_REVISIONS),$(1)),hints_start,hints)

$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_synth,$(call eco_rtl,$(revision)) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_eco,$(BUILD)/$(revision)/pnr/patch.tcl \
  $(call eco_start_done,$(revision)) $(call eco_start,$(revision))/scan_chains.txt $(PNR_SHARED) flow/eco.tcl $(HOLD_SCRIPTS) \
  $(SDC_FUNC) $(SDC_SHIFT),)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_export,$(BUILD)/$(revision)/pnr/eco.done tools/export.tcl,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_eqcheck_final,$(BUILD)/$(revision)/pnr/final.v \
  $(BUILD)/$(revision)/syn/reference_no_scan.v tools/eqcheck.sh,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_tools,$(revision))))

# Patch of each repair revision at the cut of every changed register
# The repair re-drives a few hundred register inputs, each group too many to try in sets, so the generator
# builds the one cut that gives every changed register its new input from the start's own nets, and the
# equivalence checker must prove the patched start netlist equal to the repaired RTL.
define repair_patch
$(BUILD)/$(1)/pnr/patch.tcl: $(STAMPS)/$(1)_patch.sha $(BUILD)/$(1)/syn/reference_no_scan.v $(BUILD)/$(1)/syn/hints_start/ladder.txt
	@echo "patch: $(1) against $(call eco_start,$(1))/final.v"
	@mkdir -p $(BUILD)/$(1)/pnr
	python3 flow/fix_patch.py --new $(BUILD)/$(1)/syn/scheat_ilx.v --start $(call eco_start,$(1))/final.v \
	  --def $(call eco_start,$(1))/final.def $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) --prefix $(1) \
	  --work $(BUILD)/$(1)/cuts --whole --timeout 3600 \
	  --prove "tools/eqcheck.sh {work} $(BUILD)/$(1)/syn/reference_no_scan.v {netlist} $(BUILD)/$(1)/syn/hints_start scan" \
	  --out $$@ > $(BUILD)/$(1)/pnr/patch.log 2>&1 || { grep -v "^fix_patch: group" $(BUILD)/$(1)/pnr/patch.log; exit 1; }
	@grep -v "^fix_patch: group\|re-drive\|  add " $(BUILD)/$(1)/pnr/patch.log
endef

$(foreach revision,$(REPAIR_REVISIONS),$(eval $(call content_stamp,$(revision)_patch,$(BUILD)/$(revision)/syn/scheat_ilx.v \
  $(call eco_start_done,$(revision)) flow/fix_patch.py flow/eco_patch.py tools/eqcheck.sh tools/start_hints.py,)))
$(foreach revision,$(REPAIR_REVISIONS),$(eval $(call repair_patch,$(revision))))
