.. ============================================================================
.. timing.rst: worst slack and clock items of the sign-off run
.. ============================================================================

=======================
Sign-off timing
=======================

These excerpts show the release run of 2.0, ``make signoff`` on a fresh
clone of commit 43e7e22 (signoff/epc_engine_lanes8.toml,
runs/release_2_0.rst). The sign-off empties its report folder at every
run, and the release bars were run next on the same build, so the items
below are read in the report of that run. Its check lines, notes and
figures equal those of ``make signoff``.

The worst paths of mode ``func`` at each corner are listed below, with
slack in ns.

::

  setup/func/SS        0.022619 ns (at least 0),
                       u_edge_fit.profile_q[208]$_DFFE_PP_/QN
                       to u_edge_fit.magnitude_q[184]$_DFFE_PP_/D
  hold/func/SS         0.028883 ns (at least 0),
                       u_edge_fit.profile_q[112]$_DFFE_PP_/QN
                       to u_edge_fit.profile_q[135]$_DFFE_PP_/SI
  output_setup/func/SS 0.076044 ns (at least 0), rst_core_n to res_tvalid
  setup/func/TT        0.1128 ns (at least 0), res_tready
                       to u_result_packer.head_data_q[51]$_SDFFE_PP0P_/D
  hold/func/FF         0.012129 ns (at least 0),
                       u_tile_loader.wr_data_q[32]$_DFFE_PP_/QN
                       to g_bank[3].u_sram_b.u_macro/wd_in[32]
  min_period/func/SS   0.557 ns (at least 0), g_bank[0].u_sram_a.u_macro/clk

The worst setup path at SS still runs from the edge fit's profile to its
magnitude registers, at 22.6 ps against 24.0 ps in 1.1. The worst hold
path at FF now ends at an SRAM's write data, so its 12.1 ps (12.7 ps in
1.1) rests on the typical-only SRAM model and is an estimate.

The clock items below bound the skew of the port registers and the slew
at the registers.

::

  port_skew/func/SS/clk_core  0.0053682 ns (at most 0.0357),
                              u_pass_through.stage1_q[182]$_DFF_P_/CLK
                              at 0.2485, mean 0.2431; 0 of 869 port
                              registers over
  port_skew/func/SS/clk_cfg   0.0011991 ns (at most 0.2),
                              u_regs.tol_q[145]$_SDFFE_PP1P_/CLK at
                              0.09752, mean 0.09871; 0 of 227 port
                              registers over
  slew/func/TT                31.845 ps (at most 60),
                              g_lane[5].u_lane.out_fifo_q[63]$_DFFE_PP_/CLK;
                              0 of 12961 pins over
  note: paths that touch fakeram_256x64 are estimates: the timing views are
        typical only

Release 3.0
===========

The items below are read in the report of 3.0's sign-off in its release
run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
e77b580 (signoff/epc_engine_grade1500.toml, runs/release_3_0.rst).

::

  setup/func/SS          0.015593 ns (at least 0), res_tready to
                         u_result_packer.head_data_q[3]$_SDFFE_PP0P_/D
  hold/func/SS           0.031486 ns (at least 0),
                         g_lane[0].u_lane.out_count_q[3]$_SDFFE_PP0P_/QN
                         to g_lane[0].u_lane.out_fifo_q[142]$_DFFE_PP_/SI
  setup/func/TT          0.082407 ns (at least 0), res_tready to
                         u_result_packer.head_data_q[3]$_SDFFE_PP0P_/D
  hold/func/TT           0.021756 ns (at least 0),
                         g_lane[2].u_lane.out_count_q[2]$_SDFFE_PP0P_/QN
                         to
                         g_lane[2].u_lane.out_count_q[0]$_SDFFE_PP0P_/SI
  setup/func/FF          0.12002 ns (at least 0), res_tready to
                         u_result_packer.head_data_q[3]$_SDFFE_PP0P_/D
  hold/func/FF           0.01393 ns (at least 0),
                         g_lane[7].u_lane.parked_q[5]$_DFFE_PP_/QN to
                         g_lane[7].u_lane.parked_q[9]$_DFFE_PP_/SI
  setup/shift/SS         6.7107 ns (at least 0), scan_in[21] to
                         u_edge_fit.stage_tag_q[8][23]$_DFFE_PP_/SI
  hold/shift/SS          0.031486 ns (at least 0),
                         g_lane[0].u_lane.out_count_q[3]$_SDFFE_PP0P_/QN
                         to g_lane[0].u_lane.out_fifo_q[142]$_DFFE_PP_/SI
  setup/shift/TT         6.7993 ns (at least 0), scan_in[21] to
                         u_edge_fit.stage_tag_q[8][23]$_DFFE_PP_/SI
  hold/shift/TT          0.021756 ns (at least 0),
                         g_lane[2].u_lane.out_count_q[2]$_SDFFE_PP0P_/QN
                         to
                         g_lane[2].u_lane.out_count_q[0]$_SDFFE_PP0P_/SI
  setup/shift/FF         6.849 ns (at least 0), scan_in[21] to
                         u_edge_fit.stage_tag_q[8][23]$_DFFE_PP_/SI
  hold/shift/FF          0.01393 ns (at least 0),
                         g_lane[7].u_lane.parked_q[5]$_DFFE_PP_/QN to
                         g_lane[7].u_lane.parked_q[9]$_DFFE_PP_/SI
  port_skew/func/SS/clk_core 0.0078147 ns (at most 0.0333),
                         u_tile_loader.wr_data_q[7]$_DFFE_PP_/CLK at
                         0.2536, mean 0.2458; 0 of 866 port registers over
  port_skew/func/SS/clk_cfg 0.004522 ns (at most 0.2),
                         u_regs.tol_q[82]$_SDFFE_PP0P_/CLK at 0.09663,
                         mean 0.1012; 0 of 227 port registers over
  slew/func/TT           35.159 ps (at most 60),
                         g_lane[5].u_lane.out_fifo_q[32]$_DFFE_PP_/CLK; 0
                         of 12961 pins over
