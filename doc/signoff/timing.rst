.. ============================================================================
.. timing.rst: worst slack and clock items of the sign-off run
.. ============================================================================

=======================
Sign-off timing
=======================

These excerpts show the release run of 1.1, ``make signoff`` on a fresh
clone of commit e479ce8 (signoff/epc_engine_eco.toml, runs/release_1_1.rst).

The worst paths of mode ``func`` at each corner are listed below, with
slack in ns.

::

  setup/func/SS        0.024006 ns, u_edge_fit.profile_q[32]$_DFFE_PP_/QN
                       to u_edge_fit.magnitude_q[46]$_DFFE_PP_/D
  hold/func/SS         0.032599 ns, u_edge_fit.profile_q[224]$_DFFE_PP_/QN
                       to u_edge_fit.profile_q[230]$_DFFE_PP_/SI
  output_setup/func/SS 0.10672 ns, rst_core_n to res_tvalid
  setup/func/TT        0.11421 ns, res_tready
                       to u_result_packer.head_data_q[46]$_SDFFE_PP0P_/D
  hold/func/FF         0.01268 ns, u_cfg_bridge.publish_records_q[11]$_DFFE_PP_/QN
                       to u_edge_fit.stage_tag_q[1][35]$_DFFE_PP_/SI
  min_period/func/SS   0.557 ns, g_bank[0].u_sram_a.u_macro/clk

The clock items below bound the skew of the port registers and the slew
at the registers.

::

  port_skew/func/SS/clk_core  0.012472 ns (at most 0.0357);
                              0 of 867 port registers over
  port_skew/func/SS/clk_cfg   0.0019402 ns (at most 0.2);
                              0 of 227 port registers over
  slew/func/TT                38.97 ps (at most 60); 0 of 14269 pins over
  note: paths that touch fakeram_256x64 are estimates: the timing views are
        typical only
