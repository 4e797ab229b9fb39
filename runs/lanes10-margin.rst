.. ============================================================================
.. lanes10-margin.rst: setup margin trial at placement, rejected
.. ============================================================================

===================================
Setup margin at placement, 10 lanes
===================================

1 Cause
=======

At 10 lanes placement ended 2.4 ps short on one endpoint, the crossbar
select path from ``g_lane[1].u_lane.sel_bank_q[1]`` to
``g_lane[1].u_lane.pix_q[1]``. The setup repair had met the period before
detailed placement, and legalization then moved cells by up to 18 um.
The trial asked the repair for 10 ps of margin, in the hope that the
margin would cover what legalization takes.

2 Result
========

The trial failed. The repair again met its target before legalization,
legalization again moved cells by up to 17.9 um, and the crossbar paths
of lanes 1 and 5 came out worse than before, as the table below shows.

=======================  ==============  ==============
Figure                   lanes10-place   lanes10-margin
=======================  ==============  ==============
Setup margin of repair   0 ps            10 ps
clk_core WNS             -2.4 ps         -19.0 ps
clk_core TNS             -2.4 ps         -59.1 ps
Failing endpoints        1               5
Placed cells             76,120          76,394
=======================  ==============  ==============

The worst paths of the trial were these::

  g_lane[1].u_lane.sel_bank_q[1]  g_lane[1].u_lane.pix_q[3]   -18.96
  g_lane[1].u_lane.sel_bank_q[1]  g_lane[1].u_lane.pix_q[7]   -14.92
  g_lane[1].u_lane.sel_bank_q[1]  g_lane[1].u_lane.pix_q[1]   -12.22
  g_lane[5].u_lane.sel_bank_q[7]  g_lane[5].u_lane.pix_q[19]   -6.59
  g_lane[5].u_lane.sel_byte_q[7]  g_lane[5].u_lane.pix_q[20]   -6.37

A margin changes what the repair builds, and legalization undoes it
unpredictably, so the margin was dropped. The repair after legalization
in ``lanes10-repair.rst`` followed. The trial ran on a copy of the
placement script and was neither committed nor routed.
