# ============================================================================
# eco.mk: release 1.1 as a change on the routed database of 1.0
# ============================================================================

# The patch changes a copy of the frozen RTL, model and testbench, so that
# the sources in rtl/ and tb/ keep building release 1.0.
ECO_SRC       := build/eco/src
ECO_PATCH     := eco/edge_last.patch
RELEASE_BUILD := build/epc_engine
ECO_BUILD     := build/epc_engine_eco

.PHONY: eco-sources eco

$(ECO_SRC)/applied.sum: FORCE
	$(call checksum,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*),patch)

$(ECO_SRC)/applied: $(ECO_SRC)/applied.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

eco-sources: $(ECO_SRC)/applied

# Everything of the change: 'make eco' builds the database of 1.1 through
# the final stage, its GDS and its views.
eco:
	$(MAKE) ECO=1 final gds views

ifeq ($(ECO),1)

$(BUILD)/1_synth.sum: $(ECO_SRC)/applied

# The start is the final database of 1.0, built in its own folder.
$(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/1_synth.v: FORCE
	$(MAKE) --no-print-directory ECO= final

# ----------------------------------------------------------------------------
# Logic difference
# ----------------------------------------------------------------------------
# The difference is found between the synthesized netlists of 1.0 and 1.1,
# and the patch is written against the routed netlist of 1.0, reusing its
# nets where they carry the values that the patch needs.
#
# eco/difference.py finds the changed registers by simulation and the new
# ones by name, and fails unless they are those of eco/difference.txt, the
# list that the RTL patch gives. It writes copies of both netlists with the
# changed registers cut at their data inputs and the new ones freed, and the
# rule in tools/ keeps the difference (difference.json) only once an
# equivalence run has proved those copies equal. Each step leaves its file
# only when it passes, so a refused difference is never taken as built.
ECO_DIFF := $(BUILD)/diff
ECO_LEFS := $(CELL_LEFS) $(MACRO_LEFS)

$(ECO_DIFF)/candidates.json: $(RELEASE_BUILD)/1_synth.v $(BUILD)/1_synth.v eco/difference.py eco/difference.txt eco/patch.py
	@mkdir -p $(ECO_DIFF)/rest/in
	@rm -f $@ $@.part $(ECO_DIFF)/difference.json $(ECO_DIFF)/rest/in/*.v
	$(RUN) $(PYTHON_EXE) eco/difference.py --old $(RELEASE_BUILD)/1_synth.v --new $(BUILD)/1_synth.v \
	  --lef $(ECO_LEFS) --lib $(LIB_SLOW) --expect eco/difference.txt --out $@.part \
	  --cut-old $(ECO_DIFF)/rest/in/old.v --cut-new $(ECO_DIFF)/rest/in/new.v \
	  > $(ECO_DIFF)/difference.log 2>&1 || (cat $(ECO_DIFF)/difference.log; exit 1)
	@grep "^registers:\|DIFFERENCE" $(ECO_DIFF)/difference.log
	@mv $@.part $@

$(ECO_DIFF)/edits.tcl $(ECO_DIFF)/patched.v &: $(ECO_DIFF)/difference.json eco/patch.py $(RELEASE_BUILD)/6_final.odb
	$(PYTHON_EXE) eco/patch.py --difference $< --old $(RELEASE_BUILD)/6_final.v --new $(BUILD)/1_synth.v \
	  --lef $(ECO_LEFS) --lib $(LIB_SLOW) --netlist-out $(ECO_DIFF)/patched.v --edits-out $(ECO_DIFF)/edits.tcl \
	  > $(ECO_DIFF)/patch.log 2>&1 || (cat $(ECO_DIFF)/patch.log; exit 1)
	@tail -2 $(ECO_DIFF)/patch.log

include tools/eco.mk

# ----------------------------------------------------------------------------
# Edits on the routed database
# ----------------------------------------------------------------------------
EDIT_INPUTS = $(RELEASE_BUILD)/6_final.odb $(ECO_DIFF)/edits.tcl $(FLOW_COMMON) eco/edit.tcl

$(BUILD)/5_route.sum: $(ECO_DIFF)/proof.ok $(ECO_DIFF)/edits.tcl FORCE
	$(call checksum,$(EDIT_INPUTS),$(PNR_SETTINGS))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.v &: $(BUILD)/5_route.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	ECO_START=$(RELEASE_BUILD)/6_final.odb ECO_EDITS=$(ECO_DIFF)/edits.tcl \
	  $(RUN) $(PNR_CMD) eco/edit.tcl > $(BUILD)/logs/5_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
	@grep -v "^rerouted:\|^new net:\|^scan: u_" $(BUILD)/reports/eco_summary.txt
	@# The outline, bumps and slice sites are those of 1.0, which the final
	@# stage and the floorplan check read.
	cp $(RELEASE_BUILD)/reports/bumps.txt $(RELEASE_BUILD)/reports/slice_sites.txt $(BUILD)/reports/
	cp $(RELEASE_BUILD)/bump_sources.toml $(BUILD)/

endif

# The bench of 1.1 on the RTL of 1.0: its new checks must fail there.
.PHONY: eco-bench-on-1.0
eco-bench-on-1.0: $(ECO_SRC)/applied
	SIM_CPUS=$(CPUS) tests/cases/edge_last_on_1_0.sh
