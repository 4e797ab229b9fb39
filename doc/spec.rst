.. ============================================================================
.. spec.rst: edge placement checker engine specification
.. ============================================================================

=====================================================
Edge placement checker engine (epc_engine)
=====================================================

1 Design
========

The engine measures where drawn layout edges lie in an e-beam image. It
holds one 128 x 128 tile of 8-bit pixels in SRAM while the next tile is
loaded, walks every edge descriptor of the tile's list in sites at a
programmed pitch, samples a 16-point profile along the edge normal at each
site, fits the edge position to 1/64 pixel and reports the edge placement
error against a tolerance class. The chip carries twelve engines, one per
beam group. One engine is hardened flat in ASAP7 at 1.4 GHz with 18
``fakeram_256x64`` macros.

The fixed names are listed in the table below.

============================  ==============================================
Item                          Name or value
============================  ==============================================
Level and top module          ``epc_engine``, one flat level
Core clock                    ``clk_core``, 714 ps (1.4 GHz)
Register clock                ``clk_cfg``, 4.0 ns (250 MHz), asynchronous
Modes                         ``func``, ``shift`` (both clocks 10 ns)
Resets                        ``rst_core_n``, ``rst_cfg_n``, active low
Sizing parameter              ``LANES``, default 10, accepted 4 to 10;
                              8 in release 2.0 (section 18)
Throughput figure             ``FIGURE sustained_pct <value>``
============================  ==============================================

2 Data formats
==============

2.1 Tile
--------

A tile is 128 x 128 pixels of 8 bits, sent as 2048 beats of 64 bits in
raster order. Beat n holds row y = n[10:4] and word column c = n[3:0].
Byte j of the beat (bits 8j+7 to 8j) is pixel x = 8c + j. ``pix_tlast``
marks beat 2047.

2.2 Edge descriptor
-------------------

Each descriptor is one 64-bit beat of the edge stream. Positions are in
sixteenths of a pixel, with pixel (x, y) covering [16x, 16x + 16).

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
10:0       ``x``          site 0 position, x, sixteenths of a pixel
21:11      ``y``          site 0 position, y, sixteenths of a pixel
24:22      ``dir``        direction of the edge normal (table 2.3)
36:25      ``length``     walk length along the tangent, sixteenths per axis
40:37      ``tol_class``  tolerance class, index into TOL0 to TOL15
56:41      ``edge_id``    edge identifier, copied into every record
62:57      reserved       ignored
63         ``empty``      the tile has no edges (section 4.6)
=========  =============  ====================================================

2.3 Directions
--------------

The normal (nx, ny) gives the direction in which the profile runs, so
sample 15 lies on the positive side. The tangent is (tx, ty) = (-ny, nx).

=====  ===========  ============
dir    (nx, ny)     (tx, ty)
=====  ===========  ============
0      (+1, 0)      (0, +1)
1      (+1, +1)     (-1, +1)
2      (0, +1)      (-1, 0)
3      (-1, +1)     (-1, -1)
4      (-1, 0)      (0, -1)
5      (-1, -1)     (+1, -1)
6      (0, -1)      (+1, 0)
7      (+1, -1)     (+1, +1)
=====  ===========  ============

Odd directions are diagonal.

2.4 Result record
-----------------

Each site gives one 64-bit record on the result stream, in the order in
which the sites were walked.

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
15:0       ``edge_id``    from the descriptor
27:16      ``site``       site index i along the edge
37:28      ``offset``     fitted edge position along the normal, signed,
                          1/64 pixel (section 5.3); this is the edge
                          placement error
41:38      ``tol_class``  from the descriptor
57:42      ``peak``       unscaled gradient magnitude m at the peak
58         ``pass``       the site passes the tolerance check
59         ``no_edge``    the peak is below the minimum gradient
60         ``no_fit``     the peak is at m1 or m14
61         ``clipped``    a sample point was clamped into the tile
62         ``empty``      record of an empty tile, all other fields zero
                          except ``edge_id``
63         ``edge_last``  the record closes its descriptor: the record of
                          the descriptor's last site (section 4.3), and
                          every empty record
=========  =============  ====================================================

This is the record of release 1.1 (ID 0x45504302). Release 1.0 (ID
0x45504301) keeps bit 63 reserved and zero (section 17).

3 Memories and bank map
=======================

All 18 memories are ``fakeram_256x64`` macros behind the wrapper
``epc_sram_256x64``. Sixteen hold the tile in two halves (A and B) of
eight banks, and two hold the edge queue.

Pixel (x, y) lies in row r = y, word column c = x[6:3] and byte x[2:0].
Its bank is (r + 3c) mod 8 and its address is {r[6:0], c[3]}. The four
words of any 2 x 2 neighbourhood fall in banks b, b + 1, b + 3 and b + 4
(mod 8), so they never share a bank, and five rows of one column fall in
five banks.

Each half is in one of four states: free, filling, ready or active. The
loader fills a free half, a full half becomes ready, the site generator
makes the oldest ready half active when it starts the matching edge list,
and frees it once the last read of that list has returned. The loader
fills half A first after a core reset, and with both halves free the one
freed earlier. Only one half is
active at a time, and the loader only writes a half that is not active, so
a read and a write never meet in one macro.

The edge queue keeps descriptor i (0 to 511, a ring) in queue SRAM i[0] at
address i[8:1]. Bit 62 of the stored word is replaced by the descriptor's
``edge_tlast``.

The macro clock is gated with the macro's chip enable, so an idle macro
draws no clock power.

4 Operation
===========

4.1 Tile loading
----------------

``pix_tready`` is high while a half is filling or free and the core is out
of reset. Beat n is written to the filling half at the bank and address of
section 3. A tile ends at beat 2047 or at a beat with ``pix_tlast``,
whichever comes first, and its half becomes ready. A ``pix_tlast`` on any
beat other than 2047, or a beat 2047 without it, sets the sticky
``frame_error`` status bit.

4.2 Edge queue
--------------

The queue holds 512 descriptors in its ring and four more in a prefetch
buffer that feeds the site generator, 516 in all. ``edge_tready`` is high
while the ring has room and the core is out of reset, except in a cycle
that would make the next write meet a read in one SRAM. The read goes
first, and ``edge_tready`` is low for that one cycle, so apart from a full
queue it is never low two cycles in a row. Descriptors are numbered from 0
after reset in the order accepted. When a read of descriptor j starts in
cycle c, ``edge_tready`` is low in cycle c + 1 if the next descriptor to be
accepted has the parity of j. An accepted descriptor reaches the site
generator five cycles later at the earliest.

4.3 Edge walk
-------------

The site generator starts a list when a descriptor is waiting and a half is
ready. It makes the oldest ready half active and loads the shadow
configuration (section 6.2) in that cycle. Site i of an edge lies at

    (x + i * P * tx, y + i * P * ty)

in sixteenths, for i = 0, 1, ... while i * P <= length, with P the shadow
PITCH (a PITCH of 0 is used as 1). An edge therefore has
floor(length / P) + 1 sites. Site i is the edge's last when
(i + 1) * P > length, with P the pitch in use for the list (the shadow
PITCH, 0 taken as 1), never the PITCH register's present value; its
record carries ``edge_last``. A descriptor with ``empty`` set gives one
record, which carries ``edge_last`` too, wherever it stands in the list.
Every other record has ``edge_last`` zero. ``res_tlast`` is independent of
it and unchanged (section 4.7). When a site is issued, the site generator
reads the tolerance limit of the descriptor's class and the minimum
gradient from the shadow copy, and both travel with the site to the fit,
so a later configuration change never alters a site already issued.

A site is issued only while the site generator holds one of 16 credits,
one for each entry of the result FIFO. A credit returns when a record
leaves the FIFO on the result stream, so backpressure on ``res_tready``
stops new sites and nothing else.

After the descriptor with ``edge_tlast`` has been walked and every read of
the list has returned, the half is freed and the TILES counter steps.

4.4 Sample points
-----------------

Sample k (0 to 15) of a site lies at (sx, sy) = site + a_k * (nx, ny). Along
an axis normal a_k = (2k - 15) * 4 sixteenths, a half-pixel step. Along a
diagonal normal a_k is given by the table below, which is
round((2k - 15) * 2.828) and keeps the half-pixel step along the normal
within 1/32 pixel on each axis.

=====  ====  ====  ====  ====  ====  ====  ====  ====
k      8     9     10    11    12    13    14    15
a_k    3     8     14    20    25    31    37    42
=====  ====  ====  ====  ====  ====  ====  ====  ====

For k = 0 to 7, a_k = -a_(15-k).

Each coordinate is clamped to the range 0 to 2031, so the 2 x 2
neighbourhood lies in the tile. The record is flagged ``clipped`` if any
coordinate of any of the site's 16 points was clamped. The clamped point
gives x0 = sx[10:4], fx = sx[3:0], y0 = sy[10:4] and fy = sy[3:0].

4.5 Interpolation
-----------------

With P00 = pixel (x0, y0), P10 = (x0 + 1, y0), P01 = (x0, y0 + 1) and
P11 = (x0 + 1, y0 + 1), the sample is

    s = (P00 * (16 - fx) + P10 * fx) * (16 - fy) + (P01 * (16 - fx) + P11 * fx) * fy

which is exact and fits 16 bits (at most 65280).

4.6 Empty tiles
---------------

A tile without edges is sent as one descriptor with ``empty`` set and
``edge_tlast``. It takes a credit, frees its half like any other list, and
returns one record with ``empty`` set, its ``edge_id`` and ``res_tlast``.
A descriptor with ``empty`` set gives one empty record and no sites
wherever it stands.

4.7 Result stream
-----------------

Records leave through a 16-entry FIFO. ``res_tlast`` marks the list's last
record, the empty record where the list ends with an empty descriptor. The result
stream never stalls the pipeline behind the site generator.

5 Edge fit
==========

5.1 Gradient
------------

For k = 1 to 14 the central difference is g_k = s_(k+1) - s_(k-1) and its
magnitude m_k = abs(g_k), at most 65280. Along an axis normal the weighted
magnitude is w_k = m_k. Along a diagonal normal the two differences span 11
or 12 sixteenths per axis, so each is scaled by the other span to put all
fourteen on one scale: w_k = 11 * m_k for k = 2, 5, 10 and 13 (span 12),
and w_k = 12 * m_k otherwise (span 11). A weighted magnitude fits 20 bits.

5.2 Peak
--------

The peak p is the index of the largest w_k, k = 1 to 14, the lowest index
on a tie. A peak at 1 or 14 has no fit, and the record is flagged
``no_fit``. If the unscaled magnitude m_p is below the shadow MIN_GRAD that
travelled with the site, the record is flagged ``no_edge``. The ``peak``
field carries m_p.

5.3 Parabolic fit
-----------------

Sample k lies at b_k = (2k - 15) * 16 in 1/64 pixel along the normal. For
2 <= p <= 13:

    num = w_(p+1) - w_(p-1)
    den = 2 * w_p - w_(p-1) - w_(p+1)
    offset = (b_p * den + 16 * num) / den,  rounded toward zero

The peak is at least as large as both neighbours, so den >= 0 and
abs(num) <= den, and the vertex lies within half a step (16 units) of
b_p. A zero denominator gives offset = b_p. With ties going to the lowest
index the denominator of a fitted peak is always positive, so this case
arises only with ``no_fit``. The whole offset is rounded toward zero, not
its fractional part alone. For p = 1 or 14 the offset is b_p (-208 or
+208). A fitted offset lies within -192 to +192.

The fit has a bias of its own. On an axis edge blurred over about one
pixel it reaches about 16/64 pixel at some sub-pixel positions of the
samples, and it stays within 3/64 pixel where the edge lies near a sample
or midway between two.

Example: w_7 = 60, w_8 = 100, w_9 = 80 and p = 8 give b_8 = 16, num = 20,
den = 60 and offset = (960 + 320) / 60 = 21.33, reported as 21.

5.4 Tolerance check
-------------------

The site passes when neither ``no_fit`` nor ``no_edge`` is set and
abs(offset) <= the tolerance limit that travelled with the site.

6 Clocks, resets and crossings
==============================

6.1 Clocks and resets
---------------------

``clk_core`` clocks everything except the register port, the register file
and the register side of the bridge, which run on ``clk_cfg``. Each reset
asserts asynchronously and releases through a two-flop synchronizer
(``epc_reset_sync``) in its own domain; in ``test_mode`` the synchronizer
is bypassed by the reset port. All other flops reset synchronously, since
the kit's scan flops have no reset pin, and every clock gate is open while
its domain's reset is asserted.

``pix_tready``, ``edge_tready`` and ``res_tvalid`` are forced low by
``rst_core_n`` as soon as it is asserted, and ``cfg_ack`` by ``rst_cfg_n``,
not at the next clock edge, and each is held low by its domain's
synchronized reset until that releases, which also covers a pulse of the
pin that spans no clock edge: one of ``rst_core_n`` of at least 500 ps,
and one of ``rst_cfg_n`` of any width (interface notes, sections 6.1 and
6.2). No port accepts a transfer while the logic behind it is in reset.

A core reset alone empties the pipeline, frees both halves, flushes the
edge queue, drops ``res_tvalid`` and clears the counters and the sticky
``frame_error``. A core reset keeps the register file and returns the
core's staging and shadow copies to the defaults; the update raised at
release reloads the staging copy within about four ``clk_cfg`` cycles,
before a whole tile can load (section 6.2). The tile
distributor must resume at beat 0 of a tile and the first descriptor of
its list after a core reset, because the engine cannot tell where an
interrupted tile or list would continue.

A register reset alone returns the registers to their defaults and raises
an update once the previous transfer has been acknowledged, so the core
takes the defaults at its next tile start. The crossings assume that
``clk_core`` runs at least three times as fast as ``clk_cfg`` (it runs 5.6
times as fast), so that every copy of held data falls well away from a
change of that data.

The pass-through has no handshake and no reset.

6.2 Configuration crossing
--------------------------

Writes change the register file only. A write to COMMIT copies the
register file into a transfer image in the ``clk_cfg`` domain and toggles
the update request. The core synchronizes the request (two flops), copies
the transfer image into its staging copy and toggles the acknowledge
back, which the register side synchronizes too. While an update is
pending, every further write is held (``cfg_ack`` is not given) until the
acknowledge returns. Reads are never held. The staging copy moves into the
shadow copy when the site generator starts a list.

The register side sees the core reset through its own reset synchronizer
(``core_in_reset``, asserted asynchronously by ``rst_core_n``). While it
is set, the request toggle is held at zero and writes are acknowledged
without waiting for the core. When it clears, the register side copies
the register file into the transfer image and raises one update, so
leaving core reset counts as an update and the core regains the
configuration that was committed or written before or during its reset.

6.3 Status crossing
-------------------

The core publishes a status copy (STATUS flags and the three counters)
only after the last copy was acknowledged, with a publish toggle and an
acknowledge toggle, each through a two-flop synchronizer. The data beside
the toggle stays still until the acknowledge returns. The register side
acknowledges every copy as it arrives, in its own reset too, where its copy
registers stay clear and the copy is dropped, so the first copy that it
takes after a register reset is as recent as any other. A read returns the
last copy without waiting. While ``core_in_reset`` is set, or after a
register reset until a fresh copy arrives, the copy's valid bit and flags
are clear and the counters read zero, so STATUS reads 0x00000000, or
0x00000002 with the core in reset; the read multiplexer hides the copy as
soon as ``core_in_reset`` rises, ahead of the copy registers, which clear
at the next ``clk_cfg`` edge.

7 Registers
===========

``cfg_addr`` is a register index. Registers are listed below. Unlisted
addresses read zero and ignore writes, and are acknowledged.

========  ============  ====  ==========  ===================================
Index     Name          Mode  Reset       Contents
========  ============  ====  ==========  ===================================
0x00      ID            RO    0x45504302  fixed identifier (1.0: 0x45504301)
0x01      PITCH         RW    0x010       [11:0] site pitch, sixteenths
0x02      MIN_GRAD      RW    0x0800      [15:0] minimum peak magnitude m_p
0x03      COMMIT        WO    -           any write raises an update
0x04      STATUS        RO    0           [0] copy valid, [1] core in reset,
                                          [2] list active, from the list
                                          start (one cycle before its half
                                          reads 3) until its half is freed,
                                          [3] frame_error, [5:4] half A
                                          state, [7:6] half B state (0 free,
                                          1 filling, 2 ready, 3 active)
0x05      RECORDS       RO    0           records accepted on the result
                                          stream
0x06      TILES         RO    0           lists completed
0x07      STALLS        RO    0           lane cycles lost to bank
                                          conflicts
0x10-1F   TOL0-TOL15    RW    0x020       [9:0] tolerance limit, 1/64 pixel
========  ============  ====  ==========  ===================================

Bits not listed read zero. The configuration registers (PITCH, MIN_GRAD,
TOL0 to TOL15) take effect at the first tile start after the COMMIT that
follows them.

8 Register port protocol
========================

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds them until the rising edge of ``clk_cfg`` at which
``cfg_ack`` is high. ``cfg_ack`` is high for exactly one cycle a request,
and ``cfg_rdata`` is valid in that cycle for a read (zero otherwise). A
``cfg_req`` that is high in the cycle after the acknowledge is a new
request. ``cfg_ack`` comes one cycle after the request is seen at the
earliest. ``cfg_req`` must be low while ``rst_cfg_n`` is asserted, and a
request seen in the first cycle after release is served as a new one.

9 Pipeline
==========

A profile's last sample moves through the stages below, counted in
``clk_core`` cycles after its bank grant.

======  =====================================================================
Cycle   Stage
======  =====================================================================
0       grant in the arbiter loop, winner address registered
1       SRAM captures that address at the end of the cycle
2       read data, half select, read-data register
3       crossbar into the lane's pixel register
4-6     bilinear interpolation
7       lane output FIFO write, profile complete
8       profile registered at the entry of the fit
9       central differences, magnitudes and weights
10-12   peak search
13      parabola numerator and denominator
14-18   divide, one quotient bit a stage
19      offset, rounding and tolerance compare
20      record written into the result FIFO
21      record valid on ``res_tdata`` with an empty FIFO
======  =====================================================================

The planned latency is 21 cycles against the limit of 26.

10 Units
========

The top instantiates the units below. Signals between units are listed so
that each unit can be built and tested alone. Widths use L for ``LANES``.

10.1 Samples and lanes
----------------------

Samples are dealt to the lanes in rounds. A round gives every lane one
item, either a sample or a null, and moves only when every lane can accept
an item. Samples follow one another across lanes and sites in one
continuous sequence (lane 0 first), so a ``LANES`` value that does not
divide 16 loses no issue slot. Only the last round of a list is padded
with nulls, because one half is read at a time.

Each lane queues its items, decodes the next one a cycle ahead into bank
mask, per-bank address, byte and weight, and requests its 2 x 2
neighbourhood. The arbiter grants a lane only when every bank it needs
carries its address in that cycle. For each bank the winner is the lowest
numbered requesting lane, and every lane that needs the same word of that
bank shares the read. The lowest requesting lane always wins all of its
banks, so every lane progresses. A lane requests only while its output
FIFO of nine entries has room for every item in flight, which lets one
item a cycle flow. Nulls pass without a request.

The fit takes a round from the lane outputs when every lane has one and
the head of the site information FIFO is a site with samples, and appends
the round's samples, lane order, nulls skipped, to the profile being
assembled. Nulls only ever fill the highest lanes of a round. An empty
site at the head of the FIFO is passed on by itself, one a cycle, because
every earlier site is complete by then and any partial profile belongs to
a later site. A site information FIFO in the site generator carries each
issued site's fields (edge_id, site, tol_class, tolerance limit, minimum
gradient, dir, clipped, empty, last) to the fit in issue order. An empty
site takes no samples.

10.2 Unit signals
-----------------

``epc_site_generator`` (clk_core):

=====================  =====  ===============================================
Signal                 Dir    Meaning
=====================  =====  ===============================================
desc_valid, desc_data  in     head of the edge queue, [63:0], bit 62 = last
desc_pop               out    takes the head
half_ready             in     a half is ready
activate               out    pulse: make the oldest ready half active
release                out    pulse: free the active half
tile_start             out    pulse with activate, loads the shadows
tile_done              out    pulse with release, steps TILES
cfg_pitch              in     [11:0] shadow PITCH
cfg_min_grad           in     [15:0] shadow MIN_GRAD
cfg_tol                in     [16][9:0] shadow TOL0 to TOL15
credit_return          in     pulse: a record left the result FIFO
deal_valid             out    a round is offered
deal_ready             in     every lane can take an item
deal_sample            out    [L] item is a sample, not a null
deal_x, deal_y         out    [L][13:0] site position, signed sixteenths
deal_dir               out    [L][2:0]
deal_k                 out    [L][3:0] sample index
lane_idle              in     [L] lane holds no item and no request
site_valid             out    site FIFO head valid
site_info              out    site FIFO head (fields of 10.1)
site_pop               in     fit takes the head
busy                   out    a list is active
=====================  =====  ===============================================

``epc_sample_lane`` (one per lane): takes deal items (``item_valid`` with
the deal fields, ``item_ready`` out), drives ``req``, ``req_banks`` [7:0]
and ``req_addr`` [8][7:0] to the arbiter and takes ``grant``; drives the
crossbar selects ``sel_bank`` [4][2:0] and ``sel_byte`` [4][2:0] for cycle
3 and takes the four pixels ``pix`` [4][7:0] back into its pixel register;
offers ``out_valid``, ``out_null`` and ``out_sample`` [15:0] and takes
``out_pop``; reports ``idle``.

``epc_bank_arbiter``: takes the requests of all lanes, gives ``grant`` [L]
in the same cycle, and registers ``rd_en`` [8] and ``rd_addr`` [8][7:0],
which drive the SRAMs of the active half directly. ``stalls`` [3:0] counts
the requesting lanes not granted in a cycle.

``epc_read_crossbar``: takes ``rd_a`` and ``rd_b`` [8][63:0] from the two
halves and ``active_half``, registers the active half's words (cycle 2)
and selects each lane's four pixels by ``sel_bank`` and ``sel_byte``
(cycle 3).

``epc_tile_loader``: the pixel stream slave, the half states, and the
write port ``wr_en``, ``wr_half``, ``wr_bank`` [2:0], ``wr_addr`` [7:0],
``wr_data`` [63:0]; gives ``half_ready``, ``active_half``,
``half_state_a``, ``half_state_b`` [1:0] and ``frame_error``.

``epc_edge_queue``: the edge stream slave, its two SRAMs, and the
``desc_*`` head.

``epc_edge_fit``: takes lane outputs and the site FIFO head, gives
``rec_valid``, ``rec_data`` [63:0] and ``rec_last``.

``epc_result_packer``: takes records into the 16-entry FIFO, drives the
result stream, and pulses ``credit_return`` and ``rec_inc``.

``epc_regs`` and ``epc_cfg_bridge``: the register port, the register file
and the two crossings of section 6; the core side gives the shadows and
takes ``tile_start``, ``tile_done``, ``rec_inc``, ``stalls``, ``busy``,
``frame_error`` and the half states.

``epc_pass_through``: two register stages of 288 bits on ``clk_core``.

Wrappers: ``epc_sram_256x64`` (clock gate and macro), ``epc_clock_gate``
(the kit's ICG cell, test enable on ``scan_en``), ``epc_sync`` (two-flop
synchronizer) and ``epc_reset_sync``.

11 Timing budget
================

At 714 ps the budget of one stage at the slow corner (SS, 0.63 V, 100 C)
is derived in the table below.

==================================  ==========
Item                                ps
==================================  ==========
Period                              714
Setup uncertainty                   -21
5% late derate on the path          about -35
SDFH clock to output                about -79
Setup of the capturing flop         about -24
Left for logic and wire             about 555
==================================  ==========

A loaded LVT gate takes about 45 ps, so a stage holds about 12 logic
levels. The SRAM read takes 218 ps, or 240 ps with the 10% derate of its
typical-only view, so its data is registered next to the macros before the
crossbar, and every figure through a macro is an estimate. The crossbar
has a whole cycle for an 8-to-1 word select, an 8-to-1 byte select and the
wire from the bank channels to the lane. The arbiter loop holds only the
winner search, the address compare, the grant and the head advance,
because requests are decoded a cycle ahead. The peak search takes three
cycles and the divide one quotient bit a stage.

An input has 714 - 290 - 21 = about 400 ps from pin to flop, and every
stream input goes straight into a flop. Every output with a budget comes
from a flop, and the stream readies and ``res_tvalid`` pass one gate with
the reset pin and one with the core's synchronized reset (section 6.1),
whose paths from the synchronizer to the ports are false paths (section
22.4).

The block keeps 15 ps of setup slack at the slow corner and 10 ps of hold
slack at the fast corner at sign-off, over the uncertainty above. The
chip times its twelve engines flat, where hold inside a block reads a few
ps worse than in the block's own run, and the setup margin covers the
difference between the block's extraction and the chip's. A repair stage
on the routed database aims at these margins.

12 Sizing
=========

``LANES`` was set after the first synthesis to the value, within 4 to 10,
whose placed cell count comes nearest 82,000 among the values at which the
workload reaches 55% of peak. The runs below decided it (runs/, the
lanes-sizing record).

=====  ===========  ===========  ================
LANES  Synthesized  Placed       sustained_pct
=====  ===========  ===========  ================
8      52,144       65,095       76.30
9      57,103       70,691       64.87
10     61,312       76,120       61.98
=====  ===========  ===========  ================

``LANES`` is 10. The placed design holds about 76,000 cells, about 6,000
short of 82,000, and nothing was added or removed to close the gap. Fewer
lanes give fewer cells, so values under 8 were not run. With ten lanes a
round of samples spans two sites at times, which the continuous dealing of
section 10.1 absorbs.

The clip takes 2,312 cycles at eight lanes and 2,277 at ten, so two more
lanes buy 1.5% of throughput. The cause, found from per-cycle counts of the
workload run at both lane counts (runs/, the lanes-throughput record), is
the lanes' bank reads. The clip's 14,112 samples need 1,764 rounds at
eight lanes and 1,412 at ten. A round is dealt only when every lane has
room, and the fit takes it only when every lane has a sample, so the lanes
move in step at the pace of the lane that loses most often at the
arbiter; since the lowest requesting lane wins a bank, that is one of the
highest lanes. At eight lanes the deal is held in 512 cycles, 463 of them
by lane 7, which loses 506 cycles to conflicts. At ten lanes the added
requests on the same eight banks raise the lane cycles lost to conflicts
from 1,219 to 3,307 and the held cycles to 715, and the 16 site credits,
each held for about 29 cycles from issue until its record leaves, run out
in 112 cycles more. The two lanes save 352 rounds and give back 315 of
those cycles: 6.10 samples a cycle at eight lanes against 6.20 at ten.
Tile loading, descriptor intake, the fit and the result stream limited
neither run. This is the reason for release 2.0 (section 18), which keeps
98.5% of the ten-lane throughput on the clip at 76.30% of its own peak.

The workload's cycle count holds for one edge list, and the testbench
draws the list after its start-up resets. In its Verilator build every
process draws from one random stream, and the stream drivers draw at every
``clk_core`` edge, so the list follows the number of core edges in the
start-up: the core edges up to the release of ``rst_cfg_n``, which comes a
set time in ``clk_cfg`` periods after the seed's ``clk_cfg`` phase, plus
12. The count therefore depends on the ratio of the ``clk_cfg`` period to
the ``clk_core`` period and on the seed, and on nothing that the engine
does in time rather than cycles. With seed 1 on the same RTL the clip takes
2,273 cycles at 666 ps, 2,286 at 680 ps and 700 ps and 2,312 at 714 ps;
with the list drawn before the start-up (a probe copy of the bench), 2,354
at both 666 ps and 714 ps, cycle for cycle the same (runs/, the
cycle-count probe record). The workload makes no register write, and the
status reads that land on other core cycles change no cycle. Workload
figures are compared only at the same periods and seed; the bench itself
is locked and keeps this behaviour.

13 Floorplan
============

13.1 Outline
------------

The core holds the synthesized cells and macros at 56% utilization and is
1.5 times as wide as it is high. At ``LANES`` = 10 the synthesized cells
take 9,398 um2 and the 18 macros 12,640 um2 (16.72 x 42.0 um each), 22,038
um2 in all, so the core is 39,353 um2. Rounded to whole row pairs, it is
243.000 x 162.000 um, and the die with its margins is 246.240 x 164.160
um. Placement, scan and repair bring the utilization to about 61%.

13.2 Regions
------------

The regions run from west to east in the order of the data flow, as the
table below lists.

====================  =========  ===============================================
Region                Width      Contents
====================  =========  ===============================================
West strip            32 um      pixel and edge pins, tile loader, edge queue
                                 with its two SRAMs stacked at the west edge
Bank rows             174 um     four bank pairs along the north edge and four
                                 along the south edge, each row 6 um in from
                                 the edge
Lane corridor         66 um      between the bank rows (its height), the arbiter
                                 cluster (about 33 um) at its centre and the lanes'
                                 slices under and over the pairs
East strip            37 um      edge fit, result packer, register port and
                                 bridge, result, register and test pins
====================  =========  ===============================================

Pair j holds A_j and B_j with their pin edges facing a 10 um channel. In
the north row A_j is mirrored (MY) and B_j is as drawn (R0). In the south
row A_j is turned (R180) and B_j is flipped (MX), so every read port, in
the lowest 18 um of the pin edge, faces the corridor. The channel holds the
pair's read-data registers at the height of their ``rd_out`` pins. Rows in
the channels are shorter than 14 um, so the floorplan script gives every
row segment without a tap one at its west end.

13.3 Slices
-----------

The lanes' datapath registers (request head, crossbar selects, pixel
register, interpolation stages and output FIFO) are placed by script in
bit-ordered columns beside the bank read ports before the rest of the
logic, lane i beside pair i mod 8, and are then fixed. The pass-through
stages are placed under their pins. The floorplan check holds every
scripted register to within 1 um of its site after routing.

13.4 Pins
---------

Pins are placed from the committed pin order file (flow/epc_engine.pins),
group by group around anchors on their edge: the pixel stream north of the
edge queue and the edge stream south of it on the west edge, with the core
clock between them; the register port, the result stream and the test
ports on the east edge; ``pt_in`` on the south edge and ``pt_out`` on the
north edge at the same x offsets and in the same bit order, on M5 at two
tracks, starting just east of the arbiter cluster.

14 Clocks and test
==================

The core clock enters at the middle of the west edge, between the two
edge-queue SRAMs. Clock gates are inferred by synthesis on every register
group with an enable, and the SRAM clocks are gated by their chip enables
in the wrapper. The tree is built after placement with the SRAMs on the
register tree. ``clk_cfg`` enters on the east edge and clocks only the
register port, the register file and the register side of the bridge.

Every flop except those of the reset synchronizers is swapped for a scan
flop after the floorplan. After a first global placement the flops are
stitched by location into 32 chains of at most 500 flops, ``scan_in[i]``
to ``scan_out[i]``, with the ``clk_cfg`` flops on chains 30 and 31. The
kit's scan flop has only an inverted output, so chains invert, and the
shift check counts the inversions of each chain. Clock gates take
``scan_en`` on their test enable.

15 Power
========

Cell rails run on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um and
on M7 at 21.6 um, and a mesh on M8 and M9 at 10 um carries no signal.
Macro grids join the SRAMs' M4 supply pins to M5. The supply is fed at
power bumps on M9 that stand 50 um apart for each rail, VDD and VSS
interleaved, each bump modelled as feed points over its pad. The static
drop must stay within 3% per rail (21 mV at the typical corner's 0.7 V).
The kit's Liberty charges a clocked SRAM 2.69 pJ a cycle (3.8 mW at 1.4
GHz), which covers the 3 mW that the requirements take for an active SRAM.

16 RTL freeze
=============

The RTL was frozen at commit 2242a6b, with ``LANES`` = 10, and the outline
with it: a core of 243.000 x 162.000 um in a die of 246.240 x 164.160 um.
The flow's settings now give that core size instead of deriving it from
the netlist. A later RTL change needs a reason from a report, a review or
a failing test.

17 Releases
===========

Release 1.1 marks each edge's last record with bit 63, ``edge_last``
(sections 2.4 and 4.3), and its ID register reads 0x45504302. Nothing
else changes at the ports: latency, throughput, registers and every other
record bit are those of 1.0.

Release 1.0 is the RTL frozen in section 16. It differs from 1.1 in two
values only, and software tells the two apart by the ID register:

=================  ============  ============
Item               1.0           1.1
=================  ============  ============
ID register        0x45504301    0x45504302
Record bit 63      reserved, 0   ``edge_last``
=================  ============  ============

The 1.1 change is a patch on the frozen RTL, model and testbench, kept
beside them and applied to a copy at build time, so that the frozen
sources still build release 1.0. Release 1.1 is built by an engineering
change on the routed database of 1.0, not by a new placement or route.

Release 2.0 is release 1.1 at eight lanes in its own outline (section
18); software sees the same ID as for 1.1.

Release 3.0 is release 2.0 closed at 1.5 GHz in its own outline (section
19); its netlist is proved equal to 2.0's register by register, and
software sees the same ID.

18 Release 2.0: eight lanes
===========================

18.1 What changes
-----------------

Release 2.0 is the engine of release 1.1 at ``LANES`` = 8, the value that
the requirements plan, in an outline of its own. Function at the ports,
registers, record format, ID register (0x45504302), pipeline and every
target of the requirements are those of 1.1 at 1.4 GHz; the lane count,
and with it the outline, cells, power and throughput, differ. The worst
profile latency of the latency check is 21 cycles at eight lanes and 22
at ten, both within the limit of 26. The top
module and the LEF macro stay ``epc_engine``, and a chip uses one of the
two outlines. Lane i takes pair i mod 8, as before, so each pair now
serves exactly one lane. Section 12 gives the reason: the clip takes 2,312
cycles at eight lanes against 2,277 at ten.

=========================  =====================  =====================
Item                       1.1                    2.0
=========================  =====================  =====================
``LANES``                  10                     8
Die                        246.240 x 164.160 um   238.950 x 159.300 um
Workload cycles            2,277                  2,312
``sustained_pct``          61.98                  76.30
Samples a cycle            6.20                   6.10
Scan chains                32 (30 of 457 to 466)  32 (30 of 414 to 416)
Bumps a rail               15, 50 um apart        24, 40 um apart
=========================  =====================  =====================

2.0 is built by a new implementation from synthesis to the hand-off views.
Its sources are a copy of the frozen RTL and bench with the 1.1 patch and
a second patch that sets the top's ``LANES`` default to 8, in the build
folder of 2.0; synthesis and the equivalence reference take ``LANES`` = 8
from its settings. Releases 1.0 and 1.1 keep their sources, flow files and
databases. Each layout stage of 2.0 runs 1.0's script through
lanes8/stage.tcl, which redefines Tcl's ``source``: it reads
lanes8/config.tcl after 1.0's settings and reads any flow script that
lanes8/ holds under the same name in place of 1.0's. lanes8/ holds one
such script, pdn.tcl, so 1.0's flow/pdn.tcl does not run in 2.0's build
and lanes8/pdn.tcl does; every other flow script of 1.0 runs as it is.

18.2 Outline
------------

The first synthesis of 2.0 gave 51,964 cells, which take 8,110 um2 and
the 18 macros 12,640 um2, 20,751 um2 in all. At 56% utilization and a
width of 1.5 times the height, rounded to whole row pairs, the core is
235.710 x 157.140 um, and with 1.0's margins (1.62 um west and east, 1.08
um south and north) the die is 238.950 x 159.300 um, 38,065 um2, 5.8%
under the 40,423 um2 of 1.0 and 1.1. The settings of 2.0 now give that
core size, and its sign-off goal holds the die to it.

18.3 Floorplan
--------------

The data flow and the macro arrangement are those of section 13, in the
smaller outline:

====================  =========  =============================================
Region                Width      Contents
====================  =========  =============================================
West strip            29 um      as in 1.0, 3 um narrower
Bank rows             174 um     as in 1.0 (four pairs of 43.44 um a row)
Lane corridor         61 um      between the bank rows (its height), 5 um
                                 lower than in 1.0
East strip            33 um      as in 1.0, 4 um narrower
====================  =========  =============================================

Pins keep the order of the pin order file on each edge and are anchored
by the rules of section 13.4 to the new edges; ``pt_in`` and ``pt_out``
keep equal x offsets and bit order. The slices of section 13.3 are placed
by the same rule. Eight lanes read all 512 read-data bits, as ten do, in a
lower corridor, so the floorplan was accepted only on a placed trial whose
global route had no overflow against the real capacity of any gcell edge
and whose detailed route was clean.

18.4 Power
----------

The grid is that of section 15 with two additions and one change. The
pair channels of pairs 0, 1 and 3, and the channels of pairs 4, 5 and 7
at the same x, carry three M5 strap pairs for each one of the core grid,
over the core's full height, so the lane slices beside them share them;
the channel of pairs 2 and 6 lies under the pass-through bus and keeps
the plain grid. The bank rows and 10 um of corridor beside them carry an
M6 strap pair between each two of the core grid. The SRAM grids keep 0.40
um from their macros' north and south edges (0.54 um in 1.0), so that the
rail of the row beside each macro keeps its cuts to M5.

The bump map is set for this outline rather than derived from the die:
each rail's bumps stand 40 um apart in x and y, 24 a rail, VSS rows
midway between VDD rows and VSS columns 15 um east of VDD columns. Each
16 um pad lies midway between two M9 straps of its rail and feeds both,
and a VDD and a VSS column stand over each strip. The static drop is
judged in the pair channels and in the east strip, as well as over the
whole block, against 3% per rail.

18.5 Scan
---------

Scan is built as in section 14, by location in the new outline: 12,955
flops on 32 chains, the ``clk_core`` chains of 414 to 416 flops and the
``clk_cfg`` chains 30 and 31 of 259 and 261. The chains differ from those
of 1.0 and 1.1, although the ID register is the same, so a pattern set
belongs to one outline (integration notes, section 7).

19 Release 3.0: the 1.5 GHz grade
=================================

19.1 What changes
-----------------

Release 3.0 is the engine of release 2.0 closed at ``clk_core`` = 666 ps
(1.5 GHz), for a beam group of 12.0 Gpixel/s at eight pixels a cycle.
The function at the ports, the registers, the record format, the ID
(0x45504302), eight lanes and every target of the requirements are those
of 2.0; port budgets stay as stated in ns, so the inside of each port
path loses 48 ps (section 19.3). The top module and the LEF macro stay
``epc_engine``, and a chip uses one of the three outlines.

Its sources are a copy of the frozen RTL and bench with the 1.1 patch,
the 2.0 patch and the grade's own change (grade1500/rtl/, one patch a
unit) in the build folder of 3.0. The grade changes one unit, the result
packer (section 19.4); no pipeline stage is added, so the pipeline of
section 9 and the latency of 21 cycles hold unchanged. make proves the
synthesized netlist of 3.0 equal to that of 2.0 register by register
(``make grade1500-against-2.0``), and a wrong next-value term in the
packer's change fails that proof.

Each layout stage of 3.0 runs 1.0's script through grade1500/stage.tcl,
which reads lanes8/config.tcl and grade1500/config.tcl after 1.0's
settings and swaps exactly the scripts that it lists: flow/pdn.tcl is read
as lanes8/pdn.tcl, 2.0's grid. Every other flow script of 1.0 runs as it
is.

19.2 Outline
------------

The first synthesis of 3.0 at 666 ps gave 53,089 cells, 12,961 registers
and 8,205 um2, with the 18 macros 20,846 um2. At 56% utilization and a
width of 1.5 times the height, rounded to whole row pairs, the core is
236.520 x 157.680 um, and with 1.0's margins the die is 239.760 x
159.840 um, 38,323 um2, 5.2% under the 40,423 um2 of 1.0's slot. The
settings of 3.0 give that core size, and its sign-off goal holds the die
to it. The builds that followed added the synthesis-only constraints and
the packer change (53,675 cells, 8,304 um2), in the same outline.

19.3 Timing
-----------

At 666 ps the budget of one stage at the slow corner is that of section 11
with 48 ps less: about 507 ps for logic and wire. Port paths keep their
budgets in ns, so the inside of each path is 48 ps shorter than at 2.0:

=====================================  ===========  ===========
Path                                   2.0          3.0
=====================================  ===========  ===========
West stream pin to its flop            403 ps       355 ps
``pt_in`` to its flop, flop to
``pt_out``                             373 ps       325 ps
Flop to a result pin, ``res_tready``
to its flop                            333 ps       285 ps
=====================================  ===========  ===========

Synthesis reads constraints of its own beside the functional ones
(constraints/epc_engine_grade1500_synth.sdc), which layout and sign-off
do not read. A routed trial of 2.0's RTL at 666 ps (runs/grade1500_trial.rst)
left 1,901 endpoints in 132 register groups under 63 ps of slack and its
worst group at +6.6 ps: synthesis had judged the clock missed by 60 ps
only because of the reset pin's one-gate paths to the stream ready
outputs, to which it adds the clock tree's depth, and it had built the
register paths just fast enough for ideal clocks. The synthesis-only
file therefore leaves the reset pin's paths to those ports out and times with a late derate
of 10% in place of 5%. The block's margins stay 15 ps of setup at SS and
10 ps of hold at FF.

19.4 Result FIFO head
---------------------

The plan's table of paths that miss 666 ps (architecture, section 14.3)
was read on 1.0's routed database, synthesized for 714 ps. In the grade's
own trials every register group met the 15 ps margin once synthesis was
aimed at 666 ps, except the result stream's ready into the result FIFO
(``res_tready`` to ``head_data_q``, 64 endpoints, +11.9 ps, and to
``queue_count_q``, +11.8 ps). The packer therefore computes the next value
of each register that the stream ready steers (head data, head last,
write and read pointers, count) twice, for a head that leaves and for one
that stays, and the stream ready only selects between the two. With that
change the worst group reads +15.4 ps on the routed trial. The other
rows of the plan's table (interpolation, fit, divide, lane sample points,
crossbar, clock-gate enables) kept their RTL: their groups read +16.4 ps
and more.

The grant loop stays one cycle, as the requirements fix it; its worst
path (a lane's request head through the winner search to a lane's
in-flight count) reads +36.4 ps on the routed trial with the 2.0 RTL of
the loop. The round pop and the deal keep one cycle each with no added
scheme.

19.5 Pipeline, latency and throughput
-------------------------------------

No stage is added, so the planned 24 cycles (interpolation, fit and
divide each one more) are not needed: the profile latency stays 21 cycles
against the limit of 26, and the lane output FIFO stays at nine entries
(its size follows the nine cycles from grant to pop, which do not change).
The workload run takes 2,273 cycles at 666 ps, 77.61% of peak or 6.21
samples a cycle (9.31 Gsample/s), against 2,312 cycles, 76.30% and 6.10 at
714 ps. 2.0's own RTL, run by the same bench at 666 ps, also takes 2,273
cycles, so the difference comes from the bench, not from the grade's
change: the bench draws another edge list at 666 ps (section 12).

The workload profile (scripts/lanes_profile.sh 8 with the grade's design
description) shows the site credits as they were at 2.0: a site holds its
credit 36.9 cycles on average (32,543 credit cycles over 882 sites; 2.0:
37.3), 14.3 of the 16 credits are held on average (2.0: 14.2), and no
deal waits for a credit (``deal_none_no_credit`` 0). The credits and the
result FIFO therefore stay at 16.

19.6 Floorplan, power and scan
------------------------------

The data flow, regions, macro arrangement, slices, grid and bump map are
those of 2.0 (section 18), drawn by the same scripts in 3.0's outline:
pins re-anchored to its edges in 1.0's order, ``pt_in`` and ``pt_out`` at
equal x offsets and bit order, each rail's bumps 40 um apart (144 feed
points a rail). The floorplan was accepted on trial 4 of the trial record,
whose global route had no gcell edge over its real capacity and whose
detailed route was clean.

Each SRAM is charged 1.69 mW on top of its Liberty power in sign-off, so
that the least active bank SRAM (1.53 mW by Liberty on the workload at
1.5 GHz) stands at 3.21 mW, the requirements' 3 mW scaled with the clock.
The static drop is judged over the block, in the pair channels, in the
south inset under the pass-through's first stage (2.0's worst) and in the
east strip, against 3% per rail.

Scan is built as for 2.0: 12,955 flops on 32 chains, the ``clk_core``
chains of 414 to 416 flops (12,435 flops) and the ``clk_cfg`` chains 30
and 31 of 259 and 261. The grade adds no flop.

20 Release 3.1: the 1.5 GHz engine with its power recovered
===========================================================

20.1 What changes
-----------------

Release 3.1 is release 3.0 with its workload power at TT brought from
76.1 mW to at most 73.0 mW. Function at the ports, registers, records, the
ID (0x45504302), eight lanes, ``clk_core`` at 666 ps, every target of 3.0,
the workload's 2,273 cycles and the latency of 21 cycles stay; the
outline, pins, pin order, bump map and grid are 3.0's, so a chip exchanges
3.0's views for 3.1's with no other change (integration notes, section
12). The top module and the LEF macro stay ``epc_engine``.

Its sources are a copy of 3.0's (the frozen RTL and bench with the 1.1,
2.0 and 3.0 patches) with the release's own patch over them
(low_power/rtl/), in 3.1's build folder; 3.0's copy is left alone. It
takes 3.0's functional and synthesis-only constraints and has its own
design description at 0.666 ns. Synthesis puts up to 128 registers that
share an enable behind one clock gate, where 3.0 let it choose (8 to 15).
Each layout stage runs 1.0's script through low_power/stage.tcl, which
reads the settings of 2.0, 3.0 and 3.1 after 1.0's and swaps exactly two
scripts: flow/pdn.tcl is read as lanes8/pdn.tcl (2.0's and 3.0's grid),
flow/cts.tcl as low_power/cts.tcl, whose tree settings are 3.0's and which
holds a power recovery step after the tree that 3.1 leaves off (section
20.4). make proves the synthesized netlist of 3.1 equal to 3.0's
(``make low-power-against-3.0``, section 20.3).

20.2 Clock enables
------------------

3.0 clocked 2,163 ``clk_core`` flops every cycle. 3.1 gives these a clock
gate, each opened in every cycle in which 3.0's register can take a new
value and in the reset, so that the register's next state is 3.0's in every
cycle; the reset value enters through the data. Synthesis gates no register
with a synchronous reset, so these gates are instances of the kit's clock
gate (``epc_clock_gate``, its test enable on ``scan_en`` as every gate's).

====================================  =====  ===============================
Registers                             Flops  Gate opens on
====================================  =====  ===============================
Register bridge staging copy          188    ``take_update`` or the reset
Register bridge shadow copy           188    ``tile_start`` or the reset
Result head (data and last)           65     a new record, a non-empty queue
                                             or the reset
Status counts (records, tiles,        96     its event (a record leaving, a
stalls)                                      tile done, a stall) or the reset
Lane output FIFO pointers and count   176    an item entering or popped, or
(8 lanes)                                    the reset
====================================  =====  ===============================

Each keeps the function because 3.0's register holds its value in every
cycle in which its gate stays shut: the staging copy loads only on
``take_update``, the shadow only on ``tile_start`` (so the locked
``table_change`` run, which needs the loose table on list 0 and the tight
one from list 1, is unchanged), the counts only on their events, the FIFO
pointers only on a write or a pop. The result head's next value in 3.0 is
its own when neither a record arrives nor the queue holds one, whatever
``res_tready`` does, so ``res_tready`` stays out of the enable and only
selects between the two next values as in 3.0 (section 19.4). The lanes'
in-flight counts and room flags stay on the tree, since their enable would
carry the grant.

The crossbar's 512 read-data registers load only in the cycle after their
bank was read (the arbiter's registered read enable, delayed a cycle) or
once after the halves swap. A lane takes a word two cycles after its read
(section 10.1), so its word is always the one loaded after that read; a
cycle with no read leaves the macro output still, and 3.0 reloaded the same
value. Where the macro output is unknown (an unread macro, a free half),
3.0's next state differs and 3.1's is its old one, so the proof against 3.0
cuts these registers (section 20.3). An assertion in the crossbar checks in
every run that each pixel a lane takes comes from a word loaded in the
cycle before after a read of its bank, a bank that the lane's grant three
cycles before covered; the bench in the four-state simulator runs it (the
Verilator build of the sign-off's bench does not run assertions).

The pass-through's 576 flops stay clocked every cycle (its two stages have
no valid), with the register port's ``clk_cfg`` registers, the lanes'
pipeline valid flags and the other small controls: 1,471 flops in all
(947 on ``clk_core`` by the power split's count of flops not behind a
gate, 524 on ``clk_cfg``).

20.3 Proof against 3.0
----------------------

``make low-power-against-3.0`` synthesizes 3.0 and 3.1, replaces the 512
read-data registers in both netlists and the nine registers new in 3.1
(the delayed read enables and the half flag) in 3.1's by inputs of their
own (low_power/cut_registers.py, which fails unless the counts match), and
proves the rest equal register by register with clock gates taken as
enables and ``scan_en`` held at 0. It fails (no answer, exit 2) on a patch
that leaves the reset out of the shadow copy's enable.

20.4 Power
----------

The sign-off's power rests on a zero-delay activity run of the workload
(glitch power left out) and on the SRAMs' typical view with 1.69 mW charged
to each; 3.1 and 3.0 are compared on that basis alone. By class, from
``scripts/report_power_split.py`` on each release's whole sign-off (mW at
TT):

=========================  ======  ======
Class                      3.0     3.1
=========================  ======  ======
SRAM, Liberty              14.47   14.47
SRAM, charge (18 x 1.69)   30.42   30.42
Flip-flops                 11.06   9.65
Clock buffers and nets     5.52    4.84
Clock gates                2.38    1.34
Combinational              11.15   10.59
Hold buffers               1.09    1.31
Total                      76.10   72.62
=========================  ======  ======

The routed trials (runs/, the trial record of 3.1) measured each lever: the
planned enables -2.03 mW, the counts and FIFO pointers -0.04 mW, gates
shared up to 128 registers -1.45 mW with them (313 gates against 861; the
tree builds a tree of its own below each larger gate, 728 cells against
251, which switch only when their gate opens), smaller tree cells -0.09
mW (not kept) and a power recovery step after the tree -0.07 mW at the cost
of its setup margin (not kept). No combinational cloud was found switching
for an unused result, so no data is held.

20.5 Timing, cycles and views
-----------------------------

The pipeline, the grant loop and the cycle behaviour are 3.0's: 2,273
workload cycles and a latency of 21 cycles. On 3.1's routed layout the
result head, behind its own gate, takes its clock later than 3.0's did, and
``res_tready`` into the head reads +17.6 ps at SS in the sign-off (3.0:
+15.6 ps), still the block's worst setup path, with the result outputs at
+64.2 ps (the flow's report: +23.7 and +54.8 ps). A further clock delay of
the head was not built; the margin is met without it. The grant loop's worst path ends at a lane's clock
gate enable at +20.0 ps and has no stage over 82 ps; 3.0's long-wire OR2 is
gone. Outline, pins and pin order are checked by the sign-off's frozen
check against 3.0's final DEF, and the LEF abstract's PIN sections, signal
and supply, by an own check against 3.0's (``check-lef-pins``).

21 Release 3.2: spare cells for metal-only changes
==================================================

21.1 What changes
-----------------

Release 3.2 is release 3.1 with a set of spare cells added to its routed
layout, with every cell and every wire of 3.1 left as it is, so that a
later functional change can be made in the metal and via masks alone.
Function, sources, constraints, bench, ``clk_core`` at 666 ps, the
workload's 2,273 cycles, the latency of 21 cycles, outline, pins, pin
order, bump map, grid and port budgets are 3.1's; there is no RTL change.
``make SPARES=1`` builds it in ``build/epc_engine_spares`` from 3.1's final
database, which a sub-make builds in 3.1's own folder. Its design
description (spares/design.json) names 3.1's sources, and its sign-off
configuration (signoff/epc_engine_spares.toml) includes the locked
signoff/epc_engine_spares.limits.toml with 3.0's settings and bump files, as
3.1 does; the sign-off's equivalence check takes 3.1's synthesized netlist
as its reference.

21.2 The spare set
------------------

The set follows architecture plan section 16.2, measured first on 3.1's
final layout (runs/spares_measure.rst). Clusters stand at the centres of
20 um squares over the core (``spares/plan.py``); a square with fewer than
200 logic cells gets none, and where the macro rows break the grid the
logic cell farthest from every cluster gets a cluster of its own until
every cell lies within 21 um of a grid point. A square holding 40 or more
cells of 3.1's setup paths under 40 ps is tight: its logic spares are SLVT,
and one holding 80 or more gets two clusters 10 um apart. Every second
square, checkerboard-wise, holds a clock gate, and more clusters take one
until every cell lies within 29 um of one. Seven clusters are flop-rich,
each the cluster nearest to most registers of its unit: two in the site
generator, two beside the edge fit's tag stages, one in the result packer,
one in the register bridge and one beside the register file on
``clk_cfg``. That gives 85 clusters, 26 of them tight.

=================  ========  ==========  ==============================================
Cell               Standard  Flop-rich   Use in a change
=================  ========  ==========  ==============================================
``INVx2``          2         2           a polarity
``BUFx2``          1         1           a new or longer net
``BUFx4``          2         4           a new or longer net
``NAND2x1``        2         2           a term added or removed
``NOR2x1``         2         2           a term added or removed
``AND2x2``         1         1
``OR2x2``          1         1
``AO22x1``         1         1           a select between two values
``OAI22x1``        1         1           a select, inverted
``XOR2x1``         1         1           a compare or parity bit
``XNOR2x1``        1         1           a compare or parity bit
``SDFHx1``         4         8           a register bit; joins a chain
``ICGx1``          0 or 1    0 or 1      a gate for new register bits (46 clusters)
``TIELOx1``        1         1           the spares' inputs
``TIEHIx1``        1         1           a constant 1 for a change
=================  ========  ==========  ==============================================

The mix is the plan's but for ``AO22x1`` in place of ``AOI22x1``: 3.1
selects between two values with AO22 and AO32 cells (945 and 6,136) and
uses no AOI22, so a change takes the select without an inverter after it
(spares/mix.csv). Logic spares in tight clusters are SLVT, elsewhere LVT;
flops, clock gates and tie cells are LVT, as 3.1's flops are.

Every input of a spare (data, scan enable and scan input, clock, clock
gate enable) is on its cluster's ``spare_<cluster>_tie0`` net, driven by
``spare_<cluster>_tielo``; ``spare_<cluster>_tie1``, driven by
``spare_<cluster>_tiehi``, has no load and gives a change a constant 1.
Every output is open. A spare therefore draws leakage only and stands
outside the clock trees and the scan chains. Spares are named
``spare_<cluster>_<type>_<n>``, each ``dont_touch``.

21.3 Insertion
--------------

A scripted stage on 3.1's final database (``spares/insert.tcl``): the fill
is removed, every cell of 3.1 is locked, and the spares are legalized
into free sites near their grid points. A spare is kept only where each of
its input pins has two free M2 tracks over it, where the M2 that the kit
draws inside flops, clock gates and XORs keeps 36 nm along the track and
32 nm across it from 3.1's M2 (the line-end keep-out of the technology
LEF), and within 14 um of its grid point; otherwise its site is held and
it starts again from its grid point shifted along rings out to 12 um. A
spare that finds no such site is left out and listed
(``spares/left_out.csv`` of the build), rather than placed far away on a
long tie net: a first run that let the placer carry flops up to 90 um
lost 2.7 ps on a lane's pixel path through the coupling of such a net
(runs/spares_stage.rst). The fill goes back (start cells under their own
names where no spare overlaps them), and the tie nets are connected.

The tie nets are routed in a scratch session from the insertion's DEF
(``spares/ties.tcl``) in which every net of 3.1 is a special net with its
shapes as special wires, on M2 and M3 alone; their wiring is spliced into
the DEF (``spares/splice.py``), which fails unless every one of 3.1's
69,974 nets reappears word for word. Where the router finds no access
point to a spare's pin, or leaves a violation on a tie net, that spare's
site is held and the insertion and routing run again
(``spares/avoid.py``, up to six attempts). The spliced DEF becomes the
routed database, and 1.0's final stage makes the final one. The stage never
repairs.

The stage's figures are cells added (spares and tie cells), cells moved
and removed (none) and nets rerouted (the low tie nets alone); the
sign-off's frozen check holds them to the spare list.

21.4 Checks and proofs
----------------------

``make SPARES=1 check-spares`` (``scripts/check_spares.py``) reads the final
DEF and netlist: counts of each type by cluster, unit and flavour against
the plan less the listed left-out cells, every input on its own cluster's
low tie net and every output open in both views, no spare in a scan chain
(traced from the scan inputs) and none on a clock net (traced from both
clock ports), the reach of each type from every logic cell, and each
cluster's distance from its grid point. Its connection part
(``check-spare-connections``) gates the project's proofs: they run on
copies of the netlists without the ``spare_*`` cells, the RTL proof as for
every release and the paired proof with 3.1's routed netlist as the
reference. ``tests/cases/spares_bad_inputs.sh`` shows the check failing on
a spare output joined to a logic net and on a missing cluster, and the
proofs stopping at their gate on the joined output. The flow's scan and
clock checks (``check_floorplan.tcl``, ``check_scan.sh``) take the spares
from the spare list and say so in their output.

22 Release 3.3: reset and status mends on the spare cells
=========================================================

22.1 What changes
-----------------

Release 3.3 is release 3.2 with three mends at the reset and status
ports (sections 6.1 and 6.3), made in the metal and via layers alone from
3.2's spare cells. Registers, records, the ID (0x45504302), ``clk_core``
at 666 ps, the workload's 2,273 cycles, the latency of 21 cycles, outline,
pins, pin order, bump map and grid are 3.2's. ``make RESETS=1`` builds it
in ``build/epc_engine_resets`` from 3.2's final database, which a sub-make
builds in 3.2's own folder. Its sources are 3.1's copy with the mends
(resets/rtl/) and the bench's reset tests (resets/bench/) patched in;
they are synthesized as 3.1's are, for the proofs and the sign-off's
netlist checks, while the layout keeps 3.1's cells. Its sign-off
configuration (signoff/epc_engine_resets.toml) includes the locked
signoff/epc_engine_resets.limits.toml, its own settings file (3.0's with
mode func bound to constraints/epc_engine_resets_func.sdc) and 3.0's
bumps.

Up to 3.2 the three units behind the stream ports gate ``pix_tready``,
``edge_tready`` and ``res_tvalid`` with the reset pin alone, the status
reads take the bridge's copy as it stands at the edge that sees them, and
the register side acknowledges a status copy only out of its own reset.

22.2 The mends
--------------

================================  ==========================================  ==========================================
Rule                              Cause up to 3.2                             Mend
================================  ==========================================  ==========================================
No transfer while the logic       a pin pulse that spans no ``clk_core``      ``ready_q & rst_n & rst_async_n`` in the
behind a port is in reset (6.1)   edge clears the synchronizer at once, but   loader and the edge queue,
                                  the readies and ``res_tvalid`` are 1 again  ``head_valid_q & rst_n & rst_async_n`` in
                                  at the next edge, where the units are       the result packer: the synchronized reset
                                  still in reset                              holds them low to the third edge after
                                                                              a pulse of at least 500 ps (22.4)
Status reads in a core reset      ``core_in_reset`` rises with the pin, the   the read multiplexer shows the copy's
read 0x00000002 and zero (6.1)    copy is cleared at the next ``clk_cfg``     valid bit, flags and counters only while
                                  edge, and a read seen at that edge mixes    ``core_in_reset`` is clear
                                  both
The first copy after a register   the register side acknowledges no copy in   the register side acknowledges every copy
reset is as recent as any (6.3)   its reset, so the core holds the copy       as it arrives, in its reset too, where the
                                  published before it, as old as the reset    copy registers stay clear and drop it
                                  is long
================================  ==========================================  ==========================================

Each mend is a term of the RTL (resets/rtl/status_and_readies.patch). No
register is added and no other behaviour at the ports changes. The status
copy is still taken only after its toggle has crossed and held by the core
until the acknowledge returns, so it is never torn.

22.3 Edits on the spares
------------------------

The edits are rows of resets/eco.csv, each connecting one pin to a net,
which ``resets/eco.tcl`` applies to 3.2's final database. They take nine
spares of four clusters near the ports and of two beside the core reset
synchronizer:

===================================  ============================================================
Mend                                 Cells
===================================  ============================================================
Readies and ``res_tvalid``           three ``BUFx4`` beside the synchronizer's bypass cell, each
                                     driving one ``AND2x2`` in front of its port's output buffer,
                                     whose other input is the old gate's output
Status reads in a core reset         a ``NAND2x1`` of the read term and ``core_rst_cfg_n`` in
                                     place of the inverted read term on the selects of STATUS
                                     (valid bit and flags), RECORDS, TILES and STALLS; a second
                                     ``NAND2x1`` on the gates of bit 1, which read the three
                                     counters through an address term of their own
Acknowledge in a register reset      an ``AND2x2`` of the synchronized publish toggle and
                                     ``core_rst_cfg_n`` as the acknowledge's data, in place of
                                     the gate that held it in a register reset
===================================  ============================================================

No cell is added, moved, removed or resized. The edits touch 27 nets: 9
new ones, the low tie nets of the six clusters, and 12 nets of 3.2 that
gain or lose a pin, two of which are left with a driver alone. Those 27
are routed on M2 to M7 in a scratch session from the edits' DEF
(``resets/route.tcl``) in which every other net keeps its wiring as
special wiring, and spliced into that DEF (``resets/splice.py``), which
fails unless each of 3.2's other 70,126 nets reappears word for word.
3.2's load step makes the routed database and 1.0's final stage the final
one. The sign-off's frozen check holds placement, cells, clock tree, pins
and the wiring on M8 and M9 to 3.2's final DEF; M1 changes by the vias
onto the pins that the edits connect.

22.4 Timing
-----------

The synchronized reset reaches the three ports through the synchronizer's
bypass cell, a buffer, the new AND gate and the output buffer. Two paths
through them are not paths of mode func, and the constraints of 3.3 name
them:

- the pin through the bypass cell's test input, which passes only with
  ``test_mode`` high (``set_disable_timing`` on that arc);
- the synchronizer's output launched at a ``clk_core`` edge: it rises
  there only while the readies and the head's valid are held low by the
  same reset, and it falls only through the synchronizer's clear
  (``set_false_path`` to the three ports). Each unit asserts the first
  fact in the RTL (``reset_rise_ready_low``, ``reset_rise_valid_low``),
  in every bench run of the four-state simulator.

The pin's own gate keeps its bound of one period less the output budget.
The path through the synchronizer's clear is not timed by the sign-off,
whose timer leaves clear arcs out; ``make RESETS=1 report-reset-pulse``
times it with them at each corner. At SS it reaches the ports later than
the pin's bound, so the ports stay low only after a pulse of
``rst_core_n`` long enough that the pin's own gate is still closed when
the synchronized reset arrives. That sets the shortest pulse of the
interface notes (section 6.1), and the integration notes (section 14.2)
give the figures.

22.5 Proofs, tests and checks
-----------------------------

The project's proofs take copies of the routed netlist without the
spares that the edits leave unused: the RTL proof against 3.3's sources,
and the paired proof against 3.3's own synthesized netlist. The bench
copy adds three tests, each failing on 3.2's RTL and passing on 3.3's
(test plan, section 18). ``check-reset-assertions`` runs every bench run
in the four-state simulator with the RTL's assertions, and
``check-reset-lef-pins`` holds 3.3's LEF pins to 3.0's.
