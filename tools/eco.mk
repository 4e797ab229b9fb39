# ============================================================================
# eco.mk: equivalence runs that find and prove the change
# ============================================================================

# eqcheck refuses a path through a link and inputs in its own folder, so
# each run works in the real folder with its inputs in in/.
ECO_DIFF_DIR = $(realpath $(BUILD))/diff

# The rest of the logic difference: the copies of the synthesized netlists
# of 1.0 and 1.1 that eco/difference.py writes, with the changed registers
# cut at their data inputs and the new ones freed, must be proved equal with
# registers paired (exit 0, every point decided). Clock gates count as
# enables, since two syntheses share the registers among their gates
# differently. Only then is the difference kept as difference.json.
#
# An earlier form took the difference from eqcheck's diagnosis of the
# uncut netlists (exit 1). That search did not repeat: runs on the same two
# netlists left 3,223, 6,428 or 33,148 points undecided, and two runs that
# decided every point listed 16 of the 18 changed registers (tools/README.rst).
define EQCHECK_REST_JOB
input_paths: [in/old.v, in/new.v]
verilog_design1_top: $(DESIGN_TOP)
verilog_design2_top: $(DESIGN_TOP)
report_json: report.json
log_file: eqcheck.log
registers: paired
clock_gates: as_enables
clock: [clk_core, clk_cfg]
control_rule: off
budget_wall_s: 600
endef

$(ECO_DIFF)/difference.json: export EQCHECK_REST = $(EQCHECK_REST_JOB)
$(ECO_DIFF)/difference.json: $(ECO_DIFF)/candidates.json
	@set -e; folder=$(ECO_DIFF_DIR)/rest; rm -f $@ $$folder/report.json; \
	{ echo "$$EQCHECK_REST"; echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	status=0; (cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -v "search is at work" $$folder/run.log | grep "Verdict" | cut -c1-200; \
	if [ $$status -ne 0 ]; then echo "difference: the rest is not proved equal (exit $$status)"; exit 1; fi; \
	cp $< $@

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
