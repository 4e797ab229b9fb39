.. ============================================================================
.. sram_power.rst: power and drop with each active SRAM at 3 mW
.. ============================================================================

==========================================
Power and drop with the SRAMs at 3 mW
==========================================

1 Cause
=======

The requirements take each active SRAM at 3 mW for the static drop. In the
first whole sign-off (signoff_first.rst) the SRAMs drew only what their
Liberty charges on the workload. The instance table of that run shows the
eight bank SRAMs of the half being read at 1.62 to 1.66 mW, the other
half at 0.16 mW and the edge-queue SRAMs at 0.28 mW, because each macro's
clock is gated whenever it is not accessed. An active SRAM therefore fell
below the required figure::

  g_bank[0].u_sram_a.u_macro  fakeram_256x64  ...  0.0016496777534484863
  g_bank[0].u_sram_b.u_macro  fakeram_256x64  ...  0.00015898993297014385

2 Fix
=====

The sign-off configuration adds 1.4 mW to every ``fakeram_256x64``
instance, which brings the lowest active bank to 3.02 mW and charges the
idle ones too. The power and drop checks were run again on the same
layout (clean checkout of c8fe85e) with the configuration of b0921fe, and
the new power figure was recorded.

==========================  ==============  ==============
Figure                      Liberty alone   +1.4 mW each
==========================  ==============  ==============
Power on the workload       45.8 mW         71.0 mW
SRAM power                  15.0 mW         40.2 mW
Static drop, worst rail     2.15%           2.51%
==========================  ==============  ==============

The drop stays within the 3% limit. It is above the plan's 2.5% mark for
moving the bumps to a 40 um pitch, which was not done, and it leaves
about 0.5% of the rail for the chip level. A trial with 3 mW added to
every SRAM, active or not, gave 99.8 mW and 2.92% on VSS. Every SRAM
figure rests on the typical-only Liberty view and is an estimate.
