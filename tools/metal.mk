# Scheat-ILX tool commands of the metal-only stage

ECO3_RTL = $(patsubst rtl/%,$(ECO3_BUILD)/src/rtl/%,$(RTL_FILES))
METAL_ENV = BUILD_DIR=$(abspath $(ECO3_BUILD)/pnr) START_DIR=$(abspath $(B0_DIR)) SDC_FUNC=$(abspath $(SDC_FUNC)) \
  SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# Synthesis of the patched sources, for sign-off and as the reference of both proofs
$(ECO3_RTL): $(ECO3_BUILD)/src/design.json ;

$(ECO3_BUILD)/syn/scheat_ilx.v: $(STAMPS)/$(ECO3_TAG)_synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(ECO3_BUILD)/syn
	SYNTH_DIR=$(abspath $(ECO3_BUILD)/syn) RTL_FILES="$(ECO3_RTL)" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(ECO3_BUILD)/syn/synth.log 2>&1 || { tail -20 $(ECO3_BUILD)/syn/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO3_BUILD)/syn/synth.log

$(ECO3_BUILD)/syn/reference_no_scan.v: $(STAMPS)/$(ECO3_TAG)_synth.sha
	@mkdir -p $(ECO3_BUILD)/syn
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $@ $(ECO3_RTL) > $(ECO3_BUILD)/syn/reference_no_scan.log 2>&1

# Hints of the proofs
# On B2 the snapshot register and its synchronizer keep B0's instances, whose names carry the suffix of their
# old kind, so the hints take the start's register names.
ECO3_HINTS := $(if $(filter b2,$(ECO3_ON)),$(ECO3_BUILD)/syn/hints_start,$(ECO3_BUILD)/syn/hints)

$(ECO3_BUILD)/syn/hints_start/ladder.txt: $(STAMPS)/$(ECO3_TAG)_synth.sha $(ECO3_BUILD)/syn/scheat_ilx.v $(B0_DIR)/final.v \
  tools/start_hints.py
	python3 tools/start_hints.py --hints $(ECO3_BUILD)/syn/hints --netlist $(B0_DIR)/final.v --out $(ECO3_BUILD)/syn/hints_start

# Spares wired on B0's database, written as a netlist for the proof
$(ECO3_BUILD)/pnr/patched.v: $(STAMPS)/$(ECO3_TAG)_wire.sha
	@echo "layout: spares of threshold $(ECO3_THRESHOLD) wired on $(B0_DIR)"
	@mkdir -p $(ECO3_BUILD)/pnr
	$(METAL_ENV) METAL_PATCH=$(abspath $(ECO3_BUILD)/pnr/patch.tcl) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(ECO3_BUILD)/pnr/wire.log flow/metal_eco.tcl \
	  || { grep -h "Error" $(ECO3_BUILD)/pnr/wire.log; exit 1; }

$(ECO3_BUILD)/pnr/assignment.tcl $(ECO3_BUILD)/pnr/spares.rpt: $(ECO3_BUILD)/pnr/patched.v

# Prove the wired netlist before any wire is routed
$(ECO3_BUILD)/eq/patched.pass: $(STAMPS)/$(ECO3_TAG)_eqcheck_patched.sha
	tools/eqcheck.sh $(ECO3_BUILD)/eq/patched $(ECO3_BUILD)/syn/reference_no_scan.v $(ECO3_BUILD)/pnr/patched.v \
	  $(ECO3_HINTS) scan
	@touch $@

# Route the proved patch and write the final views
$(ECO3_BUILD)/pnr/metal.done: $(STAMPS)/$(ECO3_TAG)_route.sha
	@echo "layout: routing of the proved patch on $(B0_DIR)"
	@touch $(ECO3_BUILD)/pnr/.metal.start
	$(METAL_ENV) METAL_PATCH=$(abspath $(ECO3_BUILD)/pnr/patch.tcl) METAL_ASSIGNMENT=$(abspath $(ECO3_BUILD)/pnr/assignment.tcl) \
	  METAL_PROVED=$(abspath $(ECO3_BUILD)/pnr/patched.v) \
	  $(call stage_script,flow/metal_route.tcl,$(LAYOUT) -exit -no_init -threads $(THREADS) -log $(ECO3_BUILD)/pnr/route.log) \
	  || { grep -h "Error" $(ECO3_BUILD)/pnr/route.log; exit 1; }
	@find $(ECO3_BUILD)/pnr -maxdepth 1 -type f -newer $(ECO3_BUILD)/pnr/.metal.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $@

$(addprefix $(ECO3_BUILD)/pnr/,final.odb final.v final.def final.spef scan_chains.txt metal_cells.txt): $(ECO3_BUILD)/pnr/metal.done

# Route a patched layout's changed nets with every other wire held
# HELD_INPUT is the patched DEF or database and HELD_CHANGED lists the nets that its stage changed, one a line.
HELD_BUILD ?= $(BUILD)/held-route

.PHONY: held-route
held-route:
	@test -r "$(HELD_INPUT)" && test -r "$(HELD_CHANGED)" \
	  || { echo "held-route: HELD_INPUT and HELD_CHANGED must name readable files"; exit 1; }
	@mkdir -p $(HELD_BUILD)
	BUILD_DIR=$(abspath $(HELD_BUILD)) HELD_INPUT=$(abspath $(HELD_INPUT)) HELD_CHANGED=$(abspath $(HELD_CHANGED)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(HELD_BUILD)/held_route.log flow/held_route_run.tcl \
	  || { grep -h "Error" $(HELD_BUILD)/held_route.log; exit 1; }
	@grep -h "nets routed" $(HELD_BUILD)/held_route.log | tail -1

# Prove the routed netlist
$(ECO3_BUILD)/eq/final.pass: $(STAMPS)/$(ECO3_TAG)_eqcheck_final.sha
	tools/eqcheck.sh $(ECO3_BUILD)/eq/final $(ECO3_BUILD)/syn/reference_no_scan.v $(ECO3_BUILD)/pnr/final.v \
	  $(ECO3_HINTS) scan
	@touch $@

# Assign the spares of every threshold from 1 to 63 without changing the database
$(ECO3_BUILD)/assign/assignment_sweep.txt: $(STAMPS)/$(ECO3_TAG)_assign.sha
	@echo "layout: spare assignment of every threshold on $(B0_DIR)"
	@mkdir -p $(ECO3_BUILD)/assign
	$(METAL_ENV) BUILD_DIR=$(abspath $(ECO3_BUILD)/assign) METAL_SWEEP=$(abspath $(ECO3_BUILD)/assign/sweep.tcl) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(ECO3_BUILD)/assign/assign.log flow/metal_assign.tcl \
	  || { grep -h "Error" $(ECO3_BUILD)/assign/assign.log; exit 1; }

METAL_FLOW := flow/metal_common.tcl $(PNR_SHARED) $(SDC_FUNC) $(SDC_SHIFT)
METAL_START := $(B0_DIR)/final.odb $(B0_DIR)/final.spef $(B0_DIR)/scan_chains.txt

$(eval $(call content_stamp,$(ECO3_TAG)_synth,$(ECO3_RTL) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES)))
$(eval $(call content_stamp,$(ECO3_TAG)_wire,$(ECO3_BUILD)/pnr/patch.tcl $(METAL_START) flow/metal_eco.tcl $(METAL_FLOW),))
$(eval $(call content_stamp,$(ECO3_TAG)_eqcheck_patched,$(ECO3_BUILD)/pnr/patched.v $(ECO3_BUILD)/syn/reference_no_scan.v \
  $(ECO3_BUILD)/syn/scheat_ilx.v tools/eqcheck.sh $(if $(filter b2,$(ECO3_ON)),$(ECO3_HINTS)/ladder.txt),))
$(eval $(call content_stamp,$(ECO3_TAG)_route,$(ECO3_BUILD)/eq/patched.pass $(ECO3_BUILD)/pnr/patched.v $(ECO3_BUILD)/pnr/assignment.tcl \
  $(ECO3_BUILD)/pnr/patch.tcl $(METAL_START) flow/metal_route.tcl flow/hold_restore.tcl flow/hold_extract.tcl flow/hold_corner.tcl $(METAL_FLOW) \
  $(held_route_files),$(held_route_tag)))
$(eval $(call content_stamp,$(ECO3_TAG)_eqcheck_final,$(ECO3_BUILD)/pnr/final.v $(ECO3_BUILD)/syn/reference_no_scan.v \
  $(ECO3_BUILD)/syn/scheat_ilx.v tools/eqcheck.sh $(if $(filter b2,$(ECO3_ON)),$(ECO3_HINTS)/ladder.txt),))
$(eval $(call content_stamp,$(ECO3_TAG)_assign,$(ECO3_BUILD)/assign/sweep.tcl $(METAL_START) flow/metal_assign.tcl $(METAL_FLOW),))

# Run the metal-only route on damaged inputs, which must stop it
# The replay case gives a proved netlist with one pin on another net. Each other case adds a script of
# tests/cases to the assignment, which damages the layout after the start's cells are recorded or just
# before one of the stage's checks, and names the message with which the stage must stop.
ECO3_DAMAGED := $(ECO3_BUILD)-damaged
METAL_DAMAGED_CASES := cells routing placement supplies macros
.PHONY: eco3-damaged eco3-replay-damaged $(foreach case,$(METAL_DAMAGED_CASES),eco3-$(case)-damaged)
eco3-damaged: eco3-replay-damaged $(foreach case,$(METAL_DAMAGED_CASES),eco3-$(case)-damaged)

define metal_route_damaged
@mkdir -p $(ECO3_DAMAGED)/$(1)
@rm -f $(ECO3_DAMAGED)/$(1)/route.log
@echo "layout: metal-only route on the damaged $(1) case"
@if $(METAL_ENV) BUILD_DIR=$(abspath $(ECO3_DAMAGED)/$(1)) METAL_PATCH=$(abspath $(ECO3_BUILD)/pnr/patch.tcl) \
  METAL_ASSIGNMENT=$(abspath $(2)) METAL_PROVED=$(abspath $(3)) \
  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(ECO3_DAMAGED)/$(1)/route.log flow/metal_route.tcl > /dev/null 2>&1; then \
  echo "eco3-$(1)-damaged: the stage passed on a damaged input"; exit 1; \
fi
@grep -q "$(4)" $(ECO3_DAMAGED)/$(1)/route.log \
  || { grep -h "Error\|ERROR" $(ECO3_DAMAGED)/$(1)/route.log | head -3; echo "eco3-$(1)-damaged: stopped without the expected error"; exit 1; }
@grep -h "Damaged input" $(ECO3_DAMAGED)/$(1)/route.log | head -1 | cut -c1-200
@grep -h "$(4)" $(ECO3_DAMAGED)/$(1)/route.log | head -1 | cut -c1-200
@echo "eco3-$(1)-damaged: stopped as expected"
endef

eco3-replay-damaged: $(ECO3_BUILD)/eq/patched.pass
	@mkdir -p $(ECO3_DAMAGED)/replay
	sed -E '0,/\.B\(([^)]*)\)/s//.B(\1_damaged)/' $(ECO3_BUILD)/pnr/patched.v > $(ECO3_DAMAGED)/replay/proved.v
	@test "$$(diff $(ECO3_BUILD)/pnr/patched.v $(ECO3_DAMAGED)/replay/proved.v | grep -c '^>')" = 1 \
	  || { echo "eco3-replay-damaged: the damage does not apply to $(ECO3_BUILD)/pnr/patched.v"; exit 1; }
	$(call metal_route_damaged,replay,$(ECO3_BUILD)/pnr/assignment.tcl,$(ECO3_DAMAGED)/replay/proved.v,the replayed patch differs)

define metal_case_damaged
eco3-$(1)-damaged: $(ECO3_BUILD)/eq/patched.pass
	@mkdir -p $(ECO3_DAMAGED)/$(1)
	cat $(ECO3_BUILD)/pnr/assignment.tcl $(2) > $(ECO3_DAMAGED)/$(1)/assignment.tcl
	$$(call metal_route_damaged,$(1),$(ECO3_DAMAGED)/$(1)/assignment.tcl,$(ECO3_BUILD)/pnr/patched.v,$(3))
endef

$(eval $(call metal_case_damaged,cells,tests/cases/metal_cells_swapped.tcl,the metal-only stage changed cells))
$(eval $(call metal_case_damaged,routing,tests/cases/metal_route_short.tcl,metal_route left [1-9][0-9]* rule violations))
$(eval $(call metal_case_damaged,placement,tests/cases/metal_placement_off_site.tcl,DPL-0033. detailed placement checks failed))
$(eval $(call metal_case_damaged,supplies,tests/cases/metal_supply_open.tcl,[1-9][0-9]* supply pins are not on VDD or VSS))
$(eval $(call metal_case_damaged,macros,tests/cases/metal_macro_unfixed.tcl,macro placement faults: .*is PLACED. not FIXED))
