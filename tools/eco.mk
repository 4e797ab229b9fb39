# ============================================================================
# eco.mk: equivalence runs that find and prove the change
# ============================================================================

# eqcheck refuses a path through a link and inputs in its own folder, so
# each run works in the real folder with its inputs in in/.
ECO_DIFF_DIR = $(realpath $(BUILD))/diff

# The logic difference: the synthesized netlist of 1.0 against the
# resynthesized one, register by register. The registers whose next state
# differs and those without a partner are the difference, so the expected
# answer is exit 1; every register it finds is listed. On the same inputs
# eqcheck's diagnosis has at times left points undecided (3,223 of them in
# one CI run, none in the others), so the run is made up to three times
# until none is; the patch generator refuses a report that still has some.
define EQCHECK_DIFF_JOB
input_paths: [in/old.v, in/new.v]
verilog_design1_top: $(DESIGN_TOP)
verilog_design2_top: $(DESIGN_TOP)
report_json: report.json
log_file: eqcheck.log
registers: paired
clock_gates: as_cells
clock: [clk_core, clk_cfg]
control_rule: off
max_reported_differences: 1000
budget_wall_s: 600
endef

$(ECO_DIFF)/report.json: export EQCHECK_DIFF = $(EQCHECK_DIFF_JOB)
$(ECO_DIFF)/report.json: $(RELEASE_BUILD)/1_synth.v $(BUILD)/1_synth.v
	@set -e; mkdir -p $(BUILD)/diff; folder=$(ECO_DIFF_DIR); \
	rm -rf $$folder/in $$folder/report.json; mkdir -p $$folder/in; \
	cp $(RELEASE_BUILD)/1_synth.v $$folder/in/old.v; cp $(BUILD)/1_synth.v $$folder/in/new.v; \
	{ echo "$$EQCHECK_DIFF"; echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	for attempt in 1 2 3; do \
	  status=0; (cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	  grep -v "search is at work" $$folder/run.log | grep "Verdict" | cut -c1-300; \
	  if [ $$status -ne 1 ]; then echo "difference: exit $$status, not a found difference"; rm -f $$folder/report.json; exit 1; fi; \
	  undecided=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["diagnosis"]["undecided"])' $$folder/report.json); \
	  [ "$$undecided" = 0 ] && break; \
	  echo "difference: attempt $$attempt left $$undecided points undecided"; \
	done

# The patch is complete when the routed netlist of 1.0 with it is proved
# against the patched RTL, as a routed netlist is (registers free, with the
# hints of the resynthesis).
$(ECO_DIFF)/proof.ok: $(ECO_DIFF)/patched.v $(EQCHECK_JOB) $(BUILD)/1_synth.v
	@set -e; folder=$(ECO_DIFF_DIR)/proof; rm -rf $$folder $@; mkdir -p $$folder/in; \
	gatesyn ref --top $(DESIGN_TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix -I ,$(RTL_INCLUDE)) \
	  $(addprefix --lib ,$(LIB_SLOW) $(LIB_MACROS)) --remove-port scan_out \
	  --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1 \
	  || { tail -20 $$folder/ref.log; exit 1; }; \
	perl -0pe '$(EQCHECK_STRIP)' $(ECO_DIFF)/patched.v > $$folder/in/net.v; \
	cp -r $(BUILD)/synth_hints $$folder/in/; \
	{ cat $(EQCHECK_JOB); echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	(cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1) \
	  || { grep -v "search is at work" $$folder/run.log | tail -4 | cut -c1-400; exit 1; }; \
	grep "Verdict" $$folder/run.log | cut -c1-200; touch $@
