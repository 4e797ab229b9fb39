# ============================================================================
# config.tcl: block settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was frozen with the RTL at 56% utilization of the 10-lane
# netlist (specification, section 13.1).
set ::fp(utilization)     0.56
set ::fp(core_size)       {243.000 162.000}
set ::fp(aspect)          1.5
set ::fp(margin_y)        1.08
set ::fp(margin_x)        1.62
set ::fp(site)            asap7sc7p5t
set ::fp(west_strip)      32.0
set ::fp(east_strip_min)  24.0
set ::fp(edge_strip)      6.0
set ::fp(pair_channel)    10.0
set ::fp(queue_gap)       4.32
set ::fp(arbiter_cluster) 33.0
set ::fp(macro_halo)      {1.08 0.54}
set ::fp(tap_distance)    25
set ::fp(tap_short_row)   14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set ::pins(order_file)    flow/epc_engine.pins
set ::pins(side_layers)   {west M4 east M4 north M5 south M5}
set ::pins(pitch)         {M4 0.048 M5 0.048}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set ::route(signal)       M2-M7
set ::route(clock)        M4-M7
set ::route(top_signal)   M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan(chains)        32
set ::scan(max_length)    500
set ::scan(enable)        scan_en
set ::scan(cfg_ports)     {30 31}
set ::scan(synchronizers) {epc_sync epc_reset_sync}
set ::scan(first_stage)   stage1_q
set ::scan(second_stage)  stage2_q

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::place(density)      0.62
set ::place(slice_pitch)  2.7
set ::place(slice_rows)   32
