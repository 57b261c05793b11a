// Two-stage complex multiplier, optionally scaled by a dithered shift.
module dpd_cmul
  import dpd_pkg::*;
#(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 12,
  parameter bit CONJUGATE = 1'b0,          // multiply by conj(b)
  parameter bit SCALED    = 1'b0,          // add dither, shift right by step, saturate
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         stage1_enable,
  input  logic                         stage2_enable,
  input  logic signed [A_WIDTH-1:0]    a_i,
  input  logic signed [A_WIDTH-1:0]    a_q,
  input  logic signed [B_WIDTH-1:0]    b_i,
  input  logic signed [B_WIDTH-1:0]    b_q,
  input  logic [DITHER_WIDTH-1:0]      dither_i,   // below 2^step
  input  logic [DITHER_WIDTH-1:0]      dither_q,
  input  logic [STEP_WIDTH-1:0]        step,
  output logic signed [OUT_WIDTH-1:0]  out_i,
  output logic signed [OUT_WIDTH-1:0]  out_q
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;

  // STAGE 1: REAL PRODUCTS

  logic                            clk_stage1;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;

  dpd_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    product_ii <= a_i * b_i;
    product_qq <= a_q * b_q;
    product_iq <= a_i * b_q;
    product_qi <= a_q * b_i;
  end

  // STAGE 2: COMPLEX SUM

  logic                        clk_stage2;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  dpd_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  if (CONJUGATE) begin : g_conjugate
    assign sum_i = SUM_WIDTH'(product_ii) + SUM_WIDTH'(product_qq);
    assign sum_q = SUM_WIDTH'(product_qi) - SUM_WIDTH'(product_iq);
  end else begin : g_plain
    assign sum_i = SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
    assign sum_q = SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
  end

  if (SCALED) begin : g_scaled
    localparam int DITHERED_WIDTH = (SUM_WIDTH > DITHER_WIDTH ? SUM_WIDTH : DITHER_WIDTH) + 1;

    logic signed [DITHERED_WIDTH-1:0] dithered_i;
    logic signed [DITHERED_WIDTH-1:0] dithered_q;
    logic signed [DITHERED_WIDTH-1:0] shifted_i;
    logic signed [DITHERED_WIDTH-1:0] shifted_q;
    logic                             high_i;
    logic                             high_q;
    logic                             low_i;
    logic                             low_q;
    logic signed [OUT_WIDTH-1:0]      limited_i;
    logic signed [OUT_WIDTH-1:0]      limited_q;

    assign dithered_i = DITHERED_WIDTH'(sum_i) + DITHERED_WIDTH'(dither_i);
    assign dithered_q = DITHERED_WIDTH'(sum_q) + DITHERED_WIDTH'(dither_q);

    assign shifted_i = dithered_i >>> step;
    assign shifted_q = dithered_q >>> step;

    // saturate to OUT_WIDTH bits
    assign high_i = !shifted_i[DITHERED_WIDTH-1] && shifted_i[DITHERED_WIDTH-2:OUT_WIDTH-1] != '0;
    assign high_q = !shifted_q[DITHERED_WIDTH-1] && shifted_q[DITHERED_WIDTH-2:OUT_WIDTH-1] != '0;
    assign low_i  = shifted_i[DITHERED_WIDTH-1] && shifted_i[DITHERED_WIDTH-2:OUT_WIDTH-1] != '1;
    assign low_q  = shifted_q[DITHERED_WIDTH-1] && shifted_q[DITHERED_WIDTH-2:OUT_WIDTH-1] != '1;

    always_comb begin
      limited_i = shifted_i[OUT_WIDTH-1:0];
      if (high_i) begin
        limited_i = {1'b0, {(OUT_WIDTH-1){1'b1}}};
      end else if (low_i) begin
        limited_i = {1'b1, {(OUT_WIDTH-1){1'b0}}};
      end
    end

    always_comb begin
      limited_q = shifted_q[OUT_WIDTH-1:0];
      if (high_q) begin
        limited_q = {1'b0, {(OUT_WIDTH-1){1'b1}}};
      end else if (low_q) begin
        limited_q = {1'b1, {(OUT_WIDTH-1){1'b0}}};
      end
    end

    always_ff @(posedge clk_stage2) begin
      out_i <= limited_i;
      out_q <= limited_q;
    end
  end else begin : g_full
    always_ff @(posedge clk_stage2) begin
      out_i <= OUT_WIDTH'(sum_i);
      out_q <= OUT_WIDTH'(sum_q);
    end
  end

endmodule
