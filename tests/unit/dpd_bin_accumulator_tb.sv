// Accumulator and its learner-copy macro against sample-by-sample LMS.
module dpd_bin_accumulator_tb;
  import dpd_pkg::*;

  // SETTINGS

  int unsigned seed    = 1;
  int          updates = 20000;
  int          resets  = 3;

  // CLOCK AND RESET

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = !clk;

  // STIMULUS PIPELINE

  logic                          s1_valid;
  logic [7:0]                    s1_bin;
  logic signed [DELTA_WIDTH-1:0] s1_delta_i;
  logic signed [DELTA_WIDTH-1:0] s1_delta_q;
  logic                          s2_valid;
  logic [7:0]                    s2_bin;
  logic signed [DELTA_WIDTH-1:0] s2_delta_i;
  logic signed [DELTA_WIDTH-1:0] s2_delta_q;
  logic                          s3_valid;
  logic [7:0]                    s3_bin;
  logic signed [DELTA_WIDTH-1:0] s3_delta_i;
  logic signed [DELTA_WIDTH-1:0] s3_delta_q;

  logic                          next_valid;
  logic [7:0]                    next_bin;
  logic signed [DELTA_WIDTH-1:0] next_delta_i;
  logic signed [DELTA_WIDTH-1:0] next_delta_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= next_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_bin     <= next_bin;
    s1_delta_i <= next_delta_i;
    s1_delta_q <= next_delta_q;
    s2_bin     <= s1_bin;
    s2_delta_i <= s1_delta_i;
    s2_delta_q <= s1_delta_q;
    s3_bin     <= s2_bin;
    s3_delta_i <= s2_delta_i;
    s3_delta_q <= s2_delta_q;
  end

  // DESIGN AND MACRO

  logic [31:0] read_data;
  logic [31:0] write_data;
  logic [7:0]  write_bin;
  logic        write_enable;
  logic        gain_sat;
  logic        busy;
  logic        load_enable;
  logic [7:0]  load_bin;
  logic [31:0] load_data;
  logic [31:0] unused_b_dout;

  dpd_bin_accumulator u_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .valid        (s2_valid),
    .bin          (s2_bin),
    .read_data    (read_data),
    .table_read   (1'b0),
    .delta_i      (s3_delta_i),
    .delta_q      (s3_delta_q),
    .write_data   (write_data),
    .write_bin    (write_bin),
    .write_enable (write_enable),
    .gain_sat     (gain_sat),
    .busy         (busy),
    .read_word    ()
  );

  dpd_sram_256x32 u_lrn_table (
    .clk    (clk),
    .a_men  (1'b1),
    .a_wen  (1'b0),
    .a_ren  (1'b1),
    .a_addr (s1_bin),
    .a_din  (32'h0000_0000),
    .a_dout (read_data),
    .b_men  (1'b1),
    .b_wen  (write_enable | load_enable),
    .b_ren  (1'b0),
    .b_addr (load_enable ? load_bin : write_bin),
    .b_din  (load_enable ? load_data : write_data),
    .b_dout (unused_b_dout)
  );

  // REFERENCE

  logic signed [15:0] gain_i [256];
  logic signed [15:0] gain_q [256];

  typedef struct {
    logic [7:0]  bin;
    logic [31:0] word;
    logic        sat;
  } write_t;

  write_t expected [$];

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value, output logic hit);
    hit = 1'b0;
    if (value > 18'sd32767) begin
      hit = 1'b1;
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      hit = 1'b1;
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  int applied       = 0;
  int checked       = 0;
  int errors        = 0;
  int sat_high      = 0;
  int sat_low       = 0;
  int edges         = 0;

  // An update at stage 3 before an edge has its recurrence at that edge, and
  // is written even when the reset falls in the following cycle.
  always @(posedge clk) begin
    if (s3_valid) begin : apply
      write_t           item;
      logic signed [17:0] sum_i;
      logic signed [17:0] sum_q;
      logic             hit_i;
      logic             hit_q;

      sum_i = 18'(gain_i[s3_bin]) + 18'(s3_delta_i);
      sum_q = 18'(gain_q[s3_bin]) + 18'(s3_delta_q);
      gain_i[s3_bin] = sat16(sum_i, hit_i);
      gain_q[s3_bin] = sat16(sum_q, hit_q);
      sat_high += int'((hit_i && sum_i > 0) || (hit_q && sum_q > 0));
      sat_low  += int'((hit_i && sum_i < 0) || (hit_q && sum_q < 0));
      item.bin  = s3_bin;
      item.word = {gain_q[s3_bin], gain_i[s3_bin]};
      item.sat  = hit_i | hit_q;
      expected.push_back(item);
      applied++;
    end
  end

  // CHECK OF EVERY WRITE

  // Stimulus changes at the falling edge and checks sample at the rising
  // edge, before any register of the design has moved.
  always @(posedge clk) begin
    if (write_enable === 1'b1) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: write of bin %0d with no update pending", $time, write_bin);
        errors++;
      end else begin : compare
        write_t item;
        item = expected.pop_front();
        if (write_bin !== item.bin || write_data !== item.word || (rst_n && gain_sat !== item.sat)) begin
          $display("ERROR %0t: bin %0d word %h sat %b, expected bin %0d word %h sat %b",
                   $time, write_bin, write_data, gain_sat, item.bin, item.word, item.sat);
          errors++;
        end
        checked++;
      end
    end else if (write_enable !== 1'b0 && edges > 0) begin
      $display("ERROR %0t: write enable unknown", $time);
      errors++;
    end
    if (rst_n && !write_enable && gain_sat !== 1'b0) begin
      $display("ERROR %0t: gain_sat without a write", $time);
      errors++;
    end
    if (errors > 10) begin
      $fatal(1, "too many mismatches");
    end
    edges++;
  end

  // COVERAGE OF THE FORWARD WINDOW

  // For every update, which of the three cycles before held a valid update of
  // the same bin (bit d-1 for distance d), and the nearest such distance.
  logic       history_valid [1:4];
  logic [7:0] history_bin   [1:4];
  int         pattern_count [8];
  int         nearest_count [1:5];
  int         gap_count     = 0;

  task automatic note_update(input logic valid, input logic [7:0] bin);
    int   nearest;
    logic gap;
    logic [2:0] pattern;

    nearest = 5;
    gap     = 1'b0;
    pattern = 3'b000;
    if (valid) begin
      for (int distance = 4; distance >= 1; distance--) begin
        if (history_valid[distance] && history_bin[distance] == bin) begin
          nearest = distance;
          if (distance <= 3) begin
            pattern[distance-1] = 1'b1;
          end
        end
      end
      for (int distance = 1; distance < nearest && nearest <= 4; distance++) begin
        gap |= !history_valid[distance];
      end
      pattern_count[pattern]++;
      nearest_count[nearest]++;
      gap_count += int'(gap);
    end
    for (int distance = 4; distance > 1; distance--) begin
      history_valid[distance] = history_valid[distance-1];
      history_bin[distance]   = history_bin[distance-1];
    end
    history_valid[1] = valid;
    history_bin[1]   = bin;
  endtask

  task automatic clear_history();
    for (int distance = 1; distance <= 4; distance++) begin
      history_valid[distance] = 1'b0;
      history_bin[distance]   = 8'h00;
    end
  endtask

  // RANDOM STREAMS

  // Each phase picks a valid rate, a set of hot bins and a delta range, so
  // that repeats at every distance and saturation in both directions occur.
  int         phase_left   = 0;
  int         valid_rate   = 100;
  int         hot_rate     = 90;
  int         hot_count    = 1;
  logic [7:0] hot_bins [4];
  int         delta_range  = 64;
  int         delta_bias   = 0;

  task automatic new_phase();
    phase_left = 50 + $urandom_range(250);
    case ($urandom_range(3))
      0: valid_rate = 100;
      1: valid_rate = 80;
      2: valid_rate = 50;
      default: valid_rate = 25;
    endcase
    hot_rate  = $urandom_range(100);
    hot_count = 1 + $urandom_range(3);
    for (int index = 0; index < 4; index++) begin
      hot_bins[index] = 8'($urandom);
    end
    case ($urandom_range(4))
      0: delta_range = 16;
      1: delta_range = 1024;
      2: delta_range = 16384;
      3: delta_range = 65536;
      default: delta_range = 4096;
    endcase
    case ($urandom_range(4))
      0: delta_bias = delta_range / 2;
      1: delta_bias = -(delta_range / 2);
      default: delta_bias = 0;
    endcase
  endtask

  function automatic logic signed [DELTA_WIDTH-1:0] random_delta();
    int value;
    value = int'($urandom_range(2 * delta_range)) - delta_range + delta_bias;
    if (value > 65535) begin
      value = 65535;
    end
    if (value < -65536) begin
      value = -65536;
    end
    return DELTA_WIDTH'(value);
  endfunction

  task automatic draw(input logic allow);
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;
    next_valid = allow && ($urandom_range(99) < valid_rate);
    if ($urandom_range(99) < hot_rate) begin
      next_bin = hot_bins[$urandom_range(hot_count - 1)];
    end else begin
      next_bin = 8'($urandom);
    end
    next_delta_i = random_delta();
    next_delta_q = random_delta();
  endtask

  // SEQUENCE

  int reset_at [$];

  initial begin : sequence_main
    int cycle;
    int issued;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("updates=%d", updates));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));

    next_valid   = 1'b0;
    next_bin     = 8'h00;
    next_delta_i = '0;
    next_delta_q = '0;
    load_enable  = 1'b0;
    load_bin     = 8'h00;
    load_data    = '0;
    clear_history();
    for (int index = 0; index < 8; index++) begin
      pattern_count[index] = 0;
    end
    for (int distance = 1; distance <= 5; distance++) begin
      nearest_count[distance] = 0;
    end
    for (int index = 0; index < resets; index++) begin
      reset_at.push_back($urandom_range(updates - 1));
    end

    // table load during reset, some gains near full scale
    repeat (2) @(negedge clk);
    for (int index = 0; index < 256; index++) begin
      logic signed [15:0] value_i;
      logic signed [15:0] value_q;
      case ($urandom_range(3))
        0: value_i = 16'sh7ff0;
        1: value_i = 16'sh8010;
        default: value_i = 16'($urandom);
      endcase
      value_q = 16'($urandom);
      gain_i[index] = value_i;
      gain_q[index] = value_q;
      load_enable = 1'b1;
      load_bin    = 8'(index);
      load_data   = {value_q, value_i};
      @(negedge clk);
    end
    load_enable = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    // updates, with resets in mid-stream
    issued = 0;
    cycle  = 0;
    while (issued < updates) begin
      if (reset_at.size() > 0 && issued >= reset_at[0]) begin
        void'(reset_at.pop_front());
        rst_n      = 1'b0;
        next_valid = 1'b0;
        repeat (1 + $urandom_range(3)) @(negedge clk);
        rst_n = 1'b1;
        clear_history();
      end
      draw(1'b1);
      issued += int'(next_valid);
      note_update(next_valid, next_bin);
      @(negedge clk);
      cycle++;
    end

    // drain, then read every bin back
    next_valid = 1'b0;
    repeat (8) @(negedge clk);
    for (int index = 0; index < 258; index++) begin
      if (index > 1 && read_data !== {gain_q[index-2], gain_i[index-2]}) begin
        $display("ERROR: bin %0d holds %h, expected %h", index - 2, read_data,
                 {gain_q[index-2], gain_i[index-2]});
        errors++;
      end
      next_bin = 8'(index);
      @(negedge clk);
    end

    // summary
    $display("seed %0d: %0d updates applied, %0d writes checked, %0d cycles", seed, applied, checked, cycle);
    $display("nearest repeat at distance 1..4: %0d %0d %0d %0d, none within 4: %0d",
             nearest_count[1], nearest_count[2], nearest_count[3], nearest_count[4], nearest_count[5]);
    $display("repeats at distances {3,2,1}: 000 %0d, 001 %0d, 010 %0d, 011 %0d, 100 %0d, 101 %0d, 110 %0d, 111 %0d",
             pattern_count[0], pattern_count[1], pattern_count[2], pattern_count[3],
             pattern_count[4], pattern_count[5], pattern_count[6], pattern_count[7]);
    $display("repeats across a gap %0d, saturated high %0d, low %0d, resets %0d", gap_count, sat_high, sat_low, resets);

    if (expected.size() != 0) begin
      $display("ERROR: %0d updates never written", expected.size());
      errors++;
    end
    for (int index = 0; index < 8; index++) begin
      if (pattern_count[index] == 0) begin
        $display("ERROR: repeat pattern %b not reached", 3'(index));
        errors++;
      end
    end
    for (int distance = 1; distance <= 4; distance++) begin
      if (nearest_count[distance] == 0) begin
        $display("ERROR: no repeat at distance %0d", distance);
        errors++;
      end
    end
    if (gap_count == 0 || sat_high == 0 || sat_low == 0) begin
      $display("ERROR: gaps or saturation not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
