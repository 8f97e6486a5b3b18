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

$(BUILD)/$(1)/eq/final.pass: $(STAMPS)/$(1)_eqcheck_final.sha
	tools/eqcheck.sh $(BUILD)/$(1)/eq/final $(BUILD)/$(1)/syn/reference_no_scan.v $(BUILD)/$(1)/pnr/final.v \
	  $(BUILD)/$(1)/syn/hints scan
	@touch $$@
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_synth,$(call eco_rtl,$(revision)) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_eco,$(BUILD)/$(revision)/pnr/patch.tcl \
  $(call eco_start_done,$(revision)) $(call eco_start,$(revision))/scan_chains.txt $(PNR_SHARED) flow/eco.tcl $(HOLD_SCRIPTS) \
  $(SDC_FUNC) $(SDC_SHIFT),)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_export,$(BUILD)/$(revision)/pnr/eco.done tools/export.tcl,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_eqcheck_final,$(BUILD)/$(revision)/pnr/final.v \
  $(BUILD)/$(revision)/syn/reference_no_scan.v tools/eqcheck.sh,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_tools,$(revision))))
