.. ============================================================================
.. integration.rst: placing the engine in the chip
.. ============================================================================

==================================================
Edge placement checker engine: integration notes
==================================================

1 Design
========

The chip carries twelve ``epc_engine`` blocks, one for each beam group.
Every engine is the same hard block, a flat ASAP7 layout with 18
``fakeram_256x64`` SRAMs, clocked by ``clk_core`` at 714 ps and
``clk_cfg`` at 4 ns. The tile distributor feeds it from the west, its
records leave the east edge for the aggregator, and a 288-bit bus passes
through it from the defect-detection engine to the south to the frame
aggregator to the north.

These notes describe releases 1.1 and 2.0, and section 11 release 3.0. The hand-off views of 1.1 are
built in build/epc_engine_eco. Release 1.1 is an engineering change on the
routed layout of release 1.0, and the views of 1.0 still ship in
build/epc_engine. At the ports 1.0 and 1.1 differ in two values
only. Record bit 63 (``res_tdata[63]``) carries ``edge_last`` in 1.1 and
is always 0 in 1.0, and the ID register reads 0x45504302 in 1.1 and
0x45504301 in 1.0 (interface document, section 9). Pins, outline, port
budgets, clocks and power grid are the same. Inside, 1.1 adds 28 flops,
which lengthen twelve scan chains (section 7).

Release 2.0 is the engine of 1.1 with ``LANES`` = 8 instead of 10,
synthesized, placed and routed anew in a smaller outline of its own
(specification, sections 12 and 18). Its ports, function, records and ID
register (0x45504302) are those of 1.1, and so are its port budgets and
resets. Its outline, pin positions, insertion delays, scan chains, power
grid and bumps differ, and each section below gives the values of 2.0
beside those of 1.1. Its hand-off views are built in
build/epc_engine_lanes8. Both outlines carry the top ``epc_engine`` and
the LEF macro ``epc_engine``, so a chip uses one of the two for all its
engines, and only the views of that outline ship.

The clock arrivals and skew of section 4.2, the scan figures of section
7, the drop and TT power of section 8.3 and the port margins of section
10.1 come from the release run of 1.1, ``make signoff`` on a fresh clone
of commit e479ce8 (runs/release_1_1.rst). The model ranges of section 4.2
were read in the Liberty views of 1.1, the SS and FF power of section 8.3
was computed on the 1.1 layout with the activity of the same sign-off on
an identical build (the final DEF has the same checksum), and section
10.3 gives the read-back of the views of 1.1 in the release run. Figures given
for 1.0 come from its release build.

Figures given for 2.0 come from the release run of 2.0, ``make signoff``
on a fresh clone of commit 43e7e22 (runs/release_2_0.rst), whose final
DEF and hand-off views equal, file for file, those of the working build
of 2.0 (the layout of commit d3dbfcd), on which the pin positions were
first read in its LEF, the model ranges of section 4.2 in its Liberty
views and the port margins of section 10.1 in its timing, in the same way
as those of 1.1; the drop by region of section 8.3 was read in the
per-cell voltages of the release run. Figures through the SRAMs rest on
their typical-only Liberty view and are estimates.

2 Outline and placement
=======================

2.1 Outline
-----------

The block is a rectangle, as the table below gives it for each outline.
The margins hold no cell, so the outermost rows stand 1.08 um inside the
north and south edges and 1.62 um inside the west and east edges.

==========================  ======================  ======================
Item                        1.1                     2.0
==========================  ======================  ======================
Outline (LEF size)          246.240 x 164.160 um    238.950 x 159.300 um
Outline area                40,422.8 um2            38,064.7 um2
Core                        243.000 x 162.000 um    235.710 x 157.140 um
Margin, west and east       1.62 um                 1.62 um
Margin, south and north     1.08 um                 1.08 um
Signal layers               M1 to M7                M1 to M7
Supply layers               M8 and M9 (section 8)   M8 and M9 (section 8)
==========================  ======================  ======================

The outline of 2.0 follows from its own first synthesis at 56%
utilization and is 5.8% smaller in area than that of 1.1.

2.2 Orientation and grid
------------------------

The block is placed in R0 only, in either outline. MX and R180 would turn
the pass-through bus against its flow, with ``pt_in`` on the north edge.
MY would move the pixel and edge streams away from the tile distributor
and mirror the bus offsets that the south and north neighbours line up
with, and the bumps and the drop of section 8 hold for R0 alone.

In both outlines pins stand at 0.012 um plus a multiple of 0.048 um along
their edge, on the kit's M4 and M5 tracks. The origin is placed on a
multiple of 0.432 um in x and of 2.16 um in y, which keeps those pins on
the top's tracks and the block on the top's site and row grid.

2.3 Keep-out
------------

Neither outline needs a placement halo at the top, because their margins
already keep the block's own cells 1.08 um and 1.62 um inside the outline.
The LEF abstract blocks the whole outline on M1 to M9, so the top cannot
route over the block and must leave routing channels between the engines.
In front of each group of pins (section 3) the tracks of the group's layer
must stay free over the group's length.

3 Pins
======

3.1 Groups
----------

Pins are placed from the pin order file (flow/epc_engine.pins), group by
group. Every pin is a 0.024 x 0.2 um rectangle at the outline. The table
below gives each group's edge, layer and spacing in um, and the centres of
its first and last pins in 1.1, measured from the south-west corner along
the edge. Buses run from bit 0 upwards, from south to north on the west
and east edges and from west to east on the south and north edges.

===============  ======  =====  =======  =======  ====================  ====================
Group            Edge    Layer  Pins     Spacing  First pin, um         Last pin, um
===============  ======  =====  =======  =======  ====================  ====================
edge             west    M4     67       0.192    edge_tvalid 13.116    edge_tdata[63] 25.788
core_clock       west    M4     2        0.384    rst_core_n 81.900     clk_core 82.284
pixel            west    M4     67       0.192    pix_tvalid 138.348    pix_tdata[63] 151.020
test             east    M4     66       0.192    test_mode 35.340      scan_out[31] 47.820
register         east    M4     75       0.192    cfg_req 74.988        cfg_rdata[31] 89.196
register_clock   east    M4     2        0.384    rst_cfg_n 101.340     clk_cfg 101.724
result           east    M4     67       0.192    res_tready 121.116    res_tdata[63] 133.788
pass_in          south   M5     288      0.096    pt_in[0] 137.004      pt_in[287] 164.556
pass_out         north   M5     288      0.096    pt_out[0] 137.004     pt_out[287] 164.556
===============  ======  =====  =======  =======  ====================  ====================

Within a group the order is that of the pin order file, for example
``pix_tvalid``, ``pix_tlast``, ``pix_tready`` and then ``pix_tdata[0]`` to
``pix_tdata[63]``. The test group alternates ``scan_in[i]`` and
``scan_out[i]`` after ``test_mode`` and ``scan_en``.

Release 2.0 places its 922 ports from the same file with the same rules,
so every group keeps its edge, layer, order and spacing. The anchors are
derived from the smaller core, so the groups stand lower on the west and
east edges and further west on the south and north edges. The table below
gives the first and last pins of 2.0, read in its LEF.

===============  ======================  ======================
Group            First pin, um           Last pin, um
===============  ======================  ======================
edge             edge_tvalid 11.868      edge_tdata[63] 24.540
core_clock       rst_core_n 79.452       clk_core 79.836
pixel            pix_tvalid 134.700      pix_tdata[63] 147.372
test             test_mode 34.140        scan_out[31] 46.620
register         cfg_req 72.540          cfg_rdata[31] 86.748
register_clock   rst_cfg_n 98.316        clk_cfg 98.700
result           res_tready 117.324      res_tdata[63] 129.996
pass_in          pt_in[0] 133.980        pt_in[287] 161.532
pass_out         pt_out[0] 133.980       pt_out[287] 161.532
===============  ======================  ======================

3.2 Pass-through
----------------

Bit i of ``pt_in`` on the south edge and bit i of ``pt_out`` on the north
edge stand at the same x offset, 137.004 + 0.096 i um from the west edge,
on M5. A sender to the south that places its ``pt_out`` pins at the same
offsets from the same x, and an aggregator to the north that does the
same with its inputs, therefore line up with the engine, and the bus runs
straight north through the column of blocks on every other M5 track. The
block adds exactly two ``clk_core`` register stages.

In 2.0 bit i stands at 133.980 + 0.096 i um, so the bus spans 133.980 to
161.532 um from the west edge, 3.024 um west of its place in 1.1. The
south sender and the north aggregator must take the offsets of the
outline that the chip uses.

3.3 Routing at the top
----------------------

The top reaches each group as follows.

* The pixel and edge streams and ``clk_core`` with ``rst_core_n`` come
  from the tile distributor at the west edge, on M4 at 0.192 um.
* The result stream, the register port with ``clk_cfg`` and
  ``rst_cfg_n``, and the test group are reached from the east edge on M4.
* The pass-through bus joins the south sender and the north aggregator
  on M5 by straight vertical wires at 0.096 um.

In both releases the 16 upper bits of ``cfg_wdata`` and ``edge_tdata[62]``
are read by nothing inside the block. They need a driver at the top but
carry no timing arc in the model.

4 Clocks
========

4.1 Entry points
----------------

``clk_core`` enters at the middle of the west edge, between the two
edge-queue SRAMs, and ``clk_cfg`` enters on the east edge above the
register port. The two clocks are asynchronous to each other, and the
top must treat them as unrelated. Every crossing inside the block goes
through a two-flop synchronizer and assumes that ``clk_core`` runs at least
three times as fast as ``clk_cfg``. In 2.0 the clocks enter at the same
places of the smaller outline (section 3.1).

4.2 Insertion delay
-------------------

Each tree is built inside the block from its pin. The table below gives
the mean arrival at the port registers, which is the reference of every
port budget, as the release sign-off of 1.1 and the release run of 2.0
measured it (figures ``clock_arrival_*``, midway between early and late
arrival, with the 5% derates). The range is that of the clock tree path in
the Liberty models of the same release for a rising clock with no slew at
the pin. The models of 1.0 give the ranges of 1.1 within 0.3 ps.

=========  ======  ========  ================  ========  ================
Clock      Corner  1.1       1.1 model         2.0       2.0 model
                   mean, ps  range, ps         mean, ps  range, ps
=========  ======  ========  ================  ========  ================
clk_core   SS      248.3     217.7 to 263.7    243.1     214.2 to 258.7
clk_core   TT      186.1     162.4 to 199.6    183.8     162.9 to 196.3
clk_core   FF      151.6     131.9 to 164.2    150.8     134.6 to 162.1
clk_cfg    SS      97.4      66.7 to 78.3      98.7      69.7 to 79.9
clk_cfg    TT      70.0      50.8 to 59.7      71.6      53.4 to 61.4
clk_cfg    FF      55.3      42.0 to 49.3      57.5      44.4 to 51.5
=========  ======  ========  ================  ========  ================

The register skew on port paths at the slow corner is 12.5 ps for
``clk_core`` and 1.9 ps for ``clk_cfg`` in 1.1, and 5.4 ps and 1.2 ps in
2.0.

4.3 The top's tree
------------------

The port budgets count from the mean arrival at the port registers, not
from the clock pin. The top's tree must therefore reach the engine's
``clk_core`` pin earlier than the flops of its neighbours (the tile
distributor, the receiver of the results, the south sender and the
north aggregator) by the mean of section 4.2, 248.3 ps at SS in 1.1 and
243.1 ps in 2.0. The same holds for ``clk_cfg`` and the register port's
requester. The insertion delay shrinks by 97 ps from SS to FF in 1.1 and
by 92 ps in 2.0, so the top's branch to the neighbours should be built
from the same buffers and layers as the engine's tree, to follow it
across corners. Any difference at FF comes straight out of the input hold
margins of section 10, which are 19.0 to 26.2 ps at FF in 1.1 and 14.9 to
26.6 ps in 2.0.

5 Port budgets
==============

The budgets below are those of constraints/epc_engine_ports.sdc, which
releases 1.1 and 2.0 share with the same limits. Each counts from the mean
arrival of the port's clock at the port registers, and every minimum delay
is 0.

=========================================  ==========  =======  ==========
Ports                                      Clock       Edge     Delay, ps
=========================================  ==========  =======  ==========
pix_*, edge_* inputs, pix_tready,          clk_core    west     290
edge_tready
res_tdata, res_tvalid, res_tlast,          clk_core    east     360
res_tready
pt_in, pt_out                              clk_core    south,   320
                                                       north
cfg_* inputs and outputs                   clk_cfg     east     1,600
scan_in, scan_out, functional mode         chain's     east     290
scan_in, scan_out, shift mode              chain's     east     3,000
=========================================  ==========  =======  ==========

The budgets assume that every neighbour, the clock sources included,
drives the block from a ``BUFx4_ASAP7_75t_R`` at its own edge and loads
every output with 4 fF, about one gate and 10 um of wire. A longer wire
or a weaker driver at the top must be paid for from the neighbour's
share of the cycle. The resets are asynchronous and bounded only in their
spread (one period of their clock from the pin).

6 Resets
========

6.1 Each reset alone
--------------------

Each reset asserts asynchronously and releases through a two-flop
synchronizer in its own domain. All other flops reset synchronously, so
the clocks must run while a reset is asserted. The table below gives what
each reset does when it is asserted alone, the same in 1.1 and 2.0.

==========  ======================  ======================  ======================
Reset       At assertion            While asserted          After release
==========  ======================  ======================  ======================
rst_core_n  ``pix_tready``,         pipeline emptied, both  synchronizer released
            ``edge_tready`` and     halves freed, edge      at the second
            ``res_tvalid`` fall at  queue and result FIFO   ``clk_core`` edge,
            once, STATUS bit 1 is   flushed, counters and   readies high at the
            set                     ``frame_error``         third
                                    cleared, register file
                                    kept
rst_cfg_n   ``cfg_ack`` falls at    registers at their      synchronizer released
            once                    defaults                at the second
                                                            ``clk_cfg`` edge, one
                                                            update carries the
                                                            defaults to the core
                                                            at its next list start
==========  ======================  ======================  ======================

``cfg_req`` must be low while ``rst_cfg_n`` is asserted. The pass-through
bus has no reset, and its value is unknown until two ``clk_core`` edges
after power-up.

6.2 Power-up
------------

Both resets are asserted before the clocks start, and both clocks run
while they are held. The testbench holds them for four ``clk_cfg``
cycles, releases ``rst_cfg_n`` and releases ``rst_core_n`` four
``clk_core`` cycles later. The other order is allowed, and the core then
ends with the register file as at the later release (interface document,
section 7).

6.3 Restart after a core reset
------------------------------

After a core reset the tile distributor must start again at beat 0 of a
tile and at the first descriptor of that tile's edge list, and the result
receiver must drop any partial list (interface document, section 6.1).
The engine cannot tell where an interrupted tile or list would continue.

7 Scan
======

The block holds 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` selects shift and takes every clock gate's test enable, and
``test_mode`` lets the reset pins drive both domains past their
synchronizers. Both are low in functional use. Shift runs at 100 MHz on
both clocks (10 ns). The kit's scan flop has only an inverted output, so a
chain of odd length returns its pattern inverted. The length of each chain
of release 1.1 is given in the table below.

========  ==========  ==================================================
Flops     Clock       Chains
========  ==========  ==================================================
457       clk_core    0, 3 to 8, 14, 15, 17, 21, 23, 25 to 27
458       clk_core    9, 10, 13, 16, 18, 20, 22, 28, 29
459       clk_core    11, 12, 19, 24
464       clk_core    2
466       clk_core    1
259       clk_cfg     30
261       clk_cfg     31
========  ==========  ==================================================

The ``clk_core`` chains hold 13,743 flops in all and the ``clk_cfg``
chains 520. Release 1.1 appends its 28 new flops at the ends of chains 1,
2, 11, 12, 13, 16, 18, 19, 20, 22, 24 and 28, nine of them on chain 1 and
seven on chain 2. In release 1.0 these chains are shorter by those flops,
so that every ``clk_core`` chain holds 457 flops except chains 9, 10, 12,
19 and 29 with 458. A pattern set must therefore match the release that
the ID register reports. In shift mode the worst setup slack at SS is
6.71 ns and the worst hold slack at FF is 12.7 ps, the latter on the scan
input of a flop added in 1.1.

Release 2.0 has chains of its own, stitched by location in its own
placement. Its 12,955 scan flops, every flop except the six of the reset
synchronizers, fill the chains of 2.0 as the table below gives them.

========  ==========  ==========================================================
Flops     Clock       Chains of 2.0
========  ==========  ==========================================================
414       clk_core    0, 1, 3, 5, 7, 10, 12, 14, 15, 17, 19, 21, 22, 24, 26, 28
415       clk_core    2, 4, 6, 9, 11, 13, 16, 18, 20, 23, 25, 27, 29
416       clk_core    8
259       clk_cfg     30
261       clk_cfg     31
========  ==========  ==========================================================

The ``clk_core`` chains of 2.0 hold 12,435 flops in all and the
``clk_cfg`` chains 520. Every pattern set is tied to its outline. Release
2.0 reports the ID 0x45504302 of 1.1, but its chains differ in length and
in content, so a pattern set of 1.1 must not be applied to 2.0, nor one of
2.0 to 1.1. The tester must select the set by the outline that the chip
carries. In shift mode the release run of 2.0 gives a worst setup slack of
6.72 ns at SS and a worst hold slack of 12.1 ps at FF.

8 Power
=======

8.1 Grid
--------

The top joins the block's supply on its M9 straps, which are the VDD and
VSS pins of the LEF. M8 and M9 carry no signal. The mesh is given in the
table below, with widths and pitches in um and strap centres measured from
the south-west corner. Both outlines have the same mesh, and the smaller
outline of 2.0 holds fewer straps. The straps are counted as VDD, VSS.

=====  ===========  =====  ======  ========  ========  ================  ================
Layer  Direction    Width  Pitch   Straps,   Straps,   VDD centres       VSS centres
                                   1.1       2.0
=====  ===========  =====  ======  ========  ========  ================  ================
M8     horizontal   1.6    10.0    16, 17    16, 16    y = 8.08 + 10 k   y = 3.08 + 10 k
M9     vertical     1.6    10.0    24, 25    23, 24    x = 8.62 + 10 k   x = 3.62 + 10 k
=====  ===========  =====  ======  ========  ========  ================  ================

Below them, straps on M7 at 21.6 um and on M5 and M6 at 5.4 um reach the
cell rails on M1 and M2 and the SRAMs' M4 supply pins.

The lower grid of 2.0 carries more straps than that of 1.1. The pair
channels of pairs 0, 1 and 3, and those of pairs 4, 5 and 7 at the same x,
take 14 more M5 strap pairs, three between each two of the core grid (1.35
um pitch), which run the core's full height and so also serve the lane
slices beside the channels. The channels of pairs 2 and 6, under the
pass-through bus, keep the plain core grid. The bank rows, and 10 um of
the corridor beside each row, take 20 more M6 strap pairs, each midway
between two of the core grid.

8.2 Bumps
---------

The floorplan of 1.1 places 15 bumps of each rail, each rail's bumps 50 um
apart and the VSS bumps in the middle of the VDD squares. Each bump has a
16 um pad over the M9 straps of its rail and feeds two of them. The bump
centres of 1.1 are given in the table below.

=====  ========================================  ==========================
Rail   x, um                                     y, um
=====  ========================================  ==========================
VDD    10.620, 60.620, 110.620, 160.620,         19.580, 69.580, 119.580
       210.620
VSS    35.620, 85.620, 135.620, 185.620,         44.580, 94.580, 144.580
       235.620
=====  ========================================  ==========================

The bump map of 2.0 is set for its outline rather than derived from the
die. Each rail has 24 bumps, 40 um apart in x and in y. Rows of VDD and
VSS bumps alternate 20 um apart, and each VSS column stands 15 um east of
a VDD column, so that a column of each rail stands over the west strip and
over the east strip. Each 16 um pad sits midway between two M9 straps of
its rail and feeds both. The bump centres of 2.0 are given in the table
below.

=====  ========================================  ==========================
Rail   x, um                                     y, um
=====  ========================================  ==========================
VDD    13.620, 53.620, 93.620, 133.620,          9.650, 49.650, 89.650,
       173.620, 213.620                          129.650
VSS    28.620, 68.620, 108.620, 148.620,         29.650, 69.650, 109.650,
       188.620, 228.620                          149.650
=====  ========================================  ==========================

The static drop of section 8.3 was computed with ideal supplies at these
bumps, so the chip's bumps must stand at the points of the outline that
it uses, over each engine.

8.3 Drop and power
------------------

The sign-off takes every SRAM at 1.4 mW above its Liberty power, which
brings the least loaded active bank to 3.02 mW against the 3 mW that the
requirements take for an active SRAM. The sign-off of 2.0 adds the same
1.4 mW. The block's own static drop at TT, as the release sign-off of 1.1
and the release run of 2.0 computed it, is given in the table below.

===============  ======================  ======================
Rail             1.1                     2.0
===============  ======================  ======================
VDD              2.48% (17.4 mV)         2.15% (15.1 mV)
VSS              2.70% (18.9 mV)         1.92% (13.5 mV)
Limit per rail   3% (21 mV at 0.7 V)     3% (21 mV at 0.7 V)
===============  ======================  ======================

The worst drop of 1.1 lies in the channel of pair 1 in the north bank row.
With the added straps of section 8.1 the pair channels of 2.0 stay within
0.76%, and its worst drop lies in the south inset, between the south bank
row and the south edge, under the first stage of the pass-through bus (x =
156.5 um, y = 5.7 um). The worst drop in each region of 2.0, read in the
per-cell voltages of the release run of 2.0, is given in the table below.

=================================  ===============  ===============
Region                             VDD              VSS
=================================  ===============  ===============
West strip                         0.55%            0.44%
Bank rows                          0.73%            0.62%
Pair channels with added straps    0.47 to 0.54%    0.45 to 0.47%
Pair channel under the bus         0.76%            0.71%
Lane corridor                      0.67%            0.59%
East strip                         0.52%            0.47%
North and south insets             2.15%            1.92%
=================================  ===============  ===============

The drop is that of the block alone. Drops of the levels add, so the chip
must keep its own share between the bumps and the engine's M9 within
0.30% (2.1 mV) on VSS and 0.52% (3.6 mV) on VDD over an engine of 1.1,
and within 0.85% (5.9 mV) on VDD and 1.08% (7.5 mV) on VSS over an engine
of 2.0.

The power on the testbench's workload is given for each corner in the
table below. The TT figure is that of the release sign-off of 1.1. The
SS and FF figures were computed on the 1.1 layout, with that sign-off's
switching activity, that corner's cell libraries and SPEF, and the 1.4 mW
added to each SRAM, by ``make ECO=1 report-power`` in a session of the
place-and-route tool, which gave 71.9 mW at TT. The SRAM has a typical
view only, so its 40.2 mW is the same at every corner.

======  ===========  ===========  ===========
Corner  Power, mW    SRAMs, mW    Leakage, mW
======  ===========  ===========  ===========
SS      66.9         40.2         3.5
TT      71.2         40.2         2.5
FF      80.8         40.2         2.4
======  ===========  ===========  ===========

Leakage includes 2.3 mW of the SRAMs' typical view.

The release run of 2.0 gives 67.73 mW at TT on the same workload, of which
38.95 mW is in the SRAMs and 2.47 mW is leakage. The workload takes 3,238
ns in 2.0 against 3,218 ns in 1.1, so it costs 219.3 nJ against 229.0 nJ.
The SS and FF power of 2.0 was computed in the same way, by ``make
LANES8=1 report-power`` on the working build of 2.0 (the same final DEF)
with the activity of its record run, which gave 68.3 mW at TT:

======  ===========  ===========  ===========
Corner  Power, mW    SRAMs, mW    Leakage, mW
======  ===========  ===========  ===========
SS      63.7         38.9         3.3
TT      67.7         38.9         2.5
FF      76.6         38.9         2.4
======  ===========  ===========  ===========

9 Hand-off views
================

``make ECO=1 gds views`` builds the hand-off set of release 1.1 from its
final database in build/epc_engine_eco, the GDS as 6_final.gds and the
rest in views/. ``make gds views`` builds the set of release 1.0 in
build/epc_engine, and ``make LANES8=1 gds views`` that of release 2.0 from
its own final database in build/epc_engine_lanes8, both with the same
files. The table below gives each file and how it is made.

=============================  ==================================================
File                           Contents and making
=============================  ==================================================
6_final.gds                    layout merged from the final DEF with the kit's
                               cell layouts, with the pins copied from the pin
                               datatype (251) to the drawn datatype of their
                               metal and the SRAMs left as empty cells
epc_engine.lef                 abstract with the outline, the signal pins, VDD
                               and VSS on M9, and obstructions over the whole
                               outline on M1 to M9 and the Vt layers
epc_engine_ss.lib,             timing model of one corner, each written in a
epc_engine_tt.lib,             session of its own with only that corner's
epc_engine_ff.lib              Liberty loaded, from a copy of the functional
                               constraints without ``set_driving_cell``,
                               in 1.1 and 2.0 with the inputs of a gate
                               that share a net timed one at a time
epc_engine.v                   final netlist without fill, decap and tap cells
epc_engine_ss.spef,            extracted parasitics, the same in all three
epc_engine_tt.spef,            files because the kit has one set of extraction
epc_engine_ff.spef             rules
epc_engine_func.sdc,           constraints of each mode as written after the
epc_engine_shift.sdc           tree, with the port delays taken from the mean
                               clock arrival
=============================  ==================================================

The models carry no outside driver, because the driver's delay would
otherwise enter every arc. The SRAM has a typical view only, which stands
in at every corner, so every arc through an SRAM is an estimate. The
chip's GDS merge must fill the 18 empty ``fakeram_256x64`` cells with the
SRAM layout.

The models carry the derated setup and hold checks of the constraints,
but their delay arcs (clock to output, reset to output) are not derated.
The top's 5% cell derate must therefore apply to the engine's instance as
to any cell, and no ``-cell_check`` derate may be set on it.

The models of 1.1 and 2.0 time the inputs of a gate that share a net one
at a time, as the sign-off times them. Those of 1.0 were written with such
inputs switching together, which leaves some register port inputs
pessimistic (section 10.3).

10 Port margins
===============

10.1 Margins alone
------------------

The release sign-off of 1.1 gives the worst slacks below against the
budgets of section 5, with the port register at the mean arrival, in the
functional mode.

=======================  ===========  ===========  ===========  ===========
Ports                    Setup SS     Hold SS      Setup FF     Hold FF
=======================  ===========  ===========  ===========  ===========
pix_*, edge_* inputs     80.4         50.9         227.7        21.5
pix_tready, edge_tready  134.1        166.7        268.4        75.9
res_tready               26.4         56.0         153.9        26.2
res_* outputs            106.7        112.9        207.9        56.4
pt_in                    126.7        72.0         253.3        22.3
pt_out                   143.5        113.0        268.2        44.7
cfg_* inputs             1,703.1      55.4         2,048.1      19.0
cfg_ack, cfg_rdata       1,767.6      151.3        2,084.9      65.8
scan_in                  135.5        65.7         267.5        21.5
scan_out                 152.8        119.9        280.3        51.8
=======================  ===========  ===========  ===========  ===========

All figures are in ps. The setup slack of the result outputs is that of
``rst_core_n`` to ``res_tvalid``, which must reach the port within one
period less the output budget. The sign-off keeps only the worst path
into each register, so an input counts in its group only where it starts
that path. At setup this leaves out ``cfg_req``, ``cfg_wdata[15:0]``,
``cfg_addr[2]`` and ``cfg_addr[6:4]`` at both corners, and at hold
``cfg_addr[2:1]`` and ``cfg_addr[7:4]`` at SS and every ``cfg_addr`` bit
at FF. Inside the block the worst setup slack is 24.0 ps at SS and the
worst hold slack 12.7 ps at FF.

The release run of 2.0, read in the same way, gives the worst slacks
below, in ps.

=======================  ===========  ===========  ===========  ===========
Ports                    Setup SS     Hold SS      Setup FF     Hold FF
=======================  ===========  ===========  ===========  ===========
pix_*, edge_* inputs     59.5         69.7         207.1        24.7
pix_tready, edge_tready  157.0        187.1        284.1        84.5
res_tready               30.5         53.9         152.4        26.6
res_* outputs            76.0         102.8        197.0        48.4
pt_in                    116.7        78.8         249.2        23.1
pt_out                   146.5        115.4        266.1        53.2
cfg_* inputs             1,708.8      47.5         2,035.6      14.9
cfg_ack, cfg_rdata       1,966.7      168.7        2,170.6      77.0
scan_in                  149.4        67.5         280.8        23.3
scan_out                 143.6        112.1        276.2        49.0
=======================  ===========  ===========  ===========  ===========

The setup slack of the result outputs is again that of ``rst_core_n`` to
``res_tvalid``. At setup the inputs left out are ``cfg_req``,
``cfg_wdata[15:0]``, ``cfg_addr[2:1]`` and ``cfg_addr[6:4]`` at both
corners, and at hold ``cfg_addr[0]`` and ``cfg_addr[7:3]`` at both corners
and ``cfg_req`` at SS. Inside the block of 2.0 the worst setup slack is
22.6 ps at SS and the worst hold slack 12.1 ps at FF.

10.2 Flat timing at the chip
----------------------------

Timed flat with the chip, hold paths inside a block read a few ps worse
than in the block alone. The engine keeps 12.7 ps of internal hold at FF
and 19.0 to 26.2 ps at its inputs in 1.1, and 12.1 ps and 14.9 to 26.6 ps
in 2.0, so flat timing should expect internal hold slack near zero in the
engine, and any miss at an input must be repaired at the top, in front of
the engine. Setup and hold at the ports move by the top's skew against the
mean arrival of section 4.3.

10.3 Model against netlist
--------------------------

``make ECO=1 check-views`` reads the hand-off set of 1.1 as the integrator
will, ``make LANES8=1 check-views`` that of 2.0 and ``make check-views``
that of 1.0. It checks the LEF's size against the final DEF's die, every
pin against its group's edge, layer and spacing in the pin order file and
each pass-through bit's offset, and loads each corner's Liberty with the
LEF in OpenROAD. At SS and FF it then times the model alone and the
block's own netlist with its SPEF, both with the driverless copy of the
functional constraints, and compares the worst setup and hold slack at
every port. Port delays count from the clock pin in both, because the
model has no registers to take a mean arrival from and carries the
insertion delay inside its arcs.

The models of 1.1 and 2.0 may be at most 1 ps optimistic against the
netlist, which covers the 4 fF load falling between two table points and
the tables' two decimals, and at most 2 ps pessimistic. The views of 1.0
keep their allowance of 20 ps of pessimism. The fast model of 1.0 handed
over as the slow one read up to 268.3 ps optimistic and 199.0 ps
pessimistic (tests/cases/bad_views.sh). The read-back of the views of 1.1
gave the results below.

======  ============  ===================================  ==========================
Corner  Port checks   Most pessimistic                     Most optimistic
======  ============  ===================================  ==========================
SS      1,804         -0.96 ps, ``cfg_ack`` setup          +0.17 ps,
                                                           ``pix_tdata[31]`` setup
FF      1,804         -0.46 ps, ``cfg_rdata[2]`` setup     +0.12 ps, ``pix_tlast``
                                                           setup
======  ============  ===================================  ==========================

The read-back of the views of 2.0 in the release run of 2.0 gave the
results below.

======  ============  ===================================  ==========================
Corner  Port checks   Most pessimistic                     Most optimistic
======  ============  ===================================  ==========================
SS      1,804         -0.72 ps, ``cfg_rdata[1]`` setup     +0.21 ps, ``cfg_addr[0]``
                                                           setup
FF      1,804         -0.35 ps, ``scan_out[27]`` setup     +0.13 ps, ``pt_in[9]``
                                                           hold
======  ============  ===================================  ==========================

No port check of 1.1 or 2.0 differs by more than 1 ps. The clock ports and
the 17 unread inputs are not compared. The TT model is loaded and timed
alone, but it is not compared, because the check makes no TT run of the
netlist.

The views of 1.0 read up to 15.65 ps pessimistic at SS and 7.96 ps at FF,
both at ``cfg_wdata[10]`` hold, and 12 port checks at SS and 13 at FF
differ by more than 1 ps, all of them pessimistic and on
``cfg_wdata[15:10]`` and ``cfg_addr[3:0]``. The timer of the
place-and-route tool, which writes the models, times two inputs of one
gate on the same net as switching together, whereas the sign-off's timer
takes them one at a time. Behind ``cfg_wdata[10]`` an AO32x1 has its A2
and A3 inputs on that net, and its early falling delay comes out 14.8 ps
shorter after derate, with 0.83 ps more from its slew into the hold buffer
that follows. Clock arrival, derates and clock reconvergence pessimism
agree within 0.01 ps between the two timers. The models of 1.1 are written
with those inputs timed one at a time. An integrator who uses the views of
1.0 keeps up to 15.65 ps of pessimism on ``cfg_wdata[15:10]`` and
``cfg_addr``, which costs at most a few hold buffers at the top. Note that
a gate whose tied inputs switch together is in fact faster. The sign-off
ignores this throughout the block, so its hold margins rest on one input
switching at a time.

11 Release 3.0
==============

Release 3.0 is the engine of 2.0 closed at ``clk_core`` = 666 ps (1.5
GHz) in an outline of its own (specification, section 19). Its ports,
function, records, ID register (0x45504302), pipeline, latency, port
budgets in ns and resets are those of 2.0, and its synthesized netlist is
proved equal to 2.0's register by register. Its hand-off views are built
in build/epc_engine_grade1500 and carry the top and LEF macro
``epc_engine``; a chip uses one of the three outlines for all its engines.
The figures below were read on the working build of 3.0 (d157135's layout
with the sign-off settings of e77b580): the sign-off's path lists and
clock figures of its first whole sign-off, the drop and power of its
second power and drop run, the pins in its LEF and the model ranges in
its Liberty views (runs/grade1500_signoff.rst). The release run of 3.0
rebuilt that layout from a clean checkout unchanged (section 11.7).

11.1 Outline and pins
---------------------

The die is 239.760 x 159.840 um (38,323 um2), 0.810 um wider and 0.540
um higher than 2.0's and 5.2% under 1.0's 40,423 um2. Regions, macros and
pin order are those of 2.0, re-anchored to the new edges by the same
rules. Bit i of ``pt_in`` and of ``pt_out`` stands at 133.980 + 0.096 i
um from the west edge, on M5, as in 2.0, so the south sender and the north
aggregator of 2.0 line up with 3.0 as well. The LEF read-back of section
10.3 found the LEF equal to the die, 922 of 922 ports on their edge and
layer at the group spacing, and the 288 pass-through bits at equal
offsets.

11.2 Clocks
-----------

``clk_core`` runs at 666 ps and ``clk_cfg`` at 4 ns; the crossings still
assume ``clk_core`` at least three times as fast as ``clk_cfg``. Mean
arrival at the port registers (the reference of every port budget) and
the range of the clock tree path in the Liberty models, as in section 4.2:

=========  ======  ========  ================  ========  ================
Clock      Corner  2.0       2.0 model         3.0       3.0 model
                   mean, ps  range, ps         mean, ps  range, ps
=========  ======  ========  ================  ========  ================
clk_core   SS      243.1     214.2 to 258.7    245.8     219.2 to 259.2
clk_core   TT      183.8     162.9 to 196.3    184.1     165.3 to 194.4
clk_core   FF      150.8     134.6 to 162.1    150.1     135.6 to 160.3
clk_cfg    SS      98.7      69.7 to 79.9      101.2     68.5 to 83.3
clk_cfg    TT      71.6      53.4 to 61.4      72.8      52.0 to 63.7
clk_cfg    FF      57.5      44.4 to 51.5      57.4      42.9 to 52.4
=========  ======  ========  ================  ========  ================

The register skew on port paths is 7.8 ps at SS (6.8 ps TT, 5.9 ps FF)
for ``clk_core`` and 4.5 ps for ``clk_cfg``. The top's tree must reach
the engine's ``clk_core`` pin 245.8 ps at SS ahead of the neighbours'
flops (section 4.3).

11.3 Port budgets
-----------------

The budgets of section 5 hold in ns, so at 666 ps the inside of each port
path is 48 ps shorter than in 2.0: 355 ps from a west pin to its flop, 325
ps from ``pt_in`` and to ``pt_out``, 285 ps from a flop to a result pin
and from ``res_tready`` to its flop. Worst slacks against those budgets,
in ps, read in the first whole sign-off's path lists (the worst path into
each register or port, functional mode), with 2.0's release run beside:

=======================  ==========  ==========  ==========  ==========
Ports                    Setup SS    Hold SS     Setup FF    Hold FF
                         3.0 (2.0)   3.0 (2.0)   3.0 (2.0)   3.0 (2.0)
=======================  ==========  ==========  ==========  ==========
pix_*, edge_* inputs     49.0        44.1        186.3       24.7
                         (59.5)      (69.7)      (207.1)     (24.7)
pix_tready, edge_tready  113.2       165.7       230.0       79.0
                         (157.0)     (187.1)     (284.1)     (84.5)
res_tready               15.6        50.6        120.0       26.2
                         (30.5)      (53.9)      (152.4)     (26.6)
res_* outputs            66.8        93.8        166.5       46.3
                         (76.0)      (102.8)     (197.0)     (48.4)
pt_in                    69.1        76.6        202.8       26.2
                         (116.7)     (78.8)      (249.2)     (23.1)
pt_out                   140.8       98.5        235.7       41.5
                         (146.5)     (115.4)     (266.1)     (53.2)
cfg_* inputs             1,814.9     50.4        2,091.5     17.5
                         (1,708.8)   (47.5)      (2,035.6)   (14.9)
cfg_ack, cfg_rdata       1,900.9     157.7       2,154.9     70.9
                         (1,966.7)   (168.7)     (2,170.6)   (77.0)
scan_in                  86.7        57.5        225.0       18.1
                         (149.4)     (67.5)      (280.8)     (23.3)
scan_out                 132.0       101.2       231.1       47.4
                         (143.6)     (112.1)     (276.2)     (49.0)
=======================  ==========  ==========  ==========  ==========

The 3.0 figures take the worst path of the list into each endpoint, from
or to a port of the group; the stream readies' setup figure of 3.0 is
from their ready register, where 2.0's row gives the reset pin's path.
The worst of all is ``res_tready`` into the result FIFO's head, +15.6 ps
at SS, which is also the block's worst setup slack; the worst hold slack
is +13.9 ps at FF.

11.4 Scan
---------

Scan is built by location as in 2.0: 12,955 flops on 32 chains, the
``clk_core`` chains of 414 to 416 flops and the ``clk_cfg`` chains 30 and
31 of 259 and 261. The chains of 3.0 are stitched in its own outline, so
a pattern set belongs to the outline of the chip (section 7).

11.5 Bumps, drop and power
--------------------------

The bump map of 2.0 is drawn in 3.0's outline: each rail 24 bumps 40 um
apart, VDD columns at 13.620 + 40 k um and VSS columns 15 um east of them
(as in 2.0), VDD rows at 9.920 + 40 k um and VSS rows 20 um above them
(0.270 um higher than in 2.0, with the taller die). Each SRAM is charged
1.69 mW on top of its Liberty power, so that the least active bank SRAM
stands at 3.21 mW. The static drop at TT is 2.23% (15.6 mV) on VDD and
2.05% on VSS, at worst in the south inset under the pass-through's first
stage; by region:

=================================  ==============  ==============
Region                             2.0, VDD        3.0, VDD / VSS
=================================  ==============  ==============
Pair channels 0, 1 and 3           0.47 to 0.54%   0.45 to 0.56% / 0.45 to 0.52%
Pair channel 2 (plain grid)        0.76%           0.85% / 0.73%
East strip                         0.52%           0.57% / 0.59%
Lane corridor                      0.67%           0.73% / 0.63%
South inset                        2.15%           2.23% / 2.05%
=================================  ==============  ==============

The chip keeps the rest of the 3% between its bumps and the engine's M9,
as for 2.0 (section 8.3). Workload power, with the sign-off's SRAM charge:

======  ===========  ===========  ===========
Corner  Power, mW    SRAMs, mW    Leakage, mW
======  ===========  ===========  ===========
SS      71.9         44.9         3.5
TT      76.1         44.9         2.5
FF      85.6         44.9         2.4
======  ===========  ===========  ===========

TT is the sign-off's figure; SS and FF were computed by ``make
GRADE1500=1 report-power`` with the sign-off's activity (76.7 mW at TT by
that script). The workload takes 3,010 ns at 666 ps, so it costs 229.1 nJ
(2.0: 219.3 nJ), 50.7 pJ a cycle against 48.4 pJ.

11.6 Views
----------

The models are written as those of 1.1 and 2.0 (section 10.3), each
corner in a session of its own. Read back against the netlist and SPEF
over 1,804 port checks, model minus netlist is -0.82 ps (``scan_out[22]``
setup, pessimistic) to +0.22 ps (``cfg_wdata[5]`` setup) at SS and -0.39
to +0.11 ps at FF, within the 1 ps optimistic and 2 ps pessimistic
tolerance.

11.7 Release run
----------------

The release run of 3.0, ``make signoff`` with the release bars on a
fresh clone of e77b580 (runs/release_3_0.rst), gave SIGNOFF PASS for 3.0
with every own check passing. Its final DEF (55105f08...) and every
hand-off view equal those of the working build, file for file, so the
figures of this section hold for the release.

12 Release 3.1
==============

Release 3.1 is release 3.0 with its power recovered (specification,
section 20). Its ports, function, records, ID register (0x45504302),
pipeline, latency, port budgets and resets are those of 3.0, and its
outline, pins, pin order, bump map and grid are 3.0's, so a chip that
carries 3.0 takes 3.1's views in their place with no other change. Its
hand-off views are built in build/epc_engine_low_power and carry the top
and LEF macro ``epc_engine``. The figures below were read on the working
build of 3.1 (final DEF 99bb8c33...), in its first whole sign-off
(runs/low_power_signoff.rst).

12.1 What stays and what is its own
-----------------------------------

- LEF abstract: the PIN sections, signal and supply, equal 3.0's in pins,
  order, direction, use and shapes, and the macro size is the same
  (``make LOW_POWER=1 check-lef-pins``; the sign-off's frozen check holds
  ports, pins, pin order and outline against 3.0's final DEF). The
  obstructions inside the die are 3.1's own.
- Bumps and grid: 3.0's bumps file and grid script; the static drop is
  2.28% VDD (16.0 mV) and 2.14% VSS, worst in the south inset as in 3.0
  (2.23%); every other region reads 1.37% or less.
- Liberty models, SPEF, netlist and SDC: 3.1's own, written as 3.0's, each
  corner in a session of its own. Read back against the netlist and SPEF
  over 1,804 port checks, model minus netlist is -1.06 to +0.14 ps at SS
  and -0.50 to +0.25 ps at FF, within 1 ps optimistic and 2 ps
  pessimistic.
- Scan: 12,964 flops on 32 chains, the ``clk_core`` chains of 414 to 417
  flops (12,444 flops, nine more than 3.0's) and the ``clk_cfg`` chains of
  259 and 261. The chains differ from 3.0's, so a pattern set belongs to
  one release.

12.2 Clocks
-----------

Mean arrival at the port registers (the reference of every port budget),
in ps, with the register skew on port paths:

=========  ======  ========  ========  ==========  ==========
Clock      Corner  3.0       3.1       3.1 skew    limit
                   mean, ps  mean, ps  ps          ps
=========  ======  ========  ========  ==========  ==========
clk_core   SS      245.8     249.1     13.5        33.3
clk_core   TT      184.1     187.0     9.0         33.3
clk_core   FF      150.1     152.7     6.4         33.3
clk_cfg    SS      101.2     136.6     8.1         200
clk_cfg    TT      72.8      101.5     8.0         200
clk_cfg    FF      57.4      82.3      7.4         200
=========  ======  ========  ========  ==========  ==========

``clk_core`` arrives 3.3 ps later at SS than in 3.0. ``clk_cfg`` arrives
35 ps later at SS: the tree builder gave its 524 sinks a tree four
levels deep with 32 buffers, against two levels and 19 buffers in 3.0,
with its registers behind fewer, larger gates. At 4 ns the register port's budgets
(1.6 ns each way) leave that far behind; a top that balances ``clk_cfg``
to 3.0's arrival should take 3.1's figure.

12.3 Port budgets
-----------------

Worst slacks against the budgets of section 5, in ps, read in the first
whole sign-off's path lists (functional mode), with 3.0's beside:

=======================  ==========  ==========  ==========  ==========
Ports                    Setup SS    Hold SS     Setup FF    Hold FF
                         3.1 (3.0)   3.1 (3.0)   3.1 (3.0)   3.1 (3.0)
=======================  ==========  ==========  ==========  ==========
pix_*, edge_* inputs     24.6        58.3        174.9       24.4
                         (49.0)      (44.1)      (186.3)     (24.7)
pix_tready, edge_tready  133.3       171.3       223.1       78.6
                         (113.2)     (165.7)     (230.0)     (79.0)
res_tready               17.6        45.4        127.0       21.3
                         (15.6)      (50.6)      (120.0)     (26.2)
res_* outputs            64.2        86.6        165.3       42.3
                         (66.8)      (93.8)      (166.5)     (46.3)
pt_in                    62.7        70.5        199.4       20.2
                         (69.1)      (76.6)      (202.8)     (26.2)
pt_out                   166.4       86.2        243.2       40.9
                         (140.8)     (98.5)      (235.7)     (41.5)
=======================  ==========  ==========  ==========  ==========

Every port keeps the block's margins; the west stream inputs lost 24 ps
of setup against 3.0 and keep 24.6 ps.

12.4 Power
----------

======  ===========  ===========
Corner  3.1, mW      3.0, mW
======  ===========  ===========
SS      69.2         71.9
TT      72.6         76.1
FF      81.1         85.6
======  ===========  ===========

TT is the sign-off's figure; SS and FF were computed by ``make LOW_POWER=1
report-power`` with the sign-off's activity (73.2 mW at TT by that
script). Each SRAM is charged 1.69 mW on top of its typical-only Liberty
view in every figure, and glitches are left out. The workload takes 3,010
ns, so it costs 218.6 nJ (3.0: 229.1 nJ), 48.4 pJ a cycle.

13 Release 3.2
==============

Release 3.2 is release 3.1 with spare cells added to its routed layout
(specification, section 21). Every cell and wire of 3.1 stays where it
is: ports, function, records, ID register (0x45504302), pipeline, latency,
port budgets, resets, outline, pins, pin order, bump map and grid are
3.1's, and so are its clock trees and scan chains. A chip that carries 3.1
(or 3.0) takes 3.2's views in their place with no other change: the LEF
PIN sections, signal and supply, equal 3.0's (``make SPARES=1
check-spare-lef-pins``). The views are built in build/epc_engine_spares
and carry the top and LEF macro ``epc_engine``; the netlist and SPEF hold
the spares, each with its inputs tied low and its outputs open, so the
Liberty models and port timing are 3.1's within coupling noise.

13.1 Making a metal-only change
-------------------------------

A change on 3.2 keeps its base masks: every cell, fill included, stays
where it is, and only metal and via layers change. The steps:

1. Choose the spares from the spare list (``epc_engine_spare_list.csv``
   in the views; the copy of the release is
   doc/epc_engine_spares_spare_list.csv). Each row gives the instance,
   cell, flavour (LVT or SLVT), location of the cell's centre in um,
   cluster, the cluster's tie nets, and the setup path groups under 40 ps
   whose cells lie within 10 um, with their worst slack at SS in 3.2. A
   spare next to a tight group is SLVT; take the nearest spare of the
   type, and count its route at Manhattan distance.
2. Cut the spare's inputs from its cluster's ``spare_<cluster>_tie0`` net:
   each input of a used spare is disconnected from the tie net and joined
   to its new driver. An input that the change leaves at 0 stays on the
   tie net; one that must be 1 joins ``spare_<cluster>_tie1``, driven by
   ``spare_<cluster>_tiehi``, which has no load before the change. The
   tie cells stay, and so does the low tie net of the unused spares.
3. Join the outputs (``Y``, ``QN``, ``GCLK``): all are open in 3.2.
   ``SDFHx1`` has only ``QN``, so a new register bit reads inverted, as
   every flop of the block does.
4. A spare flop joins a clock: move its ``CLK`` from the tie net to a leaf
   net of the tree that clocks its neighbours (the spare list's location
   and the SPEF give the leaf nets nearby), or to the ``GCLK`` of a spare
   ``ICGx1`` whose ``CLK`` joins a leaf net and whose ``ENA`` takes the
   new enable; tie that gate's ``SE`` to ``scan_en``'s buffer tree so
   that shift mode opens it, as synthesis's gates do. Clock skew from a
   new leaf must be read in the change's sign-off.
5. A spare flop joins a scan chain: move ``SE`` from the tie net to the
   ``scan_en`` tree and ``SI`` to the ``QN`` of the last flop of a chain
   in its clock domain, and take the chain's scan output from the spare's
   ``QN``; the chain grows by one, so the pattern set of the change is new
   (integration notes, section 12.1, for the chains of 3.1). Don't end a
   chain on a synchronizer's first stage.
6. Route the changed nets on the layers that the change may use, in a
   scratch session that holds every other net as special wiring, as
   3.2's stage does (``spares/ties.tcl``), and splice their wiring in.

The change's sign-off holds the base: a ``[frozen]`` table on 3.2's final
DEF with ``base_layers``, so that the same cells stand in the same places,
fill included, and with the layers that the change keeps in ``layers``:

.. code-block:: toml

   [frozen]
   start  = "build/epc_engine_spares/6_final.def"
   keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
   layers = ["M4", "M5", "M6", "M7", "M8", "M9"]    # the layers the change keeps
   except = ["spare_*", "<the changed nets>"]
   reason = "a metal-only change on 3.2: spares take the new logic, wires change on M1 to M3 alone"

``logic`` cannot be kept, since the change changes it; its own
equivalence check takes the resynthesized RTL of the change as its
reference.

13.2 What the spares cost
-------------------------

Leakage alone: the spares' inputs are tied and their outputs open, so no
spare switches. The tie nets are new wires on M2 and M3 beside 3.1's, and
their coupling is the only timing effect; the stage keeps every spare
within 14 um of its grid point so that no tie net runs far (a first run
that did not lost 2.7 ps on a lane path, runs/spares_stage.rst).

14 Release 3.3
==============

Release 3.3 is release 3.2 with three mends at the reset and status ports
(specification, section 22), made in the metal and via layers alone on
3.2's spare cells. A chip that carries 3.2 (or 3.1, 3.0) takes 3.3's views
in their place with no other change: ports, protocol, registers, records,
the ID register (0x45504302), pipeline, latency, port budgets, outline,
pins, pin order, bump map, grid, clock trees and scan chains are 3.2's,
and the LEF PIN sections, signal and supply, equal 3.0's (``make RESETS=1
check-reset-lef-pins``). The views are built in build/epc_engine_resets
and carry the top and LEF macro ``epc_engine``. The figures below were
read on the working build of 3.3 in its whole sign-off and in the flow's
timing (runs/resets_eco.rst).

14.1 What changes at the ports
------------------------------

- After a pulse of ``rst_core_n`` of at least 500 ps (interface notes,
  section 6.1), one that spans no clock edge included, ``pix_tready``,
  ``edge_tready`` and ``res_tvalid`` stay low until the third rising edge
  of ``clk_core`` after the pin rises.
- A status read seen after ``rst_core_n`` falls returns 0x00000002 or
  zero, from the first ``clk_cfg`` edge on.
- The first status copy after a register reset is as recent as any other.

14.2 Reset timing at the ports
------------------------------

The pin still reaches the three ports through one gate of its own, now
followed by the new AND gate, within the reset's bound of 376 ps (306 ps
for ``res_tvalid``) at every corner; at SS ``res_tvalid`` takes 283 ps
(3.2: 245 ps). The synchronized reset follows through the synchronizer's
asynchronous clear, its bypass cell, a buffer and the new gate. The
sign-off does not time that path; ``make RESETS=1 report-reset-pulse``
times it with the clear arcs at each corner (runs/reset_pulse.rst), in ps
from the pin's edge:

=================  ============  =============  ======================  ======================
Port               gate fall,    gate rise,     synchronized reset's    shortest pulse,
                   SS, latest    SS, earliest   fall, SS / TT / FF      SS / TT / FF
=================  ============  =============  ======================  ======================
``pix_tready``     181.1         142.9          471.6 / 351.1 / 281.8   328.6 / 245.9 / 198.3
``edge_tready``    156.9         130.5          508.8 / 379.8 / 304.6   378.4 / 288.0 / 235.2
``res_tvalid``     282.7         231.1          469.3 / 351.2 / 284.0   238.2 / 177.9 / 144.1
=================  ============  =============  ======================  ======================

After a pulse shorter than the last column, the pin's own gate lets a
port rise again before the synchronized reset holds it, inside the port's
budget before the next edge, at which the logic behind it resets. So
``rst_core_n`` must stay low for at least 500 ps each time it falls
(interface notes, section 6.1); a reset generator clocked by ``clk_core``
that holds it low for one cycle or more does. ``rst_cfg_n`` needs no
shortest pulse (interface notes, section 6.2).

The functional constraints of 3.3 (constraints/epc_engine_resets_func.sdc;
the views' ``epc_engine_func.sdc`` holds both lines) source 3.0's and add ``set_disable_timing`` on the
bypass cell's test input and ``set_false_path`` from the synchronizer's
output to the three ports (specification, section 22.4); a top that times
the block flat takes both.

14.3 Port slacks and power
--------------------------

In the flow's timing at SS, the three ports keep +71.7 ps (``pix_tready``),
+67.2 ps (``edge_tready``) and +89.7 ps (``res_tvalid``) from their flops,
against +99.2 and +86.3 ps for the readies in 3.2. In the sign-off the
register skew on port paths is 13.5 ps, setup +18.3 ps and hold +12.5 ps
(3.2: 13.5, +18.4, +12.5), power at TT 72.63 mW, as 3.2's to 0.01 mW, and
the static drop 2.28% VDD (16.0 mV).

14.4 Spares left for a later change
-----------------------------------

3.3 takes nine of 3.2's spares: ``spare_c35_buf4_0``, ``spare_c35_buf4_1``
and ``spare_c36_buf4_0`` beside the core reset synchronizer,
``spare_c71_and2_0``, ``spare_c29_and2_0`` and ``spare_c69_and2_0`` before
the three ports' output buffers, and ``spare_c28_nand2_0``,
``spare_c28_nand2_1`` and ``spare_c28_and2_0`` beside the register file.
The spare list of 3.3 (``epc_engine_spare_list.csv`` in the views; the
copy of the release is doc/epc_engine_resets_spare_list.csv) holds the
other 1,773 with 3.3's setup paths under 40 ps near each. A change on 3.3
follows section 13.1 with 3.3's final DEF as its ``[frozen]`` start; the
low tie nets of clusters c28, c29, c35, c36, c69 and c71 still tie those
clusters' other spares, and their wiring is 3.3's own.
