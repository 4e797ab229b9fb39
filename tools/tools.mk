# ============================================================================
# tools.mk: tool commands for the make flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD    := gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# laypnr takes OpenROAD's Tcl and adds commands of its own, which the hooks hold.
PNR_CMD    := laypnr -exit
FLOW_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck proves the routed netlist against gatesyn's reference of the RTL
# with registers free, and then against the synthesized netlist register by
# register. It refuses a path through a link and inputs in its own folder, so
# each proof runs in the real build folder with its inputs in in/. The scan
# outputs leave every design, and the netlist copies lose their fill, decap
# and tap cells, which have no Liberty view.
EQCHECK_JOB := tools/eqcheck.yaml
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS   = liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_SLOW) $(LIB_MACROS)))]
EQCHECK_STRIP := s/,\s*scan_out(\s*\))/$$1/; s/\boutput\s+\[31:0\]\s+scan_out;/wire [31:0] scan_out;/; \
                 s/^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\);\n//mg

# Synthesized against routed netlist, one to one; for release 1.1 the
# netlist just after the scripted edits against the final one, and for
# release 3.2 3.1's routed netlist against 3.2's (tools/spares.mk).
EQCHECK_LAYOUT_START ?= $(if $(filter 1,$(ECO)),$(BUILD)/5_0_edits.v,$(BUILD)/1_synth.v)
EQCHECK_NET ?= $(BUILD)/5_route.v

# The pulse guard is off because the scan chains give the first stage of
# each synchronizer a reader (the next scan input) that the synthesized
# netlist lacks.
define EQCHECK_LAYOUT_JOB
input_paths: [in/synth.v, in/net.v]
verilog_design1_top: $(DESIGN_TOP)
verilog_design2_top: $(DESIGN_TOP)
report_json: report.json
log_file: eqcheck.log
registers: paired
clock_gates: as_cells
clock: [clk_core, clk_cfg]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 600
endef

.PHONY: equivalence
equivalence: export EQCHECK_LAYOUT = $(EQCHECK_LAYOUT_JOB)
equivalence: $(EQCHECK_NET) $(BUILD)/1_synth.v $(EQCHECK_LAYOUT_START) $(EQCHECK_JOB)
	@set -e; folder=$$(realpath $(BUILD))/eqcheck; \
	rm -rf $$folder; mkdir -p $$folder/in $$folder/layout/in; \
	gatesyn ref --top $(DESIGN_TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  $(addprefix --lib ,$(LIB_SLOW) $(LIB_MACROS)) --remove-port scan_out \
	  --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
	  || { tail -20 $$folder/ref.log; exit 1; }; \
	perl -0pe '$(EQCHECK_STRIP)' $(EQCHECK_NET) > $$folder/in/net.v; \
	perl -0pe '$(EQCHECK_STRIP)' $(EQCHECK_LAYOUT_START) > $$folder/layout/in/synth.v; \
	cp $$folder/in/net.v $$folder/layout/in/net.v; \
	cp -r $(BUILD)/synth_hints $$folder/in/; \
	{ cat $(EQCHECK_JOB); echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	{ echo "$$EQCHECK_LAYOUT"; echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/layout/job.yaml; \
	status=0; \
	for work in $$folder $$folder/layout; do \
	  echo "$$work"; \
	  (cd $$work && $(RUN) eqcheck --config job.yaml > run.log 2>&1) || status=1; \
	  grep -v "search is at work" $$work/run.log | tail -4 | cut -c1-400; \
	done; \
	exit $$status
