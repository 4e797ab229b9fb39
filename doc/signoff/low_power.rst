.. ============================================================================
.. low_power.rst: items of release 3.1's sign-off in its release run
.. ============================================================================

================================
Sign-off items of release 3.1
================================

These items were read in the report of the whole sign-off of 3.1 in its
release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` on a
fresh clone of commit 2a276aa (runs/release_3_1.rst): the frozen check
against 3.0's final DEF, power and drop, the worst setup and hold of mode
``func`` at each corner (slack in ns), the clock items and the goals.
Power rests on a zero-delay activity run and the SRAMs' typical view with
1.69 mW charged to each.

::

  frozen:
    pass  ports: 0 changes
    pass  pins: 0 changes
    pass  pin_order: 0 changes
    pass  outline: 0 changes
  power:
    pass  annotated: 100 % (at least 95), of 284881 pins
    pass  total: 72.62 mW on the run test=workload,seed=1,lanes=8, mode func,
          corner TT
    pass  period/clk_core: the workload test=workload,seed=1,lanes=8 runs
          clk_core at 0.666 ns, and the mode func signs it off at 0.666 ns
    pass  period/clk_cfg: the workload test=workload,seed=1,lanes=8 runs
          clk_cfg at 4 ns, and the mode func signs it off at 4 ns
    note: activity comes from a run without cell delays, so glitch power is
          left out
    note: the power of fakeram_256x64 is only what Liberty and power.macro_mw
          state, if anything, so power and IR drop are estimates
  ir:
    pass  drop/VDD: 2.2826 % (at most 3), 16 mV at clkbuf_6_0__f_clk_core
          (155.088, 4.59)
    pass  drop/VSS: 2.1396 % (at most 3), 15 mV at
          u_pass_through.stage1_q[170]$_DFF_P_ (161.649, 4.32)
  slack:
    pass  setup/func/SS: 0.017615 ns (at least 0), res_tready to
          u_result_packer.read_pointer_q[2]$_SDFFE_PP0P_/D
    pass  hold/func/SS: 0.031201 ns (at least 0),
          g_lane[2].u_lane.out_read_q[1]$_SDFFE_PP0P_/QN to
          g_lane[2].u_lane.out_fifo_q[83]$_DFFE_PP_/SI
    pass  setup/func/TT: 0.090668 ns (at least 0), res_tready to
          u_result_packer.head_data_q[13]$_SDFFE_PP0P_/D
    pass  hold/func/TT: 0.019183 ns (at least 0),
          u_pass_through.stage2_q[237]$_DFF_P_/QN to
          u_pass_through.stage2_q[236]$_DFF_P_/SI
    pass  setup/func/FF: 0.12704 ns (at least 0), res_tready to
          u_result_packer.head_data_q[13]$_SDFFE_PP0P_/D
    pass  hold/func/FF: 0.012455 ns (at least 0),
          u_pass_through.stage2_q[157]$_DFF_P_/QN to
          u_pass_through.stage2_q[156]$_DFF_P_/SI
  clocks:
    pass  port_skew/func/SS/clk_core: 0.013474 ns (at most 0.0333),
          u_pass_through.stage2_q[250]$_DFF_P_/CLK at 0.2357, mean 0.2491; 0
          of 867 port registers over
    pass  port_skew/func/SS/clk_cfg: 0.0080707 ns (at most 0.2),
          u_cfg_reset_sync.stage2_q$_DFF_PN0_/CLK at 0.1447, mean 0.1366; 0 of
          226 port registers over
    pass  slew/func/TT: 34.133 ps (at most 60),
          g_lane[5].u_lane.out_fifo_q[127]$_DFFE_PP_/CLK; 0 of 12970 pins over
    pass  port_skew/func/TT/clk_core: 0.0090329 ns (at most 0.0333),
          u_pass_through.stage2_q[234]$_DFF_P_/CLK at 0.178, mean 0.187; 0 of
          867 port registers over
    pass  port_skew/func/TT/clk_cfg: 0.0080018 ns (at most 0.2),
          u_cfg_reset_sync.stage2_q$_DFF_PN0_/CLK at 0.1095, mean 0.1015; 0 of
          226 port registers over
    pass  port_skew/func/FF/clk_core: 0.0064363 ns (at most 0.0333),
          u_pass_through.stage2_q[234]$_DFF_P_/CLK at 0.1462, mean 0.1527; 0
          of 867 port registers over
    pass  port_skew/func/FF/clk_cfg: 0.0074438 ns (at most 0.2),
          u_cfg_reset_sync.stage2_q$_DFF_PN0_/CLK at 0.08974, mean 0.08229; 0
          of 226 port registers over
  goals:
    pass  bench_sustained_pct: 77.61 (at least 55)
    pass  macro_area_um2: 12640 (at least 12300)
    pass  die_area_um2: 38323 (at most 38324)
    pass  power_mw: 72.619 (at most 73)
