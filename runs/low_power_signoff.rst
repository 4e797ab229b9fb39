.. ============================================================================
.. low_power_signoff.rst: first whole sign-off of release 3.1
.. ============================================================================

=====================================
Release 3.1: its first whole sign-off
=====================================

1 Runs
======

The working build of 3.1 at b7a216d (``make LOW_POWER=1 final gds views``,
THREADS 8; final DEF 99bb8c335870ba7f5f4b2a68d55a217e, equal to trial t9's
of runs/low_power_trials.rst) was signed off twice:

- ``make LOW_POWER=1 signoff-build SIGNOFF_JOBS=6`` (30 minutes with the
  own checks): SIGNOFF FAIL epc_engine_low_power: 29 passed; failed: record;
  not applicable: antenna, rebuilt, levels, faults. The record check
  failed only because runs/signoff.csv had no row for the release. Every
  own check passed: check-final, check-slvt, check-outline,
  check-pass-through, check-taps, check-route, equivalence, check-scan,
  check-xstate, check-latency, check-views; of 3.1's two, check-lef-pins
  was stopped (below) and run again with check-assertions after 3.0's
  build was restored, both PASS.
- ``signoff run signoff/epc_engine_low_power.toml --record -j 6``:
  SIGNOFF PASS epc_engine_low_power: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record. Its rows went into runs/signoff.csv
  (2a276aa, the release commit).

While the first run's own checks ran, check-lef-pins, called with
``LOW_POWER=1``, made 3.0's views in a sub-make that inherited that switch,
and began to rebuild 3.0's synthesis to clock tree with 3.1's settings; it
was stopped before 3.0's routed stages were touched, both sub-makes now
name both switches (3843428, c22b3f7), and ``make GRADE1500=1 final gds
views`` rebuilt 3.0 to its release DEF (55105f08...).

2 Figures
=========

=============================  ==================  ==================
Figure                         3.1                 3.0 (release run)
=============================  ==================  ==================
Power, TT, workload            72.62 mW            76.10 mW
Energy of the workload         218.6 nJ            229.1 nJ
Setup, SS                      +17.6 ps            +15.6 ps
Hold, FF                       +12.5 ps            +13.9 ps
Static drop                    2.28% (16.0 mV)     2.23% (15.6 mV)
Port skew, SS                  13.5 ps             7.8 ps
Clock slew at a register, TT   34.1 ps             \-
Synthesized cells              52,878              53,657
Placed cells                   67,194              66,129
Sustained, workload            77.61%, 2,273       77.61%, 2,273
Coverage, lines and branches   99.56%, 98.33%      99.56%, 98.54%
Mutants                        26/30, 19/20        27/30, 19/20
=============================  ==================  ==================

Both setup and the hold at SS bind on the result stream: the worst setup
path is ``res_tready`` into the result FIFO's read pointer and head
(+17.6 ps). The power split of the first run (``make LOW_POWER=1
report-power-split POWER_RUN=...``): SRAM Liberty 14.47, SRAM charge
30.42, flip-flops 9.65, clock buffers 4.84, clock gates 1.34 (313),
combinational 10.59, hold buffers 1.31 mW; 947 ``clk_core`` and 524
``clk_cfg`` flops clocked every cycle.

Drop by region (scripts/report_drop_regions.py on the first run's
per-pin voltages): south inset 2.28% VDD and 2.14% VSS, north inset 1.25%
and 1.37%, bank rows 0.77% and 0.70%, pair channels at most 0.72%, east
strip 0.46% and 0.44%.

All figures of power and drop rest on the zero-delay activity of the
workload and on the SRAMs' typical-only view with 1.69 mW charged to
each. The sign-off's DRC ran on a sample of windows.
