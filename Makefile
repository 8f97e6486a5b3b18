# Scheat-ILX build

BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/scheat_ilx.toml
SDC_FUNC := constraints/scheat_ilx_func.sdc
SDC_SHIFT := constraints/scheat_ilx_shift.sdc

# Take the sources from the design description
design_list = $(shell python3 -c 'import json,sys; d=json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))' '$(1)')
RTL_FILES := $(call design_list,d["files"])

# Sources that the synthesis of the layout flow reads, the design's own unless a repair revision names its copy
LAYOUT_RTL ?= $(RTL_FILES)
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])

# Leave XBAR_STAGES empty to build the RTL's own default
XBAR_STAGES ?=

# Revisions of the receiver and aligner repair, ECO 5, and of the state position repair, ECO 6, one in each stepping
REPAIR_REVISIONS := a2 b3 c1
POSITION_REVISIONS := a3 b4 c2

# Layouts that keep each synchronizer's two flops side by side on one clock leaf, with the gate and net between
# them left out of the repairs: SYNC_PAIRS=together for the stages. B4 and C2 are laid out so; the layouts of
# every other revision keep the results of the stages before that rule, and are built with SYNC_PAIRS empty.
SYNC_PAIR_REVISIONS := b4 c2
SYNC_PAIRS =

# Create build as a plain folder where it is missing, unless make only prints its commands
# A checkout can hold build as a link to a cache whose target is gone, so that target is made first.
$(if $(findstring n,$(firstword -$(MAKEFLAGS))),,$(shell if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi; mkdir -p $(BUILD)))

.PHONY: all synth layout placed final views picture equivalence equivalence-placed equivalence-final bench mutants coverage early model signoff sim check-floorplan \
  scan-sim xcheck targets clean FORCE eco1-sources eco2-sources eco3-sources eco1 eco2 eco1-picture eco2-picture \
  $(foreach revision,eco1 eco2 eco3,$(addprefix $(revision)-,bench mutants coverage early)) flag-proof flag-proof-damaged \
  flag-proof-eco3 flag-proof-b2 flag-proof-threshold macro-places macro-places-damaged mask-layers mask-layers-damaged mask-layers-stage-damaged mutant-proofs mutant-proofs-damaged \
  snapshot-reset eco3 eco3-proof eco3-assign eco3-picture metal-patch-merged a1 a1-picture \
  $(addprefix signoff-,A eco1 eco2 eco3)
.DELETE_ON_ERROR:

all: synth equivalence placed equivalence-placed early

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and not on new dates.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

include tools/tools.mk
include tools/sim.mk
include tools/views.mk

.PHONY: $(PNR_STAGES)

FORCE:

$(eval $(call content_stamp,synth,$(LAYOUT_RTL) $(SDC_FUNC) tools/synth.tcl,XBAR_STAGES=$(XBAR_STAGES)))
$(eval $(call content_stamp,floorplan,$(NETLIST) flow/setup.tcl tools/hooks.tcl flow/floorplan.tcl $(SDC_FUNC) $(SDC_SHIFT),))
$(foreach stage,$(PNR_LATER),$(eval $(call content_stamp,$(stage),$(PNR_DIR)/$(call pnr_before,$(stage)).done $(PNR_SHARED) flow/$(stage).tcl $(SDC_FUNC) $(SDC_SHIFT),SYNC_PAIRS=$(SYNC_PAIRS))))
$(eval $(call content_stamp,gds,$(PNR_DIR)/$(lastword $(PNR_STAGES)).done flow/merge_gds.py,))

# Stages
synth: $(NETLIST)

layout placed: $(PLACED_DEF)

$(PNR_STAGES): %: $(PNR_DIR)/%.done

equivalence: $(EQ_DIR)/synth.pass

equivalence-placed: $(EQ_DIR)/placed.pass

equivalence-final: $(EQ_DIR)/final.pass

# Merge the routed layout with the cells' own layouts
# The register file ships no layout, so it stays an empty cell and sign-off reads it as a black box.
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_GDS): $(STAMPS)/gds.sha
	@echo "layout: GDS of the routed design"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(PNR_DIR)/merge_gds.log 2>&1 || { tail -20 $(PNR_DIR)/merge_gds.log; exit 1; }

final: $(FINAL_GDS)

# Pictures of the routed layout and its estimated congestion
# The router draws no picture, so OpenROAD's viewer saves them off screen.
PICTURE_DIR := $(BUILD)/pictures

picture: $(PNR_DIR)/finish.done
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(PICTURE_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_PNG=$(abspath $(PICTURE_DIR))/final.png \
	  openroad -exit -no_init flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }

# Sign-off runs, each in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff-coverage

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# The same function checks on the patched copies, and the early check on their synthesized netlists
define eco_checks
$(1)-bench: $(BUILD)/$(1)/src/design.json
	signoff run signoff/scheat_ilx_$(1).toml --only lock,design,bench --out $(BUILD)/signoff-$(1)-bench

$(1)-mutants: $(BUILD)/$(1)/src/design.json
	signoff run signoff/scheat_ilx_$(1).toml --only mutants --out $(BUILD)/signoff-$(1)-mutants

$(1)-coverage: $(BUILD)/$(1)/src/design.json
	signoff run signoff/scheat_ilx_$(1).toml --only coverage --out $(BUILD)/signoff-$(1)-coverage

$(1)-early: $(BUILD)/$(1)/syn/scheat_ilx.v
	signoff run signoff/scheat_ilx_$(1).toml --early $(BUILD)/$(1)/syn/scheat_ilx.v --out $(BUILD)/signoff-$(1)-early
endef

$(foreach revision,eco1 eco2 eco3 a1 b2 $(REPAIR_REVISIONS) $(POSITION_REVISIONS),$(eval $(call eco_checks,$(revision))))

# Whole sign-off and the project's own checks on each routed revision
# Every check runs even when one before it fails, and the target fails if any did. The own checks of a
# revision take its routed netlist, DEF, scan chains and RTL. make signoff judges A3, B4 and C2, the revisions
# of the state position repair. A2, B3 and C1 keep release 1.4's verdict, A1 and B2 release 1.2's, C0 release
# 1.3's, and the released revisions that of release 1.1 (signoff-A, signoff-eco1, signoff-eco2 for B0 with its
# spares, signoff-eco3 for B1), and each keeps its targets.
SIGNOFF_REVISIONS := a3 b4 c2
HANDED_REVISIONS := a1 b2 c0 a2 b3 c1
RELEASED_REVISIONS := A eco1 eco2 eco3
OWN_CHECKS := scan-sim xcheck targets
revision_config = signoff/scheat_ilx$(if $(filter A,$(1)),,_$(1)).toml
revision_layout = $(if $(filter A,$(1)),$(PNR_DIR),$(BUILD)/$(if $(filter eco2,$(1)),b0,$(1))/pnr)
revision_start = $(if $(filter eco1 a1 c0 $(REPAIR_REVISIONS) $(POSITION_REVISIONS),$(1)),$(PNR_DIR),$(BUILD)/$(if $(filter eco2,$(1)),eco1,b0)/pnr)
revision_rtl = $(if $(filter A,$(1)),$(RTL_FILES),$(if $(filter c0,$(1)),$(C0_RTL),$(call eco_rtl,$(1))))
revision_rtl_dir = $(if $(filter A,$(1)),rtl,$(if $(filter c0,$(1)),rtl_c0,$(BUILD)/$(1)/src/rtl))
revision_checks = $(OWN_CHECKS) check-views-$(1) $(if $(filter c0 c1 c2,$(1)),,mutant-proofs) $(if $(filter A,$(1)),,macro-places) \
  $(if $(filter eco2,$(1)),flag-proof) $(if $(filter eco3,$(1)),flag-proof-eco3) $(if $(filter b2,$(1)),flag-proof-b2) \
  $(if $(filter c0,$(1)),flag-proof-c0) $(if $(filter b3 c1 b4 c2,$(1)),flag-proof-$(1)) \
  $(if $(filter $(FIX_REVISIONS) $(REPAIR_REVISIONS) $(POSITION_REVISIONS) c0,$(1)),snapshot-proof) snapshot-reset \
  $(if $(filter c0 c1 c2,$(1)),snapshot-proof-mechanisms snapshot-proof-no-clock-rule) $(if $(filter c0 c1 $(POSITION_REVISIONS),$(1)),sync-pairs) \
  $(if $(filter c0,$(1)),$(C0_PROOFS)) \
  $(if $(filter c1,$(1)),$(C1_PROOFS)) $(if $(filter c2,$(1)),$(C2_PROOFS))
own_check_variables = SCAN_NETLIST=$(call revision_layout,$(1))/final.v SCAN_CHAINS=$(call revision_layout,$(1))/scan_chains.txt \
  XCHECK_NETLIST=$(call revision_layout,$(1))/final.v XCHECK_RTL="$(call revision_rtl,$(1))" \
  TARGET_DEF=$(call revision_layout,$(1))/final.def TARGET_NETLIST=$(call revision_layout,$(1))/final.v \
  MACRO_START=$(call revision_start,$(1))/final.def MACRO_FINAL=$(call revision_layout,$(1))/final.def \
  $(if $(filter eco2 b2,$(1)),FLAG_ALIGNER=$(BUILD)/$(1)/src/rtl/port_aligner.sv FLAG_PROOF_DIR=$(BUILD)/tests-$(1)/flag-proof) \
  SYNC_NETLIST=$(call revision_layout,$(1))/final.v SYNC_RTL=$(call revision_rtl_dir,$(1)) \
  SNAPSHOT_REVISION=$(1) SNAPSHOT_MECHANISM_REVISION=$(1) MUTANT_REVISION=$(1) TEST_DIR=$(BUILD)/tests-$(1)

# Proofs of C0's function against B2's patched sources
# C0's own surviving mutants are proved unseen on its text by c0-mutant-proofs, which takes the place of the
# proof of revision A's mutant 107, whose miter holds revision A's register file wrapper.
C0_PROOFS := c0-equivalence c0-miter c0-lockstep c0-lane-miter c0-mutant-proofs
C1_PROOFS := c1-equivalence c1-miter c1-lockstep c1-lane-miter
C2_PROOFS := c2-equivalence c2-miter c2-lockstep c2-lane-miter

# Revision pair of the stepping proofs
# The equivalence, miter, lock-step and lane miter rules compare the sources of C_REVISION with those of
# B_REVISION, C0 with B2 unless they name another pair. Each other pair's targets run the same rules again with
# that pair, so make c1-equivalence proves C1 against B3 and make c2-equivalence C2 against B4.
STEPPING_PAIRS := c0:b2 c1:b3 c2:b4
STEPPING_PROOFS := equivalence miter lockstep lane-miter
C_REVISION ?= c0
B_REVISION ?= $(patsubst $(C_REVISION):%,%,$(filter $(C_REVISION):%,$(STEPPING_PAIRS)))
C_NAME := $(subst c,C,$(C_REVISION))
B_NAME := $(subst b,B,$(B_REVISION))
C_SRC := $(BUILD)/$(C_REVISION)/src
B_SRC := $(BUILD)/$(B_REVISION)/src
C_SOURCES := $(if $(filter c0,$(C_REVISION)),rtl_c0,$(C_SRC)/rtl)
C_RTL := $(patsubst rtl/%,$(C_SOURCES)/%,$(RTL_FILES))
B_RTL := $(patsubst rtl/%,$(B_SRC)/rtl/%,$(RTL_FILES))

# Define the deskew buffer's locked input and the lane receiver's boundary flag in the miters where the pair has them
STEPPING_DEFINES := $(if $(filter c0,$(C_REVISION)),,-D LOCKED_INPUT) $(if $(filter $(POSITION_REVISIONS),$(C_REVISION)),-D BOUNDARY_LAST)

# Pass each other pair's targets to a make of that pair
define stepping_pair
$(foreach proof,$(STEPPING_PROOFS),$(1)-$(proof) $(1)-$(proof)-damaged):
	@$$(MAKE) --no-print-directory $$@ C_REVISION=$(1) B_REVISION=$(2)

.PHONY: $(foreach proof,$(STEPPING_PROOFS),$(1)-$(proof) $(1)-$(proof)-damaged)
endef

$(foreach pair,$(filter-out $(C_REVISION):%,$(STEPPING_PAIRS)),\
  $(eval $(call stepping_pair,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1

# Write a file only when make does more than print its commands
# A recipe line that calls make runs under make -n as well, so it writes its counts through this.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
unless_dry_run = $(if $(dry_run),true,$(1))

.PHONY: start-databases start-databases-damaged fix-databases fix-databases-damaged c0-database repair-databases position-databases \
  $(addprefix signoff-,$(SIGNOFF_REVISIONS) $(HANDED_REVISIONS) $(RELEASED_REVISIONS))

# Routed databases of releases 1.1 to 1.5
# Revision A, ECO 1, ECO 2 and B0 must be the routed DEFs that release 1.1 built, A1 and B2 those of release
# 1.2, C0 that of release 1.3, A2, B3 and C1 those of release 1.4, and A3, B4 and C2 those of release 1.5, so
# each hash is checked against its release's record. make a3 still builds release 1.5's A3. B4 and C2 have
# been laid out again with their synchronizer pairs together, so release 1.5's B4 and C2 are built in folders
# of their own, b4-1.5 and c2-1.5.
RELEASE_HASHES := signoff/release_1_1.sha256
START_DEFS := $(PNR_DIR)/final.def $(BUILD)/eco1/pnr/final.def $(BUILD)/eco2/pnr/final.def $(BUILD)/b0/pnr/final.def
FIX_HASHES := signoff/release_1_2.sha256
FIX_DEFS := $(BUILD)/a1/pnr/final.def $(BUILD)/b2/pnr/final.def
C0_HASHES := signoff/release_1_3.sha256
C0_DEFS := $(BUILD)/c0/pnr/final.def
REPAIR_HASHES := signoff/release_1_4.sha256
REPAIR_DEFS := $(foreach revision,$(REPAIR_REVISIONS),$(BUILD)/$(revision)/pnr/final.def)
POSITION_HASHES := signoff/release_1_5.sha256
POSITION_DEFS := $(BUILD)/a3/pnr/final.def $(foreach revision,$(SYNC_PAIR_REVISIONS),$(BUILD)/$(revision)-1.5/pnr/final.def)

# Compare each DEF with its line in a hash file
# A DEF that is missing, or that has no line in the file, fails like one whose hash differs.
# $(1) hash file, $(2) DEFs, $(3) check in messages, $(4) release
define check_release_hashes
@echo "$(3): $(words $(2)) routed DEFs against $(1)"
@failed=0; \
for def in $(2); do \
  line=$$(grep -E "^[0-9a-f]{64}  $$def$$" $(1)); \
  if [ -z "$$line" ]; then \
    echo "$$def: no hash in $(1)"; failed=$$((failed + 1)); \
  elif ! echo "$$line" | sha256sum --check --strict; then \
    failed=$$((failed + 1)); \
  fi; \
done; \
if [ $$failed -eq 0 ]; then \
  echo "$(3): PASS, every DEF is the one of release $(4)"; \
else \
  echo "$(3): FAIL, $$failed of $(words $(2)) DEFs missing or changed"; exit 1; \
fi
endef

start-databases: $(START_DEFS)
	$(call check_release_hashes,$(RELEASE_HASHES),$(START_DEFS),start-databases,1.1)

fix-databases: $(FIX_DEFS)
	$(call check_release_hashes,$(FIX_HASHES),$(FIX_DEFS),fix-databases,1.2)

c0-database: $(C0_DEFS)
	$(call check_release_hashes,$(C0_HASHES),$(C0_DEFS),c0-database,1.3)

repair-databases: $(REPAIR_REVISIONS)
	$(call check_release_hashes,$(REPAIR_HASHES),$(REPAIR_DEFS),repair-databases,1.4)

position-databases: a3 $(addsuffix -1.5,$(SYNC_PAIR_REVISIONS))
	$(call check_release_hashes,$(POSITION_HASHES),$(POSITION_DEFS),position-databases,1.5)

# Layouts of B4 and C2 as release 1.5 built them, with SYNC_PAIRS empty, each in a folder of its own
b4-1.5: $(BUILD)/b4/src/design.json
	@echo "layout: b4 of release 1.5 by revision A's stages"
	@$(MAKE) --no-print-directory BUILD=$(BUILD)/b4-1.5 LAYOUT_RTL="$(call eco_rtl,b4)" SYNC_PAIRS= $(BUILD)/b4-1.5/pnr/final.def

c2-1.5: $(BUILD)/c2/src/design.json
	@echo "layout: c2 of release 1.5 by C0's stages"
	@$(MAKE) --no-print-directory C0_BUILD=$(BUILD)/c2-1.5 C0_RTL="$(call eco_rtl,c2)" SYNC_PAIRS= $(BUILD)/c2-1.5/pnr/final.def

.PHONY: position-databases b4-1.5 c2-1.5

# Build the start databases with the thread count of release 1.1
# Release 1.1 routed with 8 threads, and only the same count is known to give the same DEF bit for bit.
# Release 1.2 built A1 and B2 with 8 threads as well.
START_THREADS := 8

# Check the start databases against hashes in which ECO 1's is damaged, where the check must fail
start-databases-damaged: $(START_DEFS)
	$(call check_release_hashes,tests/cases/release_1_1_eco1_changed.sha256,$(START_DEFS),start-databases,1.1)

# Check a copy of A1's routed DEF with one line changed against A1's hash, where the check must fail
FIX_DAMAGED_DIR := $(BUILD)/tests/fix-databases

fix-databases-damaged:
	@test -r $(BUILD)/a1/pnr/final.def || { echo "fix-databases-damaged: FAIL, cannot read $(BUILD)/a1/pnr/final.def"; exit 1; }
	@mkdir -p $(FIX_DAMAGED_DIR)
	sed -f tests/cases/def_changed.sed $(BUILD)/a1/pnr/final.def > $(FIX_DAMAGED_DIR)/final.def
	@test "$$(cmp -l $(BUILD)/a1/pnr/final.def $(FIX_DAMAGED_DIR)/final.def 2>/dev/null | wc -l)" -gt 0 \
	  || { echo "fix-databases-damaged: FAIL, the change does not apply to A1's DEF"; exit 1; }
	sed 's#  $(BUILD)/a1/pnr/final.def$$#  $(FIX_DAMAGED_DIR)/final.def#' $(FIX_HASHES) > $(FIX_DAMAGED_DIR)/release_1_2.sha256
	@if $(MAKE) --no-print-directory fix-databases-run FIX_RUN_HASHES=$(FIX_DAMAGED_DIR)/release_1_2.sha256 \
	  FIX_RUN_DEFS="$(FIX_DAMAGED_DIR)/final.def $(BUILD)/b2/pnr/final.def"; then \
	  echo "fix-databases-damaged: FAIL, the check passed A1's DEF with a line changed"; exit 1; \
	fi
	@rm -f $(FIX_DAMAGED_DIR)/final.def
	@echo "fix-databases-damaged: failed as expected on A1's DEF with a line changed"

fix-databases-run:
	$(call check_release_hashes,$(FIX_RUN_HASHES),$(FIX_RUN_DEFS),fix-databases,1.2)

.PHONY: fix-databases-run

# Release run
# Every patched source copy and revision A's routed DEF, which the frozen checks compare with, are made first,
# in line, so that no two jobs below make the same file at once. Two jobs then run side by side. One builds and
# checks the databases of releases 1.1 to 1.5, on the thread count that built them, and then runs the own
# checks of this release's revisions side by side, each in its own test folder. The other builds the
# revisions and their views, which need none of those databases, and then runs their whole sign-off runs one
# after the other, because the timing checks of two runs at once can take more memory than the machine has. A
# failure in a revision's build leaves its sign-off and own checks unrun and counted as failed, because each
# would start the failed stage again. The last database check, of release 1.5, takes A3 as the other job
# built it in its first minutes.
# Every check runs even when one before it fails, and each counts its failures into a file that the last
# line adds up.
UNBUILT_FILE := $(BUILD)/signoff-unbuilt.txt
RELEASE_HASH_CHECKS := start-databases fix-databases c0-database repair-databases position-databases
RELEASE_SOURCES := $(foreach revision,eco1 eco2 a1 b2 c0 $(REPAIR_REVISIONS) $(POSITION_REVISIONS),$(BUILD)/$(revision)/src/design.json)

signoff:
	@echo "release run: sources of every revision"
	@rm -f $(UNBUILT_FILE) $(addprefix $(BUILD)/signoff-,$(addsuffix .failed,$(SIGNOFF_REVISIONS))) \
	  $(addprefix $(BUILD)/own-,$(addsuffix .failed,$(SIGNOFF_REVISIONS))) $(BUILD)/databases.failed
	@touch $(UNBUILT_FILE)
	@$(MAKE) --no-print-directory $(RELEASE_SOURCES) || echo "release run: sources FAILED"
	@echo "release run: revision A's routed DEF with $(START_THREADS) threads"
	@$(MAKE) --no-print-directory $(FINAL_DEF) THREADS=$(START_THREADS) || echo "release run: revision A's layout FAILED"
	@echo "release run: databases of releases 1.1 to 1.5 and the own checks, beside $(SIGNOFF_REVISIONS), their views and sign-off$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"
	@$(MAKE) --no-print-directory -j2 release-own-part release-signoff-part
	@failed=0; \
	count=$$(cat $(BUILD)/databases.failed 2>/dev/null || echo missing); \
	echo "databases of releases 1.1 to 1.5: $$count failed"; \
	case $$count in [0-9]*) failed=$$((failed + count));; *) failed=$$((failed + 1));; esac; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  for part in signoff own; do \
	    count=$$(cat $(BUILD)/$$part-$$revision.failed 2>/dev/null || echo missing); \
	    echo "revision $$revision, $$part: $$count failed"; \
	    case $$count in [0-9]*) failed=$$((failed + count));; *) failed=$$((failed + 1));; esac; \
	  done; \
	done; \
	echo "release run: $$failed failed"; \
	test $$failed -eq 0

# Build and check the databases of the releases before, one after the other
release-databases:
	@failed=0; \
	for check in $(RELEASE_HASH_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(START_THREADS) || { echo "release run: $$check FAILED"; failed=$$((failed + 1)); }; \
	done; \
	$(call unless_dry_run,echo $$failed > $(BUILD)/databases.failed)

# Build one revision of the release and its views
# The views' rules name the layout's files, which only the revision's own make knows, so the views are made
# in a second make once the layout is built.
define release_build
release-build-$(1):
	@echo "release run: $(1) and its views"
	@{ $(MAKE) --no-print-directory $(1) && $(MAKE) --no-print-directory views-$(1); } \
	  || { echo "release run: $(1) did not build"; $(call unless_dry_run,printf "%s " $(1) >> $(UNBUILT_FILE)); }
endef

$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call release_build,$(revision))))

release-builds:
	@$(MAKE) --no-print-directory $(addprefix release-build-,$(SIGNOFF_REVISIONS))

release-signoff-part: release-builds
	@$(MAKE) --no-print-directory release-signoff-runs UNBUILT_REVISIONS="$$(cat $(UNBUILT_FILE) 2>/dev/null)"

release-own-part: release-databases release-builds
	@$(MAKE) --no-print-directory release-own-checks UNBUILT_REVISIONS="$$(cat $(UNBUILT_FILE) 2>/dev/null)"

release-signoff-runs:
	@for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-run-$$revision; \
	done

release-own-checks:
	@$(MAKE) --no-print-directory -j$(words $(SIGNOFF_REVISIONS)) $(addprefix own-checks-,$(SIGNOFF_REVISIONS))

.PHONY: release-databases release-builds release-signoff-part release-own-part release-signoff-runs release-own-checks $(addprefix release-build-,$(SIGNOFF_REVISIONS)) \
  $(addprefix signoff-run-,$(SIGNOFF_REVISIONS) $(HANDED_REVISIONS) $(RELEASED_REVISIONS)) \
  $(addprefix own-checks-,$(SIGNOFF_REVISIONS) $(HANDED_REVISIONS) $(RELEASED_REVISIONS))

UNBUILT_REVISIONS ?=

define signoff_revision
ifneq ($(filter $(1),$(UNBUILT_REVISIONS)),)
signoff-$(1) signoff-run-$(1) own-checks-$(1):
	@echo "revision $(1) did not build: sign-off and $(words $(call revision_checks,$(1))) own checks FAILED, not run"
	@echo 1 > $(BUILD)/signoff-$(1).failed
	@echo $(words $(call revision_checks,$(1))) > $(BUILD)/own-$(1).failed
else
signoff-$(1): signoff-run-$(1) own-checks-$(1)

signoff-run-$(1):
	@failed=0; \
	echo "sign-off of revision $(1) on $(call revision_layout,$(1))$(if $(filter-out A c0,$(1)), from $(call revision_start,$(1)))"; \
	signoff run $(call revision_config,$(1)) $(SIGNOFF_FLAGS) || failed=1; \
	echo "revision $(1), sign-off: $$$$failed failed"; \
	echo $$$$failed > $(BUILD)/signoff-$(1).failed

own-checks-$(1):
	@failed=0; \
	$(foreach check,$(call revision_checks,$(1)),\
	  echo "own check $(check) on the routed $(1)"; \
	  $(MAKE) --no-print-directory $(check) $(call own_check_variables,$(1)) \
	    || { echo "own check $(check) on $(1): FAILED"; failed=$$$$((failed + 1)); };) \
	echo "revision $(1), own checks: $$$$failed of $(words $(call revision_checks,$(1))) failed"; \
	$$(call unless_dry_run,echo $$$$failed > $(BUILD)/own-$(1).failed)
endif
endef


# Sources of revision C0 for the own tests
# C0 takes its RTL from rtl_c0 and its bench from the copy that make builds from the locked bench. The own tests
# take a revision's RTL and bench from one folder, so both are copied there. C0_BENCH_DIR can name B2's bench
# copy, which must be the same.
C0_RTL := $(patsubst rtl/%,rtl_c0/%,$(RTL_FILES))
C0_BENCH_DIR ?= $(BUILD)/c0/src/tb
C0_SOURCE := $(BUILD)/tests-c0/source

c0-test-sources: $(C0_RTL) $(if $(filter $(BUILD)/c0/src/tb,$(C0_BENCH_DIR)),$(BUILD)/c0/src/design.json,$(C0_BENCH_DIR)/scheat_ilx_tb.sv)
	@echo "sources: C0's RTL from rtl_c0 and its bench from $(C0_BENCH_DIR)"
	rm -rf $(C0_SOURCE)
	mkdir -p $(C0_SOURCE)/rtl
	cp $(C0_RTL) $(C0_SOURCE)/rtl/
	cp -r $(C0_BENCH_DIR) $(C0_SOURCE)/tb

.PHONY: c0-test-sources

# Folder of a revision's rtl and tb for the own tests, and what makes it
snapshot_origin = $(if $(filter A,$(1)),.,$(if $(filter c0,$(1)),$(C0_SOURCE),$(BUILD)/$(1)/src))
snapshot_sources = $(if $(filter A,$(1)),$(RTL_FILES) $(BENCH_FILES),$(if $(filter c0,$(1)),c0-test-sources,$(BUILD)/$(1)/src/design.json))

# Own tests of the layout and the netlists
# Each runs on what the variables name, so a final netlist can be given on the command line.
TEST_DIR ?= $(BUILD)/tests
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_RTL ?= $(RTL_FILES)
TARGET_DEF ?= $(PLACED_DEF)
TARGET_NETLIST ?= $(SCAN_NETLIST)
CLOCK_GATE_MODELS := tests/models/clock_gate_cells.v
MACRO_MODEL := tb/fakeregfile_64x64.sv

# Generate cell models from the slow Liberty of every Vt
# read_liberty leaves out the clock gates, whose models are written in tests/models.
CELL_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
CELL_MODELS := $(TEST_DIR)/cells.v

$(CELL_MODELS): $(CELL_LIBERTY)
	@echo "cell models: $(words $(CELL_LIBERTY)) Liberty files"
	@test -n "$(CELL_LIBERTY)" || { echo "cell models: no Liberty in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@mkdir -p $(TEST_DIR)
	TMPDIR=/tmp yosys -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@mv -f $@.new $@

# Shift a pattern through every scan chain
scan-sim: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(TEST_DIR)/scan
	python3 tests/scan_chains.py $(SCAN_CHAINS) $(TEST_DIR)/scan/scan_chains.svh
	python3 tests/run_sim.py --name scan-sim --log $(TEST_DIR)/scan/scan_shift.log --pass-line "SCAN PASS" -- \
	  $(call sim_command,scan_shift_tb,$(CELL_MODELS) $(CLOCK_GATE_MODELS),$(TEST_DIR)/scan,$(MACRO_MODEL) $(SCAN_NETLIST) tests/scan_shift_tb.sv)

# Reset from all-X, the RTL and the synthesized netlist, with both reset orders
# The separate runs release the core while the ring is still unknown.
XCHECK_RUNS := rtl rtl-separate netlist netlist-separate
xcheck_sources = $(if $(filter rtl%,$(1)),$(XCHECK_RTL),$(XCHECK_NETLIST))
xcheck_libraries = $(if $(filter rtl%,$(1)),,$(CELL_MODELS)) $(CLOCK_GATE_MODELS)
xcheck_plusargs = +ring_read $(if $(filter %-separate,$(1)),+separate)

xcheck: $(XCHECK_NETLIST) $(CELL_MODELS)
	@failed=0; \
	$(foreach run,$(XCHECK_RUNS),python3 tests/run_sim.py --name xcheck-$(run) --log $(TEST_DIR)/xcheck/$(run).log \
	  --pass-line "XCHECK PASS" -- $(call sim_command,reset_x_tb,$(call xcheck_libraries,$(run)),,$(MACRO_MODEL) \
	  $(call xcheck_sources,$(run)) tests/reset_x_tb.sv,$(call xcheck_plusargs,$(run))) || failed=$$((failed + 1));) \
	echo "xcheck: $$failed of $(words $(XCHECK_RUNS)) runs failed"; \
	test $$failed -eq 0

# Targets that sign-off does not measure
targets: $(TARGET_DEF) $(TARGET_NETLIST)
	python3 tests/check_targets.py --def $(TARGET_DEF) --netlist $(TARGET_NETLIST) --chains $(SCAN_CHAINS) \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Prove the rules of the high-water flag on the patched port aligner
# The bench sees the flag only through the ring's snapshot, which cannot show the one cycle in which a set
# and a clear meet, so a temporal induction checks every rule of the flag from any state after a reset. The
# proof takes the threshold as its own parameter, so it fails on an aligner whose threshold differs.
FLAG_ALIGNER ?= $(BUILD)/eco2/src/rtl/port_aligner.sv
FLAG_PROOF_DIR ?= $(BUILD)/tests-eco2/flag-proof

define flag_proof
@mkdir -p $(2)
@echo "flag-proof: $(1) above $(3) entries"
@TMPDIR=/tmp yosys -q -l $(2)/proof.log -p 'read_verilog -formal -sv $(1) tests/high_water_props.sv; \
  chparam -set THRESHOLD $(3) high_water_props; prep -top high_water_props; flatten; async2sync; dffunmap; select high_water_props; \
  sat -tempinduct -prove-asserts -set-init-zero -set-at 1 rst_n 0 -seq 1 -maxsteps 12 -verify' > /dev/null 2>&1 \
  && grep -q "Induction step proven: SUCCESS" $(2)/proof.log \
  && echo "flag-proof: PASS, every rule of the flag holds" \
  || { grep -h "FAIL\|ERROR" $(2)/proof.log | head -5; echo "flag-proof: FAIL, see $(2)/proof.log"; exit 1; }
endef

flag-proof: $(BUILD)/eco2/src/design.json
	$(call flag_proof,$(FLAG_ALIGNER),$(FLAG_PROOF_DIR),48)

flag-proof-eco3: $(BUILD)/eco3/src/design.json
	$(call flag_proof,$(BUILD)/eco3/src/rtl/port_aligner.sv,$(BUILD)/tests-eco3/flag-proof,$(ECO3_THRESHOLD))

flag-proof-b2: $(BUILD)/b2/src/design.json
	$(call flag_proof,$(BUILD)/b2/src/rtl/port_aligner.sv,$(BUILD)/tests-b2/flag-proof,48)

flag-proof-c0: rtl_c0/port_aligner.sv
	$(call flag_proof,rtl_c0/port_aligner.sv,$(BUILD)/tests-c0/flag-proof,48)

flag-proof-b3 flag-proof-c1 flag-proof-b4 flag-proof-c2: flag-proof-%: $(BUILD)/%/src/design.json
	$(call flag_proof,$(BUILD)/$*/src/rtl/port_aligner.sv,$(BUILD)/tests-$*/flag-proof,48)

# Run the proof on an aligner in which the clear wins, where it must fail
flag-proof-damaged: $(BUILD)/eco2/src/design.json
	@mkdir -p $(BUILD)/tests-eco2/flag-damaged/rtl
	cp $(FLAG_ALIGNER) $(BUILD)/tests-eco2/flag-damaged/rtl/port_aligner.sv
	patch -s -p1 -d $(BUILD)/tests-eco2/flag-damaged < tests/cases/high_water_clear_wins.patch
	$(call flag_proof,$(BUILD)/tests-eco2/flag-damaged/rtl/port_aligner.sv,$(BUILD)/tests-eco2/flag-damaged,48)

# Run the proof at ECO 3's threshold on ECO 2's aligner, where it must fail
flag-proof-threshold: $(BUILD)/eco2/src/design.json
	$(call flag_proof,$(FLAG_ALIGNER),$(BUILD)/tests-eco3/flag-threshold,$(ECO3_THRESHOLD))

# Compare the register file places of a revision with those of its start
# An ECO must leave every macro where the start had it, so the two DEF files are given on the command line.
MACRO_START ?= $(FINAL_DEF)
MACRO_FINAL ?= $(BUILD)/eco1/pnr/final.def

macro-places:
	python3 tests/check_macros.py $(MACRO_START) $(MACRO_FINAL)

# Move one macro in a copy of the start, where the comparison must fail
MACRO_DAMAGED := $(BUILD)/tests/macro-places/moved.def

macro-places-damaged:
	@mkdir -p $(dir $(MACRO_DAMAGED))
	@test -r $(MACRO_START) || { echo "macro-places-damaged: cannot read $(MACRO_START)"; exit 1; }
	sed -f tests/cases/macro_moved.sed $(MACRO_START) > $(MACRO_DAMAGED)
	@python3 tests/check_macros.py $(MACRO_START) $(MACRO_DAMAGED) > $(MACRO_DAMAGED:.def=.log); \
	  status=$$?; rm -f $(MACRO_DAMAGED); cat $(MACRO_DAMAGED:.def=.log); \
	  if [ $$status -ne 0 ] && grep -q 'CHANGED g_lane.*5.*u_ram' $(MACRO_DAMAGED:.def=.log); then \
	    echo "macro-places-damaged: failed as expected on the moved macro"; \
	  else \
	    echo "macro-places-damaged: the moved macro was not reported"; exit 1; \
	  fi

# Check that no cell sits between the two flops of any synchronizer in a routed netlist
# The second flop's D must be on the first flop's output, or behind the one inverting cell that the scan
# flops' QN output needs, which in a synchronizer with a synchronous reset is a gate whose other input comes
# from the domain's reset synchronizer. A buffer or delay cell there would shorten the time in which a
# metastable first flop settles.
SYNC_NETLIST ?= $(BUILD)/a1/pnr/final.v
SYNC_RTL ?= $(BUILD)/a1/src/rtl

sync-pairs:
	python3 tests/sync_pairs.py --rtl $(SYNC_RTL) $(SYNC_NETLIST)

# Put a buffer between the flops of u_sync_snap_req in a copy of the netlist, where the check must fail
SYNC_DAMAGED_DIR := $(BUILD)/tests/sync-pairs

sync-pairs-damaged:
	@mkdir -p $(SYNC_DAMAGED_DIR)
	python3 tests/cases/sync_buffer_inserted.py $(SYNC_NETLIST) $(SYNC_DAMAGED_DIR)/buffered.v
	@if python3 tests/sync_pairs.py --rtl $(SYNC_RTL) $(SYNC_DAMAGED_DIR)/buffered.v > $(SYNC_DAMAGED_DIR)/buffered.log 2>&1; then \
	  cat $(SYNC_DAMAGED_DIR)/buffered.log; echo "sync-pairs-damaged: FAIL, the check passed a buffer between the flops"; exit 1; \
	fi; \
	grep "FAIL" $(SYNC_DAMAGED_DIR)/buffered.log; \
	grep -q "FAIL u_sync_snap_req: D driven by sync_hold_buffer" $(SYNC_DAMAGED_DIR)/buffered.log \
	  || { echo "sync-pairs-damaged: FAIL, the check stopped without naming the buffer"; exit 1; }; \
	rm -f $(SYNC_DAMAGED_DIR)/buffered.v; \
	echo "sync-pairs-damaged: failed as expected on the buffer between the flops of u_sync_snap_req"

.PHONY: sync-pairs sync-pairs-damaged

# Read back a copy of A1's views whose slow view has its minimum periods changed, where the check must fail
# Everything else agrees with the layout, so the minimum period alone must fail in both tools.
PERIOD_VIEWS ?= $(BUILD)/views/a1
PERIOD_DEF ?= $(BUILD)/a1/pnr/final.def
PERIOD_DAMAGED := $(BUILD)/views/period-changed

check-views-period:
	@for file in $(PERIOD_DEF) $(addprefix $(PERIOD_VIEWS)/scheat_ilx,.lef _slow.lib _typical.lib _fast.lib); do \
	  test -r $$file || { echo "check-views-period: FAIL, cannot read $$file"; exit 1; }; \
	done
	rm -rf $(PERIOD_DAMAGED)
	mkdir -p $(PERIOD_DAMAGED)
	cp -r $(PERIOD_VIEWS)/reports $(addprefix $(PERIOD_VIEWS)/scheat_ilx,.lef _slow.lib _typical.lib _fast.lib) $(PERIOD_DAMAGED)/
	sed -i -f tests/cases/views_period_changed.sed $(PERIOD_DAMAGED)/scheat_ilx_slow.lib
	@test "$$(diff $(PERIOD_VIEWS)/scheat_ilx_slow.lib $(PERIOD_DAMAGED)/scheat_ilx_slow.lib | grep -c '^>')" -gt 0 \
	  || { echo "check-views-period: FAIL, the change does not apply to $(PERIOD_VIEWS)/scheat_ilx_slow.lib"; exit 1; }
	@if $(MAKE) --no-print-directory check-views-run CHECK_VIEWS_DIR=$(PERIOD_DAMAGED) \
	  CHECK_VIEWS_DEF=$(PERIOD_DEF) CHECK_VIEWS_LOGS=$(PERIOD_DAMAGED)/check; then \
	  echo "check-views-period: FAIL, the read-back passed a slow view with its minimum period changed"; exit 1; \
	fi
	@for log in $(PERIOD_DAMAGED)/check/*.log; do \
	  grep -q '^check_views: [0-9]* passed, 1 failed$$' $$log && grep -q '^check_views: FAIL  minimum periods of the slow view' $$log \
	    || { echo "check-views-period: FAIL, $$log did not fail on the minimum period alone"; exit 1; }; \
	done
	@echo "check-views-period: failed as expected in both tools, on the slow view's minimum period alone"

.PHONY: check-views-period

# List the metal and via layers whose shapes a metal-only revision changes against its start
# Every layer in the list is a mask of the revision, with the count of nets whose shapes changed on it.
# MASK_STAGE_NETS can name the nets that the stage took the wires off, and a changed net outside it fails.
MASK_START ?= $(BUILD)/b0/pnr/final.def
MASK_FINAL ?= $(BUILD)/eco3/pnr/final.def
MASK_STAGE_NETS ?=
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

mask-layers:
	python3 flow/mask_layers.py --lef $(TECH_LEF) $(if $(MASK_STAGE_NETS),--stage-nets $(MASK_STAGE_NETS)) $(MASK_START) $(MASK_FINAL)

# Give the comparison a missing start and a start with one point cut short, where each must fail
MASK_DAMAGED := $(BUILD)/tests/mask-layers

mask-layers-damaged:
	@mkdir -p $(MASK_DAMAGED)
	@test -r $(MASK_START) || { echo "mask-layers-damaged: cannot read $(MASK_START)"; exit 1; }
	sed -f tests/cases/mask_layers_point.sed $(MASK_START) > $(MASK_DAMAGED)/point.def
	@test "$$(cmp -l $(MASK_START) $(MASK_DAMAGED)/point.def 2>/dev/null | wc -l)" -gt 0 \
	  || { echo "mask-layers-damaged: the damage does not apply to $(MASK_START)"; exit 1; }
	@failed=0; \
	for start in $(MASK_DAMAGED)/missing.def $(MASK_DAMAGED)/point.def; do \
	  if python3 flow/mask_layers.py --lef $(TECH_LEF) $$start $(MASK_FINAL) > $(MASK_DAMAGED)/run.log 2>&1; then \
	    echo "mask-layers-damaged: passed on $$start"; failed=1; \
	  else \
	    grep -h "ERROR" $(MASK_DAMAGED)/run.log; \
	  fi; \
	done; \
	rm -f $(MASK_DAMAGED)/point.def; \
	if [ $$failed -ne 0 ]; then echo "mask-layers-damaged: FAIL"; exit 1; fi; \
	echo "mask-layers-damaged: failed as expected on both inputs"

# Give the comparison the stage's routed nets less one that changed, where it must fail
mask-layers-stage-damaged:
	@test -r "$(MASK_STAGE_NETS)" || { echo "mask-layers-stage-damaged: MASK_STAGE_NETS must name the stage's routed nets"; exit 1; }
	@mkdir -p $(MASK_DAMAGED)
	python3 flow/mask_layers.py --lef $(TECH_LEF) --nets $(MASK_DAMAGED)/changed.txt $(MASK_START) $(MASK_FINAL) \
	  > $(MASK_DAMAGED)/changed.log 2>&1 || { tail -3 $(MASK_DAMAGED)/changed.log; exit 1; }
	@missing=$$(grep -Fx -f $(MASK_STAGE_NETS) $(MASK_DAMAGED)/changed.txt | head -1); \
	test -n "$$missing" || { echo "mask-layers-stage-damaged: no routed net of $(MASK_STAGE_NETS) changed"; exit 1; }; \
	grep -Fxv "$$missing" $(MASK_STAGE_NETS) > $(MASK_DAMAGED)/stage_nets.txt; \
	if python3 flow/mask_layers.py --lef $(TECH_LEF) --stage-nets $(MASK_DAMAGED)/stage_nets.txt $(MASK_START) $(MASK_FINAL) \
	  > $(MASK_DAMAGED)/stage.log 2>&1; then \
	  echo "mask-layers-stage-damaged: FAIL, passed with $$missing left out of the stage's nets"; exit 1; \
	fi; \
	grep -h "ERROR" $(MASK_DAMAGED)/stage.log; \
	grep -qF "ERROR 1 nets with wires changed that the stage did not route: $$missing" $(MASK_DAMAGED)/stage.log \
	  || { echo "mask-layers-stage-damaged: FAIL, stopped without naming $$missing"; exit 1; }; \
	echo "mask-layers-stage-damaged: failed as expected on $$missing"

# Prove that survivor 107 of the mutants run cannot be seen
# The mutation drops the flush term of lane 10's buffer read. The real controller runs with the original
# buffer in its loop and the mutated buffer beside it on the same inputs, and a k-induction shows that the
# two buffers' outputs and register file pins match in every cycle from reset, whatever the other lanes, the
# receiver and the ring do. The mutated buffer in the loop then gives the controller the same status, so the
# whole design behaves alike. A proof that fails, times out or cannot be read fails the target.
# A patched copy is proved with MUTANT_REVISION=eco1, eco2, eco3, a1 or b2, on its own buffer and controller.
MUTANT_REVISION ?= A
mutant_origin = $(call snapshot_origin,$(MUTANT_REVISION))
MUTANT_PROOF_DIR := $(BUILD)/tests$(if $(filter A,$(MUTANT_REVISION)),,-$(MUTANT_REVISION))/mutant-proofs
MUTANT_BUFFER := $(mutant_origin)/rtl/deskew_buffer.sv
MUTANT_CONTROLLER := $(mutant_origin)/rtl/port_aligner.sv $(mutant_origin)/rtl/reconfig_ctrl.sv
MUTANT_PROOF_FILES := tests/mutant_read_flush_miter.sv tests/mutant_clock.v tests/mutant_read_flush.sby \
  tests/cases/mutant_107.sed $(CLOCK_GATE_MODELS)

# Give both buffers of a repair revision the lock that the controller sees
MUTANT_LOCKED_PORT = sed -i 's/^\( *\)\.lane_enable    (lane_enable\[LANE\]),$$/&\n\1.locked         (st_locked[LANE]),/' \
  $(3)/mutant_read_flush_miter.sv && test "$$(grep -c '\.locked  *(st_locked\[LANE\])' $(3)/mutant_read_flush_miter.sv)" = 2

# $(1) buffer, $(2) aligner and controller, $(3) proof folder, $(4) task (prove, or bmc for a trace from reset)
define mutant_read_flush_proof
@echo "mutant 107: miter of $(1) and its mutation"
rm -rf $(3)
mkdir -p $(3)
cp $(1) $(3)/deskew_buffer.sv
cp $(2) $(dir $(1))clock_gate.sv $(MUTANT_PROOF_FILES) $(3)/
sed -f tests/cases/mutant_107.sed $(1) | sed 's/^module deskew_buffer (/module deskew_buffer_mutated (/' > $(3)/deskew_buffer_mutated.sv
@test "$$(diff $(1) $(3)/deskew_buffer_mutated.sv | grep -c '^>')" = 2 \
  || { echo "mutant 107: FAIL, the mutation no longer applies to $(1)"; exit 1; }
$(if $(filter $(REPAIR_REVISIONS) $(POSITION_REVISIONS),$(MUTANT_REVISION)),$(MUTANT_LOCKED_PORT))
@cd $(3) && timeout 900 sby -f mutant_read_flush.sby $(4) > sby.log 2>&1; \
  status=$$?; test $$status -ne 124 || echo "mutant 107: timed out after 900 s"; \
  grep -h "failed assertion\|successful proof\|DONE\|Elapsed clock" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /mutant 107: /'
endef

mutant-proofs: $(filter-out $(RTL_FILES) $(BENCH_FILES),$(call snapshot_sources,$(MUTANT_REVISION))) $(MUTANT_PROOF_FILES)
	$(call mutant_read_flush_proof,$(MUTANT_BUFFER),$(MUTANT_CONTROLLER),$(MUTANT_PROOF_DIR)/107,prove)
	@grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/107/sby.log && grep -q 'successful proof by k-induction' $(MUTANT_PROOF_DIR)/107/sby.log \
	  && echo "mutant 107: PASS, the mutated buffer matches the original in every cycle on revision $(MUTANT_REVISION)" \
	  || { echo "mutant 107: FAIL on revision $(MUTANT_REVISION), see $(MUTANT_PROOF_DIR)/107/sby.log"; exit 1; }

# Run the proof with an aligner that releases in a time-out cycle, where read and flush meet and the buffers part
mutant-proofs-damaged: $(MUTANT_PROOF_FILES) tests/cases/mutant_proof_timeout_and_release.patch
	rm -rf $(MUTANT_PROOF_DIR)/damaged-source
	mkdir -p $(MUTANT_PROOF_DIR)/damaged-source/rtl
	cp $(mutant_origin)/rtl/port_aligner.sv $(MUTANT_PROOF_DIR)/damaged-source/rtl/port_aligner.sv
	patch -s -p1 -d $(MUTANT_PROOF_DIR)/damaged-source < tests/cases/mutant_proof_timeout_and_release.patch
	$(call mutant_read_flush_proof,$(MUTANT_BUFFER),$(MUTANT_PROOF_DIR)/damaged-source/rtl/port_aligner.sv $(mutant_origin)/rtl/reconfig_ctrl.sv,$(MUTANT_PROOF_DIR)/damaged,bmc)
	@log=$(MUTANT_PROOF_DIR)/damaged/sby.log; \
	if grep -q 'DONE (FAIL' $$log && grep -q 'failed assertion mutant_read_flush_miter.outputs_match at .* step [0-9]' $$log \
	  && test -s $(MUTANT_PROOF_DIR)/damaged/mutant_read_flush_bmc/engine_0/trace.vcd; then \
	  echo "mutant-proofs-damaged: failed as expected, with a counterexample from reset in which the buffers part"; \
	else \
	  echo "mutant-proofs-damaged: the miter did not part the buffers from reset, see $$log"; exit 1; \
	fi

# Sweep core resets, ring resets and power-on across one snapshot round
# Each line of the case list gives a group of core_reset runs: core resets from three core edges to 600
# cycles at core cycles across a round of 51 core cycles (6 ring cycles) and at ring phases a core cycle
# apart, ring resets alone, core and ring resets that overlap in both orders, back-to-back core resets and
# power-on in both orders. A run reads LANE2_ERRORS in every frame slot around its resets and fails on any
# answer that the interface does not allow there. Status 0 and data 0 before the ring sees a core reset,
# the fault of revision A, is counted apart. Each case runs a second time with CORE_STATE read in every
# frame slot instead. Every run watches the snapshot register's loads and judges the status of each read by
# what the ring edge before it sampled of the core's reset.
SNAPSHOT_REVISION ?= A
SNAPSHOT_CASES ?= tests/cases/snapshot_reset_cases.txt
SNAPSHOT_BENCH_FILES := tests/snapshot_cases.py tests/snapshot_sweep.svh tests/cases/snapshot_reset_sweep.sed \
  tests/snapshot_watch.svh tests/cases/snapshot_watch.sed
SNAPSHOT_DIR := $(BUILD)/tests$(if $(filter A,$(SNAPSHOT_REVISION)),,-$(SNAPSHOT_REVISION))/snapshot-reset

# $(1) source folder, $(2) run folder, $(3) case list, $(4) revision in messages, $(5) check in messages,
# $(6) plusargs added to every run, $(7) watch to add the load watch and the CORE_STATE runs
define snapshot_sweep
@echo "$(5): core_reset runs of $(4) with the cases of $(3)$(if $(7), and the load watch)"
rm -rf $(2)
mkdir -p $(2)/src
cp -r $(1)/rtl $(1)/tb $(2)/src/
sed -i -f tests/cases/snapshot_reset_sweep.sed $(2)/src/tb/scheat_ilx_tb.sv
@bench=$(2)/src/tb/scheat_ilx_tb.sv; \
  for marker in 'ring_phase_ns=%f' 'include "snapshot_sweep.svh"' '      sweep_reset();' '      sweep_power_on();' \
    'core_run_time = $$realtime;' 'ring_edge_time\[ring_cycle\] = $$realtime;'; do \
    test "$$(grep -c "$$marker" $$bench)" = 1 \
      || { echo "$(5): FAIL, the sweep does not apply to $$bench ($$marker)"; exit 1; }; \
  done
python3 tests/snapshot_cases.py $(3) > $(2)/cases.txt
cp $(2)/cases.txt $(2)/runs.txt
@if [ -n "$(7)" ]; then \
  bench=$(2)/src/tb/scheat_ilx_tb.sv; \
  sed -i -f tests/cases/snapshot_watch.sed $$bench; \
  test "$$(grep -c 'include "snapshot_watch.svh"' $$bench)" = 1 && test "$$(grep -c 'plusargs("read_state")) sweep_' $$bench)" = 2 \
    || { echo "$(5): FAIL, the load watch does not apply to $$bench"; exit 1; }; \
  awk '{ print; name = $$1; $$1 = ""; print name ".state" $$0 " +read_state" }' $(2)/cases.txt > $(2)/runs.txt; \
  echo "$(5): load watch in every run, and $$(wc -l < $(2)/cases.txt) runs more with CORE_STATE read in every frame slot"; \
fi
@runs=0; failed=0; cleared=0; aside=0; watched=0; states=0; failures=""; clears=""; start=$$(date +%s); \
while read -r name plusargs; do \
  runs=$$((runs + 1)); \
  python3 tests/run_sim.py --name "$(5) $$name" --log $(2)/$$name.log --pass-line "BENCH PASS" \
    --echo "ERROR" -- $(call sim_command,$(BENCH_TOP),$(CLOCK_GATE_MODELS),tests,$(addprefix $(2)/src/,$(BENCH_FILES) $(RTL_FILES)),\
    +test=core_reset $$plusargs $(6)) < /dev/null || { failed=$$((failed + 1)); failures="$$failures $$name"; }; \
  if grep -qE "before the ring saw the reset|read across the core reset answered [0-9a-f][02468ace][0-7][0-9a-f]{3}0{8}$$" \
    $(2)/$$name.log; then cleared=$$((cleared + 1)); clears="$$clears $$name"; fi; \
  if grep -q "set aside status 0 and data 0" $(2)/$$name.log; then aside=$$((aside + 1)); fi; \
  if grep -q "ERROR.*snapshot watch:" $(2)/$$name.log; then watched=$$((watched + 1)); fi; \
  if grep -q "ERROR.*snapshot state:" $(2)/$$name.log; then states=$$((states + 1)); fi; \
done < $(2)/runs.txt; \
figure="$$failed of $$runs runs failed, $$cleared of them with status 0 and data 0 before the ring saw the reset, in $$(( $$(date +%s) - start )) s"; \
if [ $$aside -ne 0 ]; then figure="$$figure, and $$aside runs set such an answer aside"; fi; \
if [ -n "$(7)" ]; then \
  figure="$$figure, $$watched with a load that the rule forbids, $$states with an answer against the ring's view of the core reset"; \
fi; \
if [ $$failed -eq 0 ]; then \
  echo "$(5): PASS on $(4), $$figure"; \
else \
  echo "$(5): failed runs:$$failures"; \
  if [ $$cleared -ne 0 ]; then echo "$(5): status 0 and data 0 before the ring saw the reset:$$clears"; fi; \
  echo "$(5): FAIL on $(4), $$figure"; exit 1; \
fi
endef

snapshot-reset: $(call snapshot_sources,$(SNAPSHOT_REVISION)) $(SNAPSHOT_CASES) $(SNAPSHOT_BENCH_FILES)
	$(call snapshot_sweep,$(call snapshot_origin,$(SNAPSHOT_REVISION)),$(SNAPSHOT_DIR),$(SNAPSHOT_CASES),revision $(SNAPSHOT_REVISION),snapshot-reset,,watch)

# Sweep the short core resets on A1 with request_seen reset to 0 again, where the sweep must fail
SNAPSHOT_DAMAGED_DIR := $(BUILD)/tests-a1/snapshot-reset-damaged

snapshot-reset-damaged: $(BUILD)/a1/src/design.json $(SNAPSHOT_CASES) $(SNAPSHOT_BENCH_FILES) tests/cases/snapshot_request_seen_cleared.sed
	rm -rf $(SNAPSHOT_DAMAGED_DIR)
	mkdir -p $(SNAPSHOT_DAMAGED_DIR)/source
	cp -r $(BUILD)/a1/src/rtl $(BUILD)/a1/src/tb $(SNAPSHOT_DAMAGED_DIR)/source/
	sed -i -f tests/cases/snapshot_request_seen_cleared.sed $(SNAPSHOT_DAMAGED_DIR)/source/rtl/status_snapshot.sv
	@test "$$(diff $(BUILD)/a1/src/rtl/status_snapshot.sv $(SNAPSHOT_DAMAGED_DIR)/source/rtl/status_snapshot.sv | grep -c '^>')" = 1 \
	  || { echo "snapshot-reset-damaged: FAIL, the damage does not apply to A1's status_snapshot"; exit 1; }
	grep -E '^core [34] ' $(SNAPSHOT_CASES) > $(SNAPSHOT_DAMAGED_DIR)/cases.txt
	@if $(MAKE) --no-print-directory snapshot-sweep-run SWEEP_SOURCE=$(SNAPSHOT_DAMAGED_DIR)/source \
	  SWEEP_DIR=$(SNAPSHOT_DAMAGED_DIR)/runs SWEEP_CASES=$(SNAPSHOT_DAMAGED_DIR)/cases.txt SWEEP_NAME="damaged A1" SWEEP_WATCH=watch; then \
	  echo "snapshot-reset-damaged: the sweep passed on A1 with request_seen reset to 0"; exit 1; \
	else \
	  echo "snapshot-reset-damaged: failed as expected on A1 with request_seen reset to 0"; \
	fi

# Sweep damaged copies of A1, where the load watch or the CORE_STATE reads must fail
# With the register's gate open in reset the core loads in its reset, and a CORE_STATE bit 0 taken from the
# pin alone misses the resets that only the synchronized reset shows. Each target passes only when the sweep
# fails and the part of the check named last in its entry reports the fault.
SNAPSHOT_SWEEP_DAMAGES := gate-open:status_snapshot:snapshot_gate_open:watch state-pin-only:scheat_ilx:snapshot_state_pin_only:state
SNAPSHOT_WATCH_CASES := tests/cases/snapshot_watch_cases.txt

# $(1) case, $(2) RTL file, $(3) damage, $(4) part of the check that must report it
define snapshot_sweep_damaged
snapshot-reset-$(1): $(BUILD)/a1/src/design.json $(SNAPSHOT_WATCH_CASES) $(SNAPSHOT_BENCH_FILES) tests/cases/$(3).sed
	rm -rf $(BUILD)/tests-a1/snapshot-reset-$(1)
	mkdir -p $(BUILD)/tests-a1/snapshot-reset-$(1)/source
	cp -r $(BUILD)/a1/src/rtl $(BUILD)/a1/src/tb $(BUILD)/tests-a1/snapshot-reset-$(1)/source/
	sed -i -f tests/cases/$(3).sed $(BUILD)/tests-a1/snapshot-reset-$(1)/source/rtl/$(2).sv
	@test "$$$$(diff $(BUILD)/a1/src/rtl/$(2).sv $(BUILD)/tests-a1/snapshot-reset-$(1)/source/rtl/$(2).sv | grep -c '^>')" = 1 \
	  || { echo "snapshot-reset-$(1): FAIL, tests/cases/$(3).sed does not apply to A1's $(2).sv"; exit 1; }
	@if $$(MAKE) --no-print-directory snapshot-sweep-run SWEEP_SOURCE=$(BUILD)/tests-a1/snapshot-reset-$(1)/source \
	  SWEEP_DIR=$(BUILD)/tests-a1/snapshot-reset-$(1)/runs SWEEP_CASES=$(SNAPSHOT_WATCH_CASES) SWEEP_NAME="A1 with $(3)" SWEEP_WATCH=watch; then \
	  echo "snapshot-reset-$(1): FAIL, the sweep passed on A1 with $(3)"; exit 1; \
	fi
	@runs=$$$$(grep -l "ERROR.*snapshot $(4):" $(BUILD)/tests-a1/snapshot-reset-$(1)/runs/*.log | wc -l); \
	test $$$$runs -gt 0 || { echo "snapshot-reset-$(1): FAIL, the sweep failed on A1 with $(3), but not in its $(4) part"; exit 1; }; \
	echo "snapshot-reset-$(1): failed as expected on A1 with $(3), $$$$runs runs through the $(4) part"
endef

$(foreach case,$(SNAPSHOT_SWEEP_DAMAGES),$(eval $(call snapshot_sweep_damaged,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))),$(word 4,$(subst :, ,$(case))))))

.PHONY: $(foreach case,$(SNAPSHOT_SWEEP_DAMAGES),snapshot-reset-$(firstword $(subst :, ,$(case))))

snapshot-sweep-run:
	$(call snapshot_sweep,$(SWEEP_SOURCE),$(SWEEP_DIR),$(SWEEP_CASES),$(SWEEP_NAME),$(or $(SWEEP_CHECK),snapshot-reset),$(SWEEP_PLUSARGS),$(SWEEP_WATCH))

# Read status with the software workaround of the fault on a revision that keeps it (A by default)
# The workaround takes a status answer only when CORE_STATE reads bits 1:0 at 0 in both of the next two frame
# slots. A mixed copy cannot be simulated, so its discard rests on timing.
SNAPSHOT_WORKAROUND_CASES ?= tests/cases/snapshot_workaround_cases.txt

snapshot-workaround: $(if $(filter A,$(SNAPSHOT_REVISION)),$(RTL_FILES) $(BENCH_FILES),$(BUILD)/$(SNAPSHOT_REVISION)/src/design.json) \
  $(SNAPSHOT_WORKAROUND_CASES) $(SNAPSHOT_BENCH_FILES)
	$(call snapshot_sweep,$(call snapshot_origin,$(SNAPSHOT_REVISION)),$(SNAPSHOT_DIR:reset=workaround),$(SNAPSHOT_WORKAROUND_CASES),revision $(SNAPSHOT_REVISION),snapshot-workaround)

# Take every status 0 answer in the long resets of the workaround's cases on revision A, where the check must fail
SNAPSHOT_WORKAROUND_DAMAGED := $(BUILD)/tests/snapshot-workaround-damaged

snapshot-workaround-damaged: $(RTL_FILES) $(BENCH_FILES) $(SNAPSHOT_WORKAROUND_CASES) $(SNAPSHOT_BENCH_FILES)
	mkdir -p $(SNAPSHOT_WORKAROUND_DAMAGED)
	grep -E '^workaround 600 ' $(SNAPSHOT_WORKAROUND_CASES) > $(SNAPSHOT_WORKAROUND_DAMAGED)/cases.txt
	@if $(MAKE) --no-print-directory snapshot-sweep-run SWEEP_SOURCE=. SWEEP_DIR=$(SNAPSHOT_WORKAROUND_DAMAGED)/runs \
	  SWEEP_CASES=$(SNAPSHOT_WORKAROUND_DAMAGED)/cases.txt SWEEP_NAME="revision A, every answer taken" \
	  SWEEP_CHECK=snapshot-workaround SWEEP_PLUSARGS=+take_all; then \
	  echo "snapshot-workaround-damaged: the check passed on revision A with every answer taken"; exit 1; \
	else \
	  echo "snapshot-workaround-damaged: failed as expected on revision A with every answer taken"; \
	fi

.PHONY: snapshot-reset-damaged snapshot-sweep-run snapshot-workaround snapshot-workaround-damaged

# Prove the snapshot rules on a revision's core register, synchronizers and ring request
# The harness takes the revision's own instances and request logic. Both clocks are free at 8 or 9 core edges
# a ring cycle, a synchronizer's first stage may settle either way when its input has just changed, and each
# reset pin is low from power-on and later low for any length from three edges of its clock. The hold rule:
# from the core's acknowledge until the core acts on the ring's request seen low, the register keeps its value
# and no load happens. The copy rule: every copy that the ring takes follows a load made for its request and an
# acknowledge after that load, and the register has not changed since the load. The covers reach a copy, and a
# copy after a core reset inside the hold window. A proof that fails, times out or leaves a cover unreached
# fails the target.
SNAPSHOT_PROOF_DIR := $(BUILD)/tests$(if $(filter A,$(SNAPSHOT_REVISION)),,-$(SNAPSHOT_REVISION))/snapshot-proof
SNAPSHOT_PROOF_FILES := tests/snapshot_path.py tests/snapshot_props.sv tests/snapshot_rules.v tests/snapshot_proof.sby
SNAPSHOT_PROOF_SECONDS ?= 1800

# $(1) source folder, $(2) proof folder, $(3) task (prove or cover), $(4) sed script for the clocks and rules
define snapshot_proof
@echo "snapshot-proof: $(3) on $(1)$(if $(4), with $(4) on the rules)"
rm -rf $(2)
mkdir -p $(2)
python3 tests/snapshot_path.py $(1)/rtl $(2)/snapshot_path.sv
cp $(1)/rtl/status_snapshot.sv $(1)/rtl/sync_2ff.sv $(1)/rtl/reset_sync.sv tests/snapshot_props.sv tests/snapshot_rules.v $(2)/
$(if $(4),sed -i -f $(4) $(2)/snapshot_rules.v)
@width=$$(sed -n 's/^ *input *logic \[\([0-9]*\):0\] *snap_status,$$/\1/p' $(2)/snapshot_path.sv); \
  test -n "$$width" || { echo "snapshot-proof: FAIL, no register width in $(2)/snapshot_path.sv"; exit 1; }; \
  sed 's/@WIDTH@/'$$((width + 1))'/' tests/snapshot_proof.sby > $(2)/snapshot_proof.sby
@cd $(2) && timeout $(SNAPSHOT_PROOF_SECONDS) sby -f snapshot_proof.sby $(3) > sby.log 2>&1; \
  status=$$?; test $$status -ne 124 || echo "snapshot-proof: timed out after $(SNAPSHOT_PROOF_SECONDS) s"; \
  grep -h "failed assertion\|reached cover\|Unreached cover\|DONE\|Elapsed clock" sby.log \
  | sed 's/^SBY [0-9:]* \[[^]]*\] /snapshot-proof: /'
endef

snapshot_proof_verdict = grep -q 'DONE (PASS' $(1)/sby.log \
  && echo "snapshot-proof: PASS, $(2) on revision $(SNAPSHOT_REVISION)" \
  || { echo "snapshot-proof: FAIL, $(2) on revision $(SNAPSHOT_REVISION), see $(1)/sby.log"; exit 1; }

.PHONY: snapshot-proof snapshot-proof-damaged

snapshot-proof: $(filter-out $(RTL_FILES) $(BENCH_FILES),$(call snapshot_sources,$(SNAPSHOT_REVISION))) $(SNAPSHOT_PROOF_FILES)
	$(call snapshot_proof,$(call snapshot_origin,$(SNAPSHOT_REVISION)),$(SNAPSHOT_PROOF_DIR)/prove,prove)
	@$(call snapshot_proof_verdict,$(SNAPSHOT_PROOF_DIR)/prove,the hold and copy rules hold)
	$(call snapshot_proof,$(call snapshot_origin,$(SNAPSHOT_REVISION)),$(SNAPSHOT_PROOF_DIR)/cover,cover)
	@$(call snapshot_proof_verdict,$(SNAPSHOT_PROOF_DIR)/cover,every cover is reached)

# Run the proof on two damaged revisions, where it must fail with a counterexample
# Revision A's core reset clears the register. The second copy of A1 has the ring withdraw its request while it
# sees the core in reset, so an acknowledge on its way pairs with the next request.
SNAPSHOT_PROOF_DAMAGED := $(BUILD)/tests/snapshot-proof-damaged

define snapshot_proof_damaged
$(call snapshot_proof,$(1),$(SNAPSHOT_PROOF_DAMAGED)/$(2),prove)
@log=$(SNAPSHOT_PROOF_DAMAGED)/$(2)/sby.log; \
if grep -q 'DONE (FAIL' $$log && grep -q 'failed assertion' $$log \
  && test -s $(SNAPSHOT_PROOF_DAMAGED)/$(2)/snapshot_proof_prove/engine_0/trace.vcd; then \
  echo "snapshot-proof-damaged: failed as expected on $(3), with a counterexample"; \
else \
  echo "snapshot-proof-damaged: the proof did not fail with a counterexample on $(3), see $$log"; exit 1; \
fi
endef

snapshot-proof-damaged: $(BUILD)/a1/src/design.json $(SNAPSHOT_PROOF_FILES) tests/cases/snapshot_request_withdrawn.sed
	$(call snapshot_proof_damaged,.,revision-a,revision A)
	rm -rf $(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source
	mkdir -p $(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source
	cp -r $(BUILD)/a1/src/rtl $(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source/
	sed -i -f tests/cases/snapshot_request_withdrawn.sed $(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source/rtl/ring_node.sv
	@test "$$(diff $(BUILD)/a1/src/rtl/ring_node.sv $(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source/rtl/ring_node.sv | grep -c '^>')" = 1 \
	  || { echo "snapshot-proof-damaged: FAIL, the withdrawal does not apply to A1's ring_node"; exit 1; }
	$(call snapshot_proof_damaged,$(SNAPSHOT_PROOF_DAMAGED)/withdrawn-source,withdrawn,A1 with the request withdrawn)

# Prove the snapshot rules on one damaged copy of a revision for each mechanism of the fix
# Each copy gives back one thing that the fix took away: request_seen, snap_ack or the request's synchronizer
# reset by the core, or the register's gate open in reset. The proof must fail on each with a counterexample.
# A copy that passes, a proof that times out and a damage that does not apply all fail the target.
SNAPSHOT_MECHANISM_REVISION ?= a1
SNAPSHOT_MECHANISMS := request_seen:status_snapshot:snapshot_request_seen_cleared snap_ack:status_snapshot:snapshot_ack_reset \
  sync_snap_req:scheat_ilx:snapshot_sync_reset gate_open:status_snapshot:snapshot_gate_open
SNAPSHOT_MECHANISM_DIR := $(BUILD)/tests$(if $(filter A,$(SNAPSHOT_MECHANISM_REVISION)),,-$(SNAPSHOT_MECHANISM_REVISION))/snapshot-proof-mechanisms
snapshot_mechanism_origin = $(call snapshot_origin,$(SNAPSHOT_MECHANISM_REVISION))

# $(1) case, $(2) RTL file, $(3) damage
define snapshot_mechanism
snapshot-proof-$(1): $(filter-out $(RTL_FILES) $(BENCH_FILES),$(call snapshot_sources,$(SNAPSHOT_MECHANISM_REVISION))) \
  $(SNAPSHOT_PROOF_FILES) tests/cases/$(3).sed
	rm -rf $(SNAPSHOT_MECHANISM_DIR)/$(1)-source
	mkdir -p $(SNAPSHOT_MECHANISM_DIR)/$(1)-source
	cp -r $(snapshot_mechanism_origin)/rtl $(SNAPSHOT_MECHANISM_DIR)/$(1)-source/
	sed -i -f tests/cases/$(3).sed $(SNAPSHOT_MECHANISM_DIR)/$(1)-source/rtl/$(2).sv
	@test "$$$$(diff $(snapshot_mechanism_origin)/rtl/$(2).sv $(SNAPSHOT_MECHANISM_DIR)/$(1)-source/rtl/$(2).sv | grep -c '^>')" = 1 \
	  || { echo "snapshot-proof-$(1): FAIL, tests/cases/$(3).sed does not apply to $(2).sv of revision $(SNAPSHOT_MECHANISM_REVISION)"; exit 1; }
	$$(call snapshot_proof,$(SNAPSHOT_MECHANISM_DIR)/$(1)-source,$(SNAPSHOT_MECHANISM_DIR)/$(1),prove)
	@log=$(SNAPSHOT_MECHANISM_DIR)/$(1)/sby.log; \
	if grep -q 'DONE (FAIL' $$$$log && grep -q 'failed assertion' $$$$log \
	  && test -s $(SNAPSHOT_MECHANISM_DIR)/$(1)/snapshot_proof_prove/engine_0/trace.vcd; then \
	  echo "snapshot-proof-$(1): PASS, the proof fails on revision $(SNAPSHOT_MECHANISM_REVISION) with $(3), with a counterexample"; \
	else \
	  echo "snapshot-proof-$(1): FAIL, no counterexample on revision $(SNAPSHOT_MECHANISM_REVISION) with $(3), see $$$$log"; exit 1; \
	fi
endef

$(foreach case,$(SNAPSHOT_MECHANISMS),$(eval $(call snapshot_mechanism,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))))))

SNAPSHOT_MECHANISM_TARGETS := $(foreach case,$(SNAPSHOT_MECHANISMS),snapshot-proof-$(firstword $(subst :, ,$(case))))

# Run every damaged copy, each to its end, and count those that the proof let pass
snapshot-proof-mechanisms:
	@failed=0; \
	for target in $(SNAPSHOT_MECHANISM_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "snapshot-proof-mechanisms: FAIL, $$failed of $(words $(SNAPSHOT_MECHANISM_TARGETS)) damaged copies of revision $(SNAPSHOT_MECHANISM_REVISION) without a counterexample"; exit 1; \
	fi; \
	echo "snapshot-proof-mechanisms: PASS, the proof fails on all $(words $(SNAPSHOT_MECHANISM_TARGETS)) damaged copies of revision $(SNAPSHOT_MECHANISM_REVISION)"

# Prove the rules with the core clock free to start at any time after power-on
# Without the clock rule a request_seen that powers up at 1 can follow a request that the ring raised before
# the core clock ran, so the ring can copy a register that was never loaded. The target passes when the proof
# fails with a counterexample, and a proof that passes or gives no answer fails it.
SNAPSHOT_CLOCK_RULE_DIR := $(BUILD)/tests$(if $(filter A,$(SNAPSHOT_MECHANISM_REVISION)),,-$(SNAPSHOT_MECHANISM_REVISION))/snapshot-proof-no-clock-rule

snapshot-proof-no-clock-rule: $(filter-out $(RTL_FILES) $(BENCH_FILES),$(call snapshot_sources,$(SNAPSHOT_MECHANISM_REVISION))) \
  $(SNAPSHOT_PROOF_FILES) tests/cases/snapshot_clock_late.sed
	$(call snapshot_proof,$(snapshot_mechanism_origin),$(SNAPSHOT_CLOCK_RULE_DIR),prove,tests/cases/snapshot_clock_late.sed)
	@test "$$(diff tests/snapshot_rules.v $(SNAPSHOT_CLOCK_RULE_DIR)/snapshot_rules.v | grep -c '^>')" = 9 \
	  || { echo "snapshot-proof-no-clock-rule: FAIL, tests/cases/snapshot_clock_late.sed does not apply to tests/snapshot_rules.v"; exit 1; }
	@log=$(SNAPSHOT_CLOCK_RULE_DIR)/sby.log; \
	if grep -q 'DONE (FAIL' $$log && grep -q 'failed assertion' $$log \
	  && test -s $(SNAPSHOT_CLOCK_RULE_DIR)/snapshot_proof_prove/engine_0/trace.vcd; then \
	  echo "snapshot-proof-no-clock-rule: PASS, without the clock rule the proof fails on revision $(SNAPSHOT_MECHANISM_REVISION), with a counterexample"; \
	else \
	  echo "snapshot-proof-no-clock-rule: FAIL, no counterexample without the clock rule on revision $(SNAPSHOT_MECHANISM_REVISION), see $$log"; exit 1; \
	fi

.PHONY: snapshot-proof-mechanisms snapshot-proof-no-clock-rule $(SNAPSHOT_MECHANISM_TARGETS)

model:
	$(MAKE) -C model

# Patched sources of the B stepping
# ECO 1 patches a copy of the frozen sources and ECO 2 patches a copy of ECO 1's, so rtl/ and tb/ stay as
# revision A has them. The copy's design description names the patched files.
# The snapshot fix, ECO 4, patches a copy of revision A's sources for A1 and a copy of ECO 2's for B2.
# The repair of the lane receiver and the port aligner, ECO 5, patches a copy of A1's sources for A2, of B2's for
# B3 and of C0's for C1, each with the RTL patch of its stepping and the bench patch that adds the repair's tests
# to the receiver, lane failure and gating runs. The state position repair, ECO 6, patches a copy of A2's sources
# for A3, of B3's for B4 and of C1's for C2, with one RTL patch for the A and B steppings, one for the C stepping
# and its bench patch.
ECO_REVISIONS := eco1 eco2
FIX_REVISIONS := a1 b2
repair_stepping = $(if $(filter a2,$(1)),a,$(if $(filter b3,$(1)),b,c))
eco_before = $(strip $(if $(filter eco2,$(1)),$(BUILD)/eco1/src,$(if $(filter b2,$(1)),$(BUILD)/eco2/src,\
  $(if $(filter a2,$(1)),$(BUILD)/a1/src,$(if $(filter b3,$(1)),$(BUILD)/b2/src,\
  $(if $(filter a3,$(1)),$(BUILD)/a2/src,$(if $(filter b4,$(1)),$(BUILD)/b3/src,$(if $(filter c2,$(1)),$(BUILD)/c1/src,.))))))))
eco_patches = $(if $(filter $(REPAIR_REVISIONS),$(1)),eco/eco5_$(call repair_stepping,$(1))_rtl.patch $(wildcard eco/eco5_bench.patch),\
  $(if $(filter $(POSITION_REVISIONS),$(1)),eco/eco6_$(if $(filter c2,$(1)),c,ab)_rtl.patch $(wildcard eco/eco6_bench.patch),\
  $(sort $(wildcard eco/$(if $(filter $(FIX_REVISIONS),$(1)),eco4,$(1))_*.patch))))

define eco_sources
$(BUILD)/$(1)/src/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(call eco_patches,$(1)) \
  $(if $(filter-out .,$(call eco_before,$(1))),$(call eco_before,$(1))/design.json)
	@echo "sources: $(1) patched from $(call eco_before,$(1))"
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -r $(call eco_before,$(1))/rtl $(call eco_before,$(1))/tb $(BUILD)/$(1)/src/
	for patch in $(call eco_patches,$(1)); do patch -s -p1 -d $(BUILD)/$(1)/src < $$$$patch || exit 1; done
	sed -E 's#"(rtl|tb)/#"$(BUILD)/$(1)/src/\1/#g' design.json > $$@.new
	mv -f $$@.new $$@

$(1)-sources: $(BUILD)/$(1)/src/design.json
endef

$(foreach revision,$(ECO_REVISIONS) $(FIX_REVISIONS) a2 b3 $(POSITION_REVISIONS),$(eval $(call eco_sources,$(revision))))

# C1's sources, from C0's RTL tree and bench copy
$(BUILD)/c1/src/design.json: $(BUILD)/c0/src/design.json $(C0_RTL) $(call eco_patches,c1)
	@echo "sources: c1 patched from rtl_c0 and C0's bench copy"
	rm -rf $(BUILD)/c1/src
	mkdir -p $(BUILD)/c1/src/rtl
	cp $(C0_RTL) $(BUILD)/c1/src/rtl/
	cp -r $(BUILD)/c0/src/tb $(BUILD)/c1/src/
	for patch in $(call eco_patches,c1); do patch -s -p1 -d $(BUILD)/c1/src < $$patch || exit 1; done
	sed -E 's#"(rtl|tb)/#"$(BUILD)/c1/src/\1/#g' design.json > $@.new
	mv -f $@.new $@

c1-sources: $(BUILD)/c1/src/design.json

# C stepping sources
# Revision C0 builds from its own RTL tree. Its bench is built from the locked bench and the bench patches of
# ECO 1 and ECO 2 alone, as B2's is, and must match B2's copy file for file.
C0_SRC := $(BUILD)/c0/src
C0_BENCH_PATCHES := eco/eco1_bench.patch eco/eco2_bench.patch
B2_BENCH := $(BUILD)/b2/src/tb

# Compare a bench copy with B2's
# $(1) bench copy, $(2) log of the differences
define c0_bench_compare
@echo "c0-bench-copy: $(1) against $(B2_BENCH)"
@if diff -r $(B2_BENCH) $(1) > $(2) 2>&1; then \
  echo "c0-bench-copy: PASS, $$(ls $(1) | wc -l) files match B2's bench copy"; \
else \
  diff -rq $(B2_BENCH) $(1) | sed 's/^/c0-bench-copy: /'; \
  echo "c0-bench-copy: FAIL, the bench copy differs from B2's, see $(2)"; exit 1; \
fi
endef

$(C0_SRC)/design.json: design.json $(C0_RTL) $(BENCH_FILES) $(C0_BENCH_PATCHES) $(BUILD)/b2/src/design.json
	@echo "sources: c0 from rtl_c0 and the patched bench"
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r tb $(C0_SRC)/
	for patch in $(C0_BENCH_PATCHES); do patch -s -p1 -d $(C0_SRC) < $$patch || exit 1; done
	$(call c0_bench_compare,$(C0_SRC)/tb,$(C0_SRC)/bench.diff)
	sed -E -e 's#"rtl/#"rtl_c0/#g' -e 's#"tb/#"$(C0_SRC)/tb/#g' design.json > $@.new
	mv -f $@.new $@

c0-sources: $(C0_SRC)/design.json

# Compare a bench copy with B2's, by default C0's own
C0_BENCH_COPY ?= $(C0_SRC)/tb

c0-bench-copy: $(C0_SRC)/design.json
	$(call c0_bench_compare,$(C0_BENCH_COPY),$(BUILD)/tests-c0/bench-copy.diff)

# Loosen the latency limit in a copy of C0's bench, where the comparison must fail
C0_BENCH_DAMAGED := $(BUILD)/tests-c0/bench-copy-damaged

c0-bench-copy-damaged: $(C0_SRC)/design.json tests/cases/c0_bench_changed.sed
	rm -rf $(C0_BENCH_DAMAGED)
	mkdir -p $(C0_BENCH_DAMAGED)
	cp -r $(C0_SRC)/tb $(C0_BENCH_DAMAGED)/
	sed -i -f tests/cases/c0_bench_changed.sed $(C0_BENCH_DAMAGED)/tb/scheat_ilx_tb.sv
	@test "$$(diff $(C0_SRC)/tb/scheat_ilx_tb.sv $(C0_BENCH_DAMAGED)/tb/scheat_ilx_tb.sv | grep -c '^>')" = 1 \
	  || { echo "c0-bench-copy-damaged: FAIL, the change does not apply to C0's bench"; exit 1; }
	@if $(MAKE) --no-print-directory c0-bench-copy C0_BENCH_COPY=$(C0_BENCH_DAMAGED)/tb; then \
	  echo "c0-bench-copy-damaged: FAIL, the comparison passed on a changed bench"; exit 1; \
	else \
	  echo "c0-bench-copy-damaged: PASS, the comparison failed as expected on a changed bench"; \
	fi

# Sign-off's function checks on C0's sources
c0-bench: $(C0_SRC)/design.json
	signoff run signoff/scheat_ilx_c0.toml --only lock,design,bench --out $(BUILD)/signoff-c0-bench

c0-mutants: $(C0_SRC)/design.json
	signoff run signoff/scheat_ilx_c0.toml --only mutants --out $(BUILD)/signoff-c0-mutants

c0-coverage: $(C0_SRC)/design.json
	signoff run signoff/scheat_ilx_c0.toml --only coverage --out $(BUILD)/signoff-c0-coverage

.PHONY: c0-sources c0-bench-copy c0-bench-copy-damaged c0-bench c0-mutants c0-coverage

# Prove the lane receiver's held registers at the outputs
# The lane miter runs the B revision's and the C revision's lane receivers on the same free inputs, which stand
# for any controller, and proves by k-induction that buf_write, locked and the three error counters are equal
# in every cycle and buf_word and buf_sync whenever buf_write is high. The buffer miter runs two copies of the
# C revision's deskew buffer with the register file's model, whose words differ only in cycles without
# buf_write, and proves that their registers, memories, outputs and register file pins stay equal. A proof that
# fails, times out or cannot be read fails the target.
LANE_MITER_DIR := $(BUILD)/tests-$(C_REVISION)/lane-miter
LANE_MITER_SECONDS ?= 1800
LANE_MITER_COMMON := tests/mutant_clock.v $(CLOCK_GATE_MODELS) $(C_SOURCES)/clock_gate.sv
LANE_MITER_FILES := tests/c0_lane_miter.sv tests/c0_lane_miter.sby $(LANE_MITER_COMMON)
WORD_MITER_FILES := tests/c0_buffer_word_miter.sv tests/c0_buffer_word_miter.sby $(LANE_MITER_COMMON) \
  $(C_SOURCES)/deskew_ram.sv $(C_SRC)/tb/fakeregfile_64x64.sv
LANE_MITER_CASES := tests/cases/c0_lane_input_late.sed tests/cases/c0_lane_sync_held.sed \
  tests/cases/c0_buffer_flush_writes.sed

# $(1) folder, $(2) compared lane receiver
define lane_miter_setup
rm -rf $(1)
mkdir -p $(1)
cp $(2) $(1)/lane_rx.sv
sed 's/^module lane_rx (/module lane_rx_reference (/' $(B_SRC)/rtl/lane_rx.sv > $(1)/lane_rx_reference.sv
cp $(filter-out %.sby,$(LANE_MITER_FILES)) $(1)/
sed 's/@DEFINES@/$(STEPPING_DEFINES)/g' tests/c0_lane_miter.sby > $(1)/c0_lane_miter.sby
endef

# $(1) folder, $(2) compared deskew buffer
define word_miter_setup
rm -rf $(1)
mkdir -p $(1)
cp $(2) $(1)/deskew_buffer.sv
cp $(filter-out %.sby,$(WORD_MITER_FILES)) $(1)/
sed 's/@DEFINES@/$(STEPPING_DEFINES)/g' tests/c0_buffer_word_miter.sby > $(1)/c0_buffer_word_miter.sby
endef

# $(1) folder, $(2) proof file, $(3) task (prove, or bmc for a trace from reset), $(4) name in messages
define lane_miter_run
@echo "$(4): $(3) of $(2) in $(1)"
@cd $(1) && timeout $(LANE_MITER_SECONDS) sby -f $(2) $(3) > sby.log 2>&1; \
  status=$$?; test $$status -ne 124 || echo "$(4): timed out after $(LANE_MITER_SECONDS) s"; \
  grep -h "failed assertion\|successful proof\|DONE\|Elapsed clock" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /$(4): /'
endef

# $(1) folder, $(2) name in messages
define lane_miter_pass
@grep -q 'DONE (PASS' $(1)/sby.log && grep -q 'successful proof by k-induction' $(1)/sby.log \
  && echo "$(2): PASS" || { echo "$(2): FAIL, see $(1)/sby.log"; exit 1; }
endef

# $(1) folder, $(2) miter module, $(3) name in messages
define lane_miter_fails
@if grep -q 'DONE (FAIL' $(1)/sby.log \
  && grep -q 'failed assertion $(2)\.\(outputs_match\|written_word_match\|write_data_match\) at .* step [0-9]' $(1)/sby.log; then \
  echo "$(3): failed as expected, with a counterexample from reset at the outputs"; \
else \
  echo "$(3): FAIL, the miter did not part the outputs from reset, see $(1)/sby.log"; exit 1; \
fi
endef

# $(1) source, $(2) case, $(3) damaged copy, $(4) name in messages
define lane_miter_damage
@mkdir -p $(dir $(3))
sed -f $(2) $(1) > $(3)
@test "$$(diff $(1) $(3) | grep -c '^>')" = 1 \
  || { echo "$(4): FAIL, $(2) no longer applies to $(1)"; exit 1; }
endef

$(C_REVISION)-lane-miter: $(B_SRC)/design.json $(C_SRC)/design.json $(C_SOURCES)/lane_rx.sv \
  $(C_SOURCES)/deskew_buffer.sv $(LANE_MITER_FILES) $(WORD_MITER_FILES)
	$(call lane_miter_setup,$(LANE_MITER_DIR)/lane,$(C_SOURCES)/lane_rx.sv)
	$(call lane_miter_run,$(LANE_MITER_DIR)/lane,c0_lane_miter.sby,prove,$(C_REVISION)-lane-miter lane)
	$(call lane_miter_pass,$(LANE_MITER_DIR)/lane,$(C_REVISION)-lane-miter lane)
	$(call word_miter_setup,$(LANE_MITER_DIR)/buffer,$(C_SOURCES)/deskew_buffer.sv)
	$(call lane_miter_run,$(LANE_MITER_DIR)/buffer,c0_buffer_word_miter.sby,prove,$(C_REVISION)-lane-miter buffer)
	$(call lane_miter_pass,$(LANE_MITER_DIR)/buffer,$(C_REVISION)-lane-miter buffer)
	@echo "$(C_REVISION)-lane-miter: PASS, both proofs closed"

# Run each miter on a damaged unit of the C revision, where it must find a trace from reset that parts the outputs
LANE_MITER_DAMAGED := $(LANE_MITER_DIR)/damaged

# $(1) case, $(2) unit source, $(3) setup, $(4) proof file
define lane_miter_damaged_case
$(call lane_miter_damage,$(C_SOURCES)/$(2),tests/cases/c0_$(1).sed,$(LANE_MITER_DAMAGED)/$(1).sv,$(C_REVISION)-lane-miter-damaged $(1))
$(call $(3),$(LANE_MITER_DAMAGED)/$(1),$(LANE_MITER_DAMAGED)/$(1).sv)
$(call lane_miter_run,$(LANE_MITER_DAMAGED)/$(1),$(4).sby,bmc,$(C_REVISION)-lane-miter-damaged $(1))
$(call lane_miter_fails,$(LANE_MITER_DAMAGED)/$(1),$(4),$(C_REVISION)-lane-miter-damaged $(1))
endef

$(C_REVISION)-lane-miter-damaged: $(B_SRC)/design.json $(C_SRC)/design.json $(C_SOURCES)/lane_rx.sv \
  $(C_SOURCES)/deskew_buffer.sv $(LANE_MITER_FILES) $(WORD_MITER_FILES) $(LANE_MITER_CASES)
	$(call lane_miter_damaged_case,lane_input_late,lane_rx.sv,lane_miter_setup,c0_lane_miter)
	$(call lane_miter_damaged_case,lane_sync_held,lane_rx.sv,lane_miter_setup,c0_lane_miter)
	$(call lane_miter_damaged_case,buffer_flush_writes,deskew_buffer.sv,word_miter_setup,c0_buffer_word_miter)
	@echo "$(C_REVISION)-lane-miter-damaged: PASS, every damaged unit failed its miter"

.PHONY: $(C_REVISION)-lane-miter $(C_REVISION)-lane-miter-damaged

# Miters of the B revision's and the C revision's units under the real controllers
# Each unit that a power measure of C0 alters runs as the B revision has it in the loop of the real controller,
# with the C revision's copy beside it on the same inputs, and a k-induction shows that their outputs match in
# every cycle from reset. The register file's model stands in for the macro in the buffer miter. The slot miter
# covers the crossbar and slot registers through every map swap. The compared copy's modules take the suffix
# _compared.
RTL_MODULES = $(subst $(space),|,$(basename $(notdir $(RTL_FILES))))
MITER_DIR := $(BUILD)/tests-$(C_REVISION)/miter
MITER_SECONDS ?= 1800
MITER_FILES := tests/c0_buffer_miter.sv tests/c0_buffer_miter.sby tests/c0_slot_miter.sv tests/c0_slot_miter.sby \
  tests/mutant_clock.v $(CLOCK_GATE_MODELS)
BUFFER_UNIT := clock_gate.sv deskew_ram.sv deskew_buffer.sv
BUFFER_LOOP := $(BUFFER_UNIT) port_aligner.sv reconfig_ctrl.sv
SLOT_UNIT := clock_gate.sv crossbar.sv
SLOT_LOOP := $(SLOT_UNIT) port_aligner.sv reconfig_ctrl.sv

# $(1) unit (buffer or slot), $(2) reference files, $(3) folder of the compared files, $(4) compared files,
# $(5) run folder, $(6) task (prove, or bmc for a trace from reset that must reach an output), $(7) lane
define unit_miter
@echo "$(C_REVISION)-miter: $(1) of $(dir $(firstword $(2))) and of $(3), $(6)"
rm -rf $(5)
mkdir -p $(5)/reference $(5)/compared
cp $(2) $(5)/reference/
for file in $(4); do sed -E 's/\b($(RTL_MODULES))\b/\1_compared/g' $(3)/$$file > $(5)/compared/$$file; done
cp tests/c0_$(1)_miter.sv tests/mutant_clock.v $(CLOCK_GATE_MODELS) $(C_SRC)/tb/fakeregfile_64x64.sv $(5)/
sed -e 's/@LANE@/$(7)/g' -e 's/@DEFINES@/$(STEPPING_DEFINES)/g' tests/c0_$(1)_miter.sby > $(5)/c0_$(1)_miter.sby
@cd $(5) && timeout $(MITER_SECONDS) sby -f c0_$(1)_miter.sby $(6) > sby.log 2>&1; \
  status=$$?; test $$status -ne 124 || echo "$(C_REVISION)-miter: $(1) timed out after $(MITER_SECONDS) s"; \
  grep -h "failed assertion\|successful proof\|DONE\|Elapsed clock" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] /$(C_REVISION)-miter $(1): /'
endef

miter_proved = grep -q 'DONE (PASS' $(1)/sby.log && grep -q 'successful proof by k-induction' $(1)/sby.log

$(C_REVISION)-miter: $(C_SRC)/design.json $(MITER_FILES) | $(B_SRC)/design.json
	$(call unit_miter,buffer,$(addprefix $(B_SRC)/rtl/,$(BUFFER_LOOP)),$(C_SOURCES),$(BUFFER_UNIT),$(MITER_DIR)/buffer,prove,0)
	$(call unit_miter,slot,$(addprefix $(B_SRC)/rtl/,$(SLOT_LOOP)),$(C_SOURCES),$(SLOT_UNIT),$(MITER_DIR)/slot,prove,)
	@failed=""; \
	$(call miter_proved,$(MITER_DIR)/buffer) || failed="$$failed buffer"; \
	$(call miter_proved,$(MITER_DIR)/slot) || failed="$$failed slot"; \
	if [ -z "$$failed" ]; then \
	  echo "$(C_REVISION)-miter: PASS, $(C_NAME)'s deskew buffer with its register file and its crossbar with the slots match $(B_NAME)'s in every cycle"; \
	else \
	  echo "$(C_REVISION)-miter: FAIL, no proof for:$$failed, see $(MITER_DIR)"; exit 1; \
	fi

# Run each miter on a damaged C revision, where it must fail with a trace from reset to outputs that part
# The slot miter takes a copy that holds a slot's select registers in the cycle after its port's map swap, and
# the buffer miter one whose register file write clock follows the read enable.
MITER_DAMAGED := $(BUILD)/tests-$(C_REVISION)/miter-damaged

# $(1) unit, $(2) run folder
define miter_parted
log=$(2)/sby.log; \
if grep -q 'DONE (FAIL' $$log && grep -q 'failed assertion c0_$(1)_miter.outputs_match at .* step [0-9]' $$log \
  && test -s $(2)/c0_$(1)_miter_bmc/engine_0/trace.vcd; then \
  echo "$(C_REVISION)-miter-damaged: the $(1) miter fails as expected, with a trace from reset in which the outputs part"; \
else \
  echo "$(C_REVISION)-miter-damaged: the $(1) miter did not part the outputs from reset, see $$log"; failed="$$failed $(1)"; \
fi
endef

$(C_REVISION)-miter-damaged: $(C_SRC)/design.json $(MITER_FILES) tests/cases/c0_slot_swap_hold.sed \
  tests/cases/c0_write_clock_on_read.sed | $(B_SRC)/design.json
	rm -rf $(MITER_DAMAGED)
	mkdir -p $(MITER_DAMAGED)/rtl
	cp $(C_RTL) $(MITER_DAMAGED)/rtl/
	sed -i -f tests/cases/c0_slot_swap_hold.sed $(MITER_DAMAGED)/rtl/crossbar.sv
	sed -i -f tests/cases/c0_write_clock_on_read.sed $(MITER_DAMAGED)/rtl/deskew_ram.sv
	@test "$$(diff -r $(C_SOURCES) $(MITER_DAMAGED)/rtl | grep -c '^>')" = 2 \
	  || { echo "$(C_REVISION)-miter-damaged: FAIL, the changes do not apply to $(C_NAME)'s crossbar and deskew_ram"; exit 1; }
	$(call unit_miter,slot,$(addprefix $(B_SRC)/rtl/,$(SLOT_LOOP)),$(MITER_DAMAGED)/rtl,$(SLOT_UNIT),$(MITER_DAMAGED)/slot,bmc,)
	$(call unit_miter,buffer,$(addprefix $(B_SRC)/rtl/,$(BUFFER_LOOP)),$(MITER_DAMAGED)/rtl,$(BUFFER_UNIT),$(MITER_DAMAGED)/buffer,bmc,0)
	@failed=""; \
	$(call miter_parted,slot,$(MITER_DAMAGED)/slot); \
	$(call miter_parted,buffer,$(MITER_DAMAGED)/buffer); \
	if [ -z "$$failed" ]; then \
	  echo "$(C_REVISION)-miter-damaged: PASS, both miters fail on the damaged $(C_NAME)"; \
	else \
	  echo "$(C_REVISION)-miter-damaged: FAIL, no trace from reset for:$$failed"; exit 1; \
	fi

# Prove that the mutants that survive in C0's own text cannot be seen
# Each survivor of the mutants run is applied to a copy of C0's buffer, which the buffer miter compares with
# C0's own buffer in the loop of the real controller, on the lane where the run placed it.
C0_SURVIVORS := 10:4 106:10
C0_SURVIVOR_DIR := $(BUILD)/tests-c0/mutant-proofs

c0-mutant-proofs: $(C0_SRC)/design.json $(MITER_FILES) $(foreach survivor,$(C0_SURVIVORS),tests/cases/c0_mutant_$(firstword $(subst :, ,$(survivor))).sed)
	$(foreach survivor,$(C0_SURVIVORS),$(call c0_survivor_proof,$(firstword $(subst :, ,$(survivor))),$(lastword $(subst :, ,$(survivor)))))
	@failed=""; \
	for survivor in $(foreach survivor,$(C0_SURVIVORS),$(firstword $(subst :, ,$(survivor)))); do \
	  $(call miter_proved,$(C0_SURVIVOR_DIR)/$$survivor) || failed="$$failed $$survivor"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "c0-mutant-proofs: PASS, no output of C0 shows survivors $(foreach survivor,$(C0_SURVIVORS),$(firstword $(subst :, ,$(survivor))))"; \
	else \
	  echo "c0-mutant-proofs: FAIL, no proof for survivors:$$failed"; exit 1; \
	fi

# $(1) survivor, $(2) lane
define c0_survivor_proof
rm -rf $(C0_SURVIVOR_DIR)/source-$(1)
mkdir -p $(C0_SURVIVOR_DIR)/source-$(1)
cp $(addprefix rtl_c0/,$(BUFFER_UNIT)) $(C0_SURVIVOR_DIR)/source-$(1)/
for file in $(BUFFER_UNIT); do sed -i -f tests/cases/c0_mutant_$(1).sed $(C0_SURVIVOR_DIR)/source-$(1)/$$file; done
@test "$$(diff -r rtl_c0 $(C0_SURVIVOR_DIR)/source-$(1) | grep -c '^>')" = 1 \
  || { echo "c0-mutant-proofs: FAIL, survivor $(1) does not apply to C0's buffer"; exit 1; }
$(call unit_miter,buffer,$(addprefix rtl_c0/,$(BUFFER_LOOP)),$(C0_SURVIVOR_DIR)/source-$(1),$(BUFFER_UNIT),$(C0_SURVIVOR_DIR)/$(1),prove,$(2))

endef

.PHONY: $(C_REVISION)-miter $(C_REVISION)-miter-damaged c0-mutant-proofs

include tools/c0_proof.mk

# Patched sources of the metal-only revision B1
# The patches carry a threshold of 40 entries, and the copy takes ECO3_THRESHOLD instead, so that a new figure
# for the high-water flag changes this one line. The rule fails when the aligner or the bench lacks its line.
ECO3_THRESHOLD ?= 40
ECO3_BUILD ?= $(BUILD)/eco3
ECO3_TAG := $(notdir $(ECO3_BUILD))
ECO3_ALIGNER_LINE := localparam logic \[6:0\] HIGH_WATER = 7'd
ECO3_BENCH_LINE := localparam int HIGH_WATER =

# The threshold change goes on B0 by default. ECO3_ON=b2 puts it on B2 instead, from ECO 2's sources with the
# snapshot fix and from B2's routed database, whose used spares are no longer free.
ECO3_ON ?= b0
ECO3_BASE := $(if $(filter b2,$(ECO3_ON)),$(BUILD)/b2/src,$(BUILD)/eco2/src)

$(eval $(call content_stamp,$(ECO3_TAG)_sources,design.json $(RTL_FILES) $(BENCH_FILES) $(foreach revision,eco1 eco2 eco3 \
  $(filter b2,$(ECO3_ON)),$(call eco_patches,$(revision))),ECO3_THRESHOLD=$(ECO3_THRESHOLD)$(if $(filter b2,$(ECO3_ON)), ECO3_ON=b2)))

$(ECO3_BUILD)/src/design.json: $(STAMPS)/$(ECO3_TAG)_sources.sha | $(ECO3_BASE)/design.json
	@echo "sources: $(ECO3_TAG) patched from $(ECO3_BASE) with a threshold of $(ECO3_THRESHOLD) entries"
	@echo '$(ECO3_THRESHOLD)' | grep -qxE '[1-9]|[1-5][0-9]|6[0-3]' \
	  || { echo "sources: ECO3_THRESHOLD must be a whole number from 1 to 63, not '$(ECO3_THRESHOLD)'"; exit 1; }
	rm -rf $(ECO3_BUILD)/src
	mkdir -p $(ECO3_BUILD)/src
	cp -r $(ECO3_BASE)/rtl $(ECO3_BASE)/tb $(ECO3_BUILD)/src/
	for patch in $(call eco_patches,eco3); do patch -s -p1 -d $(ECO3_BUILD)/src < $$patch || exit 1; done
	@for file in rtl/port_aligner.sv:"$(ECO3_ALIGNER_LINE)" tb/scheat_ilx_tb.sv:"$(ECO3_BENCH_LINE)"; do \
	  path=$(ECO3_BUILD)/src/$${file%%:*}; line=$${file#*:}; \
	  test "$$(grep -cE "^ *$$line *[0-9]+;$$" $$path)" -eq 1 \
	    || { echo "sources: no single threshold line '$$line' in $$path"; exit 1; }; \
	  sed -i -E "s/^( *$$line *)[0-9]+;$$/\1$(ECO3_THRESHOLD);/" $$path; \
	  grep -E "^ *$$line" $$path; \
	done
	sed -E 's#"(rtl|tb)/#"$(ECO3_BUILD)/src/\1/#g' design.json > $@.new
	mv -f $@.new $@

eco3-sources: $(ECO3_BUILD)/src/design.json

# Layout of the B stepping
# Each ECO patches the routed database of the revision before it with the cones that changed between that
# revision's netlist and a synthesis of the patched sources.
eco_rtl = $(patsubst rtl/%,$(BUILD)/$(1)/src/rtl/%,$(RTL_FILES))
eco_start = $(if $(filter eco2,$(1)),$(BUILD)/eco1/pnr,$(PNR_DIR))
eco_start_done = $(if $(filter eco2,$(1)),$(BUILD)/eco1/pnr/eco.done,$(PNR_DIR)/finish.done)

# Hold restore of every stage that routes a signed-off layout again
HOLD_SCRIPTS := flow/hold_restore.tcl flow/hold_extract.tcl flow/hold_corner.tcl

include tools/eco.mk
include tools/spares.mk

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/scan_stitch.done

define eco_layout
$(call eco_rtl,$(1)): $(BUILD)/$(1)/src/design.json ;

$(addprefix $(BUILD)/$(1)/pnr/,final.odb final.v final.def final.spef scan_chains.txt eco_placed.odb): $(BUILD)/$(1)/pnr/eco.done

$(BUILD)/$(1)/pnr/patch.tcl: $(STAMPS)/$(1)_patch.sha
	@echo "patch: $(1) against $(call eco_start,$(1))/final.v"
	@mkdir -p $(BUILD)/$(1)/pnr
	python3 flow/eco_patch.py --new $(BUILD)/$(1)/syn/scheat_ilx.v --start $(call eco_start,$(1))/final.v \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) --prefix $(1) --out $$@ \
	  > $(BUILD)/$(1)/pnr/patch.log 2>&1 \
	  || { cat $(BUILD)/$(1)/pnr/patch.log; exit 1; }
	@cat $(BUILD)/$(1)/pnr/patch.log

$(BUILD)/$(1)/pnr/final.gds: $(STAMPS)/$(1)_gds.sha
	@echo "layout: GDS of the routed $(1)"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD)/$(1)/pnr/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $$@ > $(BUILD)/$(1)/pnr/merge_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/pnr/merge_gds.log; exit 1; }

$(1): $(BUILD)/$(1)/pnr/final.gds $(BUILD)/$(1)/pnr/placed.def $(BUILD)/$(1)/eq/final.pass

$(1)-picture: $(BUILD)/$(1)/pnr/eco.done
	@mkdir -p $(BUILD)/$(1)/pictures
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(BUILD)/$(1)/pnr/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(BUILD)/$(1)/pnr/eco_cells.txt --out $(BUILD)/$(1)/pictures/final.png
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_patch,$(BUILD)/$(revision)/syn/scheat_ilx.v \
  $(call eco_start_done,$(revision)) flow/eco_patch.py,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call content_stamp,$(revision)_gds,$(BUILD)/$(revision)/pnr/eco.done flow/merge_gds.py,)))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout,$(revision))))

eco1: final

# Routing of the ECO stages
# With ECO_ROUTING=held a stage routes only the nets whose wires it took off, in a session in which every
# other wire is held, so that the wires of untouched nets stay as the start had them. The default is the
# router's own incremental route, with which every released revision was built.
ECO_ROUTING ?= incremental
ifeq ($(filter incremental held,$(ECO_ROUTING)),)
$(error ECO_ROUTING must be incremental or held, not '$(ECO_ROUTING)')
endif
HELD_ROUTE := flow/held_stage.tcl flow/held_route.tcl flow/held_route_scratch.tcl flow/splice_nets.py flow/mask_layers.py
held_route_files = $(if $(filter held,$(ECO_ROUTING)),$(HELD_ROUTE))
held_route_tag = $(if $(filter held,$(ECO_ROUTING)),ECO_ROUTING=held)
stage_script = $(if $(filter held,$(ECO_ROUTING)),HELD_STAGE=$(abspath $(1)) $(2) flow/held_stage.tcl,$(2) $(1))

# Revision A1, the snapshot fix on revision A's routed database
# The patch re-drives the smallest cut that a proof accepts and adds no flop. A1 keeps the wires of every net
# that its stage does not route, so its stage takes the held route unless A1_ROUTING is incremental.
A1_ROUTING ?= held
ifeq ($(filter incremental held,$(A1_ROUTING)),)
$(error A1_ROUTING must be incremental or held, not '$(A1_ROUTING)')
endif

$(call eco_rtl,a1): $(BUILD)/a1/src/design.json ;

include tools/fix.mk

$(eval $(call content_stamp,a1_gds,$(BUILD)/a1/pnr/fix.done flow/merge_gds.py,))

$(BUILD)/a1/pnr/final.gds: $(STAMPS)/a1_gds.sha
	@echo "layout: GDS of the routed a1"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BUILD)/a1/pnr/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(BUILD)/a1/pnr/merge_gds.log 2>&1 || { tail -20 $(BUILD)/a1/pnr/merge_gds.log; exit 1; }

a1: $(BUILD)/a1/pnr/final.gds $(BUILD)/a1/pnr/placed.def $(BUILD)/a1/eq/final.pass

# Mark the cells that the stage added or moved
a1-picture: $(BUILD)/a1/pnr/fix.done
	@mkdir -p $(BUILD)/a1/pictures
	cut -d' ' -f1 $(BUILD)/a1/pnr/eco_cells.txt $(BUILD)/a1/pnr/eco_moved.txt | sort -u > $(BUILD)/a1/pictures/marked.txt
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(BUILD)/a1/pnr/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(BUILD)/a1/pictures/marked.txt --out $(BUILD)/a1/pictures/final.png

# Metal-only revision B1 on the routed B0
# The patch rewires spares of B0 to move the high-water threshold, and is proved before it is routed. A build
# at another threshold goes to its own folder, for example make eco3-proof ECO3_THRESHOLD=56 ECO3_BUILD=build/eco3-56.
# With ECO3_ON=b2 the start is B2's routed database.
B0_DIR ?= $(BUILD)/$(ECO3_ON)/pnr

$(ECO3_BUILD)/pnr/patch.tcl: $(STAMPS)/$(ECO3_TAG)_patch.sha
	@echo "patch: threshold $(ECO3_THRESHOLD) against $(B0_DIR)/final.v"
	@mkdir -p $(ECO3_BUILD)/pnr
	python3 flow/metal_patch.py --netlist $(B0_DIR)/final.v $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) \
	  --threshold $(ECO3_THRESHOLD) --out $@ > $(ECO3_BUILD)/pnr/patch.log 2>&1 || { cat $(ECO3_BUILD)/pnr/patch.log; exit 1; }
	@grep -v "cut net" $(ECO3_BUILD)/pnr/patch.log

$(ECO3_BUILD)/assign/sweep.tcl: $(STAMPS)/$(ECO3_TAG)_sweep.sha
	@echo "patch: every threshold from 1 to 63 against $(B0_DIR)/final.v"
	@mkdir -p $(ECO3_BUILD)/assign
	python3 flow/metal_patch.py --netlist $(B0_DIR)/final.v $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) \
	  --threshold $(ECO3_THRESHOLD) --sweep $@ --demand $(ECO3_BUILD)/assign/demand.txt > $(ECO3_BUILD)/assign/sweep.log 2>&1 \
	  || { cat $(ECO3_BUILD)/assign/sweep.log; exit 1; }
	@tail -2 $(ECO3_BUILD)/assign/sweep.log

$(eval $(call content_stamp,$(ECO3_TAG)_patch,$(B0_DIR)/final.v flow/metal_patch.py flow/eco_patch.py,ECO3_THRESHOLD=$(ECO3_THRESHOLD)))
$(eval $(call content_stamp,$(ECO3_TAG)_sweep,$(B0_DIR)/final.v flow/metal_patch.py flow/eco_patch.py,))
$(eval $(call content_stamp,$(ECO3_TAG)_gds,$(ECO3_BUILD)/pnr/metal.done flow/merge_gds.py,))

$(ECO3_BUILD)/pnr/final.gds: $(STAMPS)/$(ECO3_TAG)_gds.sha
	@echo "layout: GDS of the routed $(ECO3_TAG)"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO3_BUILD)/pnr/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(ECO3_BUILD)/pnr/merge_gds.log 2>&1 || { tail -20 $(ECO3_BUILD)/pnr/merge_gds.log; exit 1; }

# Run the patch generator on a compare merged with a mask bit, which it must refuse
metal-patch-merged:
	@mkdir -p $(BUILD)/tests-eco3
	@if python3 flow/metal_patch.py --netlist tests/cases/metal_merged_compare.v $(addprefix --lef ,$(CELL_LEF)) \
	  $(addprefix --lib ,$(CELL_LIBERTY)) --threshold $(ECO3_THRESHOLD) --out $(BUILD)/tests-eco3/merged.tcl \
	  > $(BUILD)/tests-eco3/merged.log 2>&1; then \
	  echo "metal-patch-merged: FAIL, the generator patched a merged compare"; exit 1; fi
	@grep -q "merge the compare with other inputs" $(BUILD)/tests-eco3/merged.log \
	  || { cat $(BUILD)/tests-eco3/merged.log; echo "metal-patch-merged: FAIL, the generator stopped for another reason"; exit 1; }
	@echo "metal-patch-merged: PASS, the generator refuses the merged compare"

eco3-proof: $(ECO3_BUILD)/eq/patched.pass

eco3: $(ECO3_BUILD)/pnr/final.gds $(ECO3_BUILD)/eq/final.pass

eco3-assign: $(ECO3_BUILD)/assign/assignment_sweep.txt

include tools/metal.mk

# Metal-only revision B2, the snapshot fix on the routed B0
# The generator finds the cut of the snapshot fix in B0's netlist, and the stage wires it from plain-site
# spares, proves it and routes it. Each smaller cut is wired in a folder of its own, where its proof must fail.
comma := ,
space := $(subst ,, )
B2_BUILD := $(BUILD)/b2
B2_START := $(BUILD)/b0/pnr
B2_RTL := $(call eco_rtl,b2)
B2_START_FILES := $(B2_START)/final.odb $(B2_START)/final.def $(B2_START)/final.spef $(B2_START)/scan_chains.txt
B2_FLOW := flow/snapshot_metal.tcl flow/metal_common.tcl $(PNR_SHARED) $(SDC_FUNC) $(SDC_SHIFT)
B2_TRIAL_BUILD := $(BUILD)/b2-trials
B2_CHANGES := enable seen ack sync_first sync_second
B2_TRIALS := $(addprefix without-,$(B2_CHANGES))
B2_ECO3_BUILD := $(BUILD)/b2-eco3

define b2_patch
$(1)/pnr/patch.tcl: $(STAMPS)/$(2)_patch.sha
	@echo "patch: snapshot fix ($(3)) against $(B2_START)/final.v"
	@mkdir -p $(1)/pnr
	python3 flow/snapshot_patch.py --netlist $(B2_START)/final.v $(addprefix --lef ,$(CELL_LEF)) \
	  $(addprefix --lib ,$(CELL_LIBERTY)) --changes $(subst $(space),$(comma),$(3)) --out $$@ > $(1)/pnr/patch.log 2>&1 \
	  || { cat $(1)/pnr/patch.log; exit 1; }
	@grep -v "signal" $(1)/pnr/patch.log

$(eval $(call content_stamp,$(2)_patch,$(B2_START)/final.v flow/snapshot_patch.py flow/metal_patch.py flow/eco_patch.py,changes=$(3)))
endef

$(eval $(call b2_patch,$(B2_BUILD),b2,$(B2_CHANGES)))
$(foreach change,$(B2_CHANGES),$(eval $(call b2_patch,$(B2_TRIAL_BUILD)/without-$(change),b2_trial_without-$(change),\
  $(filter-out $(change),$(B2_CHANGES)))))

include tools/b2.mk

$(eval $(call content_stamp,b2_gds,$(B2_BUILD)/pnr/metal.done flow/merge_gds.py,))

$(B2_BUILD)/pnr/final.gds: $(STAMPS)/b2_gds.sha
	@echo "layout: GDS of the routed B2"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(B2_BUILD)/pnr/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(B2_BUILD)/pnr/merge_gds.log 2>&1 || { tail -20 $(B2_BUILD)/pnr/merge_gds.log; exit 1; }

.PHONY: b2 b2-assign b2-proof b2-cut-trials b2-picture b2-mask-layers b2-eco3-proof b2-eco3-assign $(addprefix b2-trial-,$(B2_TRIALS))

b2-assign: $(B2_BUILD)/pnr/pool.rpt
	@cat $(B2_BUILD)/pnr/spares.rpt $(B2_BUILD)/pnr/pool.rpt

b2-proof: $(B2_BUILD)/eq/patched.pass

b2-cut-trials: $(addprefix b2-trial-,$(B2_TRIALS))

b2: $(B2_BUILD)/pnr/final.gds $(B2_BUILD)/eq/final.pass

b2-picture: $(B2_BUILD)/pnr/metal.done
	@mkdir -p $(B2_BUILD)/pictures
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(B2_BUILD)/pnr/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(B2_BUILD)/pnr/metal_cells.txt --out $(B2_BUILD)/pictures/final.png

b2-mask-layers: $(B2_BUILD)/pnr/metal.done
	$(MAKE) --no-print-directory mask-layers MASK_FINAL=$(B2_BUILD)/pnr/final.def

# The threshold change on B2, built up to its proof, and the assignment of every threshold on B2's pool
b2-eco3-proof: $(B2_BUILD)/pnr/metal.done
	$(MAKE) --no-print-directory eco3-proof ECO3_ON=b2 ECO3_BUILD=$(B2_ECO3_BUILD)

b2-eco3-assign: $(B2_BUILD)/pnr/metal.done
	$(MAKE) --no-print-directory eco3-assign ECO3_ON=b2 ECO3_BUILD=$(B2_ECO3_BUILD)

eco3-picture: $(ECO3_BUILD)/pnr/metal.done
	@mkdir -p $(ECO3_BUILD)/pictures
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(ECO3_BUILD)/pnr/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(ECO3_BUILD)/pnr/metal_cells.txt --out $(ECO3_BUILD)/pictures/final.png

# Power analysis
# The split reads a sign-off run's power report and the routed netlist behind it. POWER_BEFORE and
# POWER_BEFORE_NETLIST add another run beside it, for example B2's beside C0's.
POWER_REVISION ?= b2
POWER_REPORT ?= $(BUILD)/signoff/scheat_ilx_$(POWER_REVISION)
POWER_NETLIST ?= $(BUILD)/$(POWER_REVISION)/pnr/final.v
POWER_BEFORE ?=
POWER_BEFORE_NETLIST ?=
POWER_DIR := $(BUILD)/power/$(POWER_REVISION)
POWER_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
POWER_MACRO_MW := $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/scheat_ilx.limits.toml", "rb"))["power"]["macro_mw"]["fakeregfile_64x64"])')
POWER_CONES := '^lane_(word|valid)\[' 'u_lane_rx\.in_word_q' 'u_lane_rx\.recv_(payload|framing|sync|state|diag)'

.PHONY: power-split power-split-damaged power-toggles power-toggles-damaged power-corners

power_split = python3 flow/power_split.py $(1) --netlist $(2) $(addprefix --lef ,$(CELL_LEF)) \
  $(addprefix --lib ,$(POWER_LIBERTY)) --macro-mw $(POWER_MACRO_MW) $(addprefix --cone ,$(POWER_CONES)) $(3)

power-split:
	@mkdir -p $(POWER_DIR)
	@$(call power_split,$(POWER_REPORT),$(POWER_NETLIST),--out $(POWER_DIR) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-netlist $(POWER_BEFORE_NETLIST))) > $(POWER_DIR)/split.txt; \
	  status=$$?; cat $(POWER_DIR)/split.txt; exit $$status

# Split a copy of the report with one register file's power taken out of its table, where the sums must fail
POWER_DAMAGED := $(BUILD)/power/damaged
POWER_DAMAGED_ROW := g_lane[0].u_deskew_buffer.u_memory.u_ram

power-split-damaged:
	rm -rf $(POWER_DAMAGED)
	mkdir -p $(POWER_DAMAGED)/report/power $(POWER_DAMAGED)/report/activity
	cp $(POWER_REPORT)/report.json $(POWER_DAMAGED)/report/
	cp $(POWER_REPORT)/activity/activity.tcl $(POWER_DAMAGED)/report/activity/
	grep -q -F "$(POWER_DAMAGED_ROW)" $(POWER_REPORT)/power/instances.tsv \
	  || { echo "power-split-damaged: no register file row in $(POWER_REPORT)"; exit 1; }
	awk -F'\t' -v OFS='\t' '$$1 == "$(POWER_DAMAGED_ROW)" { $$6 = 0 } 1' $(POWER_REPORT)/power/instances.tsv \
	  > $(POWER_DAMAGED)/report/power/instances.tsv
	@if $(call power_split,$(POWER_DAMAGED)/report,$(POWER_NETLIST),) > $(POWER_DAMAGED)/split.log 2>&1; then \
	  echo "power-split-damaged: FAIL, the split passed without the register file's power"; exit 1; fi
	@grep "FAIL" $(POWER_DAMAGED)/split.log
	@grep -q "do not add up" $(POWER_DAMAGED)/split.log \
	  || { echo "power-split-damaged: FAIL, the split stopped for another reason"; exit 1; }
	@echo "power-split-damaged: failed as expected on the table without the register file's power"

# Count register toggles against the valid bit of each row, and the register file enables, in a bench run
# The monitor sits above the locked bench and reads the design by hierarchical name.
POWER_TOGGLE_TEST ?= workload
POWER_TOGGLE_DIR := $(BUILD)/tests-$(POWER_REVISION)/power-toggles

# $(1) bench test, $(2) source folder, $(3) log name
power_toggle_run = python3 tests/run_sim.py --name "power-toggles $(3)" --log $(POWER_TOGGLE_DIR)/$(3).log \
  --pass-line "TOGGLE MONITOR PASS" --echo "TOGGLES|ENABLES|toggle monitor|BENCH" -- \
  $(call sim_command,power_toggle_monitor,$(CLOCK_GATE_MODELS),tests,$(addprefix $(2)/,$(BENCH_FILES) $(RTL_FILES)) \
  tests/power_toggle_monitor.sv,+test=$(1))

power-toggles: $(BUILD)/$(POWER_REVISION)/src/design.json tests/power_toggle_monitor.sv
	@mkdir -p $(POWER_TOGGLE_DIR)
	$(call power_toggle_run,$(POWER_TOGGLE_TEST),$(BUILD)/$(POWER_REVISION)/src,$(POWER_TOGGLE_TEST))
	@grep -qx "BENCH PASS" $(POWER_TOGGLE_DIR)/$(POWER_TOGGLE_TEST).log \
	  || { echo "power-toggles: FAIL, the bench did not pass under the monitor"; exit 1; }
	@echo "power-toggles: PASS on $(POWER_REVISION), +test=$(POWER_TOGGLE_TEST)"

# Run the monitor on a copy whose slot valid register never sets, where it must fail
POWER_TOGGLE_DAMAGED := $(POWER_TOGGLE_DIR)/damaged-source

power-toggles-damaged: $(BUILD)/$(POWER_REVISION)/src/design.json tests/power_toggle_monitor.sv
	rm -rf $(POWER_TOGGLE_DAMAGED)
	mkdir -p $(POWER_TOGGLE_DAMAGED)
	cp -r $(BUILD)/$(POWER_REVISION)/src/rtl $(BUILD)/$(POWER_REVISION)/src/tb $(POWER_TOGGLE_DAMAGED)/
	sed -i 's/slot_valid_q <= cross_valid;/slot_valid_q <= 1'"'"'b0;/' $(POWER_TOGGLE_DAMAGED)/rtl/crossbar.sv
	@test "$$(diff $(BUILD)/$(POWER_REVISION)/src/rtl/crossbar.sv $(POWER_TOGGLE_DAMAGED)/rtl/crossbar.sv | grep -c '^>')" = 1 \
	  || { echo "power-toggles-damaged: FAIL, the damage does not apply to the crossbar"; exit 1; }
	@if $(call power_toggle_run,$(POWER_TOGGLE_TEST),$(POWER_TOGGLE_DAMAGED),damaged); then \
	  echo "power-toggles-damaged: FAIL, the monitor passed with no valid slot row"; exit 1; fi
	@grep -q "TOGGLE MONITOR FAIL" $(POWER_TOGGLE_DIR)/damaged.log \
	  || { echo "power-toggles-damaged: FAIL, the run stopped for another reason"; exit 1; }
	@echo "power-toggles-damaged: failed as expected on a crossbar whose slots are never valid"

# Power of A1 and B2 at the slow and fast corners, one sign-off power run at a time
# POWER_LOCK names a lock file that a machine shared with other sign-off runs may ask for.
POWER_CORNERS ?= SS FF
POWER_CORNER_REVISIONS ?= a1 b2
POWER_LOCK ?=

power-corners:
	@failed=0; \
	for revision in $(POWER_CORNER_REVISIONS); do \
	  for corner in $(POWER_CORNERS); do \
	    out=$(BUILD)/signoff-$$revision-power-$$(echo $$corner | tr A-Z a-z); \
	    echo "power-corners: $$revision at $$corner into $$out"; \
	    $(if $(POWER_LOCK),flock $(POWER_LOCK)) signoff run signoff/scheat_ilx_$${revision}_corner.toml -D corner=$$corner \
	      --only power --out $$out > $$out.log 2>&1 || failed=$$((failed + 1)); \
	    tail -1 $$out.log; \
	    python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	      print("power-corners:", sys.argv[2], sys.argv[3], "power_mw", round(figures["power_mw"], 3))' \
	      $$out/report.json $$revision $$corner || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "power-corners: $$failed failed"; \
	test $$failed -eq 0

# C stepping layout
# Revision C0 takes B2's function from its own source tree and is laid out afresh by revision A's stages, in
# revision A's die, pins and pin order. The stages write their databases to build/c0/layout, and the spare
# stage writes the routed layout with its spare pool to build/c0/pnr. A trial build in another folder, for
# example make c0 C0_BUILD=build/c0-trial, keeps stamps of its own, named after its folder.
C0_BUILD := $(BUILD)/c0
C0_TAG := $(notdir $(C0_BUILD))
C0_SYN := $(C0_BUILD)/syn
C0_NETLIST := $(C0_SYN)/scheat_ilx.v
C0_LAYOUT := $(C0_BUILD)/layout
C0_PNR := $(C0_BUILD)/pnr
C0_EQ := $(C0_BUILD)/eq
C0_POWER := $(C0_BUILD)/power
C0_BENCH := $(patsubst tb/%,$(C0_SRC)/tb/%,$(BENCH_FILES))
C0_BENCH_TOP := $(BENCH_TOP)
C0_ACTIVITY := $(C0_POWER)/workload.saif
c0_script = $(or $(wildcard flow/c0_$(1).tcl),flow/$(1).tcl)

$(C0_BENCH): $(C0_SRC)/design.json ;

include tools/c0.mk

$(addprefix $(C0_LAYOUT)/,final.odb final.def final.v final.spef scan_chains.txt): $(C0_LAYOUT)/finish.done
$(addprefix $(C0_PNR)/,final.odb final.def final.v final.spef scan_chains.txt spare_cells.txt): $(C0_PNR)/spares.done

# Find each lane's high-water compare in the routed netlist
# The generator of the threshold change proves which nets carry each lane's compare alone, and the spare
# stage centres that lane's compare group on their drivers.
$(eval $(call content_stamp,$(C0_TAG)_compare,$(C0_LAYOUT)/finish.done flow/metal_patch.py flow/eco_patch.py,))

$(C0_LAYOUT)/compare_cuts.tcl: $(STAMPS)/$(C0_TAG)_compare.sha
	@echo "layout: high-water compares of C0's routed netlist"
	python3 flow/metal_patch.py --netlist $(C0_LAYOUT)/final.v $(addprefix --lef ,$(CELL_LEF)) $(addprefix --lib ,$(CELL_LIBERTY)) \
	  --threshold 48 --out $@ > $(C0_LAYOUT)/compare_cuts.log 2>&1 || { cat $(C0_LAYOUT)/compare_cuts.log; exit 1; }
	@grep -h "cut nets" $(C0_LAYOUT)/compare_cuts.log

# Merge the routed layout with the cells' own layouts
$(eval $(call content_stamp,$(C0_TAG)_gds,$(C0_PNR)/spares.done flow/merge_gds.py,))

$(C0_PNR)/final.gds: $(STAMPS)/$(C0_TAG)_gds.sha
	@echo "layout: GDS of C0"
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(C0_PNR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' \
	  --top scheat_ilx --out $@ > $(C0_PNR)/merge_gds.log 2>&1 || { tail -20 $(C0_PNR)/merge_gds.log; exit 1; }

.PHONY: c0 c0-placed c0-early c0-picture c0-eco3-assign c0-power-estimate

# Build C0's design description with its layout
# The release run starts C0's sign-off and its own checks side by side, and a rule of the checks that made the
# description then would empty its folder while sign-off reads it.
c0: $(C0_SRC)/design.json $(C0_PNR)/final.gds $(C0_EQ)/placed.pass $(C0_EQ)/final.pass c0-clock-check

c0-placed: $(C0_LAYOUT)/placed.def $(C0_EQ)/placed.pass

c0-early: $(C0_LAYOUT)/placed.def
	signoff run signoff/scheat_ilx_c0.toml --early $(C0_LAYOUT)/placed.def --out $(BUILD)/signoff-c0-early

# Mark the spare cells
c0-picture: $(C0_PNR)/spares.done
	@mkdir -p $(C0_BUILD)/pictures
	$(KLAYOUT_PYTHON) flow/eco_picture.py --def $(C0_PNR)/final.def $(addprefix --lef ,$(CELL_LEF)) \
	  --cells $(C0_PNR)/spare_cells.txt --out $(C0_BUILD)/pictures/final.png

# Assign the threshold change of every threshold from 1 to 63 on C0's pool
c0-eco3-assign: $(C0_PNR)/spares.done
	$(MAKE) --no-print-directory eco3-assign B0_DIR=$(C0_PNR) ECO3_BUILD=$(BUILD)/c0-eco3

# Estimate power at placement, after the clock tree and on the routed layout
c0-power-estimate: $(addprefix $(C0_POWER)/,placed.rpt clock_tree.rpt routed.rpt)

# Run a repair's bench parts on the sources of revisions that carry its faults, where each must fail
# Each run must fail with the check of its fault, so a revision that passes one, or fails it for another reason,
# fails the target. A revision whose sources lack the repair's bench patch gets it on a copy.
# $(1) target, $(2) revisions, $(3) bench patch, $(4) revisions that carry it, $(5) runs, $(6) variable with the
# message of each run as shell case branches
define errata_check
$(1): $(foreach revision,$(2),$(call snapshot_sources,$(revision))) $(3)
	@failed=0; \
	for revision in $(2); do \
	  case $$$$revision in c0) origin=$(C0_SOURCE);; *) origin=$(BUILD)/$$$$revision/src;; esac; \
	  folder=$(BUILD)/tests-$(1)/$$$$revision; \
	  rm -rf $$$$folder; mkdir -p $$$$folder; cp -r $$$$origin/rtl $$$$origin/tb $$$$folder/; \
	  case " $(4) " in *" $$$$revision "*) ;; *) patch -s -p1 -d $$$$folder < $(3) \
	    || { echo "$(1): FAIL, the bench patch does not apply to $$$$revision"; exit 1; };; esac; \
	  for run in $(5); do \
	    case $$$$run in $$($(6)) esac; \
	    if python3 tests/run_sim.py --name "$(1) $$$$revision $$$$run" --log $$$$folder/$$$$run.log --pass-line "BENCH PASS" \
	      -- $(call sim_command,$(BENCH_TOP),$(CLOCK_GATE_MODELS),tests,$(addprefix $$$$folder/,$(BENCH_FILES) $(RTL_FILES)),+test=$$$$run) \
	      < /dev/null > /dev/null; then \
	      echo "$(1): $$$$run passes on $$$$revision"; failed=$$$$((failed + 1)); \
	    elif grep -q "ERROR.*$$$$message" $$$$folder/$$$$run.log && tail -1 $$$$folder/$$$$run.log | grep -q "BENCH FAIL"; then \
	      echo "$(1): $$$$run fails on $$$$revision with: $$$$(grep -m1 "ERROR.*$$$$message" $$$$folder/$$$$run.log | cut -c1-150)"; \
	    else \
	      echo "$(1): $$$$run fails on $$$$revision for another reason, see $$$$folder/$$$$run.log"; failed=$$$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$$$failed -eq 0 ]; then echo "$(1): PASS, every run fails with its fault on $(2)"; \
	else echo "$(1): FAIL, $$$$failed runs did not fail with their fault"; exit 1; fi

.PHONY: $(1)
endef

# Run ECO 5's bench parts on A1, B2 and C0
# The receiver, lane failure and gating runs must each fail with the check of its fault. make repair-errata
# REPAIR_ERRATA_ON=a2 must fail, because A2 passes them.
REPAIR_ERRATA_ON ?= a1 b2 c0
REPAIR_ERRATA_MESSAGES = receiver) message="after the damaged metaframes";; *) message="not one index read in lane order";;

$(eval $(call errata_check,repair-errata,$(REPAIR_ERRATA_ON),eco/eco5_bench.patch,$(REPAIR_REVISIONS),receiver lanefail gating,REPAIR_ERRATA_MESSAGES))

# Run ECO 6's bench part on A2, B3 and C1
# The run with the length commit across a sync word must fail with the check of the state word. make
# position-errata POSITION_ERRATA_ON=a3 must fail, because A3 passes it.
POSITION_ERRATA_ON ?= a2 b3 c1
POSITION_ERRATA_MESSAGES = *) message="state word across a length commit";;

$(eval $(call errata_check,position-errata,$(POSITION_ERRATA_ON),eco/eco6_bench.patch,$(POSITION_REVISIONS),commits,POSITION_ERRATA_MESSAGES))

# Repair revisions, laid out afresh
# ECO 5 is laid out anew in each stepping, in revision A's die, pins and pin order: A2 and B3 by revision A's
# stages from their patched sources, each in a make of its own whose build folder is the revision's, and C1 by
# C0's stages. ECO 6 is laid out anew in the same way: A3 and B4 by revision A's stages, C2 by C0's. The ECO and
# metal-only stages of the revisions before them stay as they are, and build those.
REPAIR_LAYOUT := final equivalence-placed equivalence-final
sync_pairs = SYNC_PAIRS=$(if $(filter $(1),$(SYNC_PAIR_REVISIONS)),together)

define repair_layout
$(1): $(BUILD)/$(1)/src/design.json
	@echo "layout: $(1) afresh by revision A's stages"
	@$$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) LAYOUT_RTL="$(call eco_rtl,$(1))" $(call sync_pairs,$(1)) $(REPAIR_LAYOUT)

$(1)-picture: $(BUILD)/$(1)/src/design.json
	@$$(MAKE) --no-print-directory BUILD=$(BUILD)/$(1) LAYOUT_RTL="$(call eco_rtl,$(1))" $(call sync_pairs,$(1)) picture
endef

$(foreach revision,a2 b3 a3 b4,$(eval $(call repair_layout,$(revision))))

define repair_layout_c
$(1): $(BUILD)/$(1)/src/design.json
	@echo "layout: $(1) afresh by C0's stages"
	@$$(MAKE) --no-print-directory C0_BUILD=$(BUILD)/$(1) C0_RTL="$(call eco_rtl,$(1))" $(call sync_pairs,$(1)) $(BUILD)/$(1)/pnr/final.gds \
	  $(BUILD)/$(1)/eq/placed.pass $(BUILD)/$(1)/eq/final.pass c0-clock-check

$(1)-picture: $(BUILD)/$(1)/src/design.json
	@$$(MAKE) --no-print-directory C0_BUILD=$(BUILD)/$(1) C0_RTL="$(call eco_rtl,$(1))" $(call sync_pairs,$(1)) c0-picture
endef

$(foreach revision,c1 c2,$(eval $(call repair_layout_c,$(revision))))

.PHONY: $(REPAIR_REVISIONS) $(POSITION_REVISIONS) $(addsuffix -picture,$(REPAIR_REVISIONS) $(POSITION_REVISIONS))

clean:
	rm -rf $(BUILD)/*

# Sign-off targets of each revision, made once every name that their own checks use is set
$(foreach revision,$(SIGNOFF_REVISIONS) $(HANDED_REVISIONS) $(RELEASED_REVISIONS),$(eval $(call signoff_revision,$(revision))))
