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
# eqcheck proves the last netlist of the flow against gatesyn's reference of
# the RTL. It refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs in in/. The scan outputs
# leave both designs, and the netlist copy loses its fill, decap and tap
# cells, which have no Liberty view.
EQCHECK_JOB := tools/eqcheck.yaml
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck
eqcheck: $(BUILD)/5_route.v $(BUILD)/1_synth.v $(EQCHECK_JOB)
	@folder=$$(realpath $(BUILD))/eqcheck; \
	rm -rf $$folder; mkdir -p $$folder/in; \
	gatesyn ref --top $(DESIGN_TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  $(addprefix --lib ,$(LIB_SLOW) $(LIB_MACROS)) --remove-port scan_out \
	  --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
	  || { tail -20 $$folder/ref.log; exit 1; }; \
	perl -0pe 's/,\s*scan_out(\s*\))/$$1/; s/\boutput\s+\[31:0\]\s+scan_out;/wire [31:0] scan_out;/; \
	  s/^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\);\n//mg' $(BUILD)/5_route.v > $$folder/in/net.v; \
	cp -r $(BUILD)/synth_hints $$folder/in/; \
	{ cat $(EQCHECK_JOB); echo "threads: $(THREADS)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_SLOW) $(LIB_MACROS)))]"; } > $$folder/job.yaml; \
	cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -v "search is at work" run.log | tail -4 | cut -c1-400; exit $$status
