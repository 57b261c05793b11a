// Dual-band digital predistortion actuator with direct learning.
module dhulera_dpd (
  // SAMPLES
  input  logic        in0_valid,
  input  logic [11:0] in0_i,
  input  logic [11:0] in0_q,
  input  logic        in1_valid,
  input  logic [11:0] in1_i,
  input  logic [11:0] in1_q,
  output logic        out0_valid,
  output logic [13:0] out0_i,
  output logic [13:0] out0_q,
  output logic        out1_valid,
  output logic [13:0] out1_i,
  output logic [13:0] out1_q,
  input  logic        obs0_valid,
  input  logic [11:0] obs0_i,
  input  logic [11:0] obs0_q,
  input  logic        obs1_valid,
  input  logic [11:0] obs1_i,
  input  logic [11:0] obs1_q,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // The clk-domain reset also enters the macro enable registers as data,
  // which clear synchronously.
  logic rst_clk_n;
  logic rst_pclk_n;

  dpd_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  dpd_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_pclk_n)
  );

  // The bridge captures a transfer at its setup phase, so PENABLE is not
  // read. The chains from scan_in to scan_out are stitched after placement.
  assign scan_out = 8'h00;

  // APB BRIDGE
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_table_read;
  logic [31:0] table_rdata;

  dpd_apb_bridge u_bridge (
    .scan_en        (scan_en),
    .pclk           (pclk),
    .prst_n         (rst_pclk_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_table_read (reg_table_read),
    .table_rdata    (table_rdata)
  );

  // REGISTER FILE
  logic [1:0]       act_en;
  logic [1:0]       lrn_en;
  logic [1:0]       lo_en;
  logic [1:0][3:0]  tap0_step;
  logic [1:0][3:0]  tap1_step;
  logic [1:0][3:0]  lo_step;
  logic [1:0][7:0]  loop_delay;
  logic [1:0]       busy;
  logic [1:0]       out_clip;
  logic [1:0]       gain_sat;
  logic [1:0]       err_clip;
  logic [1:0][19:0] lo_i;
  logic [1:0][19:0] lo_q;
  logic [3:0]       tbl_wen;
  logic [3:0]       tbl_ren;
  logic             tbl_copy;
  logic [7:0]       tbl_bin;
  logic [31:0]      tbl_wdata;
  logic [3:0][31:0] tbl_rdata;

  dpd_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_table_read (reg_table_read),
    .table_rdata    (table_rdata),
    .act_en         (act_en),
    .lrn_en         (lrn_en),
    .lo_en          (lo_en),
    .tap0_step      (tap0_step),
    .tap1_step      (tap1_step),
    .lo_step        (lo_step),
    .loop_delay     (loop_delay),
    .busy           (busy),
    .out_clip       (out_clip),
    .gain_sat       (gain_sat),
    .err_clip       (err_clip),
    .lo_i           (lo_i),
    .lo_q           (lo_q),
    .tbl_wen        (tbl_wen),
    .tbl_ren        (tbl_ren),
    .tbl_copy       (tbl_copy),
    .tbl_bin        (tbl_bin),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata)
  );

  // ENVELOPE
  logic [7:0]       bin;
  logic [1:0]       x_valid;
  logic [1:0]       x_act_en;
  logic [1:0][11:0] x_i;
  logic [1:0][11:0] x_q;

  dpd_envelope u_envelope (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .scan_en  (scan_en),
    .act_en   (act_en),
    .in_valid ({in1_valid, in0_valid}),
    .in_i     ({in1_i, in0_i}),
    .in_q     ({in1_q, in0_q}),
    .bin      (bin),
    .x_valid  (x_valid),
    .x_act_en (x_act_en),
    .x_i      (x_i),
    .x_q      (x_q)
  );

  // BANDS
  dpd_band #(
    .TAP0_SEED (31'h1A2B3C4D),
    .TAP1_SEED (31'h2B3C4D5E),
    .LO_SEED   (31'h5E6F7081)
  ) u_band0 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .lrn_en     (lrn_en[0]),
    .lo_en      (lo_en[0]),
    .tap0_step  (tap0_step[0]),
    .tap1_step  (tap1_step[0]),
    .lo_step    (lo_step[0]),
    .loop_delay (loop_delay[0]),
    .bin        (bin),
    .x_valid    (x_valid[0]),
    .x_act_en   (x_act_en[0]),
    .x_i        (x_i[0]),
    .x_q        (x_q[0]),
    .out_valid  (out0_valid),
    .out_i      (out0_i),
    .out_q      (out0_q),
    .obs_valid  (obs0_valid),
    .obs_i      (obs0_i),
    .obs_q      (obs0_q),
    .busy       (busy[0]),
    .out_clip   (out_clip[0]),
    .gain_sat   (gain_sat[0]),
    .err_clip   (err_clip[0]),
    .lo_i       (lo_i[0]),
    .lo_q       (lo_q[0]),
    .tbl_wen    (tbl_wen[1:0]),
    .tbl_ren    (tbl_ren[1:0]),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[1:0])
  );

  dpd_band #(
    .TAP0_SEED (31'h3C4D5E6F),
    .TAP1_SEED (31'h4D5E6F70),
    .LO_SEED   (31'h6F708192)
  ) u_band1 (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .lrn_en     (lrn_en[1]),
    .lo_en      (lo_en[1]),
    .tap0_step  (tap0_step[1]),
    .tap1_step  (tap1_step[1]),
    .lo_step    (lo_step[1]),
    .loop_delay (loop_delay[1]),
    .bin        (bin),
    .x_valid    (x_valid[1]),
    .x_act_en   (x_act_en[1]),
    .x_i        (x_i[1]),
    .x_q        (x_q[1]),
    .out_valid  (out1_valid),
    .out_i      (out1_i),
    .out_q      (out1_q),
    .obs_valid  (obs1_valid),
    .obs_i      (obs1_i),
    .obs_q      (obs1_q),
    .busy       (busy[1]),
    .out_clip   (out_clip[1]),
    .gain_sat   (gain_sat[1]),
    .err_clip   (err_clip[1]),
    .lo_i       (lo_i[1]),
    .lo_q       (lo_q[1]),
    .tbl_wen    (tbl_wen[3:2]),
    .tbl_ren    (tbl_ren[3:2]),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata[3:2])
  );

endmodule
