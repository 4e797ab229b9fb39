# ============================================================================
# low_power.mk: equivalence of release 3.1's netlist with that of 3.0
# ============================================================================

# 3.1 changes clock enables alone, so its synthesized netlist must equal
# 3.0's register by register with clock gates taken as enables, but for the
# crossbar's 512 read-data registers, whose next state differs where the
# macro output is free: low_power/cut_registers.py cuts them in both copies
# and cuts the two registers new in 3.1 that drive their enable. 3.1's own
# clock gates open in test mode as every gate does, so the comparison holds
# scan_en at 0, the functional mode. Only exit 0 passes. eqcheck refuses a path through a link and inputs in its own
# folder, so the run works in the real folder with its inputs in in/.
define EQCHECK_LOW_POWER_JOB
input_paths: [in/grade1500.v, in/low_power.v]
verilog_design1_top: $(DESIGN_TOP)
verilog_design2_top: $(DESIGN_TOP)
report_json: report.json
log_file: eqcheck.log
registers: paired
clock_gates: as_enables
clock: [clk_core, clk_cfg]
constants: {scan_en: 0}
control_rule: off
budget_wall_s: 600
endef

LOW_POWER_CUT := --cut 'u_read_crossbar.rdata_q*=512' \
                 --new-registers 'u_read_crossbar.read_q*=8' 'u_read_crossbar.half_q=1'

.PHONY: low-power-against-3.0
low-power-against-3.0: export EQCHECK_LOW_POWER = $(EQCHECK_LOW_POWER_JOB)
low-power-against-3.0:
	$(MAKE) --no-print-directory LOW_POWER= GRADE1500=1 synth
	$(MAKE) --no-print-directory GRADE1500= LOW_POWER=1 synth
	@set -e; folder=$$(realpath $(LOW_POWER_BUILD))/against_3_0; rm -rf $$folder; mkdir -p $$folder/in; \
	python3 low_power/cut_registers.py --old $(GRADE_BUILD)/1_synth.v --new $(LOW_POWER_BUILD)/1_synth.v \
	  $(LOW_POWER_CUT) --cut-old $$folder/in/grade1500.v --cut-new $$folder/in/low_power.v; \
	{ echo "$$EQCHECK_LOW_POWER"; echo "threads: $(THREADS)"; echo "$(EQCHECK_LIBS)"; } > $$folder/job.yaml; \
	status=0; (cd $$folder && $(RUN) eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -v "search is at work" $$folder/run.log | grep "Verdict" | cut -c1-160; \
	[ $$status -eq 0 ] || { echo "3.1 against 3.0: exit $$status"; exit 1; }
