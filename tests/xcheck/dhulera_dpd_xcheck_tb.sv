`timescale 1ns/1ps

module dhulera_dpd_xcheck_tb;

  // TIMING
  localparam realtime CLK_HALF  = 3.636ns;
  localparam realtime PCLK_HALF = 10.0ns;

  // SCHEDULE IN CLK EDGES
  localparam int FIRST_RELEASE  = 10;    // rst_n seen high at this edge
  localparam int SECOND_RESET   = 700;   // rst_n alone, in mid-traffic
  localparam int SECOND_LENGTH  = 6;
  localparam int LAST_EDGE      = 1400;

  // SCHEDULE IN PCLK EDGES
  localparam int PRESET_RELEASE = 4;     // presetn seen high at this edge
  localparam int TRANSFER_LIMIT = 60;    // pclk cycles to PREADY

  localparam int MAX_ERRORS     = 10;
  localparam int MIN_VALIDS     = 200;   // outputs of each band that must be seen

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h024;
  localparam logic [11:0] ADDR_OUT_CLIPS0 = 12'h108;
  localparam logic [11:0] ADDR_GAIN_SATS1 = 12'h20C;
  localparam logic [11:0] ADDR_UNLISTED   = 12'hFFC;

  // DUT PORTS
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        in0_valid;
  logic [11:0] in0_i;
  logic [11:0] in0_q;
  logic        in1_valid;
  logic [11:0] in1_i;
  logic [11:0] in1_q;
  logic        obs0_valid;
  logic [11:0] obs0_i;
  logic [11:0] obs0_q;
  logic        obs1_valid;
  logic [11:0] obs1_i;
  logic [11:0] obs1_q;
  logic        out0_valid;
  logic [13:0] out0_i;
  logic [13:0] out0_q;
  logic        out1_valid;
  logic [13:0] out1_i;
  logic [13:0] out1_q;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  dhulera_dpd dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in0_valid   (in0_valid),
    .in0_i       (in0_i),
    .in0_q       (in0_q),
    .in1_valid   (in1_valid),
    .in1_i       (in1_i),
    .in1_q       (in1_q),
    .obs0_valid  (obs0_valid),
    .obs0_i      (obs0_i),
    .obs0_q      (obs0_q),
    .obs1_valid  (obs1_valid),
    .obs1_i      (obs1_i),
    .obs1_q      (obs1_q),
    .out0_valid  (out0_valid),
    .out0_i      (out0_i),
    .out0_q      (out0_q),
    .out1_valid  (out1_valid),
    .out1_i      (out1_i),
    .out1_q      (out1_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RUN STATE
  int   clk_edge;
  int   pclk_edge;
  bit   clk_checked;
  bit   pclk_checked;
  bit   clk_done;
  bit   apb_done;
  int   error_count;
  int   valid_count [2];
  int   transfer_count;
  int   refused_count;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %.1f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  // Both are low at time 0 and no edges of the two coincide.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  always @(posedge clk)
    clk_edge <= clk_edge + 1;

  always @(posedge pclk)
    pclk_edge <= pclk_edge + 1;

  // CONTROL OUTPUTS
  // Both resets are low from time 0, so they have acted once each clock has
  // seen two edges.
  always @(negedge clk) begin
    if (clk_edge >= 3 && pclk_edge >= 2) begin
      clk_checked = 1'b1;
      if ($isunknown(out0_valid))
        report_error($sformatf("out0_valid is %b after clk edge %0d", out0_valid, clk_edge - 1));
      if ($isunknown(out1_valid))
        report_error($sformatf("out1_valid is %b after clk edge %0d", out1_valid, clk_edge - 1));
      if ($isunknown(scan_out))
        report_error($sformatf("scan_out is %b after clk edge %0d", scan_out, clk_edge - 1));
      valid_count[0] += out0_valid === 1'b1;
      valid_count[1] += out1_valid === 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (clk_edge >= 3 && pclk_edge >= 2) begin
      pclk_checked = 1'b1;
      if ($isunknown(apb_pready))
        report_error($sformatf("apb_pready is %b after pclk edge %0d", apb_pready, pclk_edge - 1));
      if ($isunknown(apb_pslverr))
        report_error($sformatf("apb_pslverr is %b after pclk edge %0d", apb_pslverr, pclk_edge - 1));
      if ($isunknown(scan_out))
        report_error($sformatf("scan_out is %b after pclk edge %0d", scan_out, pclk_edge - 1));
    end
  end

  // SAMPLE AND OBSERVATION TRAFFIC
  // Valids are unknown while the clk domain is in reset and up to the edge
  // before the first working one, because samples offered then are dropped.
  // Data is unknown whenever its valid is low.
  task automatic drive_sample(output logic valid, output logic [11:0] i, output logic [11:0] q, input bit live);
    if (!live) begin
      valid = 1'bx;
      i     = 'x;
      q     = 'x;
    end else if ($urandom_range(3) != 0) begin
      valid = 1'b1;
      i     = 12'($urandom);
      q     = 12'($urandom);
    end else begin
      valid = 1'b0;
      i     = 'x;
      q     = 'x;
    end
  endtask

  initial begin
    bit live;

    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 'x;
    rst_n     = 1'b0;
    drive_sample(in0_valid, in0_i, in0_q, 1'b0);
    drive_sample(in1_valid, in1_i, in1_q, 1'b0);
    drive_sample(obs0_valid, obs0_i, obs0_q, 1'b0);
    drive_sample(obs1_valid, obs1_i, obs1_q, 1'b0);

    // Inputs change at the falling edge before the rising edge clk_edge.
    while (clk_edge < LAST_EDGE) begin
      @(negedge clk);
      if (clk_edge == FIRST_RELEASE || clk_edge == SECOND_RESET + SECOND_LENGTH)
        rst_n = 1'b1;
      if (clk_edge == SECOND_RESET)
        rst_n = 1'b0;
      live = (clk_edge >= FIRST_RELEASE + 2)
          && !(clk_edge >= SECOND_RESET && clk_edge < SECOND_RESET + SECOND_LENGTH + 2);
      drive_sample(in0_valid, in0_i, in0_q, live);
      drive_sample(in1_valid, in1_i, in1_q, live);
      drive_sample(obs0_valid, obs0_i, obs0_q, live);
      drive_sample(obs1_valid, obs1_i, obs1_q, live);
    end
    clk_done = 1'b1;
  end

  // APB TRANSFERS
  // The bench waits for PREADY, so it follows the bridge's own wait states.
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    int waited;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < TRANSFER_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      report_error($sformatf("no PREADY within %0d pclk cycles for address 0x%03h", TRANSFER_LIMIT, address));
      error = 1'bx;
      rdata = 'x;
    end else begin
      error = apb_pslverr;
      rdata = apb_prdata;
      transfer_count++;
      refused_count += apb_pslverr === 1'b1;
    end
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(1'b1, address, data, rdata, error);
    if (expect_error !== 1'bx && error !== expect_error)
      report_error($sformatf("write of 0x%03h ended with PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic expect_error, output logic [31:0] rdata);
    logic error;

    apb_transfer(1'b0, address, 'x, rdata, error);
    if (expect_error !== 1'bx && error !== expect_error)
      report_error($sformatf("read of 0x%03h ended with PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic check_id();
    logic [31:0] rdata;

    apb_read(ADDR_ID, 1'b0, rdata);
    if (rdata !== 32'h4450_4431)
      report_error($sformatf("ID reads 0x%08h", rdata));
  endtask

  initial begin
    logic [31:0] rdata;

    presetn     = 1'b0;
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;

    // FIRST RESETS
    // The control inputs are unknown until the edge before the first
    // working edge of the APB side.
    while (pclk_edge < PRESET_RELEASE)
      @(negedge pclk);
    presetn = 1'b1;
    while (pclk_edge < PRESET_RELEASE + 2)
      @(negedge pclk);
    apb_idle();

    // Transfers end with PSLVERR until the reset flag has cleared, about
    // five pclk cycles after the clk domain leaves reset.
    wait (clk_edge >= FIRST_RELEASE + 40);

    // NORMAL ACCESSES
    // Tables are unknown, so the enabled actuators carry unknown data while
    // the valids must stay known.
    check_id();
    apb_write(ADDR_CTRL, 32'h0000_0077, 1'b0);
    apb_read(ADDR_CTRL, 1'b0, rdata);
    if (rdata !== 32'h0000_0077)
      report_error($sformatf("CTRL reads 0x%08h after a write of 0x77", rdata));
    apb_write(ADDR_TABLE_ADDR, 32'h0000_0000, 1'b0);
    apb_read(ADDR_TABLE_DATA, 1'b1, rdata);
    apb_write(ADDR_TABLE_DATA, 32'h4000_0000, 1'b1);
    apb_read(ADDR_UNLISTED, 1'b1, rdata);
    repeat (4) begin
      apb_read(ADDR_STATUS, 1'b0, rdata);
      apb_read(ADDR_OUT_CLIPS0, 1'b0, rdata);
      apb_read(ADDR_GAIN_SATS1, 1'b0, rdata);
    end

    // RESET OF THE CLK DOMAIN ALONE
    // A transfer is started just before rst_n falls, and more follow while
    // the clk domain is in reset and after it.
    wait (clk_edge >= SECOND_RESET - 4);
    apb_write(ADDR_CTRL, 32'h0000_0011, 1'bx);
    apb_read(ADDR_STATUS, 1'bx, rdata);
    wait (clk_edge >= SECOND_RESET + SECOND_LENGTH + 40);
    check_id();
    apb_read(ADDR_CTRL, 1'b0, rdata);
    if (rdata !== 32'h0000_0000)
      report_error($sformatf("CTRL reads 0x%08h after the clk-domain reset", rdata));
    apb_write(ADDR_CTRL, 32'h0000_0077, 1'b0);

    // RESET OF THE APB SIDE ALONE
    // presetn falls in the access phase of a write, and a read follows in the
    // first cycle after the APB side leaves reset.
    fork
      apb_write(ADDR_CTRL, 32'h0000_0033, 1'bx);
      begin
        repeat (2) @(negedge pclk);
        presetn = 1'b0;
        @(negedge pclk);
        presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_idle();
    repeat (2) @(negedge pclk);
    apb_read(ADDR_STATUS, 1'b0, rdata);
    check_id();
    apb_write(ADDR_CTRL, 32'h0000_0077, 1'b0);

    repeat (6)
      apb_read(ADDR_OUT_CLIPS0, 1'b0, rdata);
    apb_done = 1'b1;
  end

  // END OF RUN
  initial begin
    wait (clk_done && apb_done);
    repeat (4) @(negedge pclk);
    if (!clk_checked || !pclk_checked)
      report_error("the outputs were never checked");
    if (valid_count[0] < MIN_VALIDS || valid_count[1] < MIN_VALIDS)
      report_error($sformatf("too few valid outputs to judge: %0d and %0d", valid_count[0], valid_count[1]));
    if (refused_count < 3)
      report_error($sformatf("only %0d refused transfers seen", refused_count));
    $display("outputs seen valid: band 0 %0d, band 1 %0d; transfers %0d, refused %0d",
             valid_count[0], valid_count[1], transfer_count, refused_count);
    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", error_count);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #(100us);
    report_error("time-out");
    $display("XCHECK FAIL (time-out)");
    $error("time-out");
    $finish;
  end

endmodule
