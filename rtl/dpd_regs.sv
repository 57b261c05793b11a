// Register file, event counters and table access engine in the clk domain.
module dpd_regs
  import dpd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             reg_table_read,
  output logic [31:0]      table_rdata,

  // SETTINGS
  output logic [1:0]       act_en,
  output logic [1:0]       lrn_en,
  output logic [1:0]       lo_en,
  output logic [1:0][3:0]  tap0_step,
  output logic [1:0][3:0]  tap1_step,
  output logic [1:0][3:0]  lo_step,
  output logic [1:0][7:0]  loop_delay,

  // STATUS AND EVENTS
  input  logic [1:0]       busy,
  input  logic [1:0]       out_clip,
  input  logic [1:0]       gain_sat,
  input  logic [1:0]       err_clip,
  input  logic [1:0][19:0] lo_i,
  input  logic [1:0][19:0] lo_q,

  // TABLE ACCESS, INDEXED BY {BAND, TAP}
  output logic [3:0]       tbl_wen,
  output logic [3:0]       tbl_ren,
  output logic             tbl_copy,
  output logic [7:0]       tbl_bin,
  output logic [31:0]      tbl_wdata,
  input  logic [3:0][31:0] tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4450_4431;

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_CTRL        = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_COUNT_CLEAR = 10'h004;
  localparam logic [9:0] ADDR_TABLE_ADDR  = 10'h008;
  localparam logic [9:0] ADDR_TABLE_DATA  = 10'h009;

  localparam logic [2:0] BAND_STEP      = 3'd0;
  localparam logic [2:0] BAND_DELAY     = 3'd1;
  localparam logic [2:0] BAND_OUT_CLIPS = 3'd2;
  localparam logic [2:0] BAND_GAIN_SATS = 3'd3;
  localparam logic [2:0] BAND_ERR_CLIPS = 3'd4;
  localparam logic [2:0] BAND_LO_I      = 3'd5;
  localparam logic [2:0] BAND_LO_Q      = 3'd6;

  logic [10:0]           table_addr;
  logic [1:0]            table_unit;   // {BAND, TAP}
  logic                  refused;
  logic                  hit_ctrl;
  logic                  hit_count_clear;
  logic                  hit_table_addr;
  logic                  hit_table_data;
  logic                  band_space;
  logic                  band_index;
  logic [1:0]            hit_band;
  logic                  table_access;
  logic                  write_ctrl;
  logic                  write_table_addr;
  logic [1:0]            write_step;
  logic [1:0]            write_delay;
  logic [1:0]            count_clear;
  logic [1:0][2:0][15:0] counter;      // OUT_CLIPS, GAIN_SATS, ERR_CLIPS per band

  // DECODE
  assign hit_ctrl        = reg_addr == ADDR_CTRL;
  assign hit_count_clear = reg_addr == ADDR_COUNT_CLEAR;
  assign hit_table_addr  = reg_addr == ADDR_TABLE_ADDR;
  assign hit_table_data  = reg_addr == ADDR_TABLE_DATA;

  assign band_space = reg_addr[9:8] == 2'b00
                   && (reg_addr[7:6] == 2'b01 || reg_addr[7:6] == 2'b10)
                   && reg_addr[5:3] == 3'd0;
  assign band_index = reg_addr[7];
  assign hit_band   = band_space ? (band_index ? 2'b10 : 2'b01) : 2'b00;

  assign table_unit = table_addr[9:8];
  assign refused    = lrn_en[table_addr[9]] || busy[table_addr[9]];

  assign table_access   = reg_access && hit_table_data && !refused;
  assign reg_table_read = hit_table_data && !reg_write && !refused;

  assign write_ctrl       = reg_access && reg_write && hit_ctrl;
  assign write_table_addr = reg_access && reg_write && hit_table_addr;
  assign count_clear      = (reg_access && reg_write && hit_count_clear) ? reg_wdata[1:0] : 2'b00;

  // READ
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (band_space) begin
      case (reg_addr[2:0])
        BAND_STEP:      reg_rdata = {12'd0, lo_step[band_index], 4'd0, tap1_step[band_index], 4'd0, tap0_step[band_index]};
        BAND_DELAY:     reg_rdata = {24'd0, loop_delay[band_index]};
        BAND_OUT_CLIPS: reg_rdata = {16'd0, counter[band_index][0]};
        BAND_GAIN_SATS: reg_rdata = {16'd0, counter[band_index][1]};
        BAND_ERR_CLIPS: reg_rdata = {16'd0, counter[band_index][2]};
        BAND_LO_I:      reg_rdata = {{12{lo_i[band_index][19]}}, lo_i[band_index]};
        BAND_LO_Q:      reg_rdata = {{12{lo_q[band_index][19]}}, lo_q[band_index]};
        default:        reg_error = 1'b1;
      endcase
    end else begin
      case (reg_addr)
        ADDR_ID:          reg_rdata = ID_VALUE;
        ADDR_CONFIG:      reg_rdata = {28'd0, 4'(ERROR_WIDTH)};
        ADDR_CTRL:        reg_rdata = {25'd0, lo_en[1], lrn_en[1], act_en[1], 1'b0, lo_en[0], lrn_en[0], act_en[0]};
        ADDR_STATUS:      reg_rdata = {30'd0, busy};
        ADDR_COUNT_CLEAR: reg_rdata = '0;
        ADDR_TABLE_ADDR:  reg_rdata = {21'd0, table_addr};
        ADDR_TABLE_DATA:  reg_error = refused;
        default:          reg_error = 1'b1;
      endcase
    end
  end

  assign table_rdata = tbl_rdata[table_unit];

  // The gates of registers with a reset value are held open during reset,
  // because a simulator that starts with the reset already low sees no
  // falling edge and would skip the clear.

  // CTRL
  logic clk_ctrl;

  dpd_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      act_en <= 2'b00;
      lrn_en <= 2'b00;
      lo_en  <= 2'b00;
    end else begin
      act_en <= {reg_wdata[4], reg_wdata[0]};
      lrn_en <= {reg_wdata[5], reg_wdata[1]};
      lo_en  <= {reg_wdata[6], reg_wdata[2]};
    end
  end

  // TABLE_ADDR
  logic clk_table_addr;

  dpd_clock_gate u_table_addr_gate (
    .clk         (clk),
    .enable      (write_table_addr || table_access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_table_addr)
  );

  always_ff @(posedge clk_table_addr or negedge rst_n) begin
    if (!rst_n)
      table_addr <= '0;
    else if (write_table_addr)
      table_addr <= reg_wdata[10:0];
    else
      table_addr[7:0] <= table_addr[7:0] + 8'd1;
  end

  // TABLE ENGINE
  logic clk_table;

  dpd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_access),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  always_ff @(posedge clk_table) begin
    tbl_copy  <= table_addr[10];
    tbl_bin   <= table_addr[7:0];
    tbl_wdata <= reg_wdata;
  end

  // The strobes drive macro write and read enables, so they are cleared
  // synchronously and carry no asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wen <= 4'b0000;
      tbl_ren <= 4'b0000;
    end else begin
      tbl_wen <= (table_access && reg_write) ? 4'b0001 << table_unit : 4'b0000;
      tbl_ren <= (table_access && !reg_write) ? 4'b0001 << table_unit : 4'b0000;
    end
  end

  // BAND REGISTERS AND COUNTERS
  for (genvar band = 0; band < 2; band++) begin : g_band
    logic        clk_step;
    logic        clk_delay;
    logic [11:0] step_q;   // {LO_STEP, TAP1_STEP, TAP0_STEP}
    logic [7:0]  delay_q;
    logic [2:0]  event_in;

    assign write_step[band]  = reg_access && reg_write && hit_band[band] && reg_addr[2:0] == BAND_STEP;
    assign write_delay[band] = reg_access && reg_write && hit_band[band] && reg_addr[2:0] == BAND_DELAY;

    dpd_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (write_step[band] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_step)
    );

    always_ff @(posedge clk_step or negedge rst_n) begin
      if (!rst_n)
        step_q <= 12'hCEE;
      else
        step_q <= {reg_wdata[19:16], reg_wdata[11:8], reg_wdata[3:0]};
    end

    assign tap0_step[band] = step_q[3:0];
    assign tap1_step[band] = step_q[7:4];
    assign lo_step[band]   = step_q[11:8];

    dpd_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (write_delay[band] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_delay)
    );

    always_ff @(posedge clk_delay or negedge rst_n) begin
      if (!rst_n)
        delay_q <= 8'h10;
      else
        delay_q <= reg_wdata[7:0];
    end

    assign loop_delay[band] = delay_q;

    assign event_in = {err_clip[band], gain_sat[band], out_clip[band]};

    for (genvar kind = 0; kind < 3; kind++) begin : g_counter
      logic        clk_count;
      logic [15:0] count_q;

      dpd_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (event_in[kind] || count_clear[band] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_count)
      );

      always_ff @(posedge clk_count or negedge rst_n) begin
        if (!rst_n)
          count_q <= '0;
        else if (count_clear[band])
          count_q <= '0;
        else if (count_q != 16'hFFFF)
          count_q <= count_q + 16'd1;
      end

      assign counter[band][kind] = count_q;
    end
  end

endmodule
