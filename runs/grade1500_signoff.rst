.. ============================================================================
.. grade1500_signoff.rst: first whole sign-off of release 3.0
.. ============================================================================

=======================================
Release 3.0: first whole sign-off
=======================================

1 Run
=====

``make GRADE1500=1 signoff-build SIGNOFF_FLAGS=--record`` on the working
build of d157135 (trial 4 of runs/grade1500_trial.rst carried through the
final stage, GDS and the hand-off views), 1,980 s with the own checks::

  SIGNOFF PASS epc_engine_grade1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  check-final, check-slvt, check-outline, check-pass-through, check-taps,
        check-route, equivalence, check-scan, check-xstate, check-latency, check-views

==================================  =============================================
Figure                              Result
==================================  =============================================
Setup, ``clk_core``, SS             +15.6 ps, ``res_tready`` to
                                    ``u_result_packer.head_data_q[3]``
Hold, FF                            +13.9 ps
Port register skew, SS              7.8 ps (limit 33.3 ps)
Synthesized cells                   53,562 (limit 110,000)
Die                                 38,323.2 um2 (limit 40,423)
Bench                               2,273 cycles, 77.61% of peak
Coverage                            99.56% of lines, 98.54% of branches
Mutants                             27 of 30, 19 of 20
RTL proof                           12,919 of 12,979 next states proved; 60 of
                                    40,640 points rest on random cycles
Routing, DRC, LVS                   0, 0 (sampled windows), 0
==================================  =============================================

2 SRAM charge
=============

The run charged each SRAM 1.48 mW, taken from 1.0's active banks (1.62 mW
at 1.4 GHz) scaled to 1.5 GHz. Its instance table showed the grade's
active bank SRAMs at 1.53 to 1.60 mW by their Liberty on the workload, so
1.48 mW left the least active one at 3.01 mW, under the 3.21 mW of the
specification. The charge was raised to 1.69 mW (least active bank 3.22
mW), and the power and drop checks were run again on the same layout with
``--record`` (``signoff run signoff/epc_engine_grade1500.toml --only
power,ir --record``):

==========================  ==============  ==============
Figure                      1.48 mW each    1.69 mW each
==========================  ==============  ==============
Power on the workload, TT   72.32 mW        76.10 mW
Static drop, VDD            2.22%           2.23% (15.6 mV)
Static drop, VSS            2.04%           2.05% (14.4 mV)
==========================  ==============  ==============

Both drops peak in the south inset under the pass-through's first stage
(VDD at x 155.1 um, y 5.1 um), as in 2.0 (2.15% at x 156.5 um). The worst
drop by region, read from the second run's per-pin voltages by
``scripts/report_drop_regions.py build/epc_engine_grade1500/6_final.def
build/signoff/g_power/ir`` (regions from the bank macros' places in the
final DEF):

=================================  ==============  ==============
Region                             VDD             VSS
=================================  ==============  ==============
Pair channels 0, 1 and 3           0.45 to 0.56%   0.45 to 0.52%
Pair channel 2 (plain grid)        0.85%           0.73%
East strip                         0.57%           0.59%
Lane corridor                      0.73%           0.63%
West strip                         0.57%           0.51%
Bank rows (over the macros)        0.77%           0.71%
North inset                        1.12%           1.22%
South inset                        2.23%           2.05%
=================================  ==============  ==============

Against 2.0 (runs/lanes8_signoff.rst) every region rises by at most 0.1
points, and the south inset by 0.08; all stay under the 3% limit and the
plan's 2.5% mark, so 2.0's grid and bump map were kept. Power stays under
the limit of 78.0 mW.
