# Scheat-ILX hand-off views
#
# Timing views, abstract and reports: laypnr. Parasitics: openroad. Read-back: openroad and laypnr.

TIMER ?= openroad

# Views of every revision
# make views builds those of A3, B4 and C2, the state position repair's revisions. The released revisions keep
# their own targets: ECO 2's views are those of B0, the B stepping with its spares, B1's join as eco3, and C0's are
# made with C0's rules.
HANDOFF_RELEASE := a3 b4 c2
HANDOFF_REVISIONS := A eco1 eco2 eco3 a1 b2 a2 b3 c1 $(HANDOFF_RELEASE)
handoff_layout_A = $(PNR_DIR)
handoff_layout_eco1 = $(BUILD)/eco1/pnr
handoff_layout_eco2 = $(BUILD)/b0/pnr
handoff_layout_eco3 = $(BUILD)/eco3/pnr
handoff_layout_a1 = $(BUILD)/a1/pnr
handoff_layout_b2 = $(BUILD)/b2/pnr
handoff_layout_a2 = $(BUILD)/a2/pnr
handoff_layout_b3 = $(BUILD)/b3/pnr
handoff_layout_c1 = $(BUILD)/c1/pnr
handoff_layout_a3 = $(BUILD)/a3/pnr
handoff_layout_b4 = $(BUILD)/b4/pnr
handoff_layout_c2 = $(BUILD)/c2/pnr
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SESSION := flow/setup.tcl tools/hooks.tcl flow/stage_common.tcl
handoff_layout = $(handoff_layout_$(1))
handoff_dir = $(BUILD)/views/$(1)
handoff_env = BUILD_DIR=$(abspath $(call handoff_layout,$(1))) VIEWS_DIR=$(abspath $(call handoff_dir,$(1))) \
  SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: views $(addprefix views-,$(HANDOFF_REVISIONS)) $(addprefix check-views-,$(HANDOFF_REVISIONS)) check-views-damaged \
  check-views-shifted check-views-fast-slow check-views-run

# Take revision A's routed files from its finishing stage
# The ECO revisions get theirs from the ECO rules.
$(addprefix $(PNR_DIR)/final,.odb .def .v): $(PNR_DIR)/finish.done

# Stamp what each revision's views are made from
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call content_stamp,parasitics_$(revision),\
  $(call handoff_layout,$(revision))/final.def flow/view_parasitics.tcl,)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call content_stamp,views_$(revision),\
  $(call handoff_layout,$(revision))/final.odb $(call handoff_dir,$(revision))/scheat_ilx_slow.spef \
  $(HANDOFF_SESSION) flow/views.tcl $(SDC_FUNC),)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call content_stamp,reports_$(revision),\
  $(call handoff_layout,$(revision))/final.odb $(call handoff_dir,$(revision))/scheat_ilx_slow.spef \
  $(HANDOFF_SESSION) flow/view_reports.tcl $(SDC_FUNC) $(SDC_SHIFT),)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call content_stamp,copies_$(revision),\
  $(call handoff_layout,$(revision))/final.gds $(call handoff_layout,$(revision))/final.v $(SDC_FUNC) $(SDC_SHIFT),)))

# Extract the parasitics in the open timer, as sign-off does
# The layout tool's own extraction gave port paths up to 26 ps apart from
# sign-off's. The kit has one set of RC rules, so the three corners' files
# are links to one extraction.
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/scheat_ilx_$(corner).spef) &: $(STAMPS)/parasitics_$(1).sha
	@echo "views $(1): parasitics"
	@mkdir -p $(call handoff_dir,$(1))/logs
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $(call handoff_layout,$(1)))/final.def \
	  SPEF_FILE=$(abspath $(call handoff_dir,$(1)))/scheat_ilx_slow.spef \
	  $(TIMER) -no_splash -no_init -threads $(THREADS) -exit flow/view_parasitics.tcl \
	  > $(call handoff_dir,$(1))/logs/parasitics.log 2>&1 || { tail -20 $(call handoff_dir,$(1))/logs/parasitics.log; exit 1; }
	@grep -h '^parasitics:' $(call handoff_dir,$(1))/logs/parasitics.log
	ln -f $(call handoff_dir,$(1))/scheat_ilx_slow.spef $(call handoff_dir,$(1))/scheat_ilx_typical.spef
	ln -f $(call handoff_dir,$(1))/scheat_ilx_slow.spef $(call handoff_dir,$(1))/scheat_ilx_fast.spef
endef

# Write one corner's timing view and flat port times, and the abstract with the typical one
# Each corner has a session of its own, so that no view takes another corner's delays.
define handoff_corner
$(call handoff_dir,$(1))/scheat_ilx_$(2).lib $(call handoff_dir,$(1))/reports/port_arcs_$(2).txt \
  $(call handoff_dir,$(1))/reports/min_period_$(2).txt \
  $(if $(filter typical,$(2)),$(call handoff_dir,$(1))/scheat_ilx.lef) &: $(STAMPS)/views_$(1).sha
	@echo "views $(1): $(2) corner"
	@mkdir -p $(call handoff_dir,$(1))/logs
	$(call handoff_env,$(1)) VIEW_CORNER=$(2) $(LAYOUT) -exit -no_init -threads $(THREADS) flow/views.tcl \
	  > $(call handoff_dir,$(1))/logs/views_$(2).log 2>&1 || { tail -20 $(call handoff_dir,$(1))/logs/views_$(2).log; exit 1; }
	@grep -h '^views:' $(call handoff_dir,$(1))/logs/views_$(2).log
endef

# Report the worst paths, the port timing and the port registers' clock latency of one mode and corner
define handoff_report
$(call handoff_dir,$(1))/reports/timing_$(2)_$(3).rpt: $(STAMPS)/reports_$(1).sha $(call handoff_dir,$(1))/scheat_ilx_$(3).spef
	@echo "views $(1): $(2) mode timing at the $(3) corner"
	@mkdir -p $(call handoff_dir,$(1))/logs
	$(call handoff_env,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(LAYOUT) -exit -no_init -threads $(THREADS) flow/view_reports.tcl \
	  > $(call handoff_dir,$(1))/logs/reports_$(2)_$(3).log 2>&1 || { tail -20 $(call handoff_dir,$(1))/logs/reports_$(2)_$(3).log; exit 1; }
	@grep -h '^reports:' $(call handoff_dir,$(1))/logs/reports_$(2)_$(3).log
endef

# Run the read-back check in the timer and in the layout tool
# Arguments: views folder, routed DEF, log folder. A crash or a missing
# summary line fails like a mismatch.
define check_views
@mkdir -p $(3)
@failed=0; \
for tool in $(TIMER) $(LAYOUT); do \
  echo "check-views: $$tool reads $(1) against $(2)"; \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(1)) LAYOUT_DEF=$(abspath $(2)) CHECK_DIR=$(abspath $(3))/$$tool \
    $$tool -exit -no_init flow/check_views.tcl > $(3)/$$tool.log 2>&1; \
  status=$$?; \
  grep -h '^check_views:' $(3)/$$tool.log; \
  if [ $$status -ne 0 ] || ! grep -q '^check_views: [0-9]* passed, 0 failed$$' $(3)/$$tool.log; then \
    echo "check-views: $$tool FAILED (exit $$status), see $(3)/$$tool.log"; failed=$$((failed + 1)); \
  fi; \
done; \
test $$failed -eq 0
endef

# Views of one revision
define handoff_revision
HANDOFF_$(1) := $(addprefix $(call handoff_dir,$(1))/scheat_ilx,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/reports/timing_$(mode)_$(corner).rpt))

$(eval $(call handoff_parasitics,$(1)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_report,$(1),$(mode),$(corner)))))

$(call handoff_dir,$(1))/scheat_ilx.gds $(call handoff_dir,$(1))/scheat_ilx.v: $(STAMPS)/copies_$(1).sha
	@mkdir -p $$(@D)
	cp $(call handoff_layout,$(1))/final$$(suffix $$@) $$@

$(call handoff_dir,$(1))/scheat_ilx_func.sdc $(call handoff_dir,$(1))/scheat_ilx_shift.sdc: $(STAMPS)/copies_$(1).sha
	@mkdir -p $$(@D)
	cp $$(patsubst $(call handoff_dir,$(1))/%,constraints/%,$$@) $$@

views-$(1): $$(HANDOFF_$(1))

check-views-$(1): $(addprefix $(call handoff_dir,$(1))/scheat_ilx,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/reports/port_arcs_$(corner).txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/reports/min_period_$(corner).txt) $(call handoff_layout,$(1))/final.def
	$$(call check_views,$(call handoff_dir,$(1)),$(call handoff_layout,$(1))/final.def,$(call handoff_dir,$(1))/check)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

views: $(addprefix views-,$(HANDOFF_RELEASE))

# Run the read-back check on a small block whose abstract lost a pin and a row of height
# The check must fail there, and so does this target.
check-views-damaged:
	$(call check_views,tests/cases/views_pin_removed,tests/cases/views_pin_removed/scheat_ilx.def,$(BUILD)/views/damaged)

# Run the read-back check on a small block whose flat times lie 3 ps off one arc of its slow view
# Everything else agrees, so the arc comparison alone must fail, and so does this target.
check-views-shifted:
	$(call check_views,tests/cases/views_arc_shifted,tests/cases/views_arc_shifted/scheat_ilx.def,$(BUILD)/views/shifted)

# Run the read-back check on a small block whose fast view carries the slow clock-to-output
# A fast view written in a session with the slow corner loaded as well looks like this. Everything else
# agrees, so both tools must fail on the order of the corners alone, and this target passes only then.
FAST_SLOW_CASE := tests/cases/views_fast_slow
FAST_SLOW_LOGS := $(BUILD)/views/fast-slow

check-views-run:
	$(call check_views,$(CHECK_VIEWS_DIR),$(CHECK_VIEWS_DEF),$(CHECK_VIEWS_LOGS))

check-views-fast-slow:
	@if $(MAKE) --no-print-directory check-views-run CHECK_VIEWS_DIR=$(FAST_SLOW_CASE) \
	  CHECK_VIEWS_DEF=$(FAST_SLOW_CASE)/scheat_ilx.def CHECK_VIEWS_LOGS=$(FAST_SLOW_LOGS); then \
	  echo "check-views-fast-slow: FAIL, the read-back passed a fast view with the slow delays"; exit 1; \
	fi
	@for tool in $(TIMER) $(LAYOUT); do \
	  log=$(FAST_SLOW_LOGS)/$$tool.log; \
	  grep -q '^check_views: [0-9]* passed, 2 failed$$' $$log \
	    && test "$$(grep '^check_views: FAIL' $$log | grep -vc 'FAIL  clock to .*, fast ')" = 0 \
	    || { echo "check-views-fast-slow: FAIL, $$tool did not fail on the corner order alone, see $$log"; exit 1; }; \
	done
	@echo "check-views-fast-slow: failed as expected in both tools, on the order of the corners alone"
