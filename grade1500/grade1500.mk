# ============================================================================
# grade1500.mk: release 3.0, the eight-lane engine at 1.5 GHz
# ============================================================================

# The sources are a copy of the frozen RTL and bench with the 1.1 patch, the
# 2.0 patch and the grade's own RTL change, redone whenever a patch or a
# frozen source changes. The copies of 1.1 and 2.0 are left alone.
GRADE_BUILD   := build/epc_engine_grade1500
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/edge_last.patch lanes8/lanes8.patch $(sort $(wildcard grade1500/rtl/*.patch))

.PHONY: grade1500-sources grade1500

$(GRADE_SRC)/applied.sum: FORCE
	$(call checksum,$(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*),$(GRADE_PATCHES))

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.sum
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@touch $@

grade1500-sources: $(GRADE_SRC)/applied

# Everything of 3.0: 'make grade1500' builds its database through the final
# stage, its GDS and its views.
grade1500:
	$(MAKE) GRADE1500=1 final gds views

ifeq ($(GRADE1500),1)

# Synthesis and the equivalence reference take the lane count from here.
LANES := 8

# Synthesis alone reads constraints of its own beside the functional ones
# (the constraints' file gives the reasons).
SYNTH_EXTRA_SDC := constraints/epc_engine_grade1500_synth.sdc

$(BUILD)/1_synth.sum: $(GRADE_SRC)/applied

# Each stage runs 1.0's script through grade1500/stage.tcl, which reads the
# settings of 2.0 and then those of 3.0 after 1.0's, and takes 2.0's grid
# script in place of 1.0's (the one script that it swaps).
pnr_stage = env STAGE_SCRIPT=$(1) $(PNR_CMD) grade1500/stage.tcl
FLOW_COMMON      += lanes8/config.tcl grade1500/config.tcl grade1500/stage.tcl
FLOORPLAN_INPUTS += lanes8/pdn.tcl
BUMPS_CONFIG     := signoff/epc_engine_grade1500.bumps.toml

# The models are written as those of 1.1 and 2.0 are (integration notes,
# section 10).
export VIEW_HOOK       := views_model.tcl
# The SRAM charge of 3.0's sign-off settings, for the power at each corner.
export POWER_SRAM_MW   := 1.69
export CHECK_PESSIMISM := 2.0
VIEW_INPUTS += $(FLOW_HOOKS)/views_model.tcl

endif

# The layout picture of 3.0, drawn as that of 1.0 is.
.PHONY: picture-grade1500
picture-grade1500: doc/epc_engine_grade1500_routed.png

doc/epc_engine_grade1500_routed.png: $(GRADE_BUILD)/6_final.def flow/picture.tcl
	PICTURE=$(GRADE_BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(GRADE_BUILD)/logs/picture.log 2>&1 || (tail -5 $(GRADE_BUILD)/logs/picture.log; exit 1)
	magick $(GRADE_BUILD)/reports/6_final_full.png -resize 640x -colors 64 -strip $@

# The proof that 3.0's synthesized netlist equals 2.0's register by register.
include tools/grade1500.mk
