# ============================================================================
# low_power.mk: release 3.1, the 1.5 GHz engine with its power recovered
# ============================================================================

# The sources are a copy of 3.0's (the frozen RTL and bench with the 1.1,
# 2.0 and 3.0 patches) with 3.1's own RTL patches over them, redone whenever
# a patch or a frozen source changes. 3.0's copy is left alone.
LOW_POWER_BUILD   := build/epc_engine_low_power
LOW_POWER_SRC     := $(LOW_POWER_BUILD)/src
LOW_POWER_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard low_power/rtl/*.patch))
LOW_POWER_GATE_BITS ?= 128

.PHONY: low-power-sources low-power

$(LOW_POWER_SRC)/applied.sum: FORCE
	$(call checksum,$(LOW_POWER_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*),$(LOW_POWER_PATCHES))

$(LOW_POWER_SRC)/applied: $(LOW_POWER_SRC)/applied.sum
	rm -rf $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb
	cp -r rtl tb $(LOW_POWER_SRC)/
	for patch in $(LOW_POWER_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LOW_POWER_SRC) < $$patch || exit 1; \
	done
	@touch $@

low-power-sources: $(LOW_POWER_SRC)/applied

# Everything of 3.1: 'make low-power' builds its database through the final
# stage, its GDS and its views.
low-power:
	$(MAKE) LOW_POWER=1 final gds views

ifeq ($(LOW_POWER),1)

# Lanes, synthesis-only constraints and models as for 3.0 (grade1500.mk).
LANES := 8
SYNTH_EXTRA_SDC := constraints/epc_engine_grade1500_synth.sdc

$(BUILD)/1_synth.sum: $(LOW_POWER_SRC)/applied

# Each stage runs 1.0's script through low_power/stage.tcl, which reads the
# settings of 2.0, 3.0 and 3.1 after 1.0's, and takes 2.0's grid script in
# place of 1.0's.
pnr_stage = env STAGE_SCRIPT=$(1) $(PNR_CMD) low_power/stage.tcl
FLOW_COMMON      += lanes8/config.tcl grade1500/config.tcl low_power/config.tcl low_power/stage.tcl
FLOORPLAN_INPUTS += lanes8/pdn.tcl
CTS_INPUTS       += low_power/cts.tcl
BUMPS_CONFIG     := signoff/epc_engine_grade1500.bumps.toml

# Registers that share an enable share a gate up to this many bits, behind
# which layout builds a tree (specification, section 20).
export CLOCK_GATE_MAX_BITS := $(LOW_POWER_GATE_BITS)
SYNTH_SETTINGS += GATE_BITS=$(CLOCK_GATE_MAX_BITS)

export VIEW_HOOK       := views_model.tcl
export POWER_SRAM_MW   := 1.69
export CHECK_PESSIMISM := 2.0
VIEW_INPUTS += $(FLOW_HOOKS)/views_model.tcl

# Two own checks of 3.1 besides those of every release: its LEF abstract's
# pins against 3.0's, and the bench in the four-state simulator, which runs
# the RTL's assertions (the crossbar's among them) in every run.
OWN_CHECKS += check-lef-pins check-assertions

endif

# The PIN sections of 3.1's LEF, signal and supply, equal 3.0's: pins,
# order, direction, use and shapes (specification, section 20). Each
# sub-make names both switches, since it inherits those of its caller, and
# 3.0's takes no clock gate bound from 3.1's environment, which would
# otherwise reach 3.0's synthesis where 3.0 is not yet built.
.PHONY: check-lef-pins check-assertions
check-lef-pins: scripts/check_lef_pins.py
	env -u CLOCK_GATE_MAX_BITS $(MAKE) --no-print-directory LOW_POWER= GRADE1500=1 views
	$(MAKE) --no-print-directory GRADE1500= LOW_POWER=1 views
	python3 scripts/check_lef_pins.py $(GRADE_BUILD)/views/$(DESIGN_TOP).lef \
	  $(LOW_POWER_BUILD)/views/$(DESIGN_TOP).lef $(DESIGN_TOP)

# Every bench run of 3.1 in the four-state simulator, which fails a run on
# any failed assertion of the RTL.
check-assertions: $(LOW_POWER_SRC)/applied
	BENCH_SIM=four-state BENCH_CPUS=$(CPUS) DESIGN_JSON=low_power/design.json \
	  BENCH_BUILD=build/signoff/$(DESIGN_TOP)_low_power_assertions scripts/run_bench.sh

# The workload power of a build by class, unit and clock, from a sign-off run
# that holds its power check (POWER_RUN, default the build's whole sign-off)
# and the build's final netlist; a trial gives its own run folder.
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)

.PHONY: report-power-split
report-power-split: scripts/report_power_split.py
	python3 scripts/report_power_split.py $(POWER_RUN) $(BUILD)/6_final.v --sram-charge 1.69 \
	  --before $(BUILD)/3_place.v --out $(BUILD)/reports/power_split.txt > /dev/null
	@sed -n '/^Power by class/,/^total/p' $(BUILD)/reports/power_split.txt

# The layout picture of 3.1, drawn as that of 1.0 is.
.PHONY: picture-low-power
picture-low-power: doc/epc_engine_low_power_routed.png

doc/epc_engine_low_power_routed.png: $(LOW_POWER_BUILD)/6_final.def flow/picture.tcl
	PICTURE=$(LOW_POWER_BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(LOW_POWER_BUILD)/logs/picture.log 2>&1 || (tail -5 $(LOW_POWER_BUILD)/logs/picture.log; exit 1)
	magick $(LOW_POWER_BUILD)/reports/6_final_full.png -resize 640x -colors 64 -strip $@
include tools/low_power.mk
