.. ============================================================================
.. reset_pulse.rst: the shortest reset pulses that release 3.3's layout covers
.. ============================================================================

==================================================
Release 3.3: the shortest reset pulses it covers
==================================================

1 Run
=====

``make RESETS=1 THREADS=8 report-reset-pulse`` at commit fad1626 on the
working build of release 3.3. On the new checkout, ``make RESETS=1 final``
(at b766584, 7 minutes) had first run 3.1's final check, 3.2's
measurement, plan and spare stage and 3.3's edits, routing and splice
again, since those rules follow file dates; the final DEFs of 3.1, 3.2
and 3.3 came out at their release checksums (99bb8c33, a730dbff,
e9e1690f). Each corner is
read in a session of its own with that corner's Liberty (the SRAM's
typical view at every corner), the final SPEF, 3.3's functional
constraints with their 5% early and late derates, propagated clocks and the views' timer settings; the
synchronizers' clear arcs are timed for the third column only. Figures in
ps from the pin's edge, the constraints' driving cell included, as the
sign-off counts them; the earliest rise is a min-delay path.

============  =================  =======  ===========  ===========  ===========  =======
Pin           Port               Corner   gate fall    gate rise    sync fall    gap
                                          (latest)     (earliest)   (latest)
============  =================  =======  ===========  ===========  ===========  =======
rst_core_n    ``pix_tready``     SS       181.1        142.9        471.6        328.6
rst_core_n    ``edge_tready``    SS       156.9        130.5        508.8        378.4
rst_core_n    ``res_tvalid``     SS       282.7        231.1        469.3        238.2
rst_cfg_n     ``cfg_ack``        SS       163.2        156.8        977.1        820.3
rst_core_n    ``pix_tready``     TT       132.1        105.2        351.1        245.9
rst_core_n    ``edge_tready``    TT       111.0        91.7         379.8        288.0
rst_core_n    ``res_tvalid``     TT       206.0        173.3        351.2        177.9
rst_cfg_n     ``cfg_ack``        TT       109.7        104.9        663.5        558.6
rst_core_n    ``pix_tready``     FF       103.9        83.5         281.8        198.3
rst_core_n    ``edge_tready``    FF       84.2         69.4         304.6        235.2
rst_core_n    ``res_tvalid``     FF       163.4        139.8        284.0        144.1
rst_cfg_n     ``cfg_ack``        FF       79.9         75.9         482.0        406.1
============  =================  =======  ===========  ===========  ===========  =======

The gap is the sync fall less the gate rise: after a pulse at least that
long the port stays low from the pin's fall until the synchronized reset
releases it; after a shorter one the pin's own gate lets it rise again
before the synchronized reset arrives.

On 3.2's final database (``make SPARES=1 report-reset-pulse``), whose
ports take no synchronized reset, the report stopped with ``FAIL: no path
for pix_tready sync_fall`` and make with an error.

2 What the figures mean
=======================

The functional constraints bound the reset pins' paths to one period less
each port's budget, counting the pin's fall from a clock edge: 376 ps for
the readies and 306 ps for ``res_tvalid`` (``clk_core``, 666 ps), 2,400
ps for ``cfg_ack`` (``clk_cfg``, 4,000 ps).

- ``rst_core_n``: the pin's own gate meets its bound at every corner, but
  the synchronized reset reaches the three ports later than the bound at
  SS (469 to 509 ps) and at ``edge_tready`` and ``res_tvalid`` at TT; at
  FF it is within. After a pulse shorter than the gap, a port is high again
  inside the budget of the next ``clk_core`` edge, at which the units
  behind the ports reset: in a probe session on the same database at SS,
  with the clear arcs timed, the synchronized reset reached the D inputs
  of the loader's and the edge queue's ``ready_q`` and the packer's
  ``head_valid_q`` 579.9, 557.4 and 543.8 ps after the pin's fall, with
  68.1, 87.5 and 105.2 ps of slack against the bound of one period. A pulse of at least
  378.4 ps keeps all three low at every corner; interface notes, section
  6.1, ask for at least 500 ps, 121.6 ps above it.
- ``rst_cfg_n``: the synchronized reset reaches ``cfg_ack`` within 977.1 ps
  at SS, inside its bound of 2,400 ps. After a pulse shorter than 820 ps
  ``cfg_ack`` can rise between two ``clk_cfg`` edges, and it is low again
  before the next edge's budget opens, so no request is acknowledged while
  the register side is in reset, at any pulse width.

3 Why the limit and not the layout
==================================

At SS the synchronized reset leaves the synchronizer 221 ps after the
pin's fall and is 286 ps after it past the inverter and the bypass cell
(runs/resets_eco.rst, section 3), against the 306 ps that ``res_tvalid``
allows, before the buffer, the AND gate and the output buffer that carry
it to the port. Bringing the three paths within their bound would take
another way from the pin to the ports than through the synchronizer's
buffered clear and its bypass cell; no such layout was tried. Release 3.3
stands as laid out, and the interface notes state the shortest pulse of
``rst_core_n`` that it covers.
