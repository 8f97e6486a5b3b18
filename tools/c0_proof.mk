# Revision C0 against B2: equivalence and lock-step simulation
#
# Equivalence: eqcheck, on a netlist that gatesyn writes for the proof. Lock-step simulation: poppy.

C0_PROOF_LIBRARIES := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
C0_PROOF_CELLS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
C0_B2_RTL := $(patsubst rtl/%,$(BUILD)/b2/src/rtl/%,$(RTL_FILES))

# Equivalence of C0's RTL with B2's
# The register files are macros, which the proof compares at their pins, and C0 gates their clocks. The top is
# therefore proved with the deskew buffers as black boxes, which both revisions connect alike, and the buffer
# is proved on its own with the register file's model as RTL, so that the gated port clocks are taken as
# enables on the model's words and read register. C0's lane receivers hold their input and receive registers
# in cycles without a valid word, so their buffer word differs from B2's where no write uses it. They are
# boxed in the top as well, and the lane miter proves them at their outputs. eqcheck refuses links and wants its inputs one folder below
# its working folder, so each job runs in the real path of the build folder.
C0_EQ_DIR := $(BUILD)/c0/proof/eq
C0_EQ_BUDGET_S ?= 1800
C0_PROOF_THREADS := 4
C0_BUFFER_FILES := $(addprefix rtl/,clock_gate.sv deskew_ram.sv deskew_buffer.sv)
C0_EQ_BOXES := deskew_buffer lane_rx

$(eval $(call content_stamp,c0_proof_reference,$(C0_B2_RTL) $(MACRO_MODEL) tools/c0_proof.mk,))
$(eval $(call content_stamp,c0_proof_synth,$(C0_RTL) $(MACRO_MODEL) tools/c0_proof.tcl tools/c0_proof.mk,))

# $(1) job folder, $(2) top, $(3) black boxes, $(4) sources
define c0_reference
@echo "c0-equivalence: reference of B2's $(2)"
@mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(addprefix --lib ,$(C0_PROOF_LIBRARIES)) $(addprefix --blackbox ,$(3)) \
  --findings $(1)/reference.findings -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 \
  || { tail -5 $(1)/reference.log; exit 1; }
endef

# $(1) job folder, $(2) top, $(3) black boxes, $(4) sources
define c0_synthesis
@echo "c0-equivalence: netlist of $(2) from $(firstword $(dir $(lastword $(4))))"
@mkdir -p $(1)/in
PROOF_DIR=$(abspath $(1)/in) PROOF_TOP=$(2) PROOF_BOXES="$(3)" PROOF_SOURCES="$(abspath $(4))" THREADS=$(C0_PROOF_THREADS) \
  $(SYNTH) tools/c0_proof.tcl > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; exit 1; }
@grep -h "PROOF-001\|FLOW-040" $(1)/synth.log | sed 's/^/c0-equivalence: /'
endef

$(C0_EQ_DIR)/top/in/reference.v: $(STAMPS)/c0_proof_reference.sha | $(BUILD)/b2/src/design.json
	$(call c0_reference,$(C0_EQ_DIR)/top,scheat_ilx,$(C0_EQ_BOXES),$(C0_B2_RTL))

$(C0_EQ_DIR)/buffer/in/reference.v: $(STAMPS)/c0_proof_reference.sha | $(BUILD)/b2/src/design.json
	$(call c0_reference,$(C0_EQ_DIR)/buffer,deskew_buffer,,$(MACRO_MODEL) $(addprefix $(BUILD)/b2/src/,$(C0_BUFFER_FILES)))

$(C0_EQ_DIR)/top/in/netlist.v: $(STAMPS)/c0_proof_synth.sha
	$(call c0_synthesis,$(C0_EQ_DIR)/top,scheat_ilx,$(C0_EQ_BOXES),$(C0_RTL))

$(C0_EQ_DIR)/buffer/in/netlist.v: $(STAMPS)/c0_proof_synth.sha
	$(call c0_synthesis,$(C0_EQ_DIR)/buffer,deskew_buffer,,$(MACRO_MODEL) $(patsubst rtl/%,rtl_c0/%,$(C0_BUFFER_FILES)))

# Write a job and prove it
# $(1) job folder, $(2) top, $(3) clocks, $(4) reset, $(5) reset cycles, $(6) name in messages
define c0_eqcheck
@work=$$(readlink -f $(1)); \
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$(echo $(C0_PROOF_CELLS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(3)]"; \
  echo "reset: {$(4)}"; \
  echo "reset_cycles: $(5)"; \
  echo "control_rule: off"; \
  echo "clock_gates: as_enables"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(C0_PROOF_THREADS)"; \
  echo "budget_wall_s: $(C0_EQ_BUDGET_S)"; \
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

c0_eqcheck_top = $(call c0_eqcheck,$(1),scheat_ilx,'core_clk'$(comma) 'ring_clk',core_rst_n: 0$(comma) ring_rst_n: 0,4,$(2))
c0_eqcheck_buffer = $(call c0_eqcheck,$(1),deskew_buffer,'clk',rst_n: 0,1,$(2))

.PHONY: c0-equivalence c0-equivalence-damaged c0-lockstep c0-lockstep-damaged

c0-equivalence: $(addprefix $(C0_EQ_DIR)/,top/in/reference.v top/in/netlist.v buffer/in/reference.v buffer/in/netlist.v)
	$(call c0_eqcheck_top,$(C0_EQ_DIR)/top,c0-equivalence top)
	$(call c0_eqcheck_buffer,$(C0_EQ_DIR)/buffer,c0-equivalence deskew_buffer)
	@failed=""; \
	for unit in top buffer; do \
	  test "$$(cat $(C0_EQ_DIR)/$$unit/status.txt)" = 0 || failed="$$failed $$unit (exit $$(cat $(C0_EQ_DIR)/$$unit/status.txt))"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "c0-equivalence: PASS, C0's RTL is equal to B2's, the top with the buffers and lane receivers boxed and the buffer with its register file"; \
	else \
	  echo "c0-equivalence: FAIL, no proof for:$$failed, see $(C0_EQ_DIR)"; exit 1; \
	fi

# Prove a buffer whose register file write clock follows the read enable, where the proof must find a difference
C0_EQ_DAMAGED := $(BUILD)/c0/proof/eq-damaged

c0-equivalence-damaged: $(C0_EQ_DIR)/buffer/in/reference.v tests/cases/c0_write_clock_on_read.sed
	rm -rf $(C0_EQ_DAMAGED)
	mkdir -p $(C0_EQ_DAMAGED)/rtl $(C0_EQ_DAMAGED)/in
	cp $(patsubst rtl/%,rtl_c0/%,$(C0_BUFFER_FILES)) $(C0_EQ_DAMAGED)/rtl/
	sed -i -f tests/cases/c0_write_clock_on_read.sed $(C0_EQ_DAMAGED)/rtl/deskew_ram.sv
	@test "$$(diff rtl_c0/deskew_ram.sv $(C0_EQ_DAMAGED)/rtl/deskew_ram.sv | grep -c '^>')" = 1 \
	  || { echo "c0-equivalence-damaged: FAIL, the change does not apply to C0's deskew_ram"; exit 1; }
	cp $(C0_EQ_DIR)/buffer/in/reference.v $(C0_EQ_DIR)/buffer/in/reference.v.boxes $(C0_EQ_DAMAGED)/in/
	$(call c0_synthesis,$(C0_EQ_DAMAGED),deskew_buffer,,$(MACRO_MODEL) $(addprefix $(C0_EQ_DAMAGED)/,$(C0_BUFFER_FILES)))
	$(call c0_eqcheck_buffer,$(C0_EQ_DAMAGED),c0-equivalence-damaged)
	@status=$$(cat $(C0_EQ_DAMAGED)/status.txt); \
	if [ "$$status" = 1 ]; then \
	  echo "c0-equivalence-damaged: PASS, the proof finds the difference"; \
	else \
	  echo "c0-equivalence-damaged: FAIL, the proof ended with exit $$status, not a difference"; exit 1; \
	fi

# Lock-step runs of C0 and B2 under C0's bench
# B2's RTL is compiled with its modules renamed, and a checker bound into C0's top compares every output in
# every core cycle. A run passes when the bench passes and the checker counts no difference.
C0_LOCKSTEP_DIR := $(BUILD)/tests-c0/lockstep

# $(1) folder of C0's RTL, $(2) run folder, $(3) plusargs, $(4) name in messages
define c0_lockstep
rm -rf $(2)
mkdir -p $(2)/b2
for file in $(C0_B2_RTL); do sed -E 's/\b($(C0_MODULES))\b/\1_b2/g' $$file > $(2)/b2/$$(basename $$file); done
@runs=0; failed=0; failures=""; \
for run in $(3); do \
  name=$${run#+test=}; runs=$$((runs + 1)); \
  python3 tests/run_sim.py --name "$(4) $$name" --log $(2)/$$name.log --pass-line "BENCH PASS" --echo "c0-lockstep" -- \
    $(call sim_command,$(BENCH_TOP),$(CLOCK_GATE_MODELS),tests,$(addprefix $(C0_SRC)/,$(BENCH_FILES)) \
    $(addprefix $(1)/,$(notdir $(C0_RTL))) $(addprefix $(2)/b2/,$(notdir $(C0_B2_RTL))) tests/c0_lockstep.sv,$$run) \
    < /dev/null && grep -qE "^c0-lockstep: [1-9][0-9]* core cycles compared, 0 differ from B2$$" $(2)/$$name.log \
    || { failed=$$((failed + 1)); failures="$$failures $$name"; }; \
done; \
echo $$runs $$failed $$failures > $(2)/verdict.txt
endef

c0-lockstep: $(C0_SRC)/design.json $(C0_B2_RTL) tests/c0_lockstep.sv
	$(call c0_lockstep,rtl_c0,$(C0_LOCKSTEP_DIR),$(PLUSARGS),c0-lockstep)
	@read runs failed failures < $(C0_LOCKSTEP_DIR)/verdict.txt; \
	if [ $$failed -eq 0 ]; then \
	  echo "c0-lockstep: PASS, $$runs bench runs with every output of C0 equal to B2's in every core cycle"; \
	else \
	  echo "c0-lockstep: FAIL, $$failed of $$runs runs failed:$$failures"; exit 1; \
	fi

# Run the workload on a C0 whose slot data loads in every cycle, where the comparison must fail
C0_LOCKSTEP_DAMAGED := $(BUILD)/tests-c0/lockstep-damaged

c0-lockstep-damaged: $(C0_SRC)/design.json $(C0_B2_RTL) tests/c0_lockstep.sv tests/cases/c0_slot_data_unheld.sed
	rm -rf $(C0_LOCKSTEP_DAMAGED)
	mkdir -p $(C0_LOCKSTEP_DAMAGED)/rtl
	cp $(C0_RTL) $(C0_LOCKSTEP_DAMAGED)/rtl/
	sed -i -f tests/cases/c0_slot_data_unheld.sed $(C0_LOCKSTEP_DAMAGED)/rtl/crossbar.sv
	@test "$$(diff rtl_c0/crossbar.sv $(C0_LOCKSTEP_DAMAGED)/rtl/crossbar.sv | grep -c '^>')" = 1 \
	  || { echo "c0-lockstep-damaged: FAIL, the change does not apply to C0's crossbar"; exit 1; }
	$(call c0_lockstep,$(C0_LOCKSTEP_DAMAGED)/rtl,$(C0_LOCKSTEP_DAMAGED)/runs,+test=workload,c0-lockstep-damaged)
	@if grep -q "c0-lockstep: core cycle [0-9]* differs from B2 in slot_data" $(C0_LOCKSTEP_DAMAGED)/runs/workload.log; then \
	  echo "c0-lockstep-damaged: PASS, the comparison fails on slot data that loads in every cycle"; \
	else \
	  echo "c0-lockstep-damaged: FAIL, the comparison did not report the slot data"; exit 1; \
	fi
