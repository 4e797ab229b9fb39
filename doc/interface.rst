.. ============================================================================
.. interface.rst: behaviour at the engine's ports and registers
.. ============================================================================

==========================================
Edge placement checker engine: interface
==========================================

1 Ports
=======

The engine has four streams or ports in normal use, a pass-through bus and
the test ports. The table below lists every port with its clock and the
edge of the block on which it is placed. Budgets are given in the
specification's limits and in the constraints.

==================  =====  =====  =========  =====  ========================
Port                Dir    Bits   Clock      Edge   Function
==================  =====  =====  =========  =====  ========================
clk_core            in     1      -          west   core clock, 1.4 GHz
rst_core_n          in     1      async      west   core reset, active low
clk_cfg             in     1      -          east   register clock, 250 MHz
rst_cfg_n           in     1      async      east   register reset, active low
pix_tdata           in     64     clk_core   west   pixel beat
pix_tvalid          in     1      clk_core   west
pix_tlast           in     1      clk_core   west   beat 2047 of a tile
pix_tready          out    1      clk_core   west
edge_tdata          in     64     clk_core   west   edge descriptor
edge_tvalid         in     1      clk_core   west
edge_tlast          in     1      clk_core   west   last descriptor of a list
edge_tready         out    1      clk_core   west
res_tdata           out    64     clk_core   east   result record
res_tvalid          out    1      clk_core   east
res_tlast           out    1      clk_core   east   last record of a tile
res_tready          in     1      clk_core   east
cfg_req             in     1      clk_cfg    east   register request
cfg_we              in     1      clk_cfg    east   write when high
cfg_addr            in     8      clk_cfg    east   register index
cfg_wdata           in     32     clk_cfg    east
cfg_ack             out    1      clk_cfg    east   one cycle a request
cfg_rdata           out    32     clk_cfg    east   valid with cfg_ack
pt_in               in     288    clk_core   south  pass-through bus in
pt_out              out    288    clk_core   north  pass-through bus out
scan_en             in     1      -          east   scan shift enable
test_mode           in     1      -          east   bypasses reset synchronizers
scan_in             in     32     clk        east   chain inputs
scan_out            out    32     clk        east   chain outputs
==================  =====  =====  =========  =====  ========================

In functional use ``scan_en`` and ``test_mode`` are low. The formats of the
pixel beat, the edge descriptor and the result record are given in the
specification, section 2, and the register map in section 7.

2 Pixel stream
==============

A beat is taken at a rising edge of ``clk_core`` at which ``pix_tvalid``
and ``pix_tready`` are both high. ``pix_tready`` comes from a register and
never depends on the inputs of the same cycle. It is high while one of the
two halves is filling or free. With one half active and the other ready,
``pix_tready`` stays low until the active half is freed at the end of its
edge list, so the sender can be at most one tile ahead of the edge walk.

A tile ends at beat 2047 or at a beat with ``pix_tlast``, whichever comes
first, and the next beat starts a new tile. A ``pix_tlast`` on any other
beat, or beat 2047 without it, sets STATUS bit 3 (``frame_error``), which
stays set until a core reset. Back-to-back tiles run with no gap.

3 Edge stream
=============

Descriptors are taken like pixel beats. The queue holds 516 descriptors
(512 in its ring and four prefetched). Apart from a full queue,
``edge_tready`` is low for single cycles only, when a read of the queue's
SRAM must go before the write that the next descriptor would need. Number
the descriptors from 0 after reset in the order accepted. When the queue
starts to read descriptor j in cycle c, ``edge_tready`` is low in cycle
c + 1 if the next descriptor to be accepted has the parity of j. With a
continuous sender and the walk taking one descriptor every cycle, the
stream takes at least two descriptors in every three cycles.

The edge list of a tile is the run of descriptors up to and including the
one with ``edge_tlast``. Lists are paired with tiles in order: the first
list with the first tile, and so on. A list longer than 516 descriptors is
taken only while its tile is walked, so a sender must not hold back a tile
until its list is sent. A tile without edges is sent as one
descriptor with bit 63 (``empty``) set and ``edge_tlast``.

4 Result stream
===============

Every site gives one record, in the order in which the sites were walked
(descriptor order, then site index). A record leaves at a rising edge at
which ``res_tvalid`` and ``res_tready`` are both high. ``res_tdata``,
``res_tlast`` and ``res_tvalid`` come from registers and hold while
``res_tready`` is low. ``res_tlast`` marks the list's last record, the
empty record where the list ends with an empty descriptor.

In release 1.1 bit 63 of ``res_tdata``, ``edge_last``, marks the record
that closes its descriptor: the record of the edge's last site, the site i
with (i + 1) * P > length, where P is the pitch with which the list is
walked (the PITCH committed before the list started, a PITCH of 0 taken
as 1), and every empty record, wherever the empty descriptor stands. It is
zero on every other record. A PITCH committed while a list is walked
applies from the next list on, and so does the rule. ``edge_last`` rides
with its record through the FIFO and holds with it under backpressure; a
core reset drops the records in flight and their flags with them.
``res_tlast`` is unchanged and independent of ``edge_last``.

Holding ``res_tready`` low stops the issue of new sites once the 16-entry
result FIFO is spoken for, and nothing else: the loader and the edge queue
keep accepting until their own storage is full.

5 Register port
===============

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds them until the rising edge of ``clk_cfg`` at which
``cfg_ack`` is high. ``cfg_ack`` is high for exactly one cycle a request,
one cycle after the request is first seen at the earliest. ``cfg_rdata``
is valid with the acknowledge of a read and zero otherwise. A ``cfg_req``
that is high in the cycle after the acknowledge is a new request.

Writes change the register file only. A write to COMMIT (index 0x03)
raises an update that carries the whole register file to the core. While
an update is pending, every write, COMMIT included, is held without an
acknowledge until the core has taken the update (at most four ``clk_cfg``
cycles after the write is seen, and a write raised at a register reset's
release at most six cycles after it is raised). Reads are never held. A
read, and a write that is not held, is acknowledged one cycle after it is
seen; a request raised after ``rst_cfg_n`` rises and before the register
side's synchronizer releases is first seen at the third ``clk_cfg`` edge
after the rise. The configuration in the core's shadow
copy changes only when a list starts, so a tile is always walked with the
configuration of one COMMIT.

The status registers (STATUS, RECORDS, TILES, STALLS) are a copy that the
core refreshes about every 12 ns. With two flops each way, a copy is at
most about seven ``clk_cfg`` cycles and three ``clk_core`` cycles old when
its read is acknowledged (up to 28 ns was seen at 250 MHz,
runs/resets_eco.rst). Every copy is a snapshot of the core's
counters taken in one cycle, so a counter read never shows a torn value
and RECORDS and TILES never step backwards outside a reset of either
domain.

6 Resets
========

6.1 Core reset alone
--------------------

When ``rst_core_n`` falls, ``pix_tready``, ``edge_tready`` and
``res_tvalid`` drop at once, not at the next clock edge, so no transfer is
taken or offered in the cycle in which the reset asserts.
``rst_core_n`` must stay low for at least 500 ps each time it falls. The
core's own synchronizer releases at the second rising edge of ``clk_core``
after ``rst_core_n`` rises, and the readies rise at the third; until then
the three stay low, also after a pulse that spans no ``clk_core`` edge.
After a shorter pulse the pin's own gate can let them rise again before
the core's synchronized reset, which reaches them through its
synchronizer's clear, holds them low, and a transfer can then be made at
an edge at which the logic behind them resets (integration notes, section
14.2).

A core reset empties the pipeline, frees both halves, flushes the edge
queue and the result FIFO, and clears RECORDS, TILES, STALLS and
``frame_error``. The register file is kept. The sender of the pixel and
edge streams must start again at beat 0 of a tile and at the first
descriptor of its list, and the receiver of the result stream must drop
any partial list.

At the register port, STATUS bit 1 (core in reset) is set at once. While it
is set, every read of STATUS seen after the fall reads 0x00000002, the
counters read zero, and writes are
acknowledged one cycle after they are seen, a held write included. The bit
clears two ``clk_cfg`` edges after ``rst_core_n`` rises. One update then
carries everything written before or during the reset, further writes are
held until the core takes it, and the status copy becomes valid again
about three cycles later.

6.2 Register reset alone
------------------------

When ``rst_cfg_n`` falls, ``cfg_ack`` drops at once. It stays low until the
register side's synchronizer releases, two ``clk_cfg`` edges after
``rst_cfg_n`` rises, at every ``clk_cfg`` edge after a pulse of any width:
after one shorter than about 0.8 ns it can rise for a moment between two
edges, until the register side's synchronized reset holds it low again,
within 977 ps of the fall at SS and before the next edge's budget of
1,600 ps opens (runs/reset_pulse.rst). ``cfg_req`` must be low while
``rst_cfg_n`` is asserted, and a request seen in the first cycle after release is served as
a new one. The registers return to their defaults and one update with the
defaults is raised once any earlier transfer has been acknowledged. Writes
after the release are held until the core has taken that update. Until a fresh
copy arrives, about three cycles after the release, the copy's valid bit
and flags are clear and the counters read zero, so STATUS reads
0x00000000, or 0x00000002 with the core in reset. The copies that arrive
during the reset are dropped, so the first one after it is as recent as
any other. The core keeps
running with its shadow configuration and takes the defaults at its next
list start.

7 Meeting requests
==================

Where two requests can meet on one resource, the outcome is listed below.

============================================  ================================
Case                                          Outcome
============================================  ================================
Edge queue read and write in one SRAM         the read goes first,
                                              ``edge_tready`` low one cycle
Register write while an update is pending     held until the update is taken
Register write while the core is in reset     acknowledged at once, carried by
                                              the update at release
COMMIT against a core reset                   the core ends with the register
                                              file as written, either way
Status read in the cycle a new copy lands     the older copy; both are whole
                                              snapshots (order free)
Status read during a core reset               0x00000002, counters zero
List start in the cycle the staging copy      the list uses the previous
is written                                    configuration (order free)
Tile hand-over with sites in flight           each site keeps the tolerance
                                              limit and minimum gradient read
                                              when it was issued
Both resets overlapping, either order         the core ends with the register
                                              file as at the later release
============================================  ================================

8 Pass-through bus
==================

``pt_out`` equals ``pt_in`` two rising edges of ``clk_core`` earlier, bit
for bit. The bus has no handshake and no reset, so its value is unknown
until two clocks after power-up. ``pt_in`` enters the south edge and
``pt_out`` leaves the north edge at the same offsets and in the same bit
order.

9 Releases
==========

Release 1.1 differs from release 1.0 in two values, and the ID register
(index 0x00) tells them apart. Everything else at the ports, latency,
throughput, every other register and every other record bit, is the same.

=====================  ====================  ============================
Item                   1.0                   1.1
=====================  ====================  ============================
ID register            0x45504301            0x45504302
``res_tdata[63]``      reserved, always 0    ``edge_last`` (section 4)
=====================  ====================  ============================

The hand-off views of both releases ship; software that reads 0x45504301
must not read bit 63.

Release 2.0 is release 1.1 with eight sampling lanes instead of ten
(``LANES`` = 8), built in a smaller outline of its own. Its ports,
protocol, registers, records and ID register (0x45504302) are those of
1.1, so software cannot tell the two apart and needs no change. The lane
count sets the rate at which profiles are sampled, which the table below
gives for the testbench's workload. It also changes the value that
STALLS reaches on the same traffic, because that register counts the lane
cycles lost to bank conflicts.

=================================  ==============  ==============
Item                               1.1             2.0
=================================  ==============  ==============
``LANES``                          10              8
Workload cycles                    2,277           2,312
Samples a cycle                    6.20            6.10
Throughput, of its own peak        61.98%          76.30%
=================================  ==============  ==============

Peak is one sample a lane a cycle, so 2.0 reaches 76.30% of its own peak
and keeps 98.5% of the throughput of 1.1. The two releases differ in
outline, and a chip takes the hand-off views of the one outline that it
uses (integration notes, section 1).

Release 3.0 is release 2.0 at ``clk_core`` = 666 ps (1.5 GHz) in an
outline of its own. Its ports, protocol, registers, records, ID register
(0x45504302) and pipeline are those of 2.0, and its synthesized netlist is
proved equal to 2.0's register by register, so software needs no change.
The stream timing at the pins is stated in ns as before, so each budget
takes a larger share of the shorter cycle (specification, section 19.3).
The register port stays at 250 MHz. On the testbench's workload 3.0 takes
fewer core cycles than 2.0; 2.0's RTL run by the same bench at 666 ps
takes the same 2,273 cycles, so the difference comes from the bench, not
from the engine. For a given edge list the engine takes the same cycles at
666 ps and 714 ps, and status reads in mid-run do not change them. The
testbench draws the list from a random stream that its per-cycle stream
drivers also draw from, so the list, and with it the workload's cycle
count, follows the number of ``clk_core`` edges in the testbench's
start-up, which the ratio of the ``clk_cfg`` period to the ``clk_core``
period and the seed set (specification, section 12).

=================================  ==============  ==============
Item                               2.0             3.0
=================================  ==============  ==============
``clk_core``                       714 ps          666 ps
Workload cycles                    2,312           2,273
Samples a cycle                    6.10            6.21
Samples a second                   8.54 G          9.31 G
Throughput, of its own peak        76.30%          77.61%
Profile latency                    21 cycles       21 cycles
=================================  ==============  ==============

Release 3.1 is release 3.0 with its power recovered (specification,
section 20). Nothing at the ports changes: ports, protocol, registers,
records, the ID register (0x45504302), the stream timing, the workload's
2,273 cycles and the latency of 21 cycles are those of 3.0, and its
synthesized netlist is proved equal to 3.0's register by register but for
the crossbar's read-data registers, which no port reads directly and which
now keep their value where 3.0 reloaded an unread macro output. The status
counts (records, tiles, stalls) read as in 3.0.

Release 3.2 is release 3.1 with spare cells for metal-only changes
(specification, section 21). It has 3.1's RTL, so nothing at the ports
changes: ports, protocol, registers, records, the ID register
(0x45504302), the stream timing, 2,273 workload cycles and the latency of
21 cycles are 3.1's. A later metal-only change made on 3.2 would change
the ID register only if its RTL change says so.

Release 3.3 is release 3.2 with three mends at the reset and status
ports, made on its spare cells (specification, section 22): the stream
readies and ``res_tvalid`` stay low until the third ``clk_core`` edge after
any core reset of at least 500 ps, a pulse that spans no edge included
(section 6.1); every status read
seen after ``rst_core_n`` falls reads 0x00000002 and zero counters (section
6.1); and the first status copy after a register reset is as recent as
any (section 6.2). Everything else at the ports is 3.2's: protocol,
registers, records, the ID register (0x45504302), the stream timing,
2,273 workload cycles and the latency of 21 cycles.
