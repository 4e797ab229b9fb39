.. ============================================================================
.. signoff_second.rst: whole sign-off with the SRAM power figure
.. ============================================================================

==========================================
Second whole sign-off, SRAMs at 3 mW
==========================================

``make signoff`` ran on a fresh clone of commit b0921fe, which adds 1.4
mW to every SRAM (sram_power.rst), and rebuilt the flow from synthesis
on, with 8 threads on cores 7 to 14 and ``-j 4``. It closed with the lines
below, and every one of the project's own checks passed after it::

  figures: bench_cycles=2277 bench_sustained_pct=61.98 synth_cells=61294
    die_area_um2=40423 core_area_um2=39366 cell_area_um2=11598
    wire_length_um=8.4911e+05 power_mw=70.984 period_ns=0.714
    setup_slack_ns=0.004558 hold_slack_ns=0.006525
  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
  PASS  check-final           PASS  check-route
  PASS  check-slvt            PASS  equivalence
  PASS  check-outline         PASS  check-scan
  PASS  check-pass-through    PASS  check-xstate
  PASS  check-taps            PASS  check-latency

The layout is the same as in the first run, so every timing and layout
figure is unchanged. Power rose from 45.8 to 71.0 mW and the worst static
drop from 2.15% to 2.51%, within the 3% limit.
