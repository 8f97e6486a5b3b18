# Scheat-ILX tool commands
#
# Synthesis: gatesyn. Place and route: laypnr. Simulation: poppy. Equivalence: eqcheck.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SYNTH ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy

export PLATFORM_DIR THREADS

# Synthesis
SYNTH_DIR := $(BUILD)/syn
NETLIST := $(SYNTH_DIR)/scheat_ilx.v

$(NETLIST): $(STAMPS)/synth.sha
	@echo "synthesis: $(NETLIST)"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) RTL_FILES="$(LAYOUT_RTL)" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/reference.v: $(NETLIST)

# Reference without scan_out, for netlists with stitched chains
REFERENCE_NO_SCAN := $(SYNTH_DIR)/reference_no_scan.v

$(REFERENCE_NO_SCAN): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $@ $(LAYOUT_RTL) > $(SYNTH_DIR)/reference_no_scan.log 2>&1

# Place and route stages, one session each, in the order in which their databases chain
# The placed views come from the placement stages alone, so that the flow through
# placement stops there.
PNR_DIR := $(BUILD)/pnr
PNR_PLACE_STAGES := floorplan scan_swap taps power_grid global_place scan_stitch clock_gates place placed_timing
PNR_ROUTE_STAGES := clock_tree route finish
PNR_STAGES := $(PNR_PLACE_STAGES) $(PNR_ROUTE_STAGES)
PNR_SHARED := flow/setup.tcl tools/hooks.tcl flow/stage_common.tcl flow/clock_report.tcl flow/sync_pairs.tcl
PNR_LATER := $(wordlist 2,$(words $(PNR_STAGES)),$(PNR_STAGES))
PNR_CHAIN := $(join $(PNR_STAGES),$(addprefix :,$(PNR_LATER)))
pnr_before = $(patsubst %:$(1),%,$(filter %:$(1),$(PNR_CHAIN)))
PNR_ENV := BUILD_DIR=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) \
  SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNC_PAIRS=$(SYNC_PAIRS)

# Run one stage and record the hash of what it wrote, which the next stage's stamp reads
define pnr_stage
$(PNR_DIR)/$(1).done: $(STAMPS)/$(1).sha
	@echo "layout: $(1)"
	@mkdir -p $(PNR_DIR)
	@touch $(PNR_DIR)/.$(1).start
	$(PNR_ENV) $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/$(1).log flow/$(1).tcl
	@find $(PNR_DIR) -maxdepth 1 -type f -newer $(PNR_DIR)/.$(1).start ! -name '*.log' ! -name '*.done' | sort | xargs -r sha256sum > $$@
endef

$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# Placed views for sign-off and equivalence, from the newest database
PLACED_DEF := $(PNR_DIR)/placed.def
PLACED_NETLIST := $(PNR_DIR)/placed.v

$(eval $(call content_stamp,export,$(PNR_DIR)/$(lastword $(PNR_PLACE_STAGES)).done tools/export.tcl,))

$(PLACED_DEF): $(STAMPS)/export.sha
	@echo "layout: DEF and netlist of the placed design"
	ODB=$(abspath $(PNR_DIR)/3_place.odb) DEF=$(abspath $(PLACED_DEF)) VERILOG=$(abspath $(PLACED_NETLIST)) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/export.log tools/export.tcl

$(PLACED_NETLIST): $(PLACED_DEF)

# Equivalence with the RTL
EQ_DIR := $(BUILD)/eq

$(eval $(call content_stamp,eqcheck_synth,$(NETLIST) $(SYNTH_DIR)/reference.v tools/eqcheck.sh,))

$(EQ_DIR)/synth.pass: $(STAMPS)/eqcheck_synth.sha
	tools/eqcheck.sh $(EQ_DIR)/synth $(SYNTH_DIR)/reference.v $(NETLIST) $(SYNTH_DIR)/hints
	@mkdir -p $(EQ_DIR)
	@touch $@

$(eval $(call content_stamp,eqcheck_placed,$(PLACED_NETLIST) $(REFERENCE_NO_SCAN) tools/eqcheck.sh,))

$(EQ_DIR)/placed.pass: $(STAMPS)/eqcheck_placed.sha
	tools/eqcheck.sh $(EQ_DIR)/placed $(REFERENCE_NO_SCAN) $(PLACED_NETLIST) $(SYNTH_DIR)/hints scan
	@mkdir -p $(EQ_DIR)
	@touch $@

$(eval $(call content_stamp,eqcheck_final,$(PNR_DIR)/final.v $(REFERENCE_NO_SCAN) tools/eqcheck.sh,))

$(EQ_DIR)/final.pass: $(STAMPS)/eqcheck_final.sha
	tools/eqcheck.sh $(EQ_DIR)/final $(REFERENCE_NO_SCAN) $(PNR_DIR)/final.v $(SYNTH_DIR)/hints scan
	@mkdir -p $(EQ_DIR)
	@touch $@

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK := $(firstword $(wildcard flow/check_floorplan.*))

check-floorplan: $(PNR_DIR)/$(lastword $(PNR_PLACE_STAGES)).done
	@test -n "$(FLOORPLAN_CHECK)" || { echo "check-floorplan: flow/check_floorplan.* is missing"; exit 1; }
	$(if $(filter %.tcl,$(FLOORPLAN_CHECK)),$(PNR_ENV) $(LAYOUT) -exit -no_init -threads $(THREADS) $(FLOORPLAN_CHECK),$(PNR_ENV) python3 $(FLOORPLAN_CHECK))

# Testbench runs in the four-state simulator, one for each entry of the design's plusargs
# The kit ships Verilog models of its sequential cells in RVT only, so the LVT clock gate takes a renamed copy.
SIM_DIR := $(BUILD)/sim
PLUSARGS := $(call design_list,d["bench"]["plusargs"])
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/kit_cells.v: $(KIT_MODELS)
	@mkdir -p $(SIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS) > $@

sim: $(SIM_DIR)/kit_cells.v
	@failed=0; \
	for run in $(PLUSARGS); do \
	  name=$${run#+test=}; \
	  $(SIMULATOR) sim -nospecify -v $(SIM_DIR)/kit_cells.v $(BENCH_FILES) $(RTL_FILES) --top $(BENCH_TOP) $$run > $(SIM_DIR)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "simulation $$run: passed"; \
	  else \
	    echo "simulation $$run: FAILED, see $(SIM_DIR)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
