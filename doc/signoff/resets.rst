.. ============================================================================
.. resets.rst: items of release 3.3's sign-off in its release run
.. ============================================================================

================================
Sign-off items of release 3.3
================================

These items were read in the report of the whole sign-off of 3.3 in its
release run, ``make RESETS=1 signoff-build SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` on a fresh clone of commit 5475387 (runs/release_3_3.rst):
the frozen check against 3.2's final DEF with the 27 touched nets
excepted, the exceptions, the two bench runs that carry the reset tests,
power and drop, the worst setup and hold of mode ``func`` at each corner
(slack in ns) and the goals. They equal those of 3.3's first whole
sign-off on the working build. Power rests on a zero-delay activity run
and the SRAMs' typical view with 1.69 mW charged to each.

::

  frozen:
    pass  ports: 0 changes
    pass  pins: 0 changes
    pass  pin_order: 0 changes
    pass  outline: 0 changes
    pass  placement: 0 changes
    pass  base_layers: 0 changes
    pass  clock_tree: 0 changes
    pass  layer/M1: 0 changes
    pass  layer/M2: 0 changes
    pass  layer/M3: 0 changes
    pass  layer/M4: 0 changes
    pass  layer/M5: 0 changes
    pass  layer/M6: 0 changes
    pass  layer/M7: 0 changes
    pass  layer/M8: 0 changes
    pass  layer/M9: 0 changes
    pass  listed: 0 frozen.except names that match no change
  exceptions:
    pass  reasons: 0 of 20 exceptions have no reason (a comment of three words
          or more right above or after it, or -comment)
    pass  paths: 0 of 20 exceptions match no path in any mode
    pass  blanket: none
  bench:
    pass
          run/test=core_reset,seed=18,then=core_reset_pulse,status_in_core_res
          et: BENCH PASS
    pass  run/test=cfg_reset,seed=19,then=long_cfg_reset: BENCH PASS
  power:
    pass  total: 72.63 mW on the run test=workload,seed=1,lanes=8, mode func,
          corner TT
  ir:
    pass  drop/VDD: 2.2846 % (at most 3), 16 mV at hold21570 (160.893, 6.21)
    pass  drop/VSS: 2.1466 % (at most 3), 15 mV at
          u_pass_through.stage1_q[170]$_DFF_P_ (161.649, 4.32)
  slack:
    pass  setup/func/SS: 0.018335 ns (at least 0), res_tready to
          u_result_packer.read_pointer_q[2]$_SDFFE_PP0P_/D
    pass  hold/func/SS: 0.031202 ns (at least 0),
          g_lane[2].u_lane.out_read_q[1]$_SDFFE_PP0P_/QN to
          g_lane[2].u_lane.out_fifo_q[83]$_DFFE_PP_/SI
    pass  setup/func/TT: 0.090255 ns (at least 0), res_tready to
          u_result_packer.head_data_q[13]$_SDFFE_PP0P_/D
    pass  hold/func/TT: 0.019193 ns (at least 0),
          u_pass_through.stage2_q[237]$_DFF_P_/QN to
          u_pass_through.stage2_q[236]$_DFF_P_/SI
    pass  setup/func/FF: 0.12584 ns (at least 0), res_tready to
          u_result_packer.head_data_q[13]$_SDFFE_PP0P_/D
    pass  hold/func/FF: 0.012455 ns (at least 0),
          u_pass_through.stage2_q[157]$_DFF_P_/QN to
          u_pass_through.stage2_q[156]$_DFF_P_/SI
  goals:
    pass  bench_sustained_pct: 77.61 (at least 55)
    pass  macro_area_um2: 12640 (at least 12300)
    pass  die_area_um2: 38323 (at most 38324)
    pass  power_mw: 72.634 (at most 73)
    pass  cells_added: 0 (at most 0)
    pass  cells_moved: 0 (at most 0)
    pass  cells_removed: 0 (at most 0)
    pass  cells_resized: 0 (at most 0)
    pass  nets_rerouted/min: 27 (at least 27)
    pass  nets_rerouted/max: 27 (at most 27)
