// ============================================================================
// epc_regs.sv: register port and configuration register file
// ============================================================================

module epc_regs
  import epc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  // No register is wider than 16 bits, so the upper write data is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output cfg_image_t   reg_image,
  output logic         commit,
  input  logic         update_pending,
  input  logic         core_in_reset,

  input  logic         status_valid,
  input  logic [5:0]   status_flags,
  input  logic [31:0]  status_records,
  input  logic [31:0]  status_tiles,
  input  logic [31:0]  status_stalls
);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic         ack_q;
  logic         commit_q;
  logic [31:0]  rdata_q;
  logic         write_hold;
  logic         accept;
  logic         write;
  logic         read;
  logic         tol_select;

  // The requester still holds the acknowledged request while ack_q is high.
  assign write_hold = cfg_we & update_pending & ~core_in_reset;
  assign accept     = cfg_req & ~ack_q & ~write_hold;
  assign write      = accept & cfg_we;
  assign read       = accept & ~cfg_we;
  assign tol_select = (cfg_addr[7:4] == REG_TOL_BASE[7:4]);

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [11:0]       pitch_q;
  logic [15:0]       min_grad_q;
  logic [15:0][9:0]  tol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pitch_q <= PITCH_DEFAULT;
    end else if (write && cfg_addr == REG_PITCH) begin
      pitch_q <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_grad_q <= MIN_GRAD_DEFAULT;
    end else if (write && cfg_addr == REG_MIN_GRAD) begin
      min_grad_q <= cfg_wdata[15:0];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_tol
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tol_q[index] <= TOL_DEFAULT;
      end else if (write && tol_select && cfg_addr[3:0] == index) begin
        tol_q[index] <= cfg_wdata[9:0];
      end
    end
  end

  assign reg_image.pitch    = pitch_q;
  assign reg_image.min_grad = min_grad_q;
  assign reg_image.tol      = tol_q;

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (tol_select) begin
      read_value[9:0] = tol_q[cfg_addr[3:0]];
    end else begin
      case (cfg_addr)
        REG_ID:       read_value = ID_VALUE;
        REG_PITCH:    read_value[11:0] = pitch_q;
        REG_MIN_GRAD: read_value[15:0] = min_grad_q;
        REG_STATUS:   read_value[7:0] = {status_flags, core_in_reset, status_valid};
        REG_RECORDS:  read_value = status_records;
        REG_TILES:    read_value = status_tiles;
        REG_STALLS:   read_value = status_stalls;
        default:      read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge, read data and commit
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= accept;
    end
  end

  // Read data is cleared again in the cycle after its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (read || ack_q) begin
      rdata_q <= read ? read_value : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= write & (cfg_addr == REG_COMMIT);
    end
  end

  // The pin clears the acknowledge at once. The synchronized reset keeps it
  // clear after a pin pulse shorter than a cycle, which would otherwise hand a
  // stale acknowledge to the requester's next request.
  assign cfg_ack   = ack_q & rst_n & rst_async_n;
  // Read data is forced to zero with the acknowledge, so a reset that falls
  // in a read's acknowledge cycle shows no data either.
  assign cfg_rdata = rdata_q & {32{rst_n & rst_async_n}};
  assign commit    = commit_q;

endmodule
