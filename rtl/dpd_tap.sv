// One memory-polynomial tap of one band: tables, actuator product and learner.
module dpd_tap
  import dpd_pkg::*;
#(
  parameter logic [30:0] SEED          = 31'h1A2B3C4D,  // dither generator seed
  parameter bit          DELAY_PRODUCT = 1'b0           // hold the product one more cycle
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    act_bin,      // edge 2
  input  logic                          act_valid,    // edge 4
  input  logic signed [11:0]            act_x_i,      // edge 4
  input  logic signed [11:0]            act_x_q,
  output logic signed [28:0]            act_prod_i,
  output logic signed [28:0]            act_prod_q,
  input  logic                          lrn_valid,    // edge 1
  input  logic [7:0]                    lrn_bin,
  input  logic signed [11:0]            lrn_u_i,
  input  logic signed [11:0]            lrn_u_q,
  input  logic signed [ERROR_WIDTH-1:0] lrn_e_i,
  input  logic signed [ERROR_WIDTH-1:0] lrn_e_q,
  input  logic [3:0]                    step,
  output logic                          busy,
  output logic                          gain_sat,
  input  logic                          tbl_wen,
  input  logic                          tbl_ren,
  input  logic                          tbl_copy,     // 0 actuator, 1 learner
  input  logic [7:0]                    tbl_bin,
  input  logic [31:0]                   tbl_wdata,
  output logic [31:0]                   tbl_rdata     // from registers loaded at edge e+2
);

  // MACRO ENABLE

  // Clears on a clock edge and has no asynchronous reset, like the write
  // enables, so no macro control moves inside the setup window.
  logic macro_enable;

  always_ff @(posedge clk) begin
    macro_enable <= rst_n;
  end

  // SHARED WRITE PORT

  // The learner and the table write never meet, because a table access is
  // refused while the learner is enabled or busy.
  logic        learner_wen;
  logic [7:0]  learner_bin;
  logic [31:0] learner_word;
  logic        write_enable;
  logic [7:0]  write_bin;
  logic [31:0] write_word;

  assign write_enable = learner_wen | tbl_wen;
  assign write_bin    = learner_wen ? learner_bin : tbl_bin;
  assign write_word   = learner_wen ? learner_word : tbl_wdata;

  // TABLES

  logic [31:0] act_dout;
  logic [31:0] act_readback;
  logic [31:0] lrn_dout;
  logic [7:0]  lrn_address;

  dpd_sram_256x32 u_act_table (
    .clk    (clk),
    .a_men  (macro_enable),
    .a_wen  (1'b0),
    .a_ren  (1'b1),
    .a_addr (act_bin),
    .a_din  (32'h0000_0000),
    .a_dout (act_dout),
    .b_men  (macro_enable),
    .b_wen  (write_enable),
    .b_ren  (1'b1),
    .b_addr (write_bin),
    .b_din  (write_word),
    .b_dout (act_readback)
  );

  assign lrn_address = tbl_ren ? tbl_bin : lrn_bin;

  dpd_sram_256x32 u_lrn_table (
    .clk    (clk),
    .a_men  (macro_enable),
    .a_wen  (1'b0),
    .a_ren  (1'b1),
    .a_addr (lrn_address),
    .a_din  (32'h0000_0000),
    .a_dout (lrn_dout),
    .b_men  (macro_enable),
    .b_wen  (write_enable),
    .b_ren  (1'b0),
    .b_addr (write_bin),
    .b_din  (write_word),
    .b_dout ()
  );

  // TABLE READBACK

  // Both read data registers stand at the macro pins, because the macro
  // output leaves no time for a select in front of them. The learner copy
  // shares the read data register of the recurrence.
  logic        readback_valid;
  logic        readback_copy;
  logic        readback_copy_s2;
  logic [31:0] act_readback_word;
  logic [31:0] lrn_readback_word;
  logic        clk_readback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid   <= 1'b0;
      readback_copy    <= 1'b0;
      readback_copy_s2 <= 1'b0;
    end else begin
      readback_valid   <= tbl_ren;
      readback_copy    <= tbl_copy;
      readback_copy_s2 <= readback_copy;
    end
  end

  dpd_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_valid & !readback_copy),
    .test_enable (scan_en),
    .gated_clk   (clk_readback)
  );

  always_ff @(posedge clk_readback) begin
    act_readback_word <= act_readback;
  end

  assign tbl_rdata = readback_copy_s2 ? lrn_readback_word : act_readback_word;

  // ACTUATOR READ AND WRITE BYPASS

  // A write captured at the same edge as the read address leaves the read
  // data undefined, and one captured an edge later is missed by it. Both are
  // compared here and the later one wins.
  logic [7:0]  act_bin_s3;
  logic [31:0] act_data_s4;
  logic        bypass_same;
  logic        bypass_s4;
  logic [31:0] bypass_same_word;
  logic [31:0] bypass_word_s4;
  logic        bypass_later;
  logic        clk_bypass_same;
  logic        clk_bypass_s4;
  logic [31:0] act_gain;

  always_ff @(posedge clk) begin
    act_bin_s3  <= act_bin;
    act_data_s4 <= act_dout;
  end

  assign bypass_later = write_enable & (write_bin == act_bin_s3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_same <= 1'b0;
      bypass_s4   <= 1'b0;
    end else begin
      bypass_same <= write_enable & (write_bin == act_bin);
      bypass_s4   <= bypass_later | bypass_same;
    end
  end

  dpd_clock_gate u_gate_bypass_same (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bypass_same)
  );

  always_ff @(posedge clk_bypass_same) begin
    bypass_same_word <= write_word;
  end

  dpd_clock_gate u_gate_bypass_s4 (
    .clk         (clk),
    .enable      (bypass_later | bypass_same),
    .test_enable (scan_en),
    .gated_clk   (clk_bypass_s4)
  );

  always_ff @(posedge clk_bypass_s4) begin
    bypass_word_s4 <= bypass_later ? write_word : bypass_same_word;
  end

  assign act_gain = bypass_s4 ? bypass_word_s4 : act_data_s4;

  // ACTUATOR PRODUCT

  logic                     act_valid_s5;
  logic signed [28:0]       product_i;
  logic signed [28:0]       product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_valid_s5 <= 1'b0;
    end else begin
      act_valid_s5 <= act_valid;
    end
  end

  dpd_cmul #(
    .A_WIDTH   (GAIN_WIDTH),
    .B_WIDTH   (SAMPLE_WIDTH),
    .CONJUGATE (1'b0),
    .SCALED    (1'b0),
    .OUT_WIDTH (29)
  ) u_act_mul (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage1_enable (act_valid),
    .stage2_enable (act_valid_s5),
    .a_i           (act_gain[15:0]),
    .a_q           (act_gain[31:16]),
    .b_i           (act_x_i),
    .b_q           (act_x_q),
    .dither_i      ('0),
    .dither_q      ('0),
    .step          ('0),
    .out_i         (product_i),
    .out_q         (product_q)
  );

  if (DELAY_PRODUCT) begin : g_delay
    logic act_valid_s6;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        act_valid_s6 <= 1'b0;
      end else begin
        act_valid_s6 <= act_valid_s5;
      end
    end

    always_ff @(posedge clk) begin
      act_prod_i <= act_valid_s6 ? product_i : '0;
      act_prod_q <= act_valid_s6 ? product_q : '0;
    end
  end else begin : g_direct
    assign act_prod_i = product_i;
    assign act_prod_q = product_q;
  end

  // LEARNER STAGE 2

  logic       lrn_valid_s2;
  logic [7:0] lrn_bin_s2;
  logic       clk_lrn_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrn_valid_s2 <= 1'b0;
    end else begin
      lrn_valid_s2 <= lrn_valid;
    end
  end

  dpd_clock_gate u_gate_lrn_s2 (
    .clk         (clk),
    .enable      (lrn_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_lrn_s2)
  );

  always_ff @(posedge clk_lrn_s2) begin
    lrn_bin_s2 <= lrn_bin;
  end

  // DITHER GENERATOR

  // Kept on the free-running clock with an enable: on a gated clock its
  // asynchronous reset would take effect only through an edge of rst_n, and a
  // simulation that starts in reset has none.
  logic [30:0]             dither_state;
  logic [DITHER_WIDTH-1:0] dither_mask;
  logic [DITHER_WIDTH-1:0] dither_i;
  logic [DITHER_WIDTH-1:0] dither_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_state <= SEED;
    end else if (lrn_valid_s2) begin
      dither_state <= {dither_state[29:0], dither_state[30] ^ dither_state[27]};
    end
  end

  assign dither_mask = ~({DITHER_WIDTH{1'b1}} << step);
  assign dither_i    = dither_state[14:0] & dither_mask;
  assign dither_q    = dither_state[29:15] & dither_mask;

  // LEARNER DELTA

  logic signed [DELTA_WIDTH-1:0] delta_i;
  logic signed [DELTA_WIDTH-1:0] delta_q;

  dpd_cmul #(
    .A_WIDTH   (ERROR_WIDTH),
    .B_WIDTH   (SAMPLE_WIDTH),
    .CONJUGATE (1'b1),
    .SCALED    (1'b1),
    .OUT_WIDTH (DELTA_WIDTH)
  ) u_lrn_mul (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage1_enable (lrn_valid),
    .stage2_enable (lrn_valid_s2),
    .a_i           (lrn_e_i),
    .a_q           (lrn_e_q),
    .b_i           (lrn_u_i),
    .b_q           (lrn_u_q),
    .dither_i      (dither_i),
    .dither_q      (dither_q),
    .step          (step),
    .out_i         (delta_i),
    .out_q         (delta_q)
  );

  // RECURRENCE

  logic acc_busy;

  dpd_bin_accumulator u_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (lrn_valid_s2),
    .bin          (lrn_bin_s2),
    .read_data    (lrn_dout),
    .table_read   (readback_valid & readback_copy),
    .delta_i      (delta_i),
    .delta_q      (delta_q),
    .write_data   (learner_word),
    .write_bin    (learner_bin),
    .write_enable (learner_wen),
    .gain_sat     (gain_sat),
    .busy         (acc_busy),
    .read_word    (lrn_readback_word)
  );

  assign busy = lrn_valid | lrn_valid_s2 | acc_busy;

endmodule
