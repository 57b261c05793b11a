// Adaptive LO-leakage offset of one band with its own dither generator.
module dpd_lo_canceller
  import dpd_pkg::*;
#(
  parameter logic [30:0] SEED = 31'h5E6F7081
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    lo_step,
  input  logic                          valid,   // canceller update at edge 1
  input  logic signed [ERROR_WIDTH-1:0] e_i,
  input  logic signed [ERROR_WIDTH-1:0] e_q,
  output logic signed [19:0]            lo_i,    // edge 2
  output logic signed [19:0]            lo_q
);

  localparam int W         = ERROR_WIDTH;
  localparam int SUM_WIDTH = ((W + 8 > 16) ? W + 8 : 16) + 1;  // e * 2^8 + d

  logic [30:0]                 lfsr;
  logic [14:0]                 dither_mask;
  logic [14:0]                 dither_i;
  logic [14:0]                 dither_q;
  logic signed [SUM_WIDTH-1:0] scaled_i;
  logic signed [SUM_WIDTH-1:0] scaled_q;
  logic signed [SUM_WIDTH-1:0] step_i;
  logic signed [SUM_WIDTH-1:0] step_q;
  logic signed [20:0]          total_i;
  logic signed [20:0]          total_q;
  logic signed [19:0]          next_i;
  logic signed [19:0]          next_q;
  logic                        clk_update;

  // DITHER
  assign dither_mask = 15'((16'd1 << lo_step) - 16'd1);
  assign dither_i    = lfsr[14:0] & dither_mask;
  assign dither_q    = lfsr[29:15] & dither_mask;

  // STEP
  assign scaled_i = {{(SUM_WIDTH - W - 8){e_i[W-1]}}, e_i, 8'd0} + SUM_WIDTH'(dither_i);
  assign scaled_q = {{(SUM_WIDTH - W - 8){e_q[W-1]}}, e_q, 8'd0} + SUM_WIDTH'(dither_q);
  assign step_i   = scaled_i >>> lo_step;
  assign step_q   = scaled_q >>> lo_step;

  // ACCUMULATE
  assign total_i = lo_i + 21'(step_i);
  assign total_q = lo_q + 21'(step_q);
  assign next_i  = (total_i[20] != total_i[19]) ? {total_i[20], {19{!total_i[20]}}} : total_i[19:0];
  assign next_q  = (total_q[20] != total_q[19]) ? {total_q[20], {19{!total_q[20]}}} : total_q[19:0];

  // The gate is held open during reset, because a simulator that starts with
  // the reset already low sees no falling edge and would skip the clear.
  dpd_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_update)
  );

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= SEED;
      lo_i <= '0;
      lo_q <= '0;
    end else begin
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      lo_i <= next_i;
      lo_q <= next_q;
    end
  end

endmodule
