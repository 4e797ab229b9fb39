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

Both resets are high at time zero and fall 1 ps later, before the first
clock edge, so the asynchronous clears act from any start state (section
5).

``scripts/run_bench.sh`` builds the bench with Verilator as sign-off does,
with the models of ``tb/models`` first, and runs every entry of the
bench's plusargs in ``design.json``, or the plusargs given on its command
line. ``BENCH_SIM=four-state`` runs the same entries in the four-state
simulator (see tools/), and ``BENCH_START`` sets the start state of the
design: ``zeros``, ``ones`` or ``random:N``.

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
``+test=empty_clip +seed=13``          an empty tile between two full ones, an      4.4, 4.6,  L1
                                       empty descriptor inside a list, clipping     10.1
                                       at every border and walks off the tile, a
                                       list of 48 empty descriptors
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
``pix_tready`` and ``edge_tready`` low at the first two         6.1
``clk_core`` edges after ``rst_core_n`` rises, both high at
the third
``cfg_ack`` low at the first two ``clk_cfg`` edges after        6.1
``rst_cfg_n`` rises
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
every SRAM clock edge outside the core reset comes with the     spec 3,
macro's ``ce_in`` (section 4)                                   spec 6.1
==============================================================  ==========

A status read that overlaps a reset of either domain restarts the
monotonic checks, because a reset clears the counters or the copy.
RECORDS and TILES count from the last core reset, as the bench does.

The edge counts after a reset ends are those of the interface document,
section 6. Each reset is released through a two-flop synchronizer, so the
logic behind it still sees the reset at the first two edges, and the
registered readies of the empty core rise at the third ``clk_core`` edge.
Every run releases both resets at its start, and a run in which neither
release was checked fails.

4 Assertions
============

The RTL holds fifteen concurrent assertions in seven modules, on invariants
such as one access a cycle to each edge-queue SRAM, at most four prefetch
entries, grants only to requesting lanes and no overflow of the site
store. Each is disabled while the synchronized reset of its domain is
asserted. A failed assertion fails the run in Verilator and in the
four-state simulator.

The bench adds one assertion through the SRAM macro model
``tb/models/fakeram_256x64.sv``, which sign-off also uses for the macro.
At every rising edge of a macro's gated clock, ``ce_in`` must be set,
except while the core reset holds the clock gates open (specification,
sections 3 and 6.1). The bench marks that window in the model's package
``fakeram_256x64_pkg``, from the fall of ``rst_core_n`` to the second
``clk_core`` edge after it rises, where the synchronizer releases. The
check reads only the macro's pins and the bench's window, so the sign-off
runs on netlists carry it too. None of those was run for this change. A
run fails if no macro clock edge was checked outside the reset. Each run
prints the edges checked and the SRAMs that were clocked: all 18 in ten
runs, and 10 in the workload and true-offset runs, which load one half
only.

The checks below were run at commit 874552c.

============================================  ========================  ==========================
Input                                         Runs                      Result
============================================  ========================  ==========================
committed RTL                                 12, Verilator and         pass, 3,356 to 19,970
                                              four-state                edges a run (Verilator)
window ended one edge early (bench copy)      ``core_reset``,           fail at the second edge
                                              ``fit_cases``             after the release
``ce | rst_n`` for ``ce | ~rst_n`` in every   12, Verilator and         all fail, at 25 to 27 ns
SRAM clock gate                               four-state                in Verilator
============================================  ========================  ==========================

The third input is kept as ``tests/cases/sram_gate_reset_inverted.patch``.
With it the gate runs the macro clock whenever the core is out of reset,
which no port shows. ``tests/cases/bad_inputs.sh`` does not run this case
yet.

5 Random start states
=====================

Before the change of commit 0b01e0a both resets started low. A reset that
starts low gives the asynchronous clears no edge, so from a random start
the reset synchronizers kept their start values until the first
``clk_core`` edge (0.358 ns). The edge queue's ``prefetch_in_range`` and
``sram_read_or_write`` assertions then failed at that edge, with the
synchronized reset high and ``reserved_q`` or the SRAM enables at random
values. In 40 Verilator runs of ``fit_cases`` from random starts (seeds 1
to 40), 6 failed in this way before the change and none after it. The
assertions' qualification is correct and was not changed.

The whole bench was then run from the start states below at commit
874552c. In Verilator every variable starts at the stated value. In the
four-state simulator the design runs in two states from that value while
the bench stays in four states.

=====================  ======================  ============  ==========
Simulator              Start of the design     Runs          Result
=====================  ======================  ============  ==========
Verilator              zeros                   12            pass
Verilator              random, seed 15         12            pass
Verilator              random, seed 16         12            pass
Verilator              ones                    12            pass
four-state             X                       12            pass
four-state             random, seed 1          12            pass
four-state             random, seed 2          12            pass
four-state             ones                    12            pass
=====================  ======================  ============  ==========

Seeds 15 and 16 are those at which ``fit_cases`` had failed. The
sign-off mutant runs start from ones.

6 Figures used by the checks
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

The empty-clip run ends with a list of 48 empty descriptors, which is
queued before its tile arrives. The walk takes one descriptor a cycle and
the fit passes an empty site a cycle (specification, section 10.1), so
the 48 records must leave at 0.8 a cycle or faster, counted from the
first record to the last with ``res_tready`` held high. A walk that loses
a cycle between descriptors gives one record in two cycles.

The fit run counts from the model's own fit how often each case was
reached, and fails if any count is zero. The table-change run fails if
fewer than 70% of its sites give different records under the two
configurations. The directions run fails unless the model finds rounds
in which two samples need different words of one bank and STALLS steps.

7 Four-state check
==================

``tb/epc_xcheck_tb.sv`` is a short bench of its own that holds both resets
for eight ``clk_cfg`` cycles with the clocks running, releases them, reads
STATUS and offers 16 pixel beats and two descriptors. From the eighth
``clk_cfg`` cycle of the reset on, at every edge of either clock,
``pix_tready``, ``edge_tready``, ``res_tvalid``, ``res_tlast`` and ``cfg_ack``
must be known.

``scripts/check_xstate.sh`` runs it in the four-state simulator (see
tools/) on the RTL of ``design.json`` with the models of ``tb/models``:
the SRAM macro, the clock gate and the AND-OR cell of the reset
synchronizer's test bypass. The check passes only when the simulator
exits with status 0 and prints ``XCHECK PASS``. It passed on the committed
RTL with 407 samples. On a copy of the RTL in which the tile loader's half
states had lost their reset (``tests/cases/xstate_half_states_unreset.patch``)
it failed, with ``pix_tready`` unknown in 384 of the 407 samples.

8 Profile latency
=================

The specification limits the time from a profile's last bank grant to the
first cycle of its record with ``res_tvalid`` to 26 ``clk_core`` cycles
without contention. ``tb/epc_latency_tb.sv`` measures it in a bench of its
own, which reads the arbiter's grant (``dut.u_bank_arbiter.grant``) by its
hierarchical name. Tiles of a bright square on a dark field are streamed
as fast as the halves are freed, and 16 sites, two in each direction,
are sent as lists of one descriptor each. A site is sent only after the
record of the previous one has left, with ``res_tready`` held high, so no
other samples share its rounds or its banks. Both signals are read at the
edge that ends their cycle, so a grant in cycle 0 and a record valid in
cycle 21 count as 21 cycles.

``scripts/check_latency.sh`` runs the bench in the simulator and prints
``FIGURE latency_cycles N``, the worst of the 16 sites. It fails if any
site exceeds the limit, if a record carries the wrong edge or comes
without a grant before it, or if fewer than 16 sites were measured. The
option ``--limit`` sets another limit.

The results of the runs are listed in the table below.

===========================  ===========  ===================================
Run                          Result       Latency
===========================  ===========  ===================================
limit 26 (default)           pass         21 cycles for 15 sites, 22 for one
                                          diagonal (``LANES`` = 10)
``--limit 20``               fail         worst 22 cycles
===========================  ===========  ===================================

9 Scan shift
============

``scripts/check_scan.sh`` shifts patterns through all 32 chains of the
scan-stitched netlist, by default ``build/epc_engine/5_route.v``, else
``3_place.v``. ``tb/epc_scan_tb.sv`` holds ``scan_en`` and ``test_mode``
high and the resets inactive, and clocks ``clk_core`` and ``clk_cfg``
together at the shift period of 10 ns. Inputs change at the falling edge
and ``scan_out`` is read after it.

Every chain gets a pattern of 112 bits of its own: a walking one at a
position set by the chain's index, an alternating run whose phase follows
the index, and a walking zero. The expected output comes from the chain
lengths in the flow's ``reports/scan_chains.txt`` alone. The kit's scan
flop has only QN, so a chain of L flops returns bit n of its pattern at
the shift edge n + L - 1, inverted when L is odd. A broken link then gives
unknown bits, a link to another chain or a lost flop moves the walking
bits, and an inverter in a link flips every bit. The script fails unless
the report lists 32 chains whose lengths add up to the scan flops of the
netlist, and it passes only when the simulator exits with status 0 and
prints ``SCAN PASS`` with all 3,584 bits compared.

The netlist runs in the simulator from X with the kit's cell models and
without their timing. The kit's models name only the RVT cells, so the
script makes renamed copies for each threshold flavour that the netlist
uses, and empty modules for the fill, decap and tap cells, in the output
folder at run time.

The runs below were made on the netlists of a flow run at ``LANES`` = 8,
with 12,927 scan flops in chains of 260 to 414, and on the routed netlist
of a trial at ``LANES`` = 10, with 14,235 in chains of 260 to 458.

==============================================  ========  ====================
Netlist                                         Result    Time
==============================================  ========  ====================
``5_route.v``, 8 lanes                          pass      3.2 s, 1.0 s of it
                                                          simulation
``3_place.v``, 8 lanes                          pass      1.9 s
``5_route.v``, 10 lanes                         pass      3.5 s, 1.4 s of it
                                                          simulation
``5_route.v``, 8 lanes, one scan input left     fail      chain 17, 112 bits
open                                                      unknown
``5_route.v``, 8 lanes, one link through an     fail      chain 22, 112 bits
inverter                                                  flipped
``5_route.v``, 8 lanes, scan inputs of two      fail      101 bits
flops on different chains exchanged
==============================================  ========  ====================

10 Failing inputs
=================

``make bad-inputs`` runs ``tests/cases/bad_inputs.sh``, which repeats one
failing case of each own check whose rule could pass unseen. The cases
are listed in the table below. The script passes when every check fails
on its case, as each did at commit f92f459. The view check has a script
of its own, ``tests/cases/bad_views.sh``, because it takes about five
minutes. It gives the fast Liberty model as the slow one and moves one
pass-through pin, and the check failed on both (commit 21d5623).

==============================================  ==============================
Case                                            Check and failure
==============================================  ==============================
RTL with the tile loader's half states          four-state check,
unreset                                         ``XCHECK FAIL``
Latency limit of 20 cycles                      latency check, worst 22 cycles
Routed netlist with the scan input of one       scan shift, ``SCAN FAIL``
flop left open
RTL with the SRAM clock-gate reset inverted     bench run ``fit_cases``, SRAM
(``sram_gate_reset_inverted.patch``)            clock assertion
Placed layout with the scan flop after          floorplan check, first stage
``u_req_sync``'s second stage taking its scan   reaches another flop
input from the first stage
==============================================  ==============================

11 Mutants
==========

The sign-off mutant check passed its bars on the first bench, at
``LANES`` = 8, with six survivors. Each was answered either by a test at
the ports or, where it changes nothing that the ports can show, by the
reason below. The table lists them with the run that now catches them.

=====================================================  =========================
Survivor                                               Answer
=====================================================  =========================
``u_core_reset_sync.stage1_q`` never reset             release check of
                                                       section 3, every run
``list_last_q`` stuck at 1 in the descriptor pop       walk-rate list of the
                                                       empty-clip run
lane 6, ``queue_q[45]`` (sample flag of queue entry    register-reset run, at
1) stuck at 1                                          ``LANES`` = 10
``fill_select[14]`` stuck at 0 in one placed sample    every run, at
                                                       ``LANES`` = 10
lane 6, ``idle`` without its item, queue and head      not visible (reason 1)
terms
``placed_write`` of slot 12 with the term of lanes 0   not visible (reason 2)
to 3 inverted
=====================================================  =========================

The sample flag of a queue entry and the placed samples of fill value 14
matter only where a round holds nulls or starts part way into a profile.
Neither happens at ``LANES`` = 8, where the lanes divide 16. At the
default of 10 the first mutant was caught in the sign-off run below, and
a copy of the RTL with the second change failed every bench run.

Reason 1. The drain reads the lanes' idle flags only to free the active
half. The mutant differs only when lane 6 still holds an ungranted item
with no grant in the last three cycles while every other lane is idle.
Every lane takes one item in every round, so lane 6 then has fewer items
in flight than the others. With no other request its item would be
granted at once, unless its output credits were spent, and that needs
more items in flight than any lane can hold. The state cannot be reached.
A probe of the internal signals found it in no cycle of the twelve bench
runs, at either lane count.

Reason 2. The inverted term makes the slot's assembly register load in
rounds where no lane writes it, and skips the load in rounds where one of
the affected lanes writes it. Such a round reaches slot 15, so it
completes the profile, which then takes the slot from the round itself.
When a higher lane loads the slot, the next round reaches slot 15 too, so
the only stray load before the profile completes falls in that round,
where the profile takes the register's old value. A list always ends on a
complete profile, so no profile reads a wrong value.

The sign-off mutant check was run again with the tests above, at
``LANES`` = 10. It passed, with 27 of 30 mutants over all modules and 20
of 20 in control logic caught, and left three survivors: the idle flag of
lane 6 (reason 1), ``placed_write`` of slot 13 with the term of lanes 0
to 2 inverted (reason 2), and the clock-gate enable of SRAM B3 with
``~rst_n`` inverted. The last one runs the macro clock whenever the core
is out of reset and changes no port, so the macro clock check of section
4 was added for it.

The check was then run at commit 874552c (``--only bench,mutants``). It
passed, with 28 of 30 mutants over all modules and 20 of 20 in control
logic caught, and three more proved equivalent. The clock-gate mutant of
SRAM B3 failed the fit run on the macro clock assertion. The two
survivors are those of reasons 1 and 2.

One more directed test was tried for each of them in a copy of the bench,
which was not kept. It streamed 48 lists of one to three short diagonal
edges in the conflicting directions of the directions run, alternating
two tiles, with gaps and pauses of 5 to 40 cycles on the result stream.
A probe of internal signals counted the
states that the survivors need: lane 6 holding an ungranted item with no
grant in three cycles while every other lane is idle, and a round from
fill 11 or above that does not complete its profile. The changes were
written by hand into copies of the RTL, and the probe saw each copy
differ from the RTL in 233 to 250 cycles (idle flag) and 100 to 706
rounds (``placed_write``) of the new test and the workload run.
Both copies passed the new test at two seeds and all 12 bench runs, and
the probe counted neither state in any of the 14 runs on the committed
RTL. The reasons above stand.

12 Not covered
==============

The items below are not checked by the bench.

- The exact value of STALLS, which depends on the lanes' timing. Only its
  growth on a list with conflicts is checked.
- The latency of a status copy. Only the final values when idle are
  checked.
- The value read from COMMIT, which the specification does not give.
- ``res_tdata`` while ``res_tvalid`` is low, and ``scan_out``.
- Values of ``LANES`` other than the default.
- Capture through the scan chains. The shift simulation checks only the
  chains themselves.

13 Release 1.1
==============

Release 1.1 adds ``edge_last`` (record bit 63) and the ID 0x45504302
(specification, section 17). Its model and bench are a patch on those of
1.0, applied with the RTL's to a copy in the build folder, and its design
description keeps twelve runs: ``+test=edge_last +seed=22`` takes the
place of the second registers run (seed 21), since the sign-off command
accepts twelve. The registers test still runs at seed 16.

The model sets ``edge_last`` on site i of a descriptor when
(i + 1) x P > length, with P the pitch that the list was sent with (0
taken as 1), and on every empty record. Every run compares whole records
with the model, bit 63 included. A second check works from the accepted
descriptors and the pitch of each list alone, without the model: on every
record it checks ``edge_last``, the edge ID, the site index and ``empty``,
that ``res_tlast`` never comes without ``edge_last``, and at the end of a
run that no accepted descriptor was left without its closing record. A
core reset clears its queue.

The ``edge_last`` run covers each case below and fails if one is not
reached. The counts are those of seed 22 in Verilator.

=================================================================  ======
Case                                                               Hits
=================================================================  ======
One-site edge                                                      17
Length an exact multiple of the pitch                              18
PITCH 0                                                            6
Length 4095 at pitch 1 (site 4095 closes)                          1
PITCH 4095 and 2048, where (i + 1) x P needs 13 bits               4
Empty descriptor in mid-list                                       3
PITCH change committed between two lists                           6
``edge_last`` record held by ``res_tready`` low (cycles)           34
Core reset with an edge half walked                                1
=================================================================  ======

The PITCH change is committed while the first list is stopped by a full
result FIFO, and at least 73 of its sites are issued after the update,
so a rule read on the register's value instead of the pitch in use would
fail there. The core reset comes 40 records into a 256-site edge, and
both senders then restart at beat 0 and at the first descriptor.

``make eco-bench-on-1.0`` (``tests/cases/edge_last_on_1_0.sh``, also a CI
step) runs the bench of 1.1 against the frozen RTL of 1.0 and passes only
when each run fails on exactly what changed:

===================================  ==========================================
Run                                  First error on the RTL of 1.0
===================================  ==========================================
``+test=edge_last +seed=22``         edge_last 0 on site 0 of a descriptor of
                                     length 0, expected 1
``+test=workload +seed=1``           edge_last 0 on site 5 of a descriptor of
                                     length 95 at pitch 16, expected 1
``+test=registers +seed=16``         register 00 reads 45504301, expected
                                     45504302
===================================  ==========================================

Three scratch copies of the new bench were each seen to fail on the RTL
of 1.1: with the 4095-site edge shortened to 4094 (a case not reached),
with one edge ID altered in the bench's record of accepted descriptors,
and with the new check never called (no record checked, descriptors left
unclosed). The copies were not kept. Weak points of the new check: it
takes the pitch from the bench's own record of what was committed, as the
model does, not from a register read; and the latency, four-state and scan
benches read neither bit 63 nor the ID and were run unchanged.

14 Release 2.0
==============

Release 2.0 is judged by the bench of 1.1, which was locked before the
work on the derivative, and by the run list of 1.1 (specification,
section 18). Its design description, ``lanes8/design.json``, names the
bench files of the 2.0 source copy in build/epc_engine_lanes8/src. Make
builds that copy from the frozen rtl/ and tb/ with the 1.1 patch and a
second patch that only sets the top's ``LANES`` default to 8, so the
bench files are those of 1.1 unchanged. The run list differs in one
plusarg: the workload run takes ``+lanes=8`` where 1.1 takes
``+lanes=10``, because the throughput figure divides by a lane count that
the ports do not show (section 2). The other runs keep the bench's
default of 8.

Sign-off gave the results in the table below in the release run of 2.0
(runs/release_2_0.rst).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  16 of 16 items: the 12 runs with ``BENCH PASS``, the top
                       instance, both clock periods and the core reset
Workload               2,312 cycles, ``sustained_pct`` 76.30 (1.1: 2,277 cycles,
                       61.98)
Coverage               lines 892 of 894 (99.78%), branches 453 of 458 (98.91%),
                       at least 90% each
Mutants, all modules   27 of 30 caught (90%, at least 85%), one more proved
                       equivalent
Mutants, control       19 of 20 caught (95%, at least 70%)
=====================  ==========================================================

The benches of the project's own checks ran unchanged on the 2.0 sources
and netlist and passed. The latency bench measured 21 cycles on all 16
sites (limit 26), the four-state check saw none of its 407 samples
unknown, and the scan shift compared 3,584 bits through the 32 chains of
2.0 (12,955 flops).

Coverage misses the two lines and two branches that it misses in 1.1
(the default arm of the list state's case, and the tile loader's choice
of a half when both halves hold a loaded tile), and three more branches,
which reason 3 below explains.

The four survivors are listed in the table below. The first two are
those of section 11, and the last two are new at eight lanes.

=====================================================  =========================
Survivor                                               Answer
=====================================================  =========================
1: lane 6, ``idle`` without its item, queue and head   not visible (reason 1)
terms
29: ``placed_write`` of slot 12 with the term of       not visible (reason 2)
lanes 0 to 3 inverted
20: lane 6, ``queue_q[45]`` stuck at 1                 not reachable at
                                                       ``LANES`` = 8 (reason 3)
105 (control): ``fill_select[14]`` stuck at 0 in the   not reachable at
logic of ``placed_sample``                             ``LANES`` = 8 (reason 4)
=====================================================  =========================

Survivor 29 is the one that the first bench left at eight lanes
(section 11). Lanes 0 to 3 never land on slot 12 at eight lanes, since
only lane 4 writes it, in the second round of each profile. The inverted
term therefore loads the slot's assembly register in every round, but a
profile takes slots 8 to 15 from its second round itself and never reads
that register.

Reason 3. Each entry of a lane's point queue holds the sample flag, x and
y in 23 bits, so bit 45 of ``queue_q`` is the sample flag of entry 1. A
flag of 0 marks a null, and the site generator deals a null only to a
lane whose sample index, the deal offset plus the lane number, passes 15
on the last site of a list. The deal offset (``offset_q``) starts at 0
and either steps by ``LANES`` modulo 16 or returns to 0. At eight lanes
it is therefore always 0 or 8, no index passes 15 and no null is ever
dealt. Every entry that a lane reads holds a flag of 1, which is the
mutant's value.

Reason 4. ``fill_q``, the profile slot at which the next round lands,
starts at 0 and advances by the number of samples in the round that are
not null. With no nulls every round advances it by 8, so it is always 0
or 8 and ``fill_select[14]`` is never set. In ``placed_sample`` that bit
would place lane 0 on slot 14, lane 1 on slot 15 and lanes 2 to 7 on
slots 0 to 5 of the next profile. At eight lanes lane j lands only on
slot j or slot 8 + j, so none of these pairs occurs, and the bit always
has the mutant's value.

Neither reason depends on the stimulus, so both mutants are equivalent
to the RTL at ``LANES`` = 8 for any input, and no test at the ports can
catch them. The sign-off's mutant check did not prove them equivalent.
At ten lanes the deal offset takes every even value, the last round of a
list can hold nulls, and section 11 gives the runs that catch both.
Coverage shows the same cause. At eight lanes the deal's choice of the
next site for a lane past sample 15 (``epc_site_generator.sv``, lines 523
to 525) is never taken, and these are the three branches that coverage
misses beyond those of 1.1.

Both reasons were confirmed by a probe bound into the top of a bench
build in a scratch folder, as in the throughput study
(runs/lanes-throughput.rst). It counted, in every run, the nulls dealt,
the cycles in which entry 1 of lane 6 held a null, and the rounds at each
deal offset and fill value. The probe was not kept. It ran with the 2.0
sources and, as a control, with those of 1.1 at ten lanes, and gave the
totals over the 12 runs in the table below.

=============================================  ==============  ==============
Count                                          2.0, 8 lanes    1.1, 10 lanes
=============================================  ==============  ==============
Runs with ``BENCH PASS`` and no error          12              12
Nulls dealt                                    0               120
Cycles with a null in entry 1 of lane 6        0               5
Rounds taken by the fit                        14,764          11,883
Rounds holding a null                          0               27
Rounds at fill 14                              0               1,490
Deal offsets and fill values                   0 and 8         every even
                                                               value
=============================================  ==============  ==============

At ten lanes the null in entry 1 of lane 6 came up in the directions,
register-reset and ``edge_last`` runs. The workload run took 1,764 rounds
at eight lanes and 1,412 at ten, as the throughput study counts them. In
a second build a force held the sample flag of entry 1 of lane 6 at 1.
At eight lanes all 12 runs passed. At ten lanes the directions and
register-reset runs failed, at the fit's assertion that nulls pad only
the top lanes of a round.

The bench is locked for 2.0, so no test was added for any survivor. The
items below are not covered at ``LANES`` = 8, besides those of section
12.

- Survivors 20 and 105, which no input can reach (reasons 3 and 4).
- Survivors 1 and 29, which no port shows (reasons 1 and 2).
- Nulls in the lanes, the deal of the next site to a lane past sample
  15, and rounds that reach into the next profile. Only a build at
  another lane count reaches them.

15 Release 3.0
==============

Release 3.0 is judged by the same locked bench and run list as 2.0
(section 14), from its own design description,
``grade1500/design.json``, which names the bench files of the 3.0 source
copy and gives ``clk_core`` 0.666 ns, so the bench, the power check and
sign-off run at 666 ps. The copy is the frozen rtl/ and tb/ with the 1.1
patch, the 2.0 patch and the grade's result packer patch; the bench files
are those of 1.1 unchanged.

Sign-off gave the results below in the first whole sign-off of 3.0
(runs/grade1500_signoff.rst); the release run (runs/release_3_0.rst)
repeated them.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  16 of 16 items: the 12 runs with ``BENCH PASS``, the top
                       instance, both clock periods and the core reset
Workload               2,273 cycles, ``sustained_pct`` 77.61 (2.0: 2,312 cycles,
                       76.30 at 714 ps)
Coverage               lines 909 of 913 (99.56%), branches 472 of 479 (98.54%),
                       at least 90% each
Mutants, all modules   27 of 30 caught (90%, at least 85%), one more proved
                       equivalent
Mutants, control       19 of 20 caught (95%, at least 70%)
=====================  ==========================================================

The benches of the project's own checks passed on the 3.0 sources and
netlist: the latency bench measured 21 cycles (limit 26), the four-state
check saw none of its 407 samples unknown, and the scan shift compared
3,584 bits through the 32 chains (12,955 flops). The synthesized netlist
of 3.0 is proved equal to 2.0's register by register (``make
grade1500-against-2.0``), and the same proof answered NOT-EQUIVALENT on a
copy whose packer patch read the queue on a staying head whatever the
head held.

The survivors are those of 2.0 (section 14): mutants 1, 20, 29 and 105.
Coverage misses the lines and branches that it misses in 2.0 in the site
generator and tile loader, and, new in the packer's change, the count's
and read pointer's terms for a head that stays while the queue is read
(``epc_result_packer.sv`` lines 115, 132 and 133 of the 3.0 copy). Those
terms need an empty head and a non-empty queue at once, which the packer
never holds, since the head takes the queue's oldest entry whenever it is
free; they are kept because the next value is written out for both
values of the stream ready, as the change intends.

The bench at 666 ps takes 2,273 cycles on the workload, and 2.0's RTL run
by it at 666 ps takes the same 2,273, against 2,312 at 714 ps: the bench
draws another edge list at the other period (specification, section 12;
runs/cycle_count_probe.rst).

16 Release 3.1
==============

Release 3.1 is judged by the same locked bench and run list as 3.0
(section 15), from its own design description, ``low_power/design.json``,
which names the bench files of the 3.1 source copy and gives ``clk_core``
0.666 ns. The copy is 3.0's sources with low_power/rtl/clock_enables.patch
over them; the bench files are those of 1.1 unchanged.

Sign-off gave the results below in the first whole sign-off of 3.1
(runs/low_power_signoff.rst).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  16 of 16 items: the 12 runs with ``BENCH PASS``, the top
                       instance, both clock periods and the core reset
Workload               2,273 cycles, ``sustained_pct`` 77.61, as 3.0
Coverage               lines 898 of 902 (99.56%), branches 470 of 478 (98.33%),
                       at least 90% each
Mutants, all modules   26 of 30 caught (86.7%, at least 85%), one more proved
                       equivalent, one set aside by the command's rule
Mutants, control       19 of 20 caught (95%, at least 70%)
Gate-level bench       24 of 24 items, synthesized and final netlists
RTL proof              12,900 of 12,988 registers' next states proved; 88 of
                       40,667 compare points rest on 20,000 random cycles
=====================  ==========================================================

The project's own checks passed on the 3.1 sources and netlist: the
latency bench measured 21 cycles (limit 26), the four-state check saw none
of its samples unknown, and the scan shift compared 3,584 bits through the
32 chains (12,964 flops). Two checks are new with 3.1:

- ``check-assertions`` runs all twelve bench runs in the four-state
  simulator, which fails a run on any failed assertion of the RTL; the
  sign-off's bench, built in Verilator, does not run the RTL's assertions.
  Among them is the crossbar's (specification, section 20.2). On a copy
  whose crossbar skips bank 0's load unless the halves last stood at 1,
  all twelve runs failed on that assertion.
- ``check-lef-pins`` compares 3.1's LEF PIN sections with 3.0's; it
  failed on a copy with one ``res_tdata`` pin moved by 80 nm and on one
  with a VDD strap removed.

The synthesized netlist of 3.1 is proved equal to 3.0's (``make
low-power-against-3.0``, specification section 20.3), and the same proof
gave no answer (exit 2, the shadow copy's data differing) on a copy whose
shadow gate was opened by ``tile_start`` alone.

The survivors are 3.0's four (mutants 1, 20, 29 and 106, the last
numbered 105 at 3.0) and one new: the crossbar's half flag stuck at 0,
which makes the read data also reload in every cycle in which the second
half is active. No lane reads a word that it did not request, so the
ports cannot show it, and the crossbar's assertion, which checks the loads
after a read, does not either; the bench is locked, so no test was added.
Coverage misses 3.0's lines and branches, and one new branch: the hold
branch of the lanes' output FIFO count (``epc_sample_lane.sv`` line 502 of
the 3.1 copy), whose clock now ticks only when an item enters or is
popped, or in the reset, the condition that the branch tests.

17 Release 3.2
==============

Release 3.2 has 3.1's RTL and bench: its design description
(``spares/design.json``) names the sources of 3.1's copy, so the locked
bench, the run list and every RTL figure are 3.1's. What is new is judged
on the final netlist with the spares: the sign-off's gate-level bench runs
on it, its equivalence check proves it against 3.1's synthesized netlist,
and its RTL proof against the RTL. In the first whole sign-off of 3.2
(runs/spares_stage.rst, section 5):

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  16 of 16 items: 12 runs, 2,273 workload cycles, 77.61%
Coverage               lines 99.56%, branches 98.33% (3.1's)
Mutants                26 of 30 and 19 of 20 caught, 3.1's survivors 1, 7, 20
                       and 29 among them
Gate-level bench       24 of 24 items: every run on the synthesized and final
                       netlists from three random starts and from all ones
Equivalence            12,988 of 12,988 registers' next states proved against
                       3.1's synthesized netlist
RTL proof              12,900 of 12,988 registers proved; 88 of 40,667 compare
                       points rest on 20,000 random cycles, as in 3.1
Structure              7 of 7 items: the spares' open outputs and tie nets
                       raise no finding
=====================  ==========================================================

The project's own checks of 3.2:

- ``check-spares`` (``scripts/check_spares.py``) reads the final DEF and
  netlist: counts by cluster, unit and flavour against the plan less the
  91 listed left-out cells; 3,758 spare inputs on their clusters' low tie
  nets and every output open, in both; no spare reached from a scan input
  (12,964 chain flops traced) and none on the 1,075 clock nets traced from
  ``clk_core`` and ``clk_cfg``. It fails on reach (listed open, README
  section 2). ``tests/cases/spares_bad_inputs.sh`` (CI step
  ``spares-bad-inputs``) shows its connection part passing on the good
  inputs and failing on a spare output joined to a logic net (in the DEF
  and the netlist), on a deleted cluster and on a missing spare list; with
  the joined output, the proofs stop at their gate before they run.
- ``equivalence`` proves copies without the spares: the RTL proof with
  registers free and the paired proof against 3.1's routed netlist, both
  EQUIVALENT, after ``check-spare-connections`` has passed.
- ``check-scan`` and the final check (``check_floorplan.tcl``) take the
  spares from the spare list and print how many they left out; the scan
  shift passed through the 32 chains (12,964 flops, 298 spare flops left
  out).
- ``check-spare-lef-pins``: the LEF PIN sections equal 3.0's (924 pins, 2
  supply). The DEF lists the supply pins first, so the stage makes them
  again last, as 3.1's database holds them; before that, the check failed
  on the pin order of the first build.

No test was added: the bench is locked, and 3.2 changes no function.

18 Release 3.3
==============

Release 3.3 is judged by its own design description
(``resets/design.json``), which names the sources of 3.3's copy: 3.1's
with resets/rtl/status_and_readies.patch and resets/bench/reset_tests.patch
over them. The frozen bench stays as it is; the patch of its copy adds
three tests and a plusarg, ``+then=NAME[,NAME...]``, that runs further
tests after a run's own one, each after a core and a register reset, so
that the run list keeps the sign-off's twelve:

========================  ========================================  ==============================================
Test (run)                Drives                                    Checks
========================  ========================================  ==============================================
``core_reset_pulse``      a tile walking with a record held, the    ``pix_tready``, ``edge_tready`` and
(``core_reset``, seed     other half free and the queue open;       ``res_tvalid`` low 10 ps after the fall, just
18)                       five pulses of ``rst_core_n`` 0.160 to    after the rise and before each edge to the
                          0.210 ns after an edge and 0.126 to       third after the rise; no beat, descriptor or
                          0.153 ns wide, in a cycle in which all    record at such an edge; records and idle
                          six handshake signals are high for the    status after each pulse (the monitor runs in
                          next edge                                 every test)
``status_in_core_reset``  eight rounds, STATUS, RECORDS, TILES and  the timed read and the four reads after it
(``core_reset``)          STALLS each read with a list running and  return 0x00000002 and zero, where a read just
                          idle, the read first seen 0.7 to 3.2 ns   before showed a live copy
                          after ``rst_core_n`` falls
``long_cfg_reset``        one tile with 4,000 empty descriptors,    the first valid RECORDS at least the records
(``cfg_reset``, seed 19)  ``res_tready`` high; ``rst_cfg_n`` low    that had left 7 ``clk_cfg`` + 3 ``clk_core``
                          for 100 cycles after 200 records, then    cycles (30.0 ns) before its acknowledge
                          RECORDS read back to back                 (interface notes, section 5)
========================  ========================================  ==============================================

The pulses of ``core_reset_pulse`` are 126 to 153 ps wide, narrower than
the 500 ps that the interface notes ask of ``rst_core_n`` (section 6.1).
The bench runs the RTL and the netlists with no gate or wire delay, where
the synchronized reset holds the ports from the pin's fall on, so the test
judges the RTL's terms and not the layout's timing of the reset's paths,
which ``make RESETS=1 report-reset-pulse`` gives (runs/reset_pulse.rst).

Before and after the mend (runs/resets_eco.rst; ``make resets-on-3.2``
repeats the first column):

========================  =============================================  =================================
Test                      On 3.2's RTL                                   On 3.3's RTL
========================  =============================================  =================================
``core_reset_pulse``      fails, 16 errors: the three at 1 just after    passes, both simulators
                          the rise with the core in reset, a beat, a
                          descriptor and a record taken at the next
                          edge
``status_in_core_reset``  fails, 8 errors: STATUS 0x000000c7 (a list     passes, both simulators
                          running) and 0x00000003 (idle), the counters
                          with their old counts
``long_cfg_reset``        fails: RECORDS 231 22.8 ns after the release   passes: 844 against 835
                          where 823 records had left 30.0 ns before      (Verilator), 862 against 853
                          its acknowledge                                (four-state)
========================  =============================================  =================================

The earlier test of each combined run behaves as in 3.2: the same records,
pass-through cycles, status reads and SRAM edges as the test run alone, in
both simulators. ``+then`` fails a run on an unknown or empty name.

In the whole sign-off of 3.3 on the working build (runs/resets_eco.rst,
section 5):

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Bench                  16 of 16 items: the 12 runs with ``BENCH PASS``, 2,273
                       workload cycles, 77.61%
Coverage               lines 899 of 903 (99.56%), branches 470 of 478 (98.33%)
Mutants                26 of 30 and 19 of 20 caught; the survivors are 3.1's
                       1, 7, 20 and 29
Gate-level bench       24 of 24 items, synthesized and final netlists
Equivalence            the final netlist against 3.3's synthesized one, 6 of 6
RTL proof              7 of 7 items; 88 of 40,667 compare points rest on
                       20,000 random cycles, as in 3.1 and 3.2
=====================  ==========================================================

The project's own checks of 3.3 add to those of every release:

- ``check-reset-assertions`` runs the twelve runs in the four-state
  simulator with the RTL's assertions, among them the units'
  ``reset_rise_ready_low`` and ``reset_rise_valid_low``, which back the
  false path of 3.3's constraints. With the loader's ready kept at 1
  through the reset, the ``core_reset`` run failed on the loader's
  assertion (``tests/cases/resets_on_3_2.sh``, CI step ``resets-on-3.2``).
- ``equivalence`` proves copies of the routed netlist without the unused
  spares against the RTL (registers free) and against 3.3's synthesized
  netlist (register by register); on the first edits, which missed the
  gates of bit 1 of the read data, both answered NOT-EQUIVALENT.
- ``check-reset-lef-pins`` compares 3.3's LEF PIN sections with 3.0's.
