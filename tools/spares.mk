# Scheat-ILX tool commands of the spare stage

# Spare cells of revision B0 on the routed B stepping
B0_START := $(BUILD)/eco2/pnr
B0_PNR := $(BUILD)/b0/pnr
B0_EQ := $(BUILD)/b0/eq

# The stamp lists the hold scripts in name order, as it did when B0 was built, so that its content stays the same.
$(eval $(call content_stamp,b0_spares,$(B0_START)/eco.done $(B0_START)/scan_chains.txt $(PNR_SHARED) flow/spares.tcl \
  $(sort $(HOLD_SCRIPTS)) $(SDC_FUNC) $(SDC_SHIFT),))
$(eval $(call content_stamp,b0_gds,$(B0_PNR)/spares.done flow/merge_gds.py,))
$(eval $(call content_stamp,b0_eqcheck_final,$(B0_PNR)/final.v $(BUILD)/eco2/syn/reference_no_scan.v tools/eqcheck.sh,))

$(B0_PNR)/spares.done: $(STAMPS)/b0_spares.sha
	@echo "layout: spare cells of B0 on $(B0_START)"
	@mkdir -p $(B0_PNR)
	@touch $(B0_PNR)/.spares.start
	BUILD_DIR=$(abspath $(B0_PNR)) START_DIR=$(abspath $(B0_START)) SDC_FUNC=$(abspath $(SDC_FUNC)) \
	  SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) -log $(B0_PNR)/spares.log flow/spares.tcl
	@find $(B0_PNR) -maxdepth 1 -type f -newer $(B0_PNR)/.spares.start ! -name '*.log' ! -name '*.done' \
	  | sort | xargs -r sha256sum > $@

$(addprefix $(B0_PNR)/,final.odb final.v final.def final.spef scan_chains.txt spare_cells.txt): $(B0_PNR)/spares.done

$(B0_PNR)/final.gds: $(STAMPS)/b0_gds.sha
	@echo "layout: GDS of B0"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(B0_PNR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(B0_PNR)/merge_gds.log 2>&1 || { tail -20 $(B0_PNR)/merge_gds.log; exit 1; }

# Equivalence of B0's routed netlist with ECO 2's RTL
$(B0_EQ)/final.pass: $(STAMPS)/b0_eqcheck_final.sha
	tools/eqcheck.sh $(B0_EQ)/final $(BUILD)/eco2/syn/reference_no_scan.v $(B0_PNR)/final.v $(BUILD)/eco2/syn/hints scan
	@touch $@

b0: $(B0_PNR)/final.gds $(B0_EQ)/final.pass

b0-picture: $(B0_PNR)/spares.done
	@mkdir -p $(BUILD)/b0/pictures
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(B0_PNR)/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(B0_PNR)/spare_cells.txt --out $(BUILD)/b0/pictures/final.png

.PHONY: b0 b0-picture
