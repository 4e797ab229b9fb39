.. ============================================================================
.. spares_measure.rst: 3.1's final layout measured before the spare set
.. ============================================================================

=============================================
Release 3.2: 3.1's final layout, measured
=============================================

``make SPARES=1 spares-measure`` (``spares/measure.tcl``) on 3.1's final
database (``build/epc_engine_low_power/6_final.odb``, DEF checksum
99bb8c33), at the slow corner with extracted wires and propagated clocks,
as the flow times it; the files are ``build/epc_engine_spares/spares/
measure_3_1/``. The plan reads them (``spares/plan.py``).

1 Free sites by unit
====================

Free sites are those of fill and decap cells, in 10 um bins; a bin goes to
the unit that owns most of its named registers (synthesized gates carry no
unit name). A site is 0.054 x 0.27 um.

=========================  =====  ===========  ==========  ==========
Unit                       Bins   Logic cells  Free sites  Free um2
=========================  =====  ===========  ==========  ==========
no named register          92     10,568       359,142     5,236.3
lanes (``g_lane``)         83     22,950       153,591     2,239.4
edge fit                   32     10,608       85,784      1,250.7
site generator             21     6,673        55,856      814.4
register bridge            12     2,702        38,554      562.1
SRAM banks (``g_bank``)    8      64           37,370      544.9
result packer              13     3,166        34,405      501.6
edge queue                 11     1,072        29,971      437.0
read crossbar              16     4,030        26,898      392.2
pass-through               10     3,091        13,395      195.3
tile loader                4      786          9,987       145.6
bank arbiter               2      40           4,974       72.5
register file              2      783          4,929       71.9
reset synchronizers        2      661          8,446       123.1
total                      308    67,194       863,302     12,586.9
=========================  =====  ===========  ==========  ==========

The outline is 1.0's, kept since 3.0, so a third of the core is free:
every unit named in plan section 16.2 for flop-rich clusters has room for
them by area. Area is not what limits a spare, though: its pins need free
M2 tracks above them, and the flop, clock gate and XOR cells carry drawn
M2 that must keep its spacing to 3.1's wires. In the lane corridor's
centre (x 80 to 130 um, y 60 to 100 um) 3.1's M2 leaves almost no such
site (runs/spares_stage.rst).

2 Cell types that 3.1 uses most
===============================

Standard cells, fill, decap and taps left out (``cell_types.txt``):
SDFHx1 12,366, INVx1 10,256, AO32x1 6,136, BUFx2 6,098, AO332x1 4,062,
BUFx4 2,188, INVx2 1,802, OA332x1 1,433, BUFx3 1,388, AND2x2 1,292,
NOR2x1 1,133, FAx1 1,129, OR4x1 1,050, OR2x2 977, AO22x1 945; by flavour
41,297 RVT, 13,569 LVT, 12,328 SLVT.

The plan's mix holds the flop, inverter, buffers and two-input gates that
lead this list. It selects between two values with AOI22x1, which 3.1
does not use, while the netlist's selects are AO22 and AO32 (945 and
6,136): the mix takes AO22x1 in place of AOI22x1, which spares a change
the inverter after an AOI22. OAI22x1 stays (403 in the netlist).

3 Setup groups under 40 ps
==========================

4,140 setup endpoints of clk_core and clk_cfg with less than 40 ps in 45
groups (start and end register, bits dropped; ``groups.txt``), worst first
by family:

- lane interpolation (``pix_q``, ``pipe_fx_q``, ``pipe_fy_q``, ``interp_*``
  to ``interp_*``): from +17.4 ps;
- edge fit (``weight_q`` to ``group_magnitude_q``, ``peak_right_q`` to
  ``denominator_q``, and the centre, peak and magnitude stages): from
  +18.0 ps;
- the grant loop (a lane's ``head_request_q`` into its clock-gate enables):
  +20.0, +23.0, +25.4, +30.2, +37.3 ps;
- the result head (``res_tready`` into ``head_data_q``, the pointers and
  the queue count): +23.7 to +36.1 ps;
- crossbar read data into the lanes' pixels: +25.2 ps;
- in-flight counts and room flags: +29.8 and +35.8 ps;
- the register bridge's record and tile counts: +35.5 and +36.4 ps.

The 2,256 cells on those paths (``tight.csv``) gather in 20 um squares of
the east (edge fit and result packer: 222 and 208 cells) and along the
lanes; 24 squares hold 40 or more of them. Those squares get SLVT logic
spares, and the two with 80 or more would get a second cluster 10 um from
the first, which the plan leaves out where another cluster stands within
10 um.
