// ============================================================================
// epc_tile_loader.sv: pixel stream into the two tile halves
// ============================================================================

module epc_tile_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic [63:0]  pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  output logic         pix_tready,

  input  logic         half_activate,
  input  logic         half_release,
  output logic         half_ready,
  output logic         active_half,
  output logic [1:0]   half_state_a,
  output logic [1:0]   half_state_b,
  output logic         frame_error,

  output logic         wr_en,
  output logic         wr_half,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data
);

  import epc_pkg::*;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic         ready_q;
  logic [10:0]  beat_q;
  logic [1:0]   state_a_q;
  logic [1:0]   state_b_q;
  logic         active_half_q;
  logic         frame_error_q;
  logic         wr_en_q;
  logic         wr_half_q;
  logic [2:0]   wr_bank_q;
  logic [7:0]   wr_addr_q;
  logic [63:0]  wr_data_q;

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------
  logic take;
  logic last_beat;
  logic tile_end;

  // The reset pin is left out of take because rst_n is already low whenever
  // that pin is.
  assign take      = pix_tvalid & ready_q;
  assign last_beat = &beat_q;
  assign tile_end  = pix_tlast | last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (take) begin
      beat_q <= pix_tlast ? 11'd0 : beat_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_q <= 1'b0;
    end else if (take & (pix_tlast ^ last_beat)) begin
      frame_error_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Half selection
  // ---------------------------------------------------------------------------
  logic a_free;
  logic b_free;
  logic a_filling;
  logic b_filling;
  logic a_ready;
  logic b_ready;
  logic any_active;
  logic fill_half;
  logic ready_half;
  logic activate;
  logic release_active;

  assign a_free     = state_a_q == HALF_FREE;
  assign b_free     = state_b_q == HALF_FREE;
  assign a_filling  = state_a_q == HALF_FILLING;
  assign b_filling  = state_b_q == HALF_FILLING;
  assign a_ready    = state_a_q == HALF_READY;
  assign b_ready    = state_b_q == HALF_READY;
  assign any_active = (state_a_q == HALF_ACTIVE) | (state_b_q == HALF_ACTIVE);

  // With both halves free, the one released last is still named by
  // active_half, so the other has been free longer. With both ready, the one
  // written last is the newer.
  always_comb begin
    if (a_filling | b_filling) begin
      fill_half = b_filling;
    end else if (a_free & b_free) begin
      fill_half = ~active_half_q;
    end else begin
      fill_half = b_free;
    end
  end

  assign ready_half     = (a_ready & b_ready) ? ~wr_half_q : b_ready;
  assign activate       = half_activate & (a_ready | b_ready);
  assign release_active = half_release & any_active;

  // ---------------------------------------------------------------------------
  // Half states
  // ---------------------------------------------------------------------------
  logic [1:0] fill_state;
  logic [1:0] state_a_d;
  logic [1:0] state_b_d;

  assign fill_state = tile_end ? HALF_READY : HALF_FILLING;

  always_comb begin
    state_a_d = state_a_q;
    if (take & ~fill_half) begin
      state_a_d = fill_state;
    end
    if (activate & ~ready_half) begin
      state_a_d = HALF_ACTIVE;
    end
    if (release_active & ~active_half_q) begin
      state_a_d = HALF_FREE;
    end
  end

  always_comb begin
    state_b_d = state_b_q;
    if (take & fill_half) begin
      state_b_d = fill_state;
    end
    if (activate & ready_half) begin
      state_b_d = HALF_ACTIVE;
    end
    if (release_active & active_half_q) begin
      state_b_d = HALF_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_a_q <= HALF_FREE;
      state_b_q <= HALF_FREE;
    end else begin
      state_a_q <= state_a_d;
      state_b_q <= state_b_d;
    end
  end

  // Reset to B so that A fills first after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_half_q <= 1'b1;
    end else if (activate) begin
      active_half_q <= ready_half;
    end
  end

  // Ready only while a half is free or filling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~(state_a_d[1] & state_b_d[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_half_q <= 1'b0;
    end else if (take) begin
      wr_half_q <= fill_half;
    end
  end

  // Bank (r + 3c) mod 8 and address {r, c[3]} for beat n = {r, c}
  always_ff @(posedge clk) begin
    if (take) begin
      wr_bank_q <= beat_q[6:4] + beat_q[2:0] + {beat_q[1:0], 1'b0};
      wr_addr_q <= {beat_q[10:4], beat_q[3]};
      wr_data_q <= pix_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign pix_tready   = ready_q & rst_async_n;
  assign half_ready   = a_ready | b_ready;
  assign active_half  = active_half_q;
  assign half_state_a = state_a_q;
  assign half_state_b = state_b_q;
  assign frame_error  = frame_error_q;
  assign wr_en        = wr_en_q;
  assign wr_half      = wr_half_q;
  assign wr_bank      = wr_bank_q;
  assign wr_addr      = wr_addr_q;
  assign wr_data      = wr_data_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  activate_needs_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    half_activate |-> half_ready & (~any_active | half_release)
  );

  release_needs_active : assert property (
    @(posedge clk) disable iff (!rst_n)
    half_release |-> any_active
  );

endmodule
