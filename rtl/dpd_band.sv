// One band with its sample pipeline, taps, actuator, delay line and learner front end.
module dpd_band
  import dpd_pkg::*;
#(
  parameter logic [30:0] TAP0_SEED = 31'h1A2B3C4D,
  parameter logic [30:0] TAP1_SEED = 31'h2B3C4D5E,
  parameter logic [30:0] LO_SEED   = 31'h5E6F7081
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // SETTINGS
  input  logic               lrn_en,
  input  logic               lo_en,
  input  logic [3:0]         tap0_step,
  input  logic [3:0]         tap1_step,
  input  logic [3:0]         lo_step,
  input  logic [7:0]         loop_delay,

  // SAMPLE AT EDGE 2
  input  logic [7:0]         bin,
  input  logic               x_valid,
  input  logic               x_act_en,
  input  logic [11:0]        x_i,
  input  logic [11:0]        x_q,

  // PORTS
  output logic               out_valid,
  output logic [13:0]        out_i,
  output logic [13:0]        out_q,
  input  logic               obs_valid,
  input  logic [11:0]        obs_i,
  input  logic [11:0]        obs_q,

  // STATUS
  output logic               busy,
  output logic               out_clip,
  output logic               gain_sat,
  output logic               err_clip,
  output logic [19:0]        lo_i,
  output logic [19:0]        lo_q,

  // TABLE ACCESS, INDEXED BY TAP
  input  logic [1:0]         tbl_wen,
  input  logic [1:0]         tbl_ren,
  input  logic               tbl_copy,
  input  logic [7:0]         tbl_bin,
  input  logic [31:0]        tbl_wdata,
  output logic [1:0][31:0]   tbl_rdata
);

  // SAMPLE PIPELINE, EDGES 2 TO 6
  logic [6:2]        pipe_valid;
  logic [6:2]        pipe_act_en;
  logic [6:2][7:0]   pipe_bin;
  logic [6:2][11:0]  pipe_i;
  logic [6:2][11:0]  pipe_q;

  assign pipe_valid[2]  = x_valid;
  assign pipe_act_en[2] = x_act_en;
  assign pipe_bin[2]    = bin;
  assign pipe_i[2]      = x_i;
  assign pipe_q[2]      = x_q;

  for (genvar edge_index = 3; edge_index <= 6; edge_index++) begin : g_pipe
    logic        clk_stage;
    logic [11:0] stage_i;
    logic [11:0] stage_q;
    logic        stage_valid;
    logic        stage_act_en;
    logic [7:0]  stage_bin;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid  <= 1'b0;
        stage_act_en <= 1'b0;
        stage_bin    <= '0;
      end else begin
        stage_valid  <= pipe_valid[edge_index-1];
        stage_act_en <= pipe_act_en[edge_index-1];
        stage_bin    <= pipe_bin[edge_index-1];
      end
    end

    // Clocked once more after a valid sample to leave zeros behind it, and
    // during reset so that the clear is seen in simulation too.
    dpd_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (pipe_valid[edge_index-1] || stage_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage or negedge rst_n) begin
      if (!rst_n) begin
        stage_i <= '0;
        stage_q <= '0;
      end else begin
        stage_i <= pipe_i[edge_index-1];
        stage_q <= pipe_q[edge_index-1];
      end
    end

    assign pipe_valid[edge_index]  = stage_valid;
    assign pipe_act_en[edge_index] = stage_act_en;
    assign pipe_bin[edge_index]    = stage_bin;
    assign pipe_i[edge_index]      = stage_i;
    assign pipe_q[edge_index]      = stage_q;
  end

  // DELAY LINE
  logic        aligned_flag;
  logic [7:0]  aligned_bin;
  logic [11:0] aligned_i;
  logic [11:0] aligned_q;
  logic        pred_flag;
  logic [7:0]  pred_bin;
  logic [11:0] pred_i;
  logic [11:0] pred_q;

  dpd_delay_line u_delay (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .loop_delay   (loop_delay),
    .sample_flag  (pipe_valid[6] && pipe_act_en[6]),
    .sample_bin   (pipe_bin[6]),
    .sample_i     (pipe_i[6]),
    .sample_q     (pipe_q[6]),
    .aligned_flag (aligned_flag),
    .aligned_bin  (aligned_bin),
    .aligned_i    (aligned_i),
    .aligned_q    (aligned_q),
    .pred_flag    (pred_flag),
    .pred_bin     (pred_bin),
    .pred_i       (pred_i),
    .pred_q       (pred_q)
  );

  // ERROR AND LEARNER INPUTS
  logic                          tap_valid;
  logic                          lo_valid;
  logic signed [ERROR_WIDTH-1:0] e_i;
  logic signed [ERROR_WIDTH-1:0] e_q;
  logic [7:0]                    tap0_bin;
  logic signed [11:0]            tap0_u_i;
  logic signed [11:0]            tap0_u_q;
  logic [7:0]                    tap1_bin;
  logic signed [11:0]            tap1_u_i;
  logic signed [11:0]            tap1_u_q;

  dpd_error u_err (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lrn_en       (lrn_en),
    .lo_en        (lo_en),
    .obs_valid    (obs_valid),
    .obs_i        (obs_i),
    .obs_q        (obs_q),
    .aligned_flag (aligned_flag),
    .aligned_bin  (aligned_bin),
    .aligned_i    (aligned_i),
    .aligned_q    (aligned_q),
    .pred_flag    (pred_flag),
    .pred_bin     (pred_bin),
    .pred_i       (pred_i),
    .pred_q       (pred_q),
    .tap_valid    (tap_valid),
    .lo_valid     (lo_valid),
    .err_clip     (err_clip),
    .e_i          (e_i),
    .e_q          (e_q),
    .tap0_bin     (tap0_bin),
    .tap0_u_i     (tap0_u_i),
    .tap0_u_q     (tap0_u_q),
    .tap1_bin     (tap1_bin),
    .tap1_u_i     (tap1_u_i),
    .tap1_u_q     (tap1_u_q)
  );

  // TAPS
  logic signed [28:0] prod0_i;
  logic signed [28:0] prod0_q;
  logic signed [28:0] prod1_i;
  logic signed [28:0] prod1_q;
  logic               tap0_busy;
  logic               tap1_busy;
  logic               tap0_gain_sat;
  logic               tap1_gain_sat;

  dpd_tap #(
    .SEED          (TAP0_SEED),
    .DELAY_PRODUCT (1'b0)
  ) u_tap0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .act_bin    (bin),
    .act_valid  (pipe_valid[4]),
    .act_x_i    (pipe_i[4]),
    .act_x_q    (pipe_q[4]),
    .act_prod_i (prod0_i),
    .act_prod_q (prod0_q),
    .lrn_valid  (tap_valid),
    .lrn_bin    (tap0_bin),
    .lrn_u_i    (tap0_u_i),
    .lrn_u_q    (tap0_u_q),
    .lrn_e_i    (e_i),
    .lrn_e_q    (e_q),
    .step       (tap0_step),
    .busy       (tap0_busy),
    .gain_sat   (tap0_gain_sat),
    .tbl_wen    (tbl_wen[0]),
    .tbl_ren    (tbl_ren[0]),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[0])
  );

  dpd_tap #(
    .SEED          (TAP1_SEED),
    .DELAY_PRODUCT (1'b1)
  ) u_tap1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .act_bin    (bin),
    .act_valid  (pipe_valid[4]),
    .act_x_i    (pipe_i[4]),
    .act_x_q    (pipe_q[4]),
    .act_prod_i (prod1_i),
    .act_prod_q (prod1_q),
    .lrn_valid  (tap_valid),
    .lrn_bin    (tap1_bin),
    .lrn_u_i    (tap1_u_i),
    .lrn_u_q    (tap1_u_q),
    .lrn_e_i    (e_i),
    .lrn_e_q    (e_q),
    .step       (tap1_step),
    .busy       (tap1_busy),
    .gain_sat   (tap1_gain_sat),
    .tbl_wen    (tbl_wen[1]),
    .tbl_ren    (tbl_ren[1]),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[1])
  );

  assign busy     = tap0_busy || tap1_busy;
  assign gain_sat = tap0_gain_sat || tap1_gain_sat;

  // LO CANCELLER
  dpd_lo_canceller #(
    .SEED (LO_SEED)
  ) u_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .lo_step (lo_step),
    .valid   (lo_valid),
    .e_i     (e_i),
    .e_q     (e_q),
    .lo_i    (lo_i),
    .lo_q    (lo_q)
  );

  // ACTUATOR
  dpd_actuator u_act (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (pipe_valid[6]),
    .act_en    (pipe_act_en[6]),
    .x_i       (pipe_i[6]),
    .x_q       (pipe_q[6]),
    .prod0_i   (prod0_i),
    .prod0_q   (prod0_q),
    .prod1_i   (prod1_i),
    .prod1_q   (prod1_q),
    .lo_i      (lo_i),
    .lo_q      (lo_q),
    .out_clip  (out_clip),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

endmodule
