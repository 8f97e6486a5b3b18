# Scheat-ILX tool commands of revision C0

# Revision C0 is laid out on 8 threads, as its release run will be
C0_THREADS := 8

# Synthesis of C0's sources with revision A's script and settings
$(C0_NETLIST): $(STAMPS)/$(C0_TAG)_synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(C0_SYN)
	SYNTH_DIR=$(abspath $(C0_SYN)) RTL_FILES="$(C0_RTL)" SDC_FUNC=$(SDC_FUNC) XBAR_STAGES=$(XBAR_STAGES) \
	  $(SYNTH) tools/synth.tcl > $(C0_SYN)/synth.log 2>&1 || { tail -20 $(C0_SYN)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(C0_SYN)/synth.log

$(C0_SYN)/reference_no_scan.v: $(STAMPS)/$(C0_TAG)_synth.sha
	@mkdir -p $(C0_SYN)
	$(SYNTH) ref --top scheat_ilx $(if $(XBAR_STAGES),-G XBAR_STAGES=$(XBAR_STAGES)) \
	  $(addprefix --lib ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	  --remove-port scan_out -o $@ $(C0_RTL) > $(C0_SYN)/reference_no_scan.log 2>&1

$(eval $(call content_stamp,$(C0_TAG)_synth,$(C0_RTL) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES)))

# Layout stages of revision A, each from C0's own script where it has one
C0_ENV := BUILD_DIR=$(abspath $(C0_LAYOUT)) NETLIST=$(abspath $(C0_NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) \
  SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) SYNC_PAIRS=$(SYNC_PAIRS)

define c0_stage
$(C0_LAYOUT)/$(1).done: $(STAMPS)/$(C0_TAG)_$(1).sha
	@echo "layout: C0 $(1) ($(call c0_script,$(1)))"
	@mkdir -p $(C0_LAYOUT)
	@touch $(C0_LAYOUT)/.$(1).start
	$(C0_ENV) $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_LAYOUT)/$(1).log $(call c0_script,$(1))
	@find $(C0_LAYOUT) -maxdepth 1 -type f -newer $(C0_LAYOUT)/.$(1).start ! -name '*.log' ! -name '*.done' | sort | xargs -r sha256sum > $$@
endef

$(eval $(call content_stamp,$(C0_TAG)_floorplan,$(C0_NETLIST) flow/setup.tcl tools/hooks.tcl $(call c0_script,floorplan) $(SDC_FUNC) $(SDC_SHIFT),))
$(foreach stage,$(PNR_LATER),$(eval $(call content_stamp,$(C0_TAG)_$(stage),$(C0_LAYOUT)/$(call pnr_before,$(stage)).done \
  $(PNR_SHARED) $(call c0_script,$(stage)) $(SDC_FUNC) $(SDC_SHIFT),SYNC_PAIRS=$(SYNC_PAIRS))))
$(foreach stage,$(PNR_STAGES),$(eval $(call c0_stage,$(stage))))

# Placed views
$(eval $(call content_stamp,$(C0_TAG)_export,$(C0_LAYOUT)/$(lastword $(PNR_PLACE_STAGES)).done tools/export.tcl,))

$(C0_LAYOUT)/placed.def: $(STAMPS)/$(C0_TAG)_export.sha
	@echo "layout: DEF and netlist of the placed C0"
	ODB=$(abspath $(C0_LAYOUT)/3_place.odb) DEF=$(abspath $(C0_LAYOUT)/placed.def) VERILOG=$(abspath $(C0_LAYOUT)/placed.v) \
	  $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_LAYOUT)/export.log tools/export.tcl

$(C0_LAYOUT)/placed.v: $(C0_LAYOUT)/placed.def

# Spare pool on the routed layout
$(eval $(call content_stamp,$(C0_TAG)_spares,$(C0_LAYOUT)/finish.done $(C0_LAYOUT)/scan_chains.txt $(C0_LAYOUT)/compare_cuts.tcl \
  $(PNR_SHARED) flow/c0_spares.tcl $(HOLD_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT),SYNC_PAIRS=$(SYNC_PAIRS)))

$(C0_PNR)/spares.done: $(STAMPS)/$(C0_TAG)_spares.sha
	@echo "layout: spare pool of C0 on $(C0_LAYOUT)"
	@mkdir -p $(C0_PNR)
	@touch $(C0_PNR)/.spares.start
	BUILD_DIR=$(abspath $(C0_PNR)) START_DIR=$(abspath $(C0_LAYOUT)) COMPARE_CUTS=$(abspath $(C0_LAYOUT)/compare_cuts.tcl) \
	  SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) \
	  SYNC_PAIRS=$(SYNC_PAIRS) $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_PNR)/spares.log flow/c0_spares.tcl
	@find $(C0_PNR) -maxdepth 1 -type f -newer $(C0_PNR)/.spares.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $@

# Equivalence of the placed and routed netlists with C0's sources
$(eval $(call content_stamp,$(C0_TAG)_eqcheck_placed,$(C0_LAYOUT)/placed.v $(C0_SYN)/reference_no_scan.v $(C0_NETLIST) tools/eqcheck.sh,))
$(eval $(call content_stamp,$(C0_TAG)_eqcheck_final,$(C0_PNR)/final.v $(C0_SYN)/reference_no_scan.v $(C0_NETLIST) tools/eqcheck.sh,))

$(C0_EQ)/placed.pass: $(STAMPS)/$(C0_TAG)_eqcheck_placed.sha
	tools/eqcheck.sh $(C0_EQ)/placed $(C0_SYN)/reference_no_scan.v $(C0_LAYOUT)/placed.v $(C0_SYN)/hints scan
	@touch $@

$(C0_EQ)/final.pass: $(STAMPS)/$(C0_TAG)_eqcheck_final.sha
	tools/eqcheck.sh $(C0_EQ)/final $(C0_SYN)/reference_no_scan.v $(C0_PNR)/final.v $(C0_SYN)/hints scan
	@touch $@

# Activity of the workload run on C0's sources, as a SAIF file of the design's nets
$(eval $(call content_stamp,$(C0_TAG)_activity,$(C0_RTL) $(C0_BENCH),))

$(C0_ACTIVITY): $(STAMPS)/$(C0_TAG)_activity.sha $(SIM_DIR)/kit_cells.v
	@echo "simulation: workload activity of C0's sources"
	@mkdir -p $(dir $@)
	$(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) -v $(SIM_DIR)/kit_cells.v --top $(C0_BENCH_TOP) \
	  $(C0_BENCH) $(C0_RTL) +test=workload +vcd_arrays --activity $@.new --activity-scope $(C0_BENCH_TOP).dut \
	  > $(dir $@)workload.log 2>&1 || { tail -20 $(dir $@)workload.log; exit 1; }
	@test "$$(tail -1 $(dir $@)workload.log)" = "BENCH PASS" || { tail -5 $(dir $@)workload.log; exit 1; }
	@mv -f $@.new $@
	@grep -h "FIGURE cycles" $(dir $@)workload.log

# Power estimate of one database with the workload's activity
# $(1) name, $(2) stage done file, $(3) database, $(4) extracted parasitics, if any
define c0_power_estimate
$(C0_POWER)/$(1).rpt: $(2) $(C0_ACTIVITY) flow/power_estimate.tcl $(PNR_SHARED) $(SDC_FUNC)
	@echo "power estimate: C0 $(1) database"
	ODB=$(abspath $(3)) SPEF=$(if $(4),$(abspath $(4))) ACTIVITY=$(abspath $(C0_ACTIVITY)) REPORT=$(abspath $$@) \
	  BUILD_DIR=$(abspath $(C0_POWER)) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) \
	  $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_POWER)/$(1).log flow/power_estimate.tcl > /dev/null \
	  || { grep -h "Error" $(C0_POWER)/$(1).log; exit 1; }
	@grep -h "^power estimate" $(C0_POWER)/$(1).log
endef

$(eval $(call c0_power_estimate,placed,$(C0_LAYOUT)/place.done,$(C0_LAYOUT)/3_place.odb,))
$(eval $(call c0_power_estimate,clock_tree,$(C0_LAYOUT)/clock_tree.done,$(C0_LAYOUT)/4_cts.odb,))
$(eval $(call c0_power_estimate,routed,$(C0_PNR)/spares.done,$(C0_PNR)/final.odb,$(C0_PNR)/final.spef))

# Hand-off views, one session a corner as for A1 and B2
handoff_layout_c0 = $(C0_PNR)
$(eval $(call content_stamp,parasitics_c0,$(C0_PNR)/final.def flow/view_parasitics.tcl,))
$(eval $(call content_stamp,views_c0,$(C0_PNR)/final.odb $(call handoff_dir,c0)/scheat_ilx_slow.spef \
  $(HANDOFF_SESSION) flow/views.tcl $(SDC_FUNC),))
$(eval $(call content_stamp,reports_c0,$(C0_PNR)/final.odb $(call handoff_dir,c0)/scheat_ilx_slow.spef \
  $(HANDOFF_SESSION) flow/view_reports.tcl $(SDC_FUNC) $(SDC_SHIFT),))
$(eval $(call content_stamp,copies_c0,$(C0_PNR)/final.gds $(C0_PNR)/final.v $(SDC_FUNC) $(SDC_SHIFT),))
$(eval $(call handoff_revision,c0))

.PHONY: views-c0 check-views-c0

# Run the estimate with an empty activity file, where it must stop
c0-power-estimate-damaged: $(C0_LAYOUT)/place.done
	@mkdir -p $(C0_POWER)/damaged
	@: > $(C0_POWER)/damaged/empty.saif
	@if ODB=$(abspath $(C0_LAYOUT)/3_place.odb) ACTIVITY=$(abspath $(C0_POWER)/damaged/empty.saif) \
	  REPORT=$(abspath $(C0_POWER)/damaged/placed.rpt) BUILD_DIR=$(abspath $(C0_POWER)/damaged) \
	  SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) \
	  $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_POWER)/damaged/placed.log flow/power_estimate.tcl > /dev/null 2>&1; then \
	  echo "c0-power-estimate-damaged: FAIL, the estimate ran without activity"; exit 1; \
	fi
	@grep -q "no activity read from" $(C0_POWER)/damaged/placed.log \
	  || { grep -h "Error" $(C0_POWER)/damaged/placed.log; echo "c0-power-estimate-damaged: FAIL, stopped for another reason"; exit 1; }
	@echo "c0-power-estimate-damaged: PASS, the estimate stopped on an empty activity file"

.PHONY: c0-power-estimate-damaged

# Trace every register file clock pin of the routed layout to its own gate
C0_CLOCK_CHECK := $(C0_BUILD)/clock-check

c0_clock_check = ODB=$(abspath $(1)) BUILD_DIR=$(abspath $(C0_CLOCK_CHECK)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) \
  $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_CLOCK_CHECK)/$(2).log flow/c0_clock_check.tcl > /dev/null

c0-clock-check: $(C0_PNR)/spares.done
	@mkdir -p $(C0_CLOCK_CHECK)
	$(call c0_clock_check,$(C0_PNR)/final.odb,c0) || { grep -h "Error" $(C0_CLOCK_CHECK)/c0.log; exit 1; }
	@grep -h "^c0_clock_check: [0-9]" $(C0_CLOCK_CHECK)/c0.log
	@echo "c0-clock-check: PASS"

# Run the trace on revision A's routed layout, whose register file clocks hang on one buffer from core_clk
c0-clock-check-damaged: $(PNR_DIR)/finish.done
	@mkdir -p $(C0_CLOCK_CHECK)
	@if $(call c0_clock_check,$(PNR_DIR)/final.odb,revision-a) 2>/dev/null; then \
	  echo "c0-clock-check-damaged: FAIL, the trace passed on revision A"; exit 1; \
	fi
	@grep -q "register file clocks off their gates: .*rclk is driven by port core_clk" $(C0_CLOCK_CHECK)/revision-a.log \
	  || { grep -h "Error" $(C0_CLOCK_CHECK)/revision-a.log; echo "c0-clock-check-damaged: FAIL, stopped for another reason"; exit 1; }
	@grep -h "^c0_clock_check: [0-9]" $(C0_CLOCK_CHECK)/revision-a.log
	@echo "c0-clock-check-damaged: PASS, the trace failed as expected on revision A"

.PHONY: c0-clock-check c0-clock-check-damaged

# Run C0's spare stage with one start cell resized, one moved and one removed, where it must stop
C0_SPARES_DAMAGED := $(BUILD)/c0-spares-damaged
C0_SPARES_DAMAGED_STOP := the stage changed 1 placed, 1 sized and 1 removed start cells

c0-spares-damaged: $(C0_LAYOUT)/compare_cuts.tcl
	@mkdir -p $(C0_SPARES_DAMAGED)
	@rm -f $(C0_SPARES_DAMAGED)/spares.log
	@echo "layout: C0's spare stage on the damaged start cells case"
	@if BUILD_DIR=$(abspath $(C0_SPARES_DAMAGED)) START_DIR=$(abspath $(C0_LAYOUT)) COMPARE_CUTS=$(abspath $(C0_LAYOUT)/compare_cuts.tcl) \
	  SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(C0_THREADS) \
	  SPARES_SCRIPT=$(abspath flow/c0_spares.tcl) \
	  $(LAYOUT) -exit -no_init -threads $(C0_THREADS) -log $(C0_SPARES_DAMAGED)/spares.log tests/cases/spares_changed_cells.tcl > /dev/null 2>&1; then \
	  echo "c0-spares-damaged: the stage passed with changed start cells"; exit 1; \
	fi
	@grep -q "$(C0_SPARES_DAMAGED_STOP)" $(C0_SPARES_DAMAGED)/spares.log \
	  || { grep -h "Error\|ERROR" $(C0_SPARES_DAMAGED)/spares.log | head -3; echo "c0-spares-damaged: stopped without the expected error"; exit 1; }
	@grep -h "Damaged input\|$(C0_SPARES_DAMAGED_STOP)" $(C0_SPARES_DAMAGED)/spares.log | head -2 | cut -c1-200
	@echo "c0-spares-damaged: stopped as expected"

.PHONY: c0-spares-damaged
