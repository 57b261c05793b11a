`timescale 1ns/1ps

module dhulera_dpd_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;     // bits compared at each scan_out
  localparam int MAX_ERRORS = 10;
  localparam realtime HALF  = 20.0ns;  // 40 ns shift period

  // DUT PORTS
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        out0_valid;
  logic [13:0] out0_i;
  logic [13:0] out0_q;
  logic        out1_valid;
  logic [13:0] out1_i;
  logic [13:0] out1_q;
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
    .in0_valid   (1'b0),
    .in0_i       (12'h000),
    .in0_q       (12'h000),
    .in1_valid   (1'b0),
    .in1_i       (12'h000),
    .in1_q       (12'h000),
    .obs0_valid  (1'b0),
    .obs0_i      (12'h000),
    .obs0_q      (12'h000),
    .obs1_valid  (1'b0),
    .obs1_i      (12'h000),
    .obs1_q      (12'h000),
    .out0_valid  (out0_valid),
    .out0_i      (out0_i),
    .out0_q      (out0_q),
    .out1_valid  (out1_valid),
    .out1_i      (out1_i),
    .out1_q      (out1_q),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;

  // PATTERN AND RESPONSE
  logic sent     [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic received [CHAINS][MAX_LENGTH + EXTRA_BITS];

  int error_count;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %s", text);
  endfunction

  // Cycles by which the response lags the pattern, for the report when a
  // chain fails. A lag that matches nowhere gives -1.
  function automatic int measured_length(int chain);
    for (int lag = 1; lag < cycles - 32; lag++) begin
      bit same;
      same = 1'b1;
      for (int cycle = lag; cycle < cycles && same; cycle++)
        same = received[chain][cycle] === sent[chain][cycle - lag];
      if (same)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    string name;

    // SETTINGS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("ERROR missing or bad +length%0d", chain);
        $error("no chain lengths");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;

    // SHIFT MODE
    // Both clocks rise together from one tester edge. The resets are the raw
    // pins in test mode and stay inactive.
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 8'h00;

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, so the bit
    // sent before rising edge k leaves chain c after edge k + length - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = 1'($urandom);
        scan_in[chain]         = sent[chain][cycle];
      end
      #(HALF);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF);
      clk  = 1'b0;
      pclk = 1'b0;
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          wrong++;
          if (first < 0)
            first = cycle;
        end
      end
      if (wrong > 0) begin
        report_error($sformatf("chain %0d: %0d of %0d bits wrong, first after %0d shifts (got %b), response lags by %0d, expected %0d",
                               chain, wrong, cycles - length[chain], first, received[chain][first],
                               measured_length(chain), length[chain]));
      end else begin
        $display("chain %0d: %0d flip-flops, %0d bits compared", chain, length[chain], cycles - length[chain]);
      end
    end

    if (error_count == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d chains)", error_count);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
