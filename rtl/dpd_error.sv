// Observation port, learner error and the learner inputs of both taps.
module dpd_error
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          lrn_en,
  input  logic                          lo_en,

  input  logic                          obs_valid,
  input  logic [11:0]                   obs_i,
  input  logic [11:0]                   obs_q,

  // edge 0
  input  logic                          aligned_flag,
  input  logic [7:0]                    aligned_bin,
  input  logic signed [11:0]            aligned_i,
  input  logic signed [11:0]            aligned_q,
  input  logic                          pred_flag,
  input  logic [7:0]                    pred_bin,
  input  logic [11:0]                   pred_i,
  input  logic [11:0]                   pred_q,

  // edge 1
  output logic                          tap_valid,
  output logic                          lo_valid,
  output logic                          err_clip,
  output logic signed [ERROR_WIDTH-1:0] e_i,
  output logic signed [ERROR_WIDTH-1:0] e_q,
  output logic [7:0]                    tap0_bin,
  output logic signed [11:0]            tap0_u_i,
  output logic signed [11:0]            tap0_u_q,
  output logic [7:0]                    tap1_bin,
  output logic signed [11:0]            tap1_u_i,
  output logic signed [11:0]            tap1_u_q
);

  localparam int W = ERROR_WIDTH;

  logic               port_valid;
  logic signed [11:0] port_i;
  logic signed [11:0] port_q;
  logic               clk_port;
  logic               clk_error;
  logic               clk_tap;

  logic               update;
  logic               tap_update;
  logic               lo_update;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic               clip_i;
  logic               clip_q;
  logic [W-1:0]       error_i;
  logic [W-1:0]       error_q;

  // EDGE 0
  dpd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (obs_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_i <= obs_i;
    port_q <= obs_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= obs_valid;
  end

  // ERROR
  assign diff_i = aligned_i - port_i;
  assign diff_q = aligned_q - port_q;

  assign clip_i = diff_i[12:W-1] != {(14 - W){diff_i[12]}};
  assign clip_q = diff_q[12:W-1] != {(14 - W){diff_q[12]}};

  assign error_i = clip_i ? {diff_i[12], {(W - 1){!diff_i[12]}}} : diff_i[W-1:0];
  assign error_q = clip_q ? {diff_q[12], {(W - 1){!diff_q[12]}}} : diff_q[W-1:0];

  // UPDATE VALIDS
  assign update     = port_valid && aligned_flag;
  assign tap_update = update && lrn_en;
  assign lo_update  = update && lo_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      lo_valid  <= 1'b0;
      err_clip  <= 1'b0;
    end else begin
      tap_valid <= tap_update;
      lo_valid  <= lo_update;
      err_clip  <= (tap_update || lo_update) && (clip_i || clip_q);
    end
  end

  // EDGE 1
  dpd_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (tap_update || lo_update),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk_error) begin
    e_i <= error_i;
    e_q <= error_q;
  end

  // Tap 1 trains on the predecessor, with a zero regressor where its flag
  // is clear. Tap 0 needs no forcing since its update is then not valid.
  dpd_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_update),
    .test_enable (scan_en),
    .gated_clk   (clk_tap)
  );

  always_ff @(posedge clk_tap) begin
    tap0_bin <= aligned_bin;
    tap0_u_i <= aligned_i;
    tap0_u_q <= aligned_q;
    tap1_bin <= pred_bin;
    tap1_u_i <= pred_flag ? pred_i : '0;
    tap1_u_q <= pred_flag ? pred_q : '0;
  end

endmodule
