.. ============================================================================
.. lanes-sizing.rst: choice of LANES from placed cells and workload
.. ============================================================================

===========================
LANES sizing at 8, 9 and 10
===========================

1 Result
========

``LANES`` is set to 10. The rule takes the value within 4 to 10 whose
placed cell count comes nearest 82,000 among the values at which the
workload reaches 55% of peak. Every value run reaches 55%, and the cell
count rises with the lane count, so 10 comes nearest.

The figures of the three runs are given in the table below.

=======================  ===========  ===========  ===========
Figure                   8 lanes      9 lanes      10 lanes
=======================  ===========  ===========  ===========
Synthesized cells        52,144       57,103       61,312
Registers                12,933       13,587       14,241
Placed cells             65,095       70,691       76,120
Short of 82,000          16,905       11,309       5,880
Core (um)                235.7x157.1  239.8x159.8  243.0x162.0
Placed clk_core WNS      -20.1 ps     +6.9 ps      -2.4 ps
Workload cycles          2,312        2,417        2,277
``sustained_pct``        76.30        64.87        61.98
=======================  ===========  ===========  ===========

At 10 lanes the placed design is 5,880 cells (7.2%) short of 82,000.
Nothing was added or removed to make up the difference. Each lane adds
about 5,500 placed cells, so the next value would pass 82,000, but 10 is
the top of the accepted range.

The workload at 10 lanes takes 2,277 cycles against 2,312 at 8, so the
two added lanes shorten the clip by only 1.5% and the share of peak
falls to 62%. The cause of that was not examined, and 62% still clears
the 55% target.

2 Runs
======

Each value was built from synthesis through placement in a folder of
its own, and the workload was run on a copy of the RTL with the top's
default changed, with the commands below::

  make BUILD=build/lanes/L10 LANES=10 THREADS=4 CPUS=0-3 place
  scripts/lanes_workload.sh 10

The lines below are from the 10-lane run::

  clk_core WNS     -2.4 ps  TNS       -2.4 ps  failing endpoints 1
  clk_cfg  WNS    136.8 ps  TNS        0.0 ps  failing endpoints 0
  cells 76120, SLVT 11.2%, cell area 11307.0 um2, macros 12640.3 um2, core 39366.0 um2, utilization 60.8%

  workload: 144 edges, 882 records, lanes 10
  FIGURE cycles 2277
  FIGURE sustained_pct 61.98

The synthesis estimate missed 714 ps by 55, 34 and 53 ps at 8, 9 and 10
lanes, each time on the path from ``rst_core_n`` to ``pix_tready``, which
placement repairs. The negative placed slack at 10 lanes is taken up in
``lanes10-repair.rst``.

3 Not checked
=============

Values 4 to 7 were not run, because they give fewer cells than 8, which
is already farther from 82,000 than 10. Each value was run once.

The floorplan check after placement failed at 9 and 10 lanes on the bump
map alone, because the power sources in the sign-off configuration still
follow the 8-lane outline. Its other checks passed, among them the taps,
the pins, 4,488 slice registers within 1 um of their sites and 32 scan
chains of at most 458 flops at 10 lanes. The bump map has to be renewed
for the 10-lane outline.
