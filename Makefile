# ============================================================================
# Makefile: epc_engine implementation flow
# ============================================================================

DESIGN_TOP := epc_engine

# ECO=1 builds release 1.1, the change on the routed database of 1.0, in a
# folder of its own (eco/eco.mk); LANES8=1 builds release 2.0, the
# eight-lane engine in its own outline (lanes8/lanes8.mk); GRADE1500=1 builds
# release 3.0, the eight-lane engine at 1.5 GHz (grade1500/grade1500.mk);
# LOW_POWER=1 builds release 3.1, 3.0 with its power recovered
# (low_power/low_power.mk); SPARES=1 builds release 3.2, 3.1's routed layout
# with spare cells added (spares/spares.mk); RESETS=1 builds release 3.3,
# the reset and status mends made from 3.2's spare cells (resets/resets.mk).
ECO ?=
LANES8 ?=
GRADE1500 ?=
LOW_POWER ?=
SPARES ?=
RESETS ?=
ifeq ($(ECO),1)
BUILD      := build/epc_engine_eco
DESIGN_JSON := eco/design.json
else ifeq ($(LANES8),1)
BUILD      := build/epc_engine_lanes8
DESIGN_JSON := lanes8/design.json
else ifeq ($(GRADE1500),1)
BUILD      := build/epc_engine_grade1500
DESIGN_JSON := grade1500/design.json
else ifeq ($(LOW_POWER),1)
BUILD      := build/epc_engine_low_power
DESIGN_JSON := low_power/design.json
else ifeq ($(SPARES),1)
BUILD      := build/epc_engine_spares
DESIGN_JSON := spares/design.json
else ifeq ($(RESETS),1)
BUILD      := build/epc_engine_resets
DESIGN_JSON := resets/design.json
else
BUILD      := build/epc_engine
endif
SCRATCH    := build/flow
THREADS    ?= 8

# The run takes the machine's last THREADS cores, or all of them on a smaller
# machine. The thread count stays fixed, so results repeat on any core set.
CPUS       ?= $(shell cores=$$(nproc); if [ $$cores -gt $(THREADS) ]; then echo $$((cores - $(THREADS)))-$$((cores - 1)); else echo 0-$$((cores - 1)); fi)

# Number of sampling lanes, given to the top as its LANES parameter. A trial
# at another value should take a BUILD of its own.
LANES      ?= 10

export DESIGN_TOP THREADS LANES
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports

include tools/tools.mk
export FLOW_HOOKS

# A layout stage: $(call pnr_stage,SCRIPT). Release 2.0 runs the same
# scripts with its own settings (lanes8/lanes8.mk).
pnr_stage = $(PNR_CMD) $(1)

# Pictures and checks read DEF in OpenROAD itself.
VIEW_CMD := openroad -no_init -exit
export QT_QPA_PLATFORM := offscreen

RUN := taskset -c $(CPUS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
DESIGN_JSON ?= design.json
DESIGN_KEY   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL_FILES   := $(if $(wildcard $(DESIGN_JSON)),$(call DESIGN_KEY,files))
RTL_INCLUDE := $(if $(wildcard $(DESIGN_JSON)),$(call DESIGN_KEY,inc))
# Releases 3.0 to 3.3 have their own functional constraints, with clk_core
# at 666 ps; 3.3 adds two exceptions to those of 3.0.
FUNC_SDC    := constraints/$(if $(filter 1,$(RESETS)),epc_engine_resets_func.sdc,$(if $(filter 1,$(GRADE1500) $(LOW_POWER) $(SPARES)),epc_engine_grade1500_func.sdc,epc_engine_func.sdc))
SHIFT_SDC   := constraints/epc_engine_shift.sdc
PORTS_SDC   := constraints/epc_engine_ports.sdc
export RTL_FILES RTL_INCLUDE FUNC_SDC SHIFT_SDC

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LVT first: the first library gives the time unit, and LVT is the main flavour.
VT_FLAVOURS := LVT SLVT RVT
LIB_GROUPS  := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
               OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
               SIMPLE_%_SS_nldm_211120.lib.gz
export LIB_SLOW := $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
export LIB_FAST := $(subst _SS_,_FF_,$(LIB_SLOW))
export LIB_MACROS := $(LIB_DIR)/fakeram_256x64.lib

export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7*
export CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
export SYNTH_EFFORT    ?= medium
# Constraints for synthesis alone, where a release gives them (grade1500.mk).
export SYNTH_EXTRA_SDC ?=

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: its files and
# the settings below. Each stage keeps a checksum list, which is rewritten
# only when it differs, so an unchanged stage is skipped whatever the dates.
KIT_SETTINGS     = $(LIB_SLOW) $(LIB_FAST) $(LIB_MACROS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(DONT_USE)
SYNTH_SETTINGS   = $(SYNTH_CMD) $(KIT_SETTINGS) $(CLOCK_GATE_CELL) $(SYNTH_EFFORT) $(DESIGN_TOP) LANES=$(LANES)
PNR_SETTINGS     = $(PNR_CMD) $(KIT_SETTINGS) $(DESIGN_TOP)
FLOW_COMMON     := flow/config.tcl flow/setup.tcl $(FUNC_SDC) $(PORTS_SDC)
SYNTH_INPUTS     = $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(PORTS_SDC) $(SYNTH_EXTRA_SDC)
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl \
                   flow/epc_engine.pins flow/pdn.tcl flow/scan.tcl $(wildcard $(FLOW_HOOKS)/floorplan_*.tcl)
PLACE_INPUTS     = $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/slices.tcl \
                   flow/scan.tcl $(RTL_FILES) $(wildcard $(FLOW_HOOKS)/place_*.tcl)
CTS_INPUTS       = $(BUILD)/3_place.odb $(FLOW_COMMON) flow/cts.tcl $(wildcard $(FLOW_HOOKS)/cts_*.tcl)
ROUTE_INPUTS     = $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/route.tcl $(wildcard $(FLOW_HOOKS)/route_*.tcl)
ECO_INPUTS       = $(BUILD)/5_1_route.odb $(FLOW_COMMON) flow/eco.tcl $(wildcard $(FLOW_HOOKS)/eco_*.tcl)

define checksum
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo '$(2)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan place cts route early check-floorplan bad-inputs picture bumps clean FORCE

all: place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.def
place:     $(BUILD)/3_place.def $(BUILD)/reports/3_place_check.txt
cts:       $(BUILD)/4_cts.def
route:     $(BUILD)/5_route.def $(BUILD)/reports/5_route_check.txt

# Release 3.2 makes no stage of its own up to the routed database, which its
# insertion stage writes from 3.1's final one (spares/spares.mk). Release 3.3
# synthesizes its sources, and its routed database is 3.2's final one with
# the edits (resets/resets.mk).
ifneq ($(SPARES),1)
$(BUILD)/1_synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	SYNTH_NETLIST=$@ SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(BUILD)/reports/synth \
	  $(RUN) $(SYNTH_CMD) > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	@grep -h "^cells\|^logic\|^registers\|^area" $(BUILD)/reports/synth/counts.rpt
endif

ifeq ($(filter 1,$(SPARES) $(RESETS)),)
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/2_floorplan.sum
	SYNTH_NETLIST=$(BUILD)/1_synth.v $(RUN) $(call pnr_stage,flow/floorplan.tcl) \
	  > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

$(BUILD)/3_place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call checksum,$(PLACE_INPUTS),$(PNR_SETTINGS))

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_place.sum
	$(RUN) $(call pnr_stage,flow/place.tcl) > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; exit 1)
	@cat $(BUILD)/reports/3_place_summary.txt

$(BUILD)/4_cts.sum: $(BUILD)/3_place.odb FORCE
	$(call checksum,$(CTS_INPUTS),$(PNR_SETTINGS))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/4_cts.sum
	$(RUN) $(call pnr_stage,flow/cts.tcl) > $(BUILD)/logs/4_cts.log 2>&1 || (tail -20 $(BUILD)/logs/4_cts.log; exit 1)
	@cat $(BUILD)/reports/4_cts_summary.txt

$(BUILD)/5_1_route.sum: $(BUILD)/4_cts.odb FORCE
	$(call checksum,$(ROUTE_INPUTS),$(PNR_SETTINGS))

$(BUILD)/5_1_route.odb $(BUILD)/5_1_route.def &: $(BUILD)/5_1_route.sum
	$(RUN) $(call pnr_stage,flow/route.tcl) > $(BUILD)/logs/5_1_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_1_route.log; exit 1)
	@cat $(BUILD)/reports/5_1_route_summary.txt

# The repair on the routed database is a stage of its own, so that it can
# be run again without routing anew. Release 1.1 makes this stage from the
# final database of 1.0 instead (eco/eco.mk).
ifneq ($(ECO),1)
$(BUILD)/5_route.sum: $(BUILD)/5_1_route.odb FORCE
	$(call checksum,$(ECO_INPUTS),$(PNR_SETTINGS))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.v &: $(BUILD)/5_route.sum
	$(RUN) $(call pnr_stage,flow/eco.tcl) > $(BUILD)/logs/5_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
	@cat $(BUILD)/reports/5_route_summary.txt
endif
endif # SPARES, RESETS

$(BUILD)/reports/%_check.txt: $(BUILD)/%.def scripts/check_floorplan.tcl flow/config.tcl \
                              flow/epc_engine.pins $(BUMPS_CONFIG)
	CHECK_DEF=$< CHECK_NETLIST=$(BUILD)/1_synth.v BUMPS_CONFIG=$(BUMPS_CONFIG) SPARE_LIST=$(SPARE_LIST) \
	  $(RUN) $(VIEW_CMD) scripts/check_floorplan.tcl \
	  > $@.log 2>&1 || (grep -v "^\[INFO" $@.log; exit 1)
	@mv $@.log $@

check-floorplan: $(BUILD)/reports/3_place_check.txt
	@tail -3 $<

# Release 3.2 names its spare list here (spares/spares.mk).
SPARE_LIST ?=

# Each own check on an input that it must reject.
bad-inputs: $(BUILD)/3_place.def $(BUILD)/5_route.v
	CHECK_DIR=build/checks SIM_CPUS=$(CPUS) tests/cases/bad_inputs.sh $(BUILD)/5_route.v $(BUILD)/reports/scan_chains.txt

# Setup endpoints of clk_core under PATH_MARGIN ps on a stage database,
# grouped by start and end register (reports/PATH_STAGE_groups.txt).
PATH_STAGE  ?= 3_place
PATH_MARGIN ?= 15
.PHONY: report-path-groups
report-path-groups: $(BUILD)/$(PATH_STAGE).odb scripts/report_path_groups.tcl
	PATH_STAGE=$(PATH_STAGE) PATH_MARGIN=$(PATH_MARGIN) $(RUN) $(call pnr_stage,scripts/report_path_groups.tcl) \
	  > $(BUILD)/logs/path_groups_$(PATH_STAGE).log 2>&1 || (tail -20 $(BUILD)/logs/path_groups_$(PATH_STAGE).log; exit 1)
	@head -40 $(BUILD)/reports/$(PATH_STAGE)_groups.txt

early: $(BUILD)/3_place.def
	$(RUN) signoff run signoff/epc_engine.toml --early $<

picture: doc/epc_engine_routed.png

# The picture is drawn large, so that single cells show, and then reduced.
doc/epc_engine_routed.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE=$(BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1 || (tail -5 $(BUILD)/logs/picture.log; exit 1)
	magick $(BUILD)/reports/6_final_full.png -resize 640x -colors 64 -strip $@

# The feed points of sign-off's [power] table, taken anew from the bump map
# of the last floorplan: those of 1.0's outline, of 2.0's with LANES8=1 or of
# 3.0's with GRADE1500=1.
BUMPS_CONFIG ?= signoff/epc_engine.bumps.toml

bumps: $(BUILD)/2_floorplan.def
	sed -i '/^sources\.VDD/,$$d' $(BUMPS_CONFIG)
	cat $(BUILD)/bump_sources.toml >> $(BUMPS_CONFIG)

clean:
	rm -rf $(BUILD) $(SCRATCH)

FORCE:

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh

include flow/views.mk
include eco/eco.mk
include lanes8/lanes8.mk
include grade1500/grade1500.mk
include low_power/low_power.mk
include spares/spares.mk
include resets/resets.mk
