# Scheat-ILX tool commands of the metal-only revision B2

B2_ENV = START_DIR=$(abspath $(B2_START)) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# Synthesis of ECO 2 with the snapshot fix, for sign-off and as the reference of both proofs
$(B2_RTL): $(B2_BUILD)/src/design.json ;

$(B2_BUILD)/syn/scheat_ilx.v: $(STAMPS)/b2_synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(B2_BUILD)/syn
	SYNTH_DIR=$(abspath $(B2_BUILD)/syn) RTL_FILES="$(B2_RTL)" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(B2_BUILD)/syn/synth.log 2>&1 || { tail -20 $(B2_BUILD)/syn/synth.log; exit 1; }
	@grep -h "FLOW-040" $(B2_BUILD)/syn/synth.log

$(B2_BUILD)/syn/reference_no_scan.v: $(STAMPS)/b2_synth.sha
	@mkdir -p $(B2_BUILD)/syn
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $@ $(B2_RTL) > $(B2_BUILD)/syn/reference_no_scan.log 2>&1

# Hints with the registers named as B0 names them
# The snapshot register and the request synchronizer keep B0's instances, whose names carry the suffix of
# their old kind, and eqcheck pairs registers through the hints by name.
B2_HINTS := $(B2_BUILD)/syn/hints_start

$(B2_HINTS)/ladder.txt: $(STAMPS)/b2_synth.sha $(B2_BUILD)/syn/scheat_ilx.v $(B2_START)/final.v tools/start_hints.py
	python3 tools/start_hints.py --hints $(B2_BUILD)/syn/hints --netlist $(B2_START)/final.v --out $(B2_HINTS)

# Wire the spares of one patch on B0 and prove the wired netlist
# B2 itself and each smaller trial cut run these, in their own folders.
define b2_wire_tools
$(1)/pnr/patched.v: $(STAMPS)/$(2)_wire.sha
	@echo "layout: spares of the snapshot fix wired on $(B2_START) ($(3))"
	@mkdir -p $(1)/pnr
	$(B2_ENV) BUILD_DIR=$(abspath $(1)/pnr) METAL_PATCH=$(abspath $(1)/pnr/patch.tcl) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(1)/pnr/wire.log flow/snapshot_wire.tcl \
	  || { grep -h "Error" $(1)/pnr/wire.log; exit 1; }

$(1)/pnr/assignment.tcl $(1)/pnr/spares.rpt $(1)/pnr/pool.rpt: $(1)/pnr/patched.v

$(eval $(call content_stamp,$(2)_wire,$(1)/pnr/patch.tcl $(B2_START_FILES) flow/snapshot_wire.tcl $(B2_FLOW),))
endef

$(eval $(call b2_wire_tools,$(B2_BUILD),b2,every change))
$(foreach trial,$(B2_TRIALS),$(eval $(call b2_wire_tools,$(B2_TRIAL_BUILD)/$(trial),b2_trial_$(trial),$(trial))))

$(B2_BUILD)/eq/patched.pass: $(STAMPS)/b2_eqcheck_patched.sha
	tools/eqcheck.sh $(B2_BUILD)/eq/patched $(B2_BUILD)/syn/reference_no_scan.v $(B2_BUILD)/pnr/patched.v \
	  $(B2_HINTS) scan
	@touch $@

# Route the proved patch with every other wire held and write the final views
$(B2_BUILD)/pnr/metal.done: $(STAMPS)/b2_route.sha
	@echo "layout: held route of the proved snapshot patch on $(B2_START)"
	@touch $(B2_BUILD)/pnr/.metal.start
	$(B2_ENV) BUILD_DIR=$(abspath $(B2_BUILD)/pnr) METAL_PATCH=$(abspath $(B2_BUILD)/pnr/patch.tcl) \
	  METAL_ASSIGNMENT=$(abspath $(B2_BUILD)/pnr/assignment.tcl) METAL_PROVED=$(abspath $(B2_BUILD)/pnr/patched.v) \
	  HELD_STAGE=$(abspath flow/snapshot_route.tcl) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(B2_BUILD)/pnr/route.log flow/held_stage.tcl \
	  || { grep -h "Error" $(B2_BUILD)/pnr/route.log; exit 1; }
	@find $(B2_BUILD)/pnr -maxdepth 1 -type f -newer $(B2_BUILD)/pnr/.metal.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $@

$(addprefix $(B2_BUILD)/pnr/,final.odb final.v final.def final.spef scan_chains.txt metal_cells.txt rerouted_nets.txt \
  held_routed_nets.txt changed_nets.txt): \
  $(B2_BUILD)/pnr/metal.done

# Prove the routed netlist
$(B2_BUILD)/eq/final.pass: $(STAMPS)/b2_eqcheck_final.sha
	tools/eqcheck.sh $(B2_BUILD)/eq/final $(B2_BUILD)/syn/reference_no_scan.v $(B2_BUILD)/pnr/final.v \
	  $(B2_HINTS) scan
	@touch $@

# Prove each smaller cut, which the same job must refuse
# Exit 1 is the checker's answer that the netlists differ, and only that
# refuses the cut. A job that ends its budget with no relation found (exit 2)
# has not decided, so the trial fails as undecided, as does a proof of the
# smaller cut or a job or input that the checker refuses (exit 3 to 5). Each
# verdict is kept beside the trial's netlist so that a trial runs again only
# when its inputs change.
define b2_trial_proof
$(B2_TRIAL_BUILD)/$(1)/refused.txt: $(STAMPS)/b2_trial_$(1)_proof.sha
	@echo "b2-trial-$(1): proof of the cut $(1)"
	@rm -f $$@; status=0; tools/eqcheck.sh $(B2_TRIAL_BUILD)/$(1)/eq $(B2_BUILD)/syn/reference_no_scan.v \
	  $(B2_TRIAL_BUILD)/$(1)/pnr/patched.v $(B2_HINTS) scan > $(B2_TRIAL_BUILD)/$(1)/eq.log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -h "Verdict" $(B2_TRIAL_BUILD)/$(1)/eq/eqcheck.log | sed 's/.*Verdict: //' | cut -c1-200); \
	echo "b2-trial-$(1): $$$$verdict"; \
	if [ $$$$status -eq 1 ]; then echo "refused: $$$$verdict" > $$@; \
	elif [ $$$$status -eq 2 ]; then echo "b2-trial-$(1): FAIL, undecided, the proof ended with no answer"; exit 1; \
	elif [ $$$$status -eq 0 ]; then echo "b2-trial-$(1): FAIL, the smaller cut was proved"; exit 1; \
	else echo "b2-trial-$(1): FAIL, the checker refused the job or could not run (exit $$$$status)"; exit 1; fi

b2-trial-$(1): $(B2_TRIAL_BUILD)/$(1)/refused.txt
	@echo "b2-trial-$(1): the cut is refused, $$$$(cut -c10-90 $$<)"

$(eval $(call content_stamp,b2_trial_$(1)_proof,$(B2_TRIAL_BUILD)/$(1)/pnr/patched.v $(B2_BUILD)/syn/reference_no_scan.v \
  $(B2_HINTS)/ladder.txt tools/eqcheck.sh,))
endef

$(foreach trial,$(B2_TRIALS),$(eval $(call b2_trial_proof,$(trial))))

$(eval $(call content_stamp,b2_synth,$(B2_RTL) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES)))
$(eval $(call content_stamp,b2_eqcheck_patched,$(B2_BUILD)/pnr/patched.v $(B2_BUILD)/syn/reference_no_scan.v \
  $(B2_HINTS)/ladder.txt tools/eqcheck.sh,))
$(eval $(call content_stamp,b2_route,$(B2_BUILD)/eq/patched.pass $(B2_BUILD)/pnr/patched.v $(B2_BUILD)/pnr/assignment.tcl \
  $(B2_BUILD)/pnr/patch.tcl $(B2_START_FILES) flow/snapshot_route.tcl $(HOLD_SCRIPTS) $(HELD_ROUTE) $(B2_FLOW),))
$(eval $(call content_stamp,b2_eqcheck_final,$(B2_BUILD)/pnr/final.v $(B2_BUILD)/syn/reference_no_scan.v \
  $(B2_HINTS)/ladder.txt tools/eqcheck.sh,))
