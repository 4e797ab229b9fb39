# ============================================================================
# views.mk: final database, GDS, hand-off views and sign-off
# ============================================================================

.PHONY: final gds views signoff check-final check-slvt check-outline \
        check-pass-through check-taps check-route check-scan check-xstate check-latency \
        report-clock-tree

PYTHON_EXE  ?= python3

# Sign-off configuration of the build: 1.0, 1.1 with ECO=1, 2.0 with
# LANES8=1, 3.0 with GRADE1500=1, 3.1 with LOW_POWER=1, or 3.2 with SPARES=1.
SIGNOFF_NAME   := $(if $(filter 1,$(ECO)),$(DESIGN_TOP)_eco,$(if $(filter 1,$(LANES8)),$(DESIGN_TOP)_lanes8,$(if $(filter 1,$(GRADE1500)),$(DESIGN_TOP)_grade1500,$(if $(filter 1,$(LOW_POWER)),$(DESIGN_TOP)_low_power,$(if $(filter 1,$(SPARES)),$(DESIGN_TOP)_spares,$(if $(filter 1,$(RESETS)),$(DESIGN_TOP)_resets,$(DESIGN_TOP)))))))
export SIGNOFF_NAME
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
OWN_LOGS       := build/signoff/$(SIGNOFF_NAME)_own
VIEWS_DIR   := $(BUILD)/views
export VIEWS_DIR
export LIB_TYPICAL := $(subst _SS_,_TT_,$(LIB_SLOW))

final: $(BUILD)/6_final.def $(BUILD)/reports/6_final_check.txt
gds:   $(BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
FINAL_INPUTS = $(BUILD)/5_route.odb $(FLOW_COMMON) flow/final.tcl $(wildcard $(FLOW_HOOKS)/final_*.tcl)

$(BUILD)/6_final.sum: $(BUILD)/5_route.odb FORCE
	$(call checksum,$(FINAL_INPUTS),$(PNR_SETTINGS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/6_final.sum
	$(RUN) $(call pnr_stage,flow/final.tcl) > $(BUILD)/logs/6_final.log 2>&1 || (tail -20 $(BUILD)/logs/6_final.log; exit 1)
	@cat $(BUILD)/reports/6_final_summary.txt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform's layer map, with the kit's cell layouts; the SRAM has none
# and stays an empty cell.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	$(RUN) $(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN_TOP) --tech $(GDS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' \
	  --out $@.part > $(BUILD)/logs/6_gds.log 2>&1 || (tail -5 $(BUILD)/logs/6_gds.log; exit 1)
	@mv $@.part $@
	@tail -1 $(BUILD)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner and each mode is written in a session of its own.
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .v _func.sdc _shift.sdc \
                $(foreach tag,ss tt ff,_$(tag).lib _$(tag).spef))
VIEW_INPUTS = $(BUILD)/6_final.odb flow/views.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PORTS_SDC) \
              $(if $(filter 1,$(ECO)),$(FLOW_HOOKS)/views_model.tcl)

# The models of 1.1 are written with the model hook, and read back with
# 2 ps of pessimism allowed instead of 20 (integration notes, section 10).
ifeq ($(ECO),1)
export VIEW_HOOK      := views_model.tcl
export CHECK_PESSIMISM := 2.0
endif

views: $(VIEW_FILES)

corner_ss := slow
corner_tt := typical
corner_ff := fast

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEW_INPUTS)
	VIEW_CORNER=$(corner_$*) $(RUN) $(PNR_CMD) flow/views.tcl \
	  > $(BUILD)/logs/7_views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: $(VIEW_INPUTS)
	VIEW_MODE=func $(RUN) $(PNR_CMD) flow/views.tcl \
	  > $(BUILD)/logs/7_views_func.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_func.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: $(VIEW_INPUTS)
	VIEW_MODE=shift $(RUN) $(PNR_CMD) flow/views.tcl \
	  > $(BUILD)/logs/7_views_shift.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_shift.log; exit 1)

# ----------------------------------------------------------------------------
# Target checks
# ----------------------------------------------------------------------------
# Targets that sign-off does not measure, each judged on the layout by a
# script of its own. A report keeps the script's lines without the reader's.
# $(1): script, $(2): DEF, $(3): report
define target_check
	CHECK_DEF=$(2) CHECK_NETLIST=$(BUILD)/1_synth.v $(RUN) $(VIEW_CMD) scripts/$(1).tcl > $(3).log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|licen[sc]e" $(3).log > $(3); rm $(3).log; \
	  cat $(3); exit $$status
endef

CHECK_SOURCES := scripts/check_common.tcl flow/config.tcl

check-final: $(BUILD)/reports/6_final_check.txt
	@tail -3 $<

check-slvt: $(BUILD)/6_final.def $(CHECK_SOURCES)
	@$(call target_check,check_slvt,$<,$(BUILD)/reports/6_final_slvt.txt)

# Utilization is reported at the floorplan and on the final layout.
check-outline: $(BUILD)/2_floorplan.def $(BUILD)/6_final.def $(CHECK_SOURCES)
	@$(call target_check,check_outline,$(BUILD)/2_floorplan.def,$(BUILD)/reports/2_floorplan_outline.txt)
	@$(call target_check,check_outline,$(BUILD)/6_final.def,$(BUILD)/reports/6_final_outline.txt)

check-pass-through: $(BUILD)/6_final.def $(CHECK_SOURCES)
	@$(call target_check,check_pass_through,$<,$(BUILD)/reports/6_final_pass_through.txt)

check-taps: $(BUILD)/6_final.def $(CHECK_SOURCES)
	@$(call target_check,check_taps,$<,$(BUILD)/reports/6_final_taps.txt)

# The continuous integration's gate on the routed layout.
check-route: $(BUILD)/5_route.def $(CHECK_SOURCES)
	@$(call target_check,check_route,$<,$(BUILD)/reports/5_route_route.txt)

# Clock trees of the routed layout, or of another DEF given as CLOCK_TREE_DEF
# (4_cts.def). The DEF is read as it stands and never rebuilt.
CLOCK_TREE_DEF ?= $(BUILD)/6_final.def

report-clock-tree: scripts/report_clock_tree.tcl $(CHECK_SOURCES)
	@$(call target_check,report_clock_tree,$(CLOCK_TREE_DEF),$(BUILD)/reports/$(basename $(notdir $(CLOCK_TREE_DEF)))_clock_tree.txt)

# Workload power of the routed layout at SS, TT and FF, one corner a session,
# with the sign-off's activity. POWER_OUT takes the reports.
POWER_OUT      ?= $(BUILD)/reports
POWER_ACTIVITY ?= build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl

.PHONY: report-power
report-power: scripts/report_power_corners.tcl $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(POWER_OUT)
	@for corner in slow typical fast; do \
	  POWER_CORNER=$$corner POWER_DB=$(BUILD)/6_final.odb POWER_SPEF=$(BUILD)/6_final.spef \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) $(RUN) $(PNR_CMD) scripts/report_power_corners.tcl \
	    > $(POWER_OUT)/6_final_power_$$corner.log 2>&1; status=$$?; \
	  grep "^FIGURE\|^FAIL\|^POWER" $(POWER_OUT)/6_final_power_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^POWER PASS" $(POWER_OUT)/6_final_power_$$corner.log || exit 1; \
	done

# The reset pins' paths to the ports that they gate at SS, TT and FF, one
# corner a session, with the synchronizers' clear arcs timed: the shortest
# pulse of each pin after which those ports stay low (reports/reset_pulse_*).
.PHONY: report-reset-pulse
report-reset-pulse: scripts/report_reset_pulse.tcl $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(BUILD)/logs
	@for corner in slow typical fast; do \
	  RESET_CORNER=$$corner RESET_SPEF=$(BUILD)/6_final.spef $(RUN) $(PNR_CMD) scripts/report_reset_pulse.tcl \
	    > $(BUILD)/logs/reset_pulse_$$corner.log 2>&1; status=$$?; \
	  grep "^FAIL" $(BUILD)/logs/reset_pulse_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^reset_pulse: wrote" $(BUILD)/logs/reset_pulse_$$corner.log || exit 1; \
	  cat $(BUILD)/reports/reset_pulse_$$corner.txt; \
	done

# The hand-off set read back as the integrator reads it: the LEF against the
# die and the pin order file, each Liberty with the LEF, and the SS and FF
# models against the netlist and SPEF. The views are read as they stand and
# never rebuilt, and CHECK_VIEWS_OUT takes the logs and slack tables.
CHECK_VIEWS_OUT ?= $(BUILD)/reports/views

.PHONY: check-views
check-views: scripts/check_views.sh scripts/check_views.tcl $(CHECK_SOURCES) flow/epc_engine.pins
	CHECK_VIEWS=$(VIEWS_DIR) CHECK_DEF=$(BUILD)/6_final.def CHECK_OUT=$(CHECK_VIEWS_OUT) \
	  VIEW_CMD="$(RUN) $(VIEW_CMD) -threads $(THREADS)" scripts/check_views.sh

# Simulations of the RTL and of the routed netlist.
SIM_CHECKS = CHECK_DIR=build/signoff/$(SIGNOFF_NAME)_checks SIM_CPUS=$(CPUS) DESIGN_JSON=$(DESIGN_JSON) \
             SPARE_LIST=$(SPARE_LIST)

check-scan: $(BUILD)/5_route.v
	$(SIM_CHECKS) scripts/check_scan.sh $< $(BUILD)/reports/scan_chains.txt

check-xstate:
	$(SIM_CHECKS) scripts/check_xstate.sh

check-latency:
	$(SIM_CHECKS) scripts/check_latency.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run, then every check of the project's own. A failing
# own check that signoff/pending_own lists under its target name counts as
# open; signoff/pending is the sign-off's own list, for its checks alone.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS    := check-final check-slvt check-outline check-pass-through check-taps \
                 check-route equivalence check-scan check-xstate check-latency check-views

.PHONY: signoff-build
signoff: signoff-build
	@echo "=== release 1.1, the change on the routed database of 1.0"
	@$(MAKE) --no-print-directory ECO=1 signoff-build
	@echo "=== release 2.0, the eight-lane engine"
	@$(MAKE) --no-print-directory LANES8=1 signoff-build
	@echo "=== release 3.0, the eight-lane engine at 1.5 GHz"
	@$(MAKE) --no-print-directory GRADE1500=1 signoff-build
	@echo "=== release 3.1, the 1.5 GHz engine with its power recovered"
	@$(MAKE) --no-print-directory LOW_POWER=1 signoff-build
	@echo "=== release 3.2, 3.1 with spare cells for metal-only changes"
	@$(MAKE) --no-print-directory SPARES=1 signoff-build
	@echo "=== release 3.3, the reset and status mends on 3.2's spare cells"
	@$(MAKE) --no-print-directory RESETS=1 signoff-build
	@echo "=== the CI steps that only make signoff runs"
	@CI_SET=signoff scripts/ci.sh

# One build's sign-off: 1.0 by default, 1.1 with ECO=1, 2.0 with LANES8=1, 3.0
# with GRADE1500=1, 3.1 with LOW_POWER=1, 3.2 with SPARES=1, 3.3 with
# RESETS=1. Its prerequisites are every file that the configuration names:
# the synthesized netlist (files.synth) besides the final database, GDS and
# views, and, where a release's sources are patched copies, those copies
# (resets/resets.mk). The logs of the own checks go to
# build/signoff/NAME_own.
signoff-build: $(BUILD)/1_synth.v $(BUILD)/6_final.gds views
	@mkdir -p $(OWN_LOGS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -qs "^$(SIGNOFF_NAME):$$check\b" signoff/pending_own; then \
	    echo "OPEN  $$check  ($(OWN_LOGS)/$$check.log)"; \
	  else \
	    echo "FAIL  $$check  ($(OWN_LOGS)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
