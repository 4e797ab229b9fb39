.. ============================================================================
.. timing.rst: worst slack and clock items of the sign-off run
.. ============================================================================

=======================
Sign-off timing
=======================

The worst paths of mode ``func`` at each corner are listed below, with
slack in ns.

::

  setup/func/SS        0.004558 ns, u_edge_fit.profile_q[80]$_DFFE_PP_/QN
                       to u_edge_fit.magnitude_q[52]$_DFFE_PP_/D
  hold/func/SS         0.02196 ns
  output_setup/func/SS 0.042423 ns, rst_core_n to res_tvalid
  setup/func/TT        0.1013 ns, res_tready to u_result_packer.head_data_q[6]
  hold/func/FF         0.006525 ns, u_tile_loader.wr_data_q[55]$_DFFE_PP_/QN
                       to g_bank[2].u_sram_a.u_macro/wd_in[55]
  min_period/func/SS   0.557 ns, g_bank[0].u_sram_a.u_macro/clk

The clock items below bound the skew of the port registers and the slew
at the registers.

::

  port_skew/func/SS/clk_core  0.015724 ns (at most 0.0357);
                              0 of 866 port registers over
  port_skew/func/SS/clk_cfg   0.002025 ns (at most 0.2);
                              0 of 227 port registers over
  slew/func/TT                28.224 ps (at most 60); 0 of 14241 pins over
  note: paths that touch fakeram_256x64 are estimates: the timing views are
        typical only
