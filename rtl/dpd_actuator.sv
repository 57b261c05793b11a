// Tap sum, LO offset, rounding and output stage of one band.
module dpd_actuator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // edge 6
  input  logic               valid,
  input  logic               act_en,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [28:0] prod0_i,
  input  logic signed [28:0] prod0_q,
  input  logic signed [28:0] prod1_i,
  input  logic signed [28:0] prod1_q,
  input  logic signed [19:0] lo_i,
  input  logic signed [19:0] lo_q,

  output logic               out_clip,  // edge 7
  output logic               out_valid, // edge 8
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  localparam logic signed [29:0] ROUND = 30'sd8192;

  logic signed [25:0] offset_i;
  logic signed [25:0] offset_q;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic               over_i;
  logic               over_q;
  logic signed [13:0] sat_i;
  logic signed [13:0] sat_q;

  logic               y_valid;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;
  logic               clk_y;
  logic               clk_out;

  // EDGE 7
  assign offset_i = {lo_i, 6'd0};
  assign offset_q = {lo_q, 6'd0};
  assign sum_i    = prod0_i + prod1_i + 30'(offset_i) + ROUND;
  assign sum_q    = prod0_q + prod1_q + 30'(offset_q) + ROUND;

  assign over_i = sum_i[29:27] != {3{sum_i[29]}};
  assign over_q = sum_q[29:27] != {3{sum_q[29]}};

  assign sat_i = over_i ? {sum_i[29], {13{!sum_i[29]}}} : sum_i[27:14];
  assign sat_q = over_q ? {sum_q[29], {13{!sum_q[29]}}} : sum_q[27:14];

  dpd_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_y)
  );

  always_ff @(posedge clk_y) begin
    y_i <= act_en ? sat_i : 14'(x_i);
    y_q <= act_en ? sat_q : 14'(x_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid  <= 1'b0;
      out_clip <= 1'b0;
    end else begin
      y_valid  <= valid;
      out_clip <= valid && act_en && (over_i || over_q);
    end
  end

  // EDGE 8
  // The gate is held open during reset, because a simulator that starts with
  // the reset already low sees no falling edge and would skip the clear.
  dpd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (y_valid || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= y_valid ? y_i : '0;
      out_q <= y_valid ? y_q : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= y_valid;
  end

endmodule
