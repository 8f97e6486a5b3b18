# Scheat-ILX tool commands of revision A1

A1_BUILD := $(BUILD)/a1
A1_RTL := $(call eco_rtl,a1)
A1_ENV := BUILD_DIR=$(abspath $(A1_BUILD)/pnr) START_DIR=$(abspath $(PNR_DIR)) ECO_REVISION=a1 \
  SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
A1_HINTS := $(A1_BUILD)/syn/hints_start
A1_PROOF = tools/eqcheck.sh {work} $(A1_BUILD)/syn/reference_no_scan.v {netlist} $(A1_HINTS) scan

# Synthesis of the patched sources, for sign-off and as the reference of every proof
$(A1_BUILD)/syn/scheat_ilx.v: $(STAMPS)/a1_synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(A1_BUILD)/syn
	SYNTH_DIR=$(abspath $(A1_BUILD)/syn) RTL_FILES="$(A1_RTL)" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(A1_BUILD)/syn/synth.log 2>&1 || { tail -20 $(A1_BUILD)/syn/synth.log; exit 1; }
	@grep -h "FLOW-040" $(A1_BUILD)/syn/synth.log

$(A1_BUILD)/syn/reference_no_scan.v: $(STAMPS)/a1_synth.sha
	@mkdir -p $(A1_BUILD)/syn
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $@ $(A1_RTL) > $(A1_BUILD)/syn/reference_no_scan.log 2>&1

# Hints named as revision A names its registers
# The snapshot register and the request synchronizer keep their instances, whose names carry the suffix of
# their old kind (such as $_SDFF_PP0_ where synthesis of the patched sources writes $_DFF_P_), and eqcheck
# pairs registers through the hints by name.
$(A1_HINTS)/ladder.txt: $(STAMPS)/a1_synth.sha $(A1_BUILD)/syn/scheat_ilx.v $(PNR_DIR)/final.v tools/start_hints.py
	python3 tools/start_hints.py --hints $(A1_BUILD)/syn/hints --netlist $(PNR_DIR)/final.v --out $(A1_HINTS)

# Patch at the smallest cut that proves
# Every candidate cut is written into a copy of revision A's routed netlist and proved against the patched
# RTL, smallest first.
$(A1_BUILD)/pnr/patch.tcl: $(STAMPS)/a1_patch.sha $(A1_BUILD)/syn/reference_no_scan.v $(A1_HINTS)/ladder.txt
	@echo "patch: a1 against $(PNR_DIR)/final.v"
	@mkdir -p $(A1_BUILD)/pnr
	python3 flow/fix_patch.py --new $(A1_BUILD)/syn/scheat_ilx.v --start $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) --prefix a1 \
	  --work $(A1_BUILD)/cuts --prove "$(A1_PROOF)" --out $@ > $(A1_BUILD)/pnr/patch.log 2>&1 \
	  || { cat $(A1_BUILD)/pnr/patch.log; exit 1; }
	@cat $(A1_BUILD)/pnr/patch.log

# Prove that every cut with one group fewer is refused
# Such a cut leaves a changed register on its start logic. The proof of a refusal needs a difference that a
# reset sequence reaches, which can take far longer than the proof of the chosen cut, so each gets an hour.
$(A1_BUILD)/cuts-smaller/patch.tcl: $(A1_BUILD)/pnr/patch.tcl
	@echo "patch: every cut one group smaller than the chosen one"
	@mkdir -p $(A1_BUILD)/cuts-smaller
	python3 flow/fix_patch.py --new $(A1_BUILD)/syn/scheat_ilx.v --start $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) --prefix a1 \
	  --work $(A1_BUILD)/cuts-smaller --prove "$(A1_PROOF)" --check-smaller --timeout 3700 --out $@ \
	  > $(A1_BUILD)/cuts-smaller/patch.log 2>&1 || { tail -5 $(A1_BUILD)/cuts-smaller/patch.log; exit 1; }
	cmp $@ $(A1_BUILD)/pnr/patch.tcl || { echo "patch: the check chose another cut than $(A1_BUILD)/pnr/patch.tcl"; exit 1; }
	@grep "exit\|refused" $(A1_BUILD)/cuts-smaller/patch.log

a1-cut-smaller: $(A1_BUILD)/cuts-smaller/patch.tcl

# Layout stage on revision A's routed database
$(A1_BUILD)/pnr/fix.done: $(STAMPS)/a1_fix.sha
	@echo "layout: a1 on $(PNR_DIR)"
	@mkdir -p $(A1_BUILD)/pnr
	@touch $(A1_BUILD)/pnr/.fix.start
	$(A1_ENV) ECO_PATCH=$(abspath $(A1_BUILD)/pnr/patch.tcl) \
	  $(if $(filter held,$(A1_ROUTING)),HELD_STAGE=$(abspath flow/fix_eco.tcl)) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(A1_BUILD)/pnr/fix.log \
	  $(if $(filter held,$(A1_ROUTING)),flow/held_stage.tcl,flow/fix_eco.tcl) \
	  || { grep -h "Error" $(A1_BUILD)/pnr/fix.log; exit 1; }
	@find $(A1_BUILD)/pnr -maxdepth 1 -type f -newer $(A1_BUILD)/pnr/.fix.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $@

$(addprefix $(A1_BUILD)/pnr/,final.odb final.v final.def final.spef scan_chains.txt eco_placed.odb eco_cells.txt): \
  $(A1_BUILD)/pnr/fix.done

$(A1_BUILD)/pnr/placed.def: $(STAMPS)/a1_export.sha
	@echo "layout: DEF and netlist of the placed a1"
	ODB=$(abspath $(A1_BUILD)/pnr/eco_placed.odb) DEF=$(abspath $(A1_BUILD)/pnr/placed.def) \
	  VERILOG=$(abspath $(A1_BUILD)/pnr/placed.v) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(A1_BUILD)/pnr/export.log tools/export.tcl

$(A1_BUILD)/pnr/placed.v: $(A1_BUILD)/pnr/placed.def

# Prove the routed netlist
$(A1_BUILD)/eq/final.pass: $(STAMPS)/a1_eqcheck_final.sha $(A1_HINTS)/ladder.txt
	tools/eqcheck.sh $(A1_BUILD)/eq/final $(A1_BUILD)/syn/reference_no_scan.v $(A1_BUILD)/pnr/final.v $(A1_HINTS) scan
	@touch $@

# Run the patch generator on a start netlist whose ring_tx_valid flop runs on the core clock
# The generator compares next states alone, so only the proof can refuse every cut of this start, and it
# must refuse each with a difference.
a1-patch-damaged: $(A1_BUILD)/syn/reference_no_scan.v $(A1_HINTS)/ladder.txt
	@mkdir -p $(A1_BUILD)/damaged
	sed -f tests/cases/fix_output_core_clock.sed $(PNR_DIR)/final.v > $(A1_BUILD)/damaged/final.v
	@test "$$(diff $(PNR_DIR)/final.v $(A1_BUILD)/damaged/final.v | grep -c '^>')" -ge 1 \
	  || { echo "a1-patch-damaged: the damage does not apply to $(PNR_DIR)/final.v"; exit 1; }
	@if python3 flow/fix_patch.py --new $(A1_BUILD)/syn/scheat_ilx.v --start $(A1_BUILD)/damaged/final.v \
	  --def $(PNR_DIR)/final.def $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) --prefix a1 \
	  --work $(A1_BUILD)/damaged/cuts --prove "$(A1_PROOF)" --out $(A1_BUILD)/damaged/patch.tcl \
	  > $(A1_BUILD)/damaged/patch.log 2>&1; then \
	  echo "a1-patch-damaged: FAIL, the generator wrote a patch for a damaged start"; exit 1; fi
	@grep -q "none of the .* cuts proves" $(A1_BUILD)/damaged/patch.log \
	  || { tail -5 $(A1_BUILD)/damaged/patch.log; echo "a1-patch-damaged: FAIL, the generator stopped for another reason"; exit 1; }
	@grep "cut [0-9]*: exit" $(A1_BUILD)/damaged/patch.log
	@if grep "cut [0-9]*: exit" $(A1_BUILD)/damaged/patch.log | grep -qv "exit 1 after .*NOT-EQUIVALENT"; then \
	  echo "a1-patch-damaged: FAIL, the proof gave no difference for a cut"; exit 1; fi
	@echo "a1-patch-damaged: PASS, the proof refused every cut of the damaged start"

$(eval $(call content_stamp,a1_synth,$(A1_RTL) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES)))
$(eval $(call content_stamp,a1_patch,$(A1_BUILD)/syn/scheat_ilx.v $(PNR_DIR)/finish.done flow/fix_patch.py flow/eco_patch.py \
  tools/eqcheck.sh tools/start_hints.py,))
$(eval $(call content_stamp,a1_fix,$(A1_BUILD)/pnr/patch.tcl $(PNR_DIR)/finish.done $(PNR_DIR)/scan_chains.txt $(PNR_SHARED) \
  flow/fix_eco.tcl $(HOLD_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(if $(filter held,$(A1_ROUTING)),$(HELD_ROUTE)),A1_ROUTING=$(A1_ROUTING)))
$(eval $(call content_stamp,a1_export,$(A1_BUILD)/pnr/fix.done tools/export.tcl,))
$(eval $(call content_stamp,a1_eqcheck_final,$(A1_BUILD)/pnr/final.v $(A1_BUILD)/syn/reference_no_scan.v tools/eqcheck.sh \
  tools/start_hints.py,))

.PHONY: a1-patch-damaged a1-cut-smaller
