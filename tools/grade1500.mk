# ============================================================================
# grade1500.mk: equivalence of release 3.0's netlist with that of 2.0
# ============================================================================

# The grade changes timing alone, so its synthesized netlist must equal that
# of release 2.0 register by register, with clock gates taken as enables
# (the two syntheses share registers among gates differently). Only exit 0
# passes. eqcheck refuses a path through a link and inputs in its own
# folder, so the run works in the real folder with its inputs in in/.
define EQCHECK_GRADE_JOB
input_paths: [in/lanes8.v, in/grade1500.v]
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

.PHONY: grade1500-against-2.0
grade1500-against-2.0: export EQCHECK_GRADE = $(EQCHECK_GRADE_JOB)
grade1500-against-2.0:
	$(MAKE) --no-print-directory LANES8=1 synth
	$(MAKE) --no-print-directory GRADE1500=1 synth
	@set -e; folder=$$(realpath $(GRADE_BUILD))/against_2_0; rm -rf $$folder; mkdir -p $$folder/in; \
	cp $(LANES8_BUILD)/1_synth.v $$folder/in/lanes8.v; cp $(GRADE_BUILD)/1_synth.v $$folder/in/grade1500.v; \
	{ echo "$$EQCHECK_GRADE"; echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	status=0; (cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -v "search is at work" $$folder/run.log | grep "Verdict" | cut -c1-160; \
	[ $$status -eq 0 ] || { echo "3.0 against 2.0: exit $$status"; exit 1; }
