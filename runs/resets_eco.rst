.. ============================================================================
.. resets_eco.rst: release 3.3's edits on 3.2's spares, their runs and figures
.. ============================================================================

==============================================
Release 3.3: the edits on the spares and runs
==============================================

Every run below starts from 3.2's final database (DEF checksum a730dbff,
rebuilt from a clean build folder) with ``make RESETS=1 final`` at eight
threads. Timing is the flow's, read at the slow corner with extracted
wires and propagated clocks on the routed database (``report_checks`` in
a session of its own). The sign-off figures of the layout kept are in
section 5.

1 Choosing the cells
====================

The gates that each mend has to change were read in 3.2's final netlist:

- ``pix_tready``, ``edge_tready`` and ``res_tvalid`` each come from a
  ``NOR2`` of the registered ready (or valid) and the inverted pin, then an
  output buffer. The mend's AND goes in front of the output buffer, fed by
  the old gate's output and by the synchronized reset. The reset's leaves
  near the three ports arrive 500 to 630 ps after the clock edge, against
  the 377 ps of the synchronizer's bypass cell (the root), so the new
  gates take the root through three ``BUFx4`` of cluster c35 and c36
  beside it, and ``AND2x2`` of clusters c71 (pix), c29 (edge) and c69
  (result).
- The status registers reach ``rdata_q`` through selects of the form
  not-read OR not-address (``OR3``), one for STATUS's valid bit and flags,
  one each for RECORDS, TILES and STALLS, whose not-read term is the
  inverse of one net (``_049956_``). A ``NAND2`` of that net and
  ``core_rst_cfg_n`` (``net11230``, beside the register file) in place of
  the inverse blanks all four selects in a core reset; bit 1 of STATUS
  keeps its own select.
- The status acknowledge's data is an ``OA331`` that holds the
  acknowledge while ``cfg_rst_n`` is low; with the mend the data is the
  synchronized publish toggle whenever ``core_rst_cfg_n`` is high, one
  ``AND2``. The ``OA331`` is left with no load.

2 Runs
======

===  ==========================================  ========  =====================================================
Run  Edits                                       Nets      Result, cause
===  ==========================================  ========  =====================================================
1    the three readies, the four selects, the    24        routed clean; setup -61.9 ps on ``res_tvalid`` and
     acknowledge (8 spares)                                -32.0 ps on ``edge_tready`` (clk_core), -55.8 and
                                                           -25.4 ps in the reset's path group: the timer times
                                                           the synchronizer's output from its clock edge and
                                                           the pin through the bypass cell's test input
2    as 1, with 3.3's functional constraints     24        setup +17.36 ps (3.2's flow figure), ports met; both
     and their two exceptions                              proofs NOT-EQUIVALENT: the paired proof named
                                                           ``rdata_q[1]``
3    as 2, with a second ``NAND2`` on the gates  27        setup +17.36 ps, hold +12.93 ps; both proofs
     of bit 1 (9 spares, as committed)                     EQUIVALENT (kept)
===  ==========================================  ========  =====================================================

In every run the 24 or 27 touched nets routed on M2 to M7 with no
violation at the first attempt, and ``resets/splice.py`` found each of
3.2's other nets (70,128, then 70,126) word for word in the spliced DEF.

Run 1's two failing paths are not paths of mode func. The clock-launched
one only carries the synchronizer's rise at a release, when the readies
and the head's valid are already held at 0 by the same reset; the other
passes the bypass cell's test input, which ``test_mode`` = 0 blocks. The
timer keeps both, since it does not drop an arc that another input's
constant blocks. Run 2 names them (specification, section 22.4), and each
unit asserts the first fact in the RTL.

Run 2's proofs failed on bit 1 of the read data. The gates that read
RECORDS, TILES and STALLS into bit 1 (``_076202_`` and ``_076748_``) take
an address term of their own (``net459``) and none of the four selects,
so a read of RECORDS in a core reset still showed bit 1 of the old count.
A trace of every status register's loads in the read logic found these
three terms and no other. Run 3 takes them low with a ``NAND2`` of the
address term's inverse (``_024812_``) and ``core_rst_cfg_n``.

3 Timing of the ports
=====================

Slack at the slow corner of run 3, ps:

=================  ===================  =====================  ===================
Port               pin's own gate       flop to port           3.2, flop to port
                   (bound 376 / 306)    (clk_core)
=================  ===================  =====================  ===================
``pix_tready``     +194.4               +71.7                  +99.2
``edge_tready``    +220.7               +67.2                  +86.3
``res_tvalid``     +23.7                +89.7                  \-
=================  ===================  =====================  ===================

The pin's own path to ``res_tvalid`` now passes the new ``AND2`` and takes
282 ps (3.2: 245 ps) of its 306.

With the synchronizer's clear arc timed (``sta_preset_clear_arcs_enabled``
in a probe session, not a sign-off setting), the pin reaches the three
ports through the synchronized reset in 471.6 ps (``pix_tready``),
508.9 ps (``edge_tready``) and 469.3 ps (``res_tvalid``): 221 ps to the
synchronizer's output, 65 ps through the bypass cell, about 70 ps in each
``BUFx4`` and its wire of 128 to 152 um, and 80 to 104 ps in the ``AND2``,
whose input arrives with a slew of 80 ps. The pin's own gate reaches them
in 154 to 282 ps.

4 Tests and checks
==================

The three reset tests of the bench copy (test plan, section 18) failed on
3.2's RTL and passed on 3.3's in both simulators; in a copy of the bench
that printed the age of each status copy at its read's acknowledge, the
largest in normal running was 28.0 ns over about 300 reads, and the first
copy after a register reset of 100 cycles 19 to 24 ns old; on 3.2's RTL
that copy showed 231 records where 823 had left 30 ns before its
acknowledge.

The loader's assertion on the reset's rise (``reset_rise_ready_low``) was
seen to fail: with the loader's ready kept at 1 through the reset, the
four-state run ``+test=core_reset +seed=18`` failed on it at 28.3 ns and
at 1,719.9 ns; ``tests/cases/resets_on_3_2.sh`` repeats that case.

5 Sign-off of run 3
===================

``make RESETS=1 signoff-build SIGNOFF_FLAGS=--release`` on the working
build of 259b5f5 (3,926 s beside a CI dry run) gave::

  SIGNOFF FAIL epc_engine_resets (not signed off): 29 passed; failed:
  record; not applicable: antenna, rebuilt, levels, faults

``record`` failed because runs/signoff.csv held no row of 3.3 yet; every
other check passed, frozen with 17 of 17 items (M8 and M9 unchanged, the
27 nets excepted on M1 to M7) and goals with 10 of 10 (cells added,
moved, removed and resized 0, nets rerouted 27). Figures: power 72.634 mW
at TT (3.2: 72.631), leakage 2.515 mW, setup +18.3 ps at SS, hold
+12.5 ps at FF, register skew on port paths 13.5 ps, drop 2.28% VDD
(16.0 mV), synthesized cells 52,600, placed cells 68,976, wire 736,035 um,
workload 2,273 cycles and 77.61%, coverage 99.56% of lines and 98.33% of
branches, mutants 26 of 30 and 19 of 20 (survivors 1, 7, 20 and 29, as in
3.1). The project's own checks all passed, ``check-reset-assertions`` and
``check-reset-lef-pins`` among them.

The LEF pin check had built 3.0's views, which were not yet built in that
folder, with 3.3's clock gate bound taken from the environment (3.0's
final DEF 27e866da against its release checksum 55105f08); with that fixed
in 82bdd56, 3.0 rebuilt at 55105f08 and the check passed again.

``signoff run signoff/epc_engine_resets.toml --record --only
bench,placement,exceptions,slack,power,size,routing,sdc,constrained,goals``
on the same layout renewed 3.3's rows of runs/signoff.csv.
