# ============================================================================
# spares.mk: release 3.2, spare cells on the routed layout of 3.1
# ============================================================================

# 3.2 is 3.1's final database with a spare-cell set added in free sites and
# its tie nets routed on M2 and M3 around 3.1's wiring, which stays as it is
# (specification, section 21). Sources, constraints and bench are 3.1's.
SPARES_BUILD  := build/epc_engine_spares
SPARES_WORK   := $(SPARES_BUILD)/spares
SPARES_START  := $(LOW_POWER_BUILD)
MEASURE_MARGIN ?= 40

.PHONY: spares spares-measure

# Everything of 3.2: its database through the final stage, GDS and views.
spares:
	$(MAKE) SPARES=1 final gds views

ifeq ($(SPARES),1)

LANES := 8
pnr_stage = env STAGE_SCRIPT=$(1) $(PNR_CMD) low_power/stage.tcl
FLOW_COMMON  += lanes8/config.tcl grade1500/config.tcl low_power/config.tcl low_power/stage.tcl
BUMPS_CONFIG := signoff/epc_engine_grade1500.bumps.toml

export VIEW_HOOK       := views_model.tcl
export POWER_SRAM_MW   := 1.69
export CHECK_PESSIMISM := 2.0
VIEW_INPUTS += $(FLOW_HOOKS)/views_model.tcl

# The start is 3.1's final database, built in its own folder by a sub-make
# that names every release switch.
$(SPARES_START)/6_final.odb $(SPARES_START)/6_final.def $(SPARES_START)/6_final.v: FORCE
	$(MAKE) --no-print-directory SPARES= LOW_POWER=1 final

# ----------------------------------------------------------------------------
# Measurement and plan
# ----------------------------------------------------------------------------
# Free sites, cell use and tight paths of a final database (MEASURE_DB, by
# default 3.1's), into MEASURE_OUT.
MEASURE_DB  ?= $(SPARES_START)/6_final.odb
MEASURE_OUT ?= $(SPARES_WORK)/measure_3_1

spares-measure: spares/measure.tcl
	@mkdir -p $(MEASURE_OUT) $(BUILD)/logs
	MEASURE_DB=$(MEASURE_DB) MEASURE_OUT=$(MEASURE_OUT) MEASURE_MARGIN=$(MEASURE_MARGIN) \
	  $(RUN) $(call pnr_stage,spares/measure.tcl) > $(MEASURE_OUT)/measure.log 2>&1 \
	  || (tail -20 $(MEASURE_OUT)/measure.log; exit 1)
	@tail -1 $(MEASURE_OUT)/measure.log

# The measurement of 3.1 that the plan reads, redone when 3.1's final
# database or the script changes.
$(SPARES_WORK)/measure_3_1/tight.csv: $(SPARES_START)/6_final.odb spares/measure.tcl
	$(MAKE) --no-print-directory SPARES=1 spares-measure MEASURE_DB=$(SPARES_START)/6_final.odb \
	  MEASURE_OUT=$(SPARES_WORK)/measure_3_1

$(SPARES_WORK)/cells.csv $(SPARES_WORK)/clusters.csv &: $(SPARES_WORK)/measure_3_1/tight.csv \
    $(SPARES_START)/6_final.def spares/plan.py spares/mix.csv spares/adjust.csv
	python3 spares/plan.py --def $(SPARES_START)/6_final.def --macro-lef $(MACRO_LEFS) \
	  --tight $(SPARES_WORK)/measure_3_1/tight.csv --mix spares/mix.csv --adjust spares/adjust.csv \
	  --out $(SPARES_WORK) > $(SPARES_WORK)/plan.log 2>&1 || (cat $(SPARES_WORK)/plan.log; exit 1)
	@grep "^plan: [0-9]" $(SPARES_WORK)/plan.log

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Cells into free sites with every 3.1 cell locked and tie nets connected
# (spares/insert.tcl), then the tie nets routed in a scratch session that
# holds 3.1's wiring (spares/ties.tcl). Where the router finds no access
# point to a spare's pin or leaves a violation on a tie net, the spare's
# site is held (spares/avoid.py) and both steps run again.
SPARES_ATTEMPTS := 6

$(SPARES_WORK)/5_0_spares.def $(SPARES_WORK)/spare_cells.csv $(SPARES_WORK)/5_0_ties.def &: \
    $(SPARES_WORK)/cells.csv $(SPARES_START)/6_final.odb spares/insert.tcl spares/ties.tcl spares/avoid.py $(FLOW_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(SPARES_WORK)/avoid.txt $(SPARES_WORK)/5_0_ties.def
	@for attempt in $$(seq $(SPARES_ATTEMPTS)); do \
	  echo "spares: attempt $$attempt"; \
	  SPARES_START_DB=$(SPARES_START)/6_final.odb SPARES_OUT=$(SPARES_WORK) SPARES_CELLS=$(SPARES_WORK)/cells.csv \
	    SPARES_AVOID=$(SPARES_WORK)/avoid.txt $(RUN) $(call pnr_stage,spares/insert.tcl) \
	    > $(BUILD)/logs/5_0_spares.log 2>&1 || { tail -20 $(BUILD)/logs/5_0_spares.log; exit 1; }; \
	  grep -v "^shut in" $(SPARES_WORK)/insert.log; \
	  if SPARES_DEF=$(SPARES_WORK)/5_0_spares.def SPARES_OUT=$(SPARES_WORK) \
	       $(RUN) $(call pnr_stage,spares/ties.tcl) > $(BUILD)/logs/5_0_ties.log 2>&1; then \
	    grep "^ties:" $(BUILD)/logs/5_0_ties.log; exit 0; \
	  fi; \
	  python3 spares/avoid.py $(BUILD)/logs/5_0_ties.log $(SPARES_WORK)/ties_drc.rpt $(SPARES_WORK)/spare_boxes.txt \
	    >> $(SPARES_WORK)/avoid.txt || { tail -20 $(BUILD)/logs/5_0_ties.log; exit 1; }; \
	done; \
	echo "spares: no attempt of $(SPARES_ATTEMPTS) routed every tie net"; exit 1

# The tie wiring spliced into the insertion's DEF, which keeps every net of
# 3.1 word for word, read as the routed database of 3.2.
$(SPARES_WORK)/5_0_spliced.def: $(SPARES_WORK)/5_0_ties.def spares/splice.py
	python3 spares/splice.py --placed $(SPARES_WORK)/5_0_spares.def --routed $< \
	  --start $(SPARES_START)/6_final.def --out $@.part
	@mv $@.part $@

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.v &: $(SPARES_WORK)/5_0_spliced.def spares/load.tcl $(FLOW_COMMON)
	SPARES_DEF=$< $(RUN) $(call pnr_stage,spares/load.tcl) > $(BUILD)/logs/5_route.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
	@grep "^load:" $(BUILD)/logs/5_route.log
	@# 3.1's synthesized netlist, floorplan, bump map and chains, which the
	@# final stage and the checks read
	cp $(SPARES_START)/1_synth.v $(SPARES_START)/2_floorplan.def $(SPARES_START)/bump_sources.toml $(BUILD)/
	cp -r $(SPARES_START)/synth_hints $(BUILD)/
	cp $(SPARES_START)/reports/bumps.txt $(SPARES_START)/reports/slice_sites.txt \
	  $(SPARES_START)/reports/scan_chains.txt $(BUILD)/reports/
	@# The router's reports of 3.1's wiring and of the tie nets, which the
	@# route check reads
	cat $(SPARES_START)/reports/5_route_drc.rpt $(SPARES_WORK)/ties_drc.rpt > $(BUILD)/reports/5_route_drc.rpt

$(BUILD)/1_synth.v $(BUILD)/2_floorplan.def: $(BUILD)/5_route.odb

# The flow's scan and clock checks leave out the cells of the spare list,
# which their rules hand them; a sub-make of another release gets none.
SPARE_LIST := $(SPARES_WORK)/spare_cells.csv

# Own checks of 3.2 besides those of every release: the spare set, and its
# LEF abstract's pins against 3.0's.
OWN_CHECKS += check-spares check-spare-lef-pins

endif

# ----------------------------------------------------------------------------
# Checks and views of 3.2
# ----------------------------------------------------------------------------
.PHONY: check-spares check-spare-lef-pins spare-list picture-spares

# The spare set on the final DEF and netlist: counts by cluster, unit and
# flavour against the plan less the cells that the insertion left out, ties
# and open outputs, no chain and no clock net, reach, and each cluster's
# distance from its grid point within the insertion's bound of 14 um. The proofs of 3.2 wait for its connection
# part (check-spare-connections).
SPARES_CHECK_DEF ?= $(SPARES_BUILD)/6_final.def
SPARES_CHECK_NET ?= $(SPARES_BUILD)/6_final.v
# The routed netlist that the proofs of 3.2 take (tools/spares.mk)
SPARES_PROOF_NET ?= $(SPARES_BUILD)/5_route.v
SPARES_CHECK = python3 scripts/check_spares.py --def $(SPARES_CHECK_DEF) --netlist $(SPARES_CHECK_NET) \
  --cells $(SPARES_WORK)/spare_cells.csv --clusters $(SPARES_WORK)/clusters.csv --mix spares/mix.csv \
  --left-out $(SPARES_WORK)/left_out.csv --lef $(CELL_LEFS) --chains $(SPARES_BUILD)/reports/scan_chains.txt

.PHONY: check-spare-connections
check-spares: scripts/check_spares.py spares/mix.csv
	$(MAKE) --no-print-directory SPARES=1 final
	@$(SPARES_CHECK) --out $(SPARES_BUILD)/reports/spares_check.txt --reach-logic 20 --reach-icg 30 \
	  --grid-distance 14 > $(SPARES_BUILD)/logs/check_spares.log 2>&1; \
	  status=$$?; tail -1 $(SPARES_BUILD)/logs/check_spares.log; exit $$status

check-spare-connections: scripts/check_spares.py spares/mix.csv
	$(MAKE) --no-print-directory SPARES=1 final
	@$(SPARES_CHECK) --out $(SPARES_BUILD)/reports/spares_connections.txt --connections-only \
	  > $(SPARES_BUILD)/logs/check_spare_connections.log 2>&1; \
	  status=$$?; tail -1 $(SPARES_BUILD)/logs/check_spare_connections.log; exit $$status

# The PIN sections of 3.2's LEF, signal and supply, equal 3.0's. Each
# sub-make names every release switch that it does not set.
check-spare-lef-pins: scripts/check_lef_pins.py
	$(MAKE) --no-print-directory LOW_POWER= SPARES= GRADE1500=1 views
	$(MAKE) --no-print-directory GRADE1500= LOW_POWER= SPARES=1 views
	python3 scripts/check_lef_pins.py $(GRADE_BUILD)/views/$(DESIGN_TOP).lef \
	  $(SPARES_BUILD)/views/$(DESIGN_TOP).lef $(DESIGN_TOP)

# The spare list for a metal-only change, from the final layout's spares and
# its setup paths under the measurement's margin.
SPARE_LIST_VIEW := $(SPARES_BUILD)/views/$(DESIGN_TOP)_spare_list.csv
spare-list: $(SPARE_LIST_VIEW) doc/epc_engine_spares_spare_list.csv

$(SPARES_BUILD)/spares/measure_3_2/tight.csv: $(SPARES_BUILD)/6_final.odb spares/measure.tcl
	$(MAKE) --no-print-directory SPARES=1 spares-measure MEASURE_DB=$(SPARES_BUILD)/6_final.odb \
	  MEASURE_OUT=$(SPARES_BUILD)/spares/measure_3_2

$(SPARE_LIST_VIEW): $(SPARES_BUILD)/spares/measure_3_2/tight.csv spares/spare_list.py
	@mkdir -p $(dir $@)
	python3 spares/spare_list.py --cells $(SPARES_BUILD)/spares/spare_cells.csv --tight $< \
	  --source "the final layout of release 3.2 ($(SPARES_BUILD)/6_final.odb)" --out $@

# The committed copy of the spare list, the release's hand-off of it.
doc/epc_engine_spares_spare_list.csv: $(SPARE_LIST_VIEW)
	cp $< $@

# The layout picture of 3.2, drawn as that of 1.0 is, with every spare cell
# marked and every cluster's grid point ringed.
picture-spares: doc/epc_engine_spares_routed.png

doc/epc_engine_spares_routed.png: $(SPARES_BUILD)/6_final.def flow/picture.tcl spares/picture_marks.py
	PICTURE=$(SPARES_BUILD)/reports/6_final_full.png PICTURE_DEF=$< PICTURE_WIRES=1 PICTURE_DIE=1 \
	  $(VIEW_CMD) flow/picture.tcl > $(SPARES_BUILD)/logs/picture.log 2>&1 || (tail -5 $(SPARES_BUILD)/logs/picture.log; exit 1)
	python3 spares/picture_marks.py $(SPARES_BUILD)/spares/spare_cells.csv $(SPARES_BUILD)/spares/clusters.csv $< \
	  $$(magick identify -format '%w %h' $(SPARES_BUILD)/reports/6_final_full.png) > $(SPARES_BUILD)/reports/spare_marks.mvg
	magick $(SPARES_BUILD)/reports/6_final_full.png -draw "$$(cat $(SPARES_BUILD)/reports/spare_marks.mvg)" \
	  -resize 640x -colors 64 -strip $@

include tools/spares.mk
