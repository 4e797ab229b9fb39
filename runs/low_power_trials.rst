.. ============================================================================
.. low_power_trials.rst: the routed trials of release 3.1's power recovery
.. ============================================================================

==============================================
Release 3.1: routed trials of the power levers
==============================================

1 Runs
======

Each trial is release 3.1's flow from synthesis to the final stage in 3.0's
outline, floorplan, grid and pins (``make LOW_POWER=1 final``, THREADS 8,
each in a folder of its own), followed by the sign-off's power check on its
final layout (``signoff run signoff/epc_engine_low_power.toml -D build=...
--only power --out ...``) and the power split of
``scripts/report_power_split.py`` (``make LOW_POWER=1 report-power-split``)
on that run. Setup and hold are the flow's own figures after the
routed-database repair stage (both corners in one session, SS setup, worst
hold); the head's group is the path-group report's slack of ``res_tready``
into ``head_data_q`` at SS. Every power figure rests, as the sign-off's
does, on a zero-delay activity run of the workload (glitch power left out)
and on the SRAMs' typical view with 1.69 mW charged to each (30.42 mW), so
3.1 and 3.0 are compared on the same basis. 3.0 is the whole sign-off of
its working build (final DEF equal to the release's, 55105f08...).

Power in mW at TT on the workload; SRAM Liberty 14.47 to 14.48 mW and the
SRAM charge 30.42 mW in every run. Gates are those of synthesis (SRAM gates
included), tree cells those that the tree builder created for ``clk_core``.

======  =====  =====  =====  =====  =====  =====  ======  =====  ======  ======
Run     Flops  Clock  Gates  Comb.  Hold   Total  Gate    Tree   Setup   Hold
               buf.                               cells   cells  ps      ps
======  =====  =====  =====  =====  =====  =====  ======  =====  ======  ======
3.0     11.06  5.52   2.38   11.15  1.09   76.10  861     251    +15.5   +14.3
t1      \-     \-     \-     \-     \-     76.42  901     \-     +8.3    +14.4
t2      9.65   4.85   2.56   11.07  1.05   74.07  904     249    +15.3   +13.6
t3      9.64   5.07   2.23   10.54  1.22   73.60  464     409    +20.4   +13.8
t4      9.62   4.72   2.59   11.04  1.11   73.98  904     379    +10.6   +11.2
t5      9.76   5.71   1.48   10.24  0.90   72.99  352     1,006  +16.0   +12.4
t6      \-     \-     \-     \-     \-     \-     464     1,201  -10.7   +14.2
t7      9.31   5.37   2.37   10.53  1.08   73.56  475     489    +15.3   +14.1
t8      9.46   5.21   1.58   10.61  1.16   72.92  363     690    +5.4    +12.9
t9      9.65   4.84   1.34   10.59  1.31   72.62  313     728    +17.4   +12.9
t10     9.45   5.20   1.58   10.62  1.11   72.86  363     690    +0.8    +12.9
t11     \-     \-     \-     \-     \-     \-     313     728    +11.2   +13.0
======  =====  =====  =====  =====  =====  =====  ======  =====  ======  ======

What each trial changed:

- t1: the first RTL of lever 1, written as enables with the reset in the
  data. Synthesis gated the crossbar's read data but gave the staging,
  shadow and head registers no gate (it gates no register with a
  synchronous reset: its note counts 10,786 gated bits, the crossbar's 512
  more than 3.0's), so only the crossbar lever was in. 76.42 mW, 0.32 mW
  over 3.0: the flops fell by 0.6 mW and the clock tree rose by 1.1 mW
  (418 tree cells by name against 3.0's 270). The result head, still
  clocked from the tree, lost its margin: its group read +0.9 ps.
  Classes by cell name only (the netlist of t1 was not kept).
- t2: lever 1 as planned: the staging and shadow copies and the result
  head behind clock-gate instances of their own, opened by ``take_update``,
  ``tile_start`` and a new or queued record, each or the reset. -2.03 mW
  against 3.0 (flops -1.41, clock tree -0.67). The head, now behind its
  gate, reads +14.7 ps, the ``res_tdata`` outputs +72.5 ps.
- t3: t2 with registers that share an enable behind one gate up to 32
  (``CLOCK_GATE_MAX_BITS``; synthesis's own choice gave 8 to 15): 464 gates.
  -0.47 mW against t2 (gates -0.33, logic -0.53, tree +0.22).
- t4: t2 with the tree built from BUFx4, BUFx6f and BUFx8 below the root,
  without BUFx12f. -0.09 mW, setup +10.6 ps. Not kept.
- t5: t2 at 64 bits a gate: 352 gates. -1.08 mW against t2 (gates -1.08,
  logic -0.83, tree +0.86 with 1,006 tree cells, most of them below the
  gates, where they switch only when the gate opens).
- t6: t3 with t4's tree cells: 1,201 tree cells and -10.7 ps setup. Its
  power was not read.
- t7: t3 with lever 1 widened to the status counts of the register bridge
  (records, tiles, stalls) and the lanes' output FIFO pointers and count,
  each behind a gate of its own opened by its event or the reset (the
  lanes' credit counts stay on the tree: their enable would carry the
  grant). Flops -0.33 mW against t3, but the tree +0.30 and gates +0.14:
  -0.04 mW in all.
- t8: t7's RTL at 64 bits a gate: 72.92 mW, setup +5.4 ps.
- t9: t7's RTL at 128 bits a gate: 313 gates, 72.62 mW, setup +17.4 ps,
  hold +12.9 ps. Kept: this is 3.1 as committed (b7a216d), and its final
  DEF (99bb8c33...) is the working build's.
- t10: t8 with a power recovery step after the tree (``repair_timing
  -recover_power 100`` with 25 ps of setup margin, before hold repair):
  it swapped the threshold of 12,776 cells and resized 3,275; -0.07 mW
  against t8, and setup after routing +0.8 ps. Not kept.
- t11: t9 with the same step: setup +11.2 ps after routing, under the
  margin; its power was not read. Not kept.

The tree's cell count moves with the gates (251 at 861 gates in 3.0, 728 at
313 in t9), since the tree builder builds a tree below each gate with more
than a few sinks; those cells switch only in the cycles in which their gate
opens. The clock tree above the gates in t9 draws 3.67 mW, the buffers
below the gates 1.09 mW.

2 The levers against the plan
=============================

================================  =================  ================================
Lever                             Plan's estimate    Measured
================================  =================  ================================
1. Clock enables (staging,        1.4 mW + 0.7 mW    -2.03 mW (t2 against 3.0); the
   shadow, head, crossbar)        on leaf nets       counts and FIFO pointers added
                                                     -0.04 mW (t7 against t3)
2. Gates merged, tree for power   about 1 mW         -1.45 mW (t9 against t2:
                                                     gates -1.22, logic -0.48,
                                                     tree -0.01, hold +0.26; t9
                                                     also holds t7's added gates,
                                                     worth -0.04 mW at 32 bits);
                                                     smaller tree cells -0.09 mW
                                                     (t4), not kept
3. Repair stage                   what the table     -0.07 mW for 0.8 ps of setup
                                  shows              (t10); not kept
4. Held data                      where a cone       not built: no unit's logic showed
                                  shows it           a cloud switching for an unused
                                                     result that a register could hold
================================  =================  ================================

The lane logic is the largest combinational share (5.10 mW in t9): its
interpolation and sample clouds switch in the cycles in which their
registers load, 39% of cycles, and their inputs are registers that load
only for samples, so no cloud switches while its result is unused. The
pass-through (5.28 mW in t9, 0.87 mW of it hold buffers on its 0 ps
minimum-delay inputs) is fixed by the requirements; the repair stage does
not touch port paths.

3 Checks on the trials
======================

- The RTL of t2 to t9 passed the locked bench (12 runs, 2,273 workload
  cycles) and the bench in the four-state simulator, whose assertions
  include the crossbar's. A crossbar that skips bank 0's load unless the
  halves last stood at 1 fails every one of the 12 runs on that assertion
  (``make LOW_POWER=1 check-assertions`` on a copy with that patch).
- ``make low-power-against-3.0`` proves the synthesized netlist equal to
  3.0's, register by register, clock gates as enables, ``scan_en`` held
  at 0, the 512 read-data registers and the nine new crossbar registers
  cut; with a patch that leaves the reset out of the shadow copy's enable
  it ends INCONCLUSIVE (exit 2), the shadow's data differing, and make
  fails. Without ``scan_en`` held, the gate instances of 3.1, which open
  in test mode as every gate does, made it fail with a difference at the
  shadow copies.
- The grant loop on t9's layout (the working build's): its worst path,
  a lane's request head through the winner search into a lane's clock
  gate enable, reads +20.0 ps; no stage on it is longer than 82 ps (an
  INVx2 driving nine loads), and 3.0's 138 ps OR2 after a long wire across
  the corridor is not there. The arbiter's address registers read over
  +70 ps, the lanes' in-flight counts +29.8 ps and room flags +36.2 ps.
