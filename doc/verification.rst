.. ============================================================================
.. verification.rst: test plan of the engine's testbench
.. ============================================================================

=============================================
Edge placement checker engine: verification
=============================================

1 Testbench
===========

The top-level testbench ``epc_tb`` drives ``epc_engine`` at its ports
only, with the default ``LANES``, and judges every output against the
specification. It was written from the specification and the interface
document, without reference to the RTL.

The bench is built from the files below, in this order.

===========================  ==================================================
File                         Contents
===========================  ==================================================
``tb/epc_model_pkg.sv``      reference model: bank map, sample points,
                             clamping, interpolation, fit, tolerance check,
                             record
``tb/epc_stim_pkg.sv``       test images and edge lists: shapes, layout clip,
                             blurred steps at a known position
``tb/epc_tb.sv``             drivers, scoreboard, register port, checks, tests
===========================  ==================================================

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The
seed sets every random choice of the run and the phase of ``clk_cfg``
against ``clk_core``. ``clk_core`` runs at ``+period_ns`` (0.714 ns) and
``clk_cfg`` at 4.0 ns. ``scan_en``, ``test_mode`` and ``scan_in`` are held
at zero. A run passes when its last line is ``BENCH PASS``. Any failed
check prints ``ERROR`` with the expected and the seen value, and the run
ends with ``BENCH FAIL``. A watchdog ends a run after 400 us of simulated
time.

When a list is sent, the scoreboard takes its tile image and the
configuration that the core will load at the list's start, and queues the
model's record for every site. Every record on the result stream is then
compared with the head of that queue in all 64 bits, together with
``res_tlast``. A test that changes the configuration sends the next list
only after the change has reached the core, and only after the previous
list has given a record, so the configuration of every list is known.

``scripts/run_bench.sh`` builds the bench with Verilator as sign-off does
and runs every entry of the bench's plusargs in ``design.json``, or the
plusargs given on its command line.

2 Runs
======

The runs below make up the bench. The findings are those of the design
review table.

=====================================  ===========================================  =========  ==========
Run                                    Covers                                       Section    Finding
=====================================  ===========================================  =========  ==========
``+test=workload +seed=1``             layout clip of 36 lines, pads and diamonds,  2, 4, 5    O6
                                       144 edges in all eight directions, prints
                                       the throughput figure
``+test=directions +seed=11``          all eight directions at sub-pixel            2.3, 3,    O5
                                       positions, an odd pitch, two tiles, a list   4.3, 4.4
                                       of conflicting diagonals with STALLS
``+test=backpressure +seed=12``        pauses of up to 300 cycles on the pixel and  4.1, 4.2,  L5
                                       edge streams and up to 400 on the result     4.7
                                       stream, one hold of 1500 cycles
``+test=empty_clip +seed=13``          an empty tile between two full ones, an      4.4, 4.6   L1
                                       empty descriptor inside a list, clipping
                                       at every border and walks off the tile
``+test=fit_cases +seed=14``           flat profile, ramps, peak at either end,     5          L2, O4
                                       equal neighbours, below and at the minimum
                                       gradient, at and over the tolerance,
                                       rounding of negative offsets
``+test=true_offset +seed=15``         offsets against blurred steps at a known     5.3        O5
                                       position, axis and diagonal
``+test=registers +seed=16``           reset values, masks, unlisted indices,       6.2, 6.3,  O2, L3
                                       writes at random phases during lists,        7, 8
                                       writes without COMMIT, a COMMIT after a
                                       partial table write, PITCH 0x0F0 to 0x100
``+test=table_change +seed=17``        tolerance table and MIN_GRAD changed         4.3, 6.2   O3
                                       between tiles with sites in flight
``+test=core_reset +seed=18``          core reset alone in mid-tile after one and   6.1, 6.2   L4, L5
                                       two COMMITs, with a beat offered, with the
                                       result FIFO full, writes during the reset
``+test=cfg_reset +seed=19``           register reset alone after one and two       6.1, 6.2,  L4, L6
                                       COMMITs, in a read acknowledge and on a      8
                                       held write, both resets overlapping
``+test=frame_error +seed=20``         early ``pix_tlast``, beat 2047 without it,   4.1, 6.1
                                       the sticky bit and its clearing
``+test=registers +seed=21``           as above, at another clock phase             6.3        L3
=====================================  ===========================================  =========  ==========

The workload run measures the figure from the first accepted descriptor
of the clip, with its tile already loaded, to the last accepted record,
with ``res_tready`` held high. It prints ``FIGURE cycles N`` for that
window and ``FIGURE sustained_pct`` as 100 x 16 x records / (LANES x
cycles). ``LANES`` is not visible at the ports, so the bench takes 8 or
the value of ``+lanes=N``.

3 Checks in every run
=====================

The checks below run in every test, beside the scoreboard.

==============================================================  ==========
Check                                                           Section
==============================================================  ==========
``pt_out`` equals ``pt_in`` of two ``clk_core`` edges earlier,  6.1
in every cycle, resets included
``pix_tready``, ``edge_tready`` and ``res_tvalid`` low 10 ps    6.1
after ``rst_core_n`` falls and at every edge while it is low
``cfg_ack`` low 10 ps after ``rst_cfg_n`` falls and while it    6.1
is low
``res_tvalid``, ``res_tdata`` and ``res_tlast`` held until the  4.7
record is taken
no record beyond the model's, none missing at the end           2.4, 4.7
``pix_tready`` high when at most one tile is loaded and not     4.1
yet done
``edge_tready`` never low two cycles in a row with fewer than   4.2
511 descriptors outstanding
``cfg_ack`` only after a request seen in an earlier cycle,      8
never two cycles in a row
``cfg_rdata`` zero except in the acknowledge of a read          8
RECORDS never above the records taken and never stepping back,  6.3
TILES never above the tiles and lists taken, STALLS never
stepping back
STATUS 0x00000002 and counters zero while the core is held in   6.3
reset
STATUS, RECORDS and TILES exact when the engine is idle         6.3, 7
==============================================================  ==========

A status read that overlaps a reset of either domain restarts the
monotonic checks, because a reset clears the counters or the copy.
RECORDS and TILES count from the last core reset, as the bench does.

4 Figures used by the checks
============================

A write that follows a COMMIT must be held until the core has taken the
update. The request crosses a two-flop synchronizer into ``clk_core`` and
the acknowledge one into ``clk_cfg``, so the write's acknowledge cannot
come within three ``clk_cfg`` edges of its request. A faster acknowledge
fails the run.

The true-offset run draws a logistic step of scale 0.8 pixel, from level
16 to 240, with pixel (x, y) taken at the point (x, y), where the bilinear
interpolation of section 4.5 puts it. Each of 16 cells holds one straight
edge of one direction, at an offset of 7/64 to 48/64 pixel from its sites
on either side. The measured offset must lie within 3/64 pixel of the
true one. A sign error in the fit then misses by at least 14/64 pixel.
The specified fit has a bias of its own that depends on where the samples
fall between pixels, up to 16/64 pixel on an axis edge, so the sites are
placed where the bias stays within 3/64 pixel: on a pixel point along an
axis normal, and at fractions (4, 12) sixteenths for normals (1, 1) and
(-1, -1), (4, 4) for (1, -1) and (-1, 1).

The fit run counts from the model's own fit how often each case was
reached, and fails if any count is zero. The table-change run fails if
fewer than 70% of its sites give different records under the two
configurations. The directions run fails unless the model finds rounds
in which two samples need different words of one bank and STALLS steps.

5 Four-state check
==================

``tb/epc_xcheck_tb.sv`` is a short bench of its own that holds both resets
for eight ``clk_cfg`` cycles with the clocks running, releases them, reads
STATUS and offers 16 pixel beats and two descriptors. From the eighth
``clk_cfg`` cycle of the reset on, at every edge of either clock, ``pix_tready``,
``edge_tready``, ``res_tvalid``, ``res_tlast`` and ``cfg_ack`` must be
known. It runs in the four-state simulator (see tools/), not in the
sign-off bench.

6 Not covered
=============

The items below are not checked by the bench.

- The exact value of STALLS, which depends on the lanes' timing. Only its
  growth on a list with conflicts is checked.
- The latency of a status copy. Only the final values when idle are
  checked.
- The value read from COMMIT, which the specification does not give.
- ``res_tdata`` while ``res_tvalid`` is low, and ``scan_out``.
- Values of ``LANES`` other than the default.
