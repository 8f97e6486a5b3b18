# C revision against its B revision: equivalence and lock-step simulation
#
# Equivalence: eqcheck, on a netlist that gatesyn writes for the proof. Lock-step simulation: poppy.

PROOF_LIBRARIES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
PROOF_CELLS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

# Equivalence of the C revision's RTL with the B revision's
# The register files are macros, which the proof compares at their pins, and the C stepping gates their clocks.
# The top is therefore proved with the deskew buffers as black boxes, which both revisions connect alike, and
# the buffer is proved on its own with the register file's model as RTL, so that the gated port clocks are
# taken as enables on the model's words and read register. The C stepping's lane receivers hold their input and
# receive registers in cycles without a valid word, so their buffer word differs from the B stepping's where no
# write uses it. They are boxed in the top as well, and the lane miter proves them at their outputs. eqcheck
# refuses links and wants its inputs one folder below its working folder, so each job runs in the real path of
# the build folder.
PROOF_EQ_DIR := $(BUILD)/$(C_REVISION)/proof/eq
PROOF_EQ_BUDGET_S ?= 1800
PROOF_THREADS := 4
PROOF_BUFFER_FILES := $(addprefix rtl/,clock_gate.sv deskew_ram.sv deskew_buffer.sv)
PROOF_EQ_BOXES := deskew_buffer lane_rx

$(eval $(call content_stamp,$(C_REVISION)_proof_reference,$(B_RTL) $(MACRO_MODEL) tools/c0_proof.mk,))
$(eval $(call content_stamp,$(C_REVISION)_proof_synth,$(C_RTL) $(MACRO_MODEL) tools/c0_proof.tcl tools/c0_proof.mk,))

# $(1) job folder, $(2) top, $(3) black boxes, $(4) sources
define proof_reference
@echo "$(C_REVISION)-equivalence: reference of $(B_NAME)'s $(2)"
@mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(addprefix --lib ,$(PROOF_LIBRARIES)) $(addprefix --blackbox ,$(3)) \
  --findings $(1)/reference.findings -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 \
  || { tail -5 $(1)/reference.log; exit 1; }
endef

# $(1) job folder, $(2) top, $(3) black boxes, $(4) sources
define proof_synthesis
@echo "$(C_REVISION)-equivalence: netlist of $(2) from $(firstword $(dir $(lastword $(4))))"
@mkdir -p $(1)/in
PROOF_DIR=$(abspath $(1)/in) PROOF_TOP=$(2) PROOF_BOXES="$(3)" PROOF_SOURCES="$(abspath $(4))" THREADS=$(PROOF_THREADS) \
  $(SYNTH) tools/c0_proof.tcl > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; exit 1; }
@grep -h "PROOF-001\|FLOW-040" $(1)/synth.log | sed 's/^/$(C_REVISION)-equivalence: /'
endef

$(PROOF_EQ_DIR)/top/in/reference.v: $(STAMPS)/$(C_REVISION)_proof_reference.sha | $(B_SRC)/design.json
	$(call proof_reference,$(PROOF_EQ_DIR)/top,scheat_ilx,$(PROOF_EQ_BOXES),$(B_RTL))

$(PROOF_EQ_DIR)/buffer/in/reference.v: $(STAMPS)/$(C_REVISION)_proof_reference.sha | $(B_SRC)/design.json
	$(call proof_reference,$(PROOF_EQ_DIR)/buffer,deskew_buffer,,$(MACRO_MODEL) $(addprefix $(B_SRC)/,$(PROOF_BUFFER_FILES)))

$(PROOF_EQ_DIR)/top/in/netlist.v: $(STAMPS)/$(C_REVISION)_proof_synth.sha
	$(call proof_synthesis,$(PROOF_EQ_DIR)/top,scheat_ilx,$(PROOF_EQ_BOXES),$(C_RTL))

$(PROOF_EQ_DIR)/buffer/in/netlist.v: $(STAMPS)/$(C_REVISION)_proof_synth.sha
	$(call proof_synthesis,$(PROOF_EQ_DIR)/buffer,deskew_buffer,,$(MACRO_MODEL) $(patsubst rtl/%,$(C_SOURCES)/%,$(PROOF_BUFFER_FILES)))

# Write a job and prove it
# $(1) job folder, $(2) top, $(3) clocks, $(4) reset, $(5) reset cycles, $(6) name in messages
define proof_eqcheck
@work=$$(readlink -f $(1)); \
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$(echo $(PROOF_CELLS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(3)]"; \
  echo "reset: {$(4)}"; \
  echo "reset_cycles: $(5)"; \
  echo "control_rule: off"; \
  echo "clock_gates: as_enables"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(PROOF_THREADS)"; \
  echo "budget_wall_s: $(PROOF_EQ_BUDGET_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $$work/job.yaml; \
echo "$(6): eqcheck of $(2) in $$work"; \
rm -f $$work/eqcheck.log $$work/report.json; \
cd $$work && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
grep -h "search is at work" run.log | tail -1; \
grep -h "Verdict" eqcheck.log 2>/dev/null | sed 's/.*Verdict: /$(6): /' | cut -c1-300; \
echo $$status > status.txt
endef

proof_eqcheck_top = $(call proof_eqcheck,$(1),scheat_ilx,'core_clk'$(comma) 'ring_clk',core_rst_n: 0$(comma) ring_rst_n: 0,4,$(2))
proof_eqcheck_buffer = $(call proof_eqcheck,$(1),deskew_buffer,'clk',rst_n: 0,1,$(2))

.PHONY: $(addprefix $(C_REVISION)-,equivalence equivalence-damaged lockstep lockstep-damaged)

$(C_REVISION)-equivalence: $(addprefix $(PROOF_EQ_DIR)/,top/in/reference.v top/in/netlist.v buffer/in/reference.v buffer/in/netlist.v)
	$(call proof_eqcheck_top,$(PROOF_EQ_DIR)/top,$(C_REVISION)-equivalence top)
	$(call proof_eqcheck_buffer,$(PROOF_EQ_DIR)/buffer,$(C_REVISION)-equivalence deskew_buffer)
	@failed=""; \
	for unit in top buffer; do \
	  test "$$(cat $(PROOF_EQ_DIR)/$$unit/status.txt)" = 0 || failed="$$failed $$unit (exit $$(cat $(PROOF_EQ_DIR)/$$unit/status.txt))"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "$(C_REVISION)-equivalence: PASS, $(C_NAME)'s RTL is equal to $(B_NAME)'s, the top with the buffers and lane receivers boxed and the buffer with its register file"; \
	else \
	  echo "$(C_REVISION)-equivalence: FAIL, no proof for:$$failed, see $(PROOF_EQ_DIR)"; exit 1; \
	fi

# Prove a buffer whose register file write clock follows the read enable, where the proof must find a difference
PROOF_EQ_DAMAGED := $(BUILD)/$(C_REVISION)/proof/eq-damaged

$(C_REVISION)-equivalence-damaged: $(PROOF_EQ_DIR)/buffer/in/reference.v tests/cases/c0_write_clock_on_read.sed
	rm -rf $(PROOF_EQ_DAMAGED)
	mkdir -p $(PROOF_EQ_DAMAGED)/rtl $(PROOF_EQ_DAMAGED)/in
	cp $(patsubst rtl/%,$(C_SOURCES)/%,$(PROOF_BUFFER_FILES)) $(PROOF_EQ_DAMAGED)/rtl/
	sed -i -f tests/cases/c0_write_clock_on_read.sed $(PROOF_EQ_DAMAGED)/rtl/deskew_ram.sv
	@test "$$(diff $(C_SOURCES)/deskew_ram.sv $(PROOF_EQ_DAMAGED)/rtl/deskew_ram.sv | grep -c '^>')" = 1 \
	  || { echo "$(C_REVISION)-equivalence-damaged: FAIL, the change does not apply to $(C_NAME)'s deskew_ram"; exit 1; }
	cp $(PROOF_EQ_DIR)/buffer/in/reference.v $(PROOF_EQ_DIR)/buffer/in/reference.v.boxes $(PROOF_EQ_DAMAGED)/in/
	$(call proof_synthesis,$(PROOF_EQ_DAMAGED),deskew_buffer,,$(MACRO_MODEL) $(addprefix $(PROOF_EQ_DAMAGED)/,$(PROOF_BUFFER_FILES)))
	$(call proof_eqcheck_buffer,$(PROOF_EQ_DAMAGED),$(C_REVISION)-equivalence-damaged)
	@status=$$(cat $(PROOF_EQ_DAMAGED)/status.txt); \
	if [ "$$status" = 1 ]; then \
	  echo "$(C_REVISION)-equivalence-damaged: PASS, the proof finds the difference"; \
	else \
	  echo "$(C_REVISION)-equivalence-damaged: FAIL, the proof ended with exit $$status, not a difference"; exit 1; \
	fi

# Lock-step runs of the C revision and the B revision under the C revision's bench
# The B revision's RTL is compiled with its modules renamed, and a checker bound into the C revision's top
# compares every output in every core cycle. The runs are those of the C revision's design description, read
# when the rule runs. A run passes when the bench passes and the checker counts no difference, and a target
# without a run fails.
LOCKSTEP_DIR := $(BUILD)/tests-$(C_REVISION)/lockstep
design_runs = $$(python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

# $(1) folder of the C revision's RTL, $(2) run folder, $(3) plusargs, $(4) name in messages
define lockstep_runs
rm -rf $(2)
mkdir -p $(2)/reference
for file in $(B_RTL); do sed -E 's/\b($(RTL_MODULES))\b/\1_reference/g' $$file > $(2)/reference/$$(basename $$file); done
@runs=0; failed=0; failures=""; \
for run in $(3); do \
  name=$${run#+test=}; runs=$$((runs + 1)); \
  python3 tests/run_sim.py --name "$(4) $$name" --log $(2)/$$name.log --pass-line "BENCH PASS" --echo "$(C_REVISION)-lockstep" -- \
    $(call sim_command,$(BENCH_TOP),$(CLOCK_GATE_MODELS),tests,$(addprefix $(C_SRC)/,$(BENCH_FILES)) \
    $(addprefix $(1)/,$(notdir $(C_RTL))) $(addprefix $(2)/reference/,$(notdir $(B_RTL))) tests/c0_lockstep.sv,\
    $$run +lockstep_name=$(C_REVISION)-lockstep +lockstep_reference=$(B_NAME)) \
    < /dev/null && grep -qE "^$(C_REVISION)-lockstep: [1-9][0-9]* core cycles compared, 0 differ from $(B_NAME)$$" $(2)/$$name.log \
    || { failed=$$((failed + 1)); failures="$$failures $$name"; }; \
done; \
echo $$runs $$failed $$failures > $(2)/verdict.txt
endef

$(C_REVISION)-lockstep: $(C_SRC)/design.json $(B_RTL) tests/c0_lockstep.sv
	$(call lockstep_runs,$(C_SOURCES),$(LOCKSTEP_DIR),$(call design_runs,$(C_SRC)/design.json),$(C_REVISION)-lockstep)
	@read runs failed failures < $(LOCKSTEP_DIR)/verdict.txt; \
	if [ $$runs -gt 0 ] && [ $$failed -eq 0 ]; then \
	  echo "$(C_REVISION)-lockstep: PASS, $$runs bench runs with every output of $(C_NAME) equal to $(B_NAME)'s in every core cycle"; \
	else \
	  echo "$(C_REVISION)-lockstep: FAIL, $$failed of $$runs runs failed:$$failures"; exit 1; \
	fi

# Run the workload on a C revision whose slot data loads in every cycle, where the comparison must fail
LOCKSTEP_DAMAGED := $(BUILD)/tests-$(C_REVISION)/lockstep-damaged

$(C_REVISION)-lockstep-damaged: $(C_SRC)/design.json $(B_RTL) tests/c0_lockstep.sv tests/cases/c0_slot_data_unheld.sed
	rm -rf $(LOCKSTEP_DAMAGED)
	mkdir -p $(LOCKSTEP_DAMAGED)/rtl
	cp $(C_RTL) $(LOCKSTEP_DAMAGED)/rtl/
	sed -i -f tests/cases/c0_slot_data_unheld.sed $(LOCKSTEP_DAMAGED)/rtl/crossbar.sv
	@test "$$(diff $(C_SOURCES)/crossbar.sv $(LOCKSTEP_DAMAGED)/rtl/crossbar.sv | grep -c '^>')" = 1 \
	  || { echo "$(C_REVISION)-lockstep-damaged: FAIL, the change does not apply to $(C_NAME)'s crossbar"; exit 1; }
	$(call lockstep_runs,$(LOCKSTEP_DAMAGED)/rtl,$(LOCKSTEP_DAMAGED)/runs,+test=workload,$(C_REVISION)-lockstep-damaged)
	@if grep -q "$(C_REVISION)-lockstep: core cycle [0-9]* differs from $(B_NAME) in slot_data" $(LOCKSTEP_DAMAGED)/runs/workload.log; then \
	  echo "$(C_REVISION)-lockstep-damaged: PASS, the comparison fails on slot data that loads in every cycle"; \
	else \
	  echo "$(C_REVISION)-lockstep-damaged: FAIL, the comparison did not report the slot data"; exit 1; \
	fi
