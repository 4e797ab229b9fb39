# ============================================================================
# lanes8.mk: release 2.0, the engine of 1.1 at eight lanes in its own outline
# ============================================================================

# The sources are a copy of the frozen RTL and bench with the 1.1 patch and
# the patch that sets the top's LANES default to 8, redone whenever either
# patch or a frozen source changes. 1.1's own copy (build/eco/src) is left
# alone.
LANES8_BUILD   := build/epc_engine_lanes8
LANES8_SRC     := $(LANES8_BUILD)/src
LANES8_PATCHES := eco/edge_last.patch lanes8/lanes8.patch

.PHONY: lanes8-sources lanes8

$(LANES8_SRC)/applied.sum: FORCE
	$(call checksum,$(LANES8_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*),patches)

$(LANES8_SRC)/applied: $(LANES8_SRC)/applied.sum
	rm -rf $(LANES8_SRC)/rtl $(LANES8_SRC)/tb
	cp -r rtl tb $(LANES8_SRC)/
	for patch in $(LANES8_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(LANES8_SRC) < $$patch || exit 1; \
	done
	@touch $@

lanes8-sources: $(LANES8_SRC)/applied

# Everything of 2.0: 'make lanes8' builds its database through the final
# stage, its GDS and its views.
lanes8:
	$(MAKE) LANES8=1 final gds views

ifeq ($(LANES8),1)

# Synthesis and the equivalence reference take the lane count from here.
LANES := 8

$(BUILD)/1_synth.sum: $(LANES8_SRC)/applied

# Each stage runs 1.0's script through lanes8/stage.tcl, which reads the
# settings of 2.0 after 1.0's and reads a flow script of lanes8/ in place of
# 1.0's namesake. The one such script is lanes8/pdn.tcl, so flow/pdn.tcl does
# not run in 2.0's build.
pnr_stage = env STAGE_SCRIPT=$(1) $(PNR_CMD) lanes8/stage.tcl
FLOW_COMMON      += lanes8/config.tcl lanes8/stage.tcl
FLOORPLAN_INPUTS += lanes8/pdn.tcl
BUMPS_CONFIG     := signoff/epc_engine_lanes8.bumps.toml

# The models are written as those of 1.1 are (integration notes, section 10).
export VIEW_HOOK       := views_model.tcl
export CHECK_PESSIMISM := 2.0
VIEW_INPUTS += $(FLOW_HOOKS)/views_model.tcl

endif

# The layout picture of 2.0, drawn as that of 1.0 is.
.PHONY: picture-lanes8
picture-lanes8: doc/epc_engine_lanes8_routed.png

doc/epc_engine_lanes8_routed.png: $(LANES8_BUILD)/6_final.def flow/picture.tcl
	PICTURE=$(LANES8_BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 $(VIEW_CMD) flow/picture.tcl \
	  > $(LANES8_BUILD)/logs/picture.log 2>&1 || (tail -5 $(LANES8_BUILD)/logs/picture.log; exit 1)
	magick $(LANES8_BUILD)/reports/6_final_full.png -resize 640x -colors 64 -strip $@
