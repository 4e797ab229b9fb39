# ============================================================================
# resets.mk: release 3.3, the reset and status mends on the spares of 3.2
# ============================================================================

# The sources are 3.1's with the mends and the bench's three reset tests
# patched in. They are synthesized as 3.1's are, for the proofs and the
# sign-off's netlist checks; the layout is 3.2's final one with the mends
# made from its spare cells and their nets routed around 3.2's wiring, which
# stays as it is (specification, section 22).
RESETS_BUILD   := build/epc_engine_resets
RESETS_SRC     := $(RESETS_BUILD)/src
RESETS_WORK    := $(RESETS_BUILD)/eco
RESETS_START   := $(SPARES_BUILD)
RESETS_PATCHES := $(LOW_POWER_PATCHES) $(sort $(wildcard resets/rtl/*.patch)) $(sort $(wildcard resets/bench/*.patch))
# The spares that the edits take
RESETS_USED    := $(shell sed -n 's/^\(spare_c[0-9]*_[a-z0-9]*_[0-9]*\),.*/\1/p' resets/eco.csv | sort -u)

.PHONY: resets resets-sources

$(RESETS_SRC)/applied.sum: FORCE
	$(call checksum,$(RESETS_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*),$(RESETS_PATCHES))

$(RESETS_SRC)/applied: $(RESETS_SRC)/applied.sum
	rm -rf $(RESETS_SRC)/rtl $(RESETS_SRC)/tb
	cp -r rtl tb $(RESETS_SRC)/
	for patch in $(RESETS_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(RESETS_SRC) < $$patch || exit 1; \
	done
	@touch $@

resets-sources: $(RESETS_SRC)/applied

# Everything of 3.3: its database through the final stage, GDS and views.
resets:
	$(MAKE) RESETS=1 final gds views

ifeq ($(RESETS),1)

LANES := 8
SYNTH_EXTRA_SDC := constraints/epc_engine_grade1500_synth.sdc
$(BUILD)/1_synth.sum: $(RESETS_SRC)/applied
export CLOCK_GATE_MAX_BITS := $(LOW_POWER_GATE_BITS)
SYNTH_SETTINGS += GATE_BITS=$(CLOCK_GATE_MAX_BITS)

pnr_stage = env STAGE_SCRIPT=$(1) $(PNR_CMD) low_power/stage.tcl
FLOW_COMMON  += lanes8/config.tcl grade1500/config.tcl low_power/config.tcl low_power/stage.tcl
BUMPS_CONFIG := signoff/epc_engine_grade1500.bumps.toml

export VIEW_HOOK       := views_model.tcl
export POWER_SRAM_MW   := 1.69
export CHECK_PESSIMISM := 2.0
VIEW_INPUTS += $(FLOW_HOOKS)/views_model.tcl

# The start is 3.2's final database, built in its own folder by a sub-make
# that names every release switch.
$(RESETS_START)/6_final.odb $(RESETS_START)/6_final.def $(RESETS_START)/5_route.v: FORCE
	$(MAKE) --no-print-directory RESETS= SPARES=1 final

# Edits (resets/eco.csv) on 3.2's final database, then the touched nets
# routed in a scratch session that holds every other net's wiring, spliced
# into the DEF of the edits and read as the routed database of 3.3.
$(RESETS_WORK)/5_0_eco.def $(RESETS_WORK)/5_0_eco.v $(RESETS_WORK)/touched.txt &: \
    resets/eco.csv resets/eco.tcl $(RESETS_START)/6_final.odb $(FLOW_COMMON)
	@mkdir -p $(RESETS_WORK) $(BUILD)/logs $(BUILD)/reports
	RESETS_START_DB=$(RESETS_START)/6_final.odb RESETS_EDITS=resets/eco.csv RESETS_OUT=$(RESETS_WORK) \
	  $(RUN) $(call pnr_stage,resets/eco.tcl) > $(BUILD)/logs/5_0_eco.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_0_eco.log; exit 1)
	@grep "^eco:" $(BUILD)/logs/5_0_eco.log

$(RESETS_WORK)/5_0_routed.def: $(RESETS_WORK)/5_0_eco.def $(RESETS_WORK)/touched.txt resets/route.tcl
	RESETS_DEF=$(RESETS_WORK)/5_0_eco.def RESETS_NETS=$(RESETS_WORK)/touched.txt RESETS_OUT=$(RESETS_WORK) \
	  $(RUN) $(call pnr_stage,resets/route.tcl) > $(BUILD)/logs/5_0_route.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_0_route.log; exit 1)
	@grep "^route:" $(BUILD)/logs/5_0_route.log

$(RESETS_WORK)/5_0_spliced.def: $(RESETS_WORK)/5_0_routed.def resets/splice.py
	python3 resets/splice.py --edits $(RESETS_WORK)/5_0_eco.def --routed $< \
	  --start $(RESETS_START)/6_final.def --nets $(RESETS_WORK)/touched.txt --out $@.part
	@mv $@.part $@

# 3.2's load step makes the routed database, as for 3.2 itself.
$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.v &: $(RESETS_WORK)/5_0_spliced.def spares/load.tcl $(FLOW_COMMON)
	SPARES_DEF=$< $(RUN) $(call pnr_stage,spares/load.tcl) > $(BUILD)/logs/5_route.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
	@cat $(BUILD)/reports/5_route_summary.txt
	@# 3.1's floorplan, bump map and chains, which the final stage and the
	@# checks read
	cp $(RESETS_START)/2_floorplan.def $(RESETS_START)/bump_sources.toml $(BUILD)/
	cp $(RESETS_START)/reports/bumps.txt $(RESETS_START)/reports/slice_sites.txt \
	  $(RESETS_START)/reports/scan_chains.txt $(BUILD)/reports/
	@# The router's reports of 3.2's wiring and of the touched nets, which
	@# the route check reads
	cat $(RESETS_START)/reports/5_route_drc.rpt $(RESETS_WORK)/route_drc.rpt > $(BUILD)/reports/5_route_drc.rpt

$(BUILD)/2_floorplan.def: $(BUILD)/5_route.odb

# The final check reads 3.3's own synthesized netlist.
$(BUILD)/reports/6_final_check.txt: $(BUILD)/1_synth.v

# The flow's scan and clock checks leave out the cells of 3.2's spare list;
# the spares that 3.3 takes are gates, on no chain and no clock.
SPARE_LIST := $(RESETS_START)/spares/spare_cells.csv

OWN_CHECKS += check-reset-assertions check-reset-lef-pins

# The layout is made from 3.2's, not from 3.3's synthesis, so nothing on the
# way to the final database makes the patched sources or the synthesized
# netlist that the sign-off's design, bench and netlist checks read.
signoff-build: $(RESETS_SRC)/applied $(BUILD)/1_synth.v

endif

# ----------------------------------------------------------------------------
# Checks and views of 3.3
# ----------------------------------------------------------------------------
.PHONY: check-reset-assertions check-reset-lef-pins picture-resets

# Every bench run of 3.3 in the four-state simulator, which fails a run on
# any failed assertion of the RTL.
check-reset-assertions: $(RESETS_SRC)/applied
	BENCH_SIM=four-state BENCH_CPUS=$(CPUS) DESIGN_JSON=resets/design.json \
	  BENCH_BUILD=build/signoff/$(DESIGN_TOP)_resets_assertions scripts/run_bench.sh

# The PIN sections of 3.3's LEF, signal and supply, equal 3.0's. Each
# sub-make names every release switch that it does not set, and 3.0's
# takes no clock gate bound from this build's environment.
check-reset-lef-pins: scripts/check_lef_pins.py
	env -u CLOCK_GATE_MAX_BITS $(MAKE) --no-print-directory LOW_POWER= SPARES= RESETS= GRADE1500=1 views
	$(MAKE) --no-print-directory GRADE1500= LOW_POWER= SPARES= RESETS=1 views
	python3 scripts/check_lef_pins.py $(GRADE_BUILD)/views/$(DESIGN_TOP).lef \
	  $(RESETS_BUILD)/views/$(DESIGN_TOP).lef $(DESIGN_TOP)

# The spare list for a later metal-only change: 3.2's spares less those
# that the edits take, with 3.3's setup paths under the measurement's margin.
.PHONY: resets-spare-list
RESETS_SPARE_LIST := $(RESETS_BUILD)/views/$(DESIGN_TOP)_spare_list.csv
resets-spare-list: $(RESETS_SPARE_LIST) doc/epc_engine_resets_spare_list.csv

$(RESETS_BUILD)/spares/measure_3_3/tight.csv: $(RESETS_BUILD)/6_final.odb spares/measure.tcl
	$(MAKE) --no-print-directory RESETS= SPARES=1 spares-measure MEASURE_DB=$(RESETS_BUILD)/6_final.odb \
	  MEASURE_OUT=$(RESETS_BUILD)/spares/measure_3_3

$(RESETS_BUILD)/spares/free_cells.csv: $(RESETS_START)/spares/spare_cells.csv resets/eco.csv
	@mkdir -p $(dir $@)
	grep -v -E '^($(subst $(space),|,$(RESETS_USED))),' $< > $@

$(RESETS_SPARE_LIST): $(RESETS_BUILD)/spares/measure_3_3/tight.csv $(RESETS_BUILD)/spares/free_cells.csv spares/spare_list.py
	@mkdir -p $(dir $@)
	python3 spares/spare_list.py --cells $(RESETS_BUILD)/spares/free_cells.csv --tight $< --release 3.3 \
	  --source "the final layout of release 3.3 ($(RESETS_BUILD)/6_final.odb)" --out $@

# The committed copy of the spare list, the release's hand-off of it.
doc/epc_engine_resets_spare_list.csv: $(RESETS_SPARE_LIST)
	cp $< $@

# The layout picture of 3.3, drawn as that of 3.2 is, with the spares that
# the edits take marked and their clusters' grid points ringed.
picture-resets: doc/epc_engine_resets_routed.png

RESETS_USED_CELLS    := $(RESETS_BUILD)/reports/used_spares.csv
RESETS_USED_CLUSTERS := $(RESETS_BUILD)/reports/used_clusters.csv

doc/epc_engine_resets_routed.png: $(RESETS_BUILD)/6_final.def flow/picture.tcl spares/picture_marks.py resets/eco.csv
	PICTURE=$(RESETS_BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 PICTURE_DIE=1 \
	  $(VIEW_CMD) flow/picture.tcl > $(RESETS_BUILD)/logs/picture.log 2>&1 || (tail -5 $(RESETS_BUILD)/logs/picture.log; exit 1)
	{ head -1 $(RESETS_START)/spares/spare_cells.csv; \
	  grep -E '^($(subst $(space),|,$(RESETS_USED))),' $(RESETS_START)/spares/spare_cells.csv; } > $(RESETS_USED_CELLS)
	{ head -1 $(RESETS_START)/spares/clusters.csv; \
	  grep -E '^($(subst $(space),|,$(sort $(foreach s,$(RESETS_USED),$(word 2,$(subst _, ,$(s)))))))' \
	    $(RESETS_START)/spares/clusters.csv; } > $(RESETS_USED_CLUSTERS)
	python3 spares/picture_marks.py $(RESETS_USED_CELLS) $(RESETS_USED_CLUSTERS) $< \
	  $$(magick identify -format '%w %h' $(RESETS_BUILD)/reports/6_final_full.png) > $(RESETS_BUILD)/reports/used_marks.mvg
	magick $(RESETS_BUILD)/reports/6_final_full.png -draw "$$(cat $(RESETS_BUILD)/reports/used_marks.mvg)" \
	  -resize 640x -colors 64 -strip $@

# The reset tests of 3.3 against 3.2's RTL, and the loader's assertion on
# a spoiled copy of 3.3's (tests/cases/resets_on_3_2.sh).
.PHONY: resets-on-3.2
resets-on-3.2: $(RESETS_SRC)/applied $(LOW_POWER_SRC)/applied
	SIM_CPUS=$(CPUS) tests/cases/resets_on_3_2.sh

include tools/resets.mk
