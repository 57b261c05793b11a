// Tap with its tables: actuator products through the write bypass and learner updates.
module dpd_tap_tb;
  import dpd_pkg::*;

  // SETTINGS

  int unsigned seed   = 1;
  int          rounds = 6;

  localparam logic [30:0] SEED   = 31'h2B3C4D5E;
  localparam int          CYCLES = 40000;

  // CLOCK AND RESET

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = !clk;

  // INPUTS

  logic [7:0]                    act_bin;
  logic                          act_valid;
  logic signed [11:0]            act_x_i;
  logic signed [11:0]            act_x_q;
  logic                          lrn_valid;
  logic [7:0]                    lrn_bin;
  logic signed [11:0]            lrn_u_i;
  logic signed [11:0]            lrn_u_q;
  logic signed [ERROR_WIDTH-1:0] lrn_e_i;
  logic signed [ERROR_WIDTH-1:0] lrn_e_q;
  logic [3:0]                    step;
  logic                          tbl_wen;
  logic                          tbl_ren;
  logic                          tbl_copy;
  logic [7:0]                    tbl_bin;
  logic [31:0]                   tbl_wdata;

  // TAP 0 AND TAP 1

  // Both taps see the same inputs and seed, so their learners agree and only
  // the product timing differs.
  logic signed [28:0] direct_i;
  logic signed [28:0] direct_q;
  logic signed [28:0] delayed_i;
  logic signed [28:0] delayed_q;
  logic               direct_busy;
  logic               delayed_busy;
  logic               direct_sat;
  logic               delayed_sat;
  logic [31:0]        direct_rdata;
  logic [31:0]        delayed_rdata;

  dpd_tap #(
    .SEED          (SEED),
    .DELAY_PRODUCT (1'b0)
  ) u_tap0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .act_bin    (act_bin),
    .act_valid  (act_valid),
    .act_x_i    (act_x_i),
    .act_x_q    (act_x_q),
    .act_prod_i (direct_i),
    .act_prod_q (direct_q),
    .lrn_valid  (lrn_valid),
    .lrn_bin    (lrn_bin),
    .lrn_u_i    (lrn_u_i),
    .lrn_u_q    (lrn_u_q),
    .lrn_e_i    (lrn_e_i),
    .lrn_e_q    (lrn_e_q),
    .step       (step),
    .busy       (direct_busy),
    .gain_sat   (direct_sat),
    .tbl_wen    (tbl_wen),
    .tbl_ren    (tbl_ren),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (direct_rdata)
  );

  dpd_tap #(
    .SEED          (SEED),
    .DELAY_PRODUCT (1'b1)
  ) u_tap1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .act_bin    (act_bin),
    .act_valid  (act_valid),
    .act_x_i    (act_x_i),
    .act_x_q    (act_x_q),
    .act_prod_i (delayed_i),
    .act_prod_q (delayed_q),
    .lrn_valid  (lrn_valid),
    .lrn_bin    (lrn_bin),
    .lrn_u_i    (lrn_u_i),
    .lrn_u_q    (lrn_u_q),
    .lrn_e_i    (lrn_e_i),
    .lrn_e_q    (lrn_e_q),
    .step       (step),
    .busy       (delayed_busy),
    .gain_sat   (delayed_sat),
    .tbl_wen    (tbl_wen),
    .tbl_ren    (tbl_ren),
    .tbl_copy   (tbl_copy),
    .tbl_bin    (tbl_bin),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (delayed_rdata)
  );

  // REFERENCE STATE

  // Everything is indexed by the clk edge after which an input stands: a
  // sample whose bin stands after edge n+2 has its read captured at n+3, and
  // an update whose inputs stand after edge m writes at m+4.
  logic [31:0]        table_ref  [256];       // sample-by-sample LMS
  logic [31:0]        actuator_ref [256];     // the actuator copy as the reads see it
  logic [30:0]        dither_ref;

  logic               sample_valid [CYCLES];
  logic [7:0]         sample_bin   [CYCLES];
  logic signed [11:0] sample_i     [CYCLES];
  logic signed [11:0] sample_q     [CYCLES];
  logic [31:0]        sample_gain  [CYCLES];

  logic               write_at     [CYCLES];  // capture edge of a table write
  logic [7:0]         write_bin    [CYCLES];
  logic [31:0]        write_word   [CYCLES];
  logic               write_learner [CYCLES];

  logic               update_at    [CYCLES];  // edge 1 of an update
  logic [3:0]         update_step  [CYCLES];
  logic               update_sat   [CYCLES];

  logic               read_at      [CYCLES];  // edge of a table read
  logic               read_copy    [CYCLES];
  logic [7:0]         read_bin     [CYCLES];

  int errors = 0;
  int products_checked = 0;
  int updates_done = 0;
  int readbacks_checked = 0;
  int bypass_same [2];
  int bypass_later [2];
  int bypass_both = 0;
  int sat_updates = 0;

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic longint sat17(input longint value);
    if (value > 65535) begin
      return 65535;
    end
    if (value < -65536) begin
      return -65536;
    end
    return value;
  endfunction

  function automatic logic signed [28:0] product(input logic [31:0] gain, input logic signed [11:0] x_i,
                                                 input logic signed [11:0] x_q, input logic quadrature);
    longint gain_i;
    longint gain_q;
    gain_i = longint'(signed'(gain[15:0]));
    gain_q = longint'(signed'(gain[31:16]));
    if (quadrature) begin
      return 29'(gain_i * x_q + gain_q * x_i);
    end
    return 29'(gain_i * x_i - gain_q * x_q);
  endfunction

  task automatic report(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many mismatches");
    end
  endtask

  // One learner update in sequence, with its dither step.
  task automatic learn(input int edge_index, input logic [7:0] bin, input logic signed [11:0] u_i,
                       input logic signed [11:0] u_q, input logic signed [ERROR_WIDTH-1:0] e_i,
                       input logic signed [ERROR_WIDTH-1:0] e_q, input logic [3:0] shift);
    longint p_i;
    longint p_q;
    longint d_i;
    longint d_q;
    longint delta_i;
    longint delta_q;
    longint sum_i;
    longint sum_q;

    p_i = longint'(e_i) * longint'(u_i) + longint'(e_q) * longint'(u_q);
    p_q = longint'(e_q) * longint'(u_i) - longint'(e_i) * longint'(u_q);
    d_i = longint'(dither_ref[14:0]) % (longint'(1) << shift);
    d_q = longint'(dither_ref[29:15]) % (longint'(1) << shift);
    delta_i = sat17((p_i + d_i) >>> shift);
    delta_q = sat17((p_q + d_q) >>> shift);
    sum_i = longint'(signed'(table_ref[bin][15:0])) + delta_i;
    sum_q = longint'(signed'(table_ref[bin][31:16])) + delta_q;
    table_ref[bin] = {sat16(sum_q), sat16(sum_i)};
    dither_ref = {dither_ref[29:0], dither_ref[30] ^ dither_ref[27]};

    update_at[edge_index]   = 1'b1;
    update_step[edge_index] = shift;
    update_sat[edge_index]  = sum_i > 32767 || sum_i < -32768 || sum_q > 32767 || sum_q < -32768;
    write_at[edge_index + 4]      = 1'b1;
    write_bin[edge_index + 4]     = bin;
    write_word[edge_index + 4]    = table_ref[bin];
    write_learner[edge_index + 4] = 1'b1;
    sat_updates += int'(update_sat[edge_index]);
    updates_done++;
  endtask

  // STIMULUS AND CHECKS

  typedef enum {LOAD, ACTUATE, LEARN, READ_BACK, IDLE} mode_t;

  mode_t      mode = IDLE;
  int         now  = -1;
  logic [7:0] hot_bins [4];
  int         learn_rate;
  logic [3:0] round_step;

  function automatic logic [7:0] pick_bin();
    if ($urandom_range(9) < 8) begin
      return hot_bins[$urandom_range(3)];
    end
    return 8'($urandom);
  endfunction

  always @(negedge clk) begin : cycle
    now++;

    // writes captured at this edge reach the actuator reference
    if (write_at[now]) begin
      actuator_ref[write_bin[now]] = write_word[now];
    end

    // the read captured one edge ago now sees every write up to this edge
    if (now >= 4 && sample_valid[now-4]) begin
      int n;
      n = now - 4;
      sample_gain[n] = actuator_ref[sample_bin[n]];
      for (int source = 0; source < 2; source++) begin
        logic same;
        logic later;
        same  = write_at[n+3] && write_bin[n+3] == sample_bin[n] && write_learner[n+3] == source[0];
        later = write_at[n+4] && write_bin[n+4] == sample_bin[n] && write_learner[n+4] == source[0];
        bypass_same[source]  += int'(same);
        bypass_later[source] += int'(later);
      end
      bypass_both += int'(write_at[n+3] && write_bin[n+3] == sample_bin[n] &&
                         write_at[n+4] && write_bin[n+4] == sample_bin[n]);
    end

    // tap 0 product of sample now-6, tap 1 of sample now-7
    if (now >= 6 && sample_valid[now-6]) begin
      int n;
      n = now - 6;
      if (direct_i !== product(sample_gain[n], sample_i[n], sample_q[n], 1'b0) ||
          direct_q !== product(sample_gain[n], sample_i[n], sample_q[n], 1'b1)) begin
        report($sformatf("tap 0 sample %0d bin %0d gain %h: product %h %h", n, sample_bin[n],
                         sample_gain[n], direct_i, direct_q));
      end
      products_checked++;
    end
    if (now >= 7 && rst_n) begin
      int n;
      logic signed [28:0] expected_i;
      logic signed [28:0] expected_q;
      n = now - 7;
      expected_i = sample_valid[n] ? product(sample_gain[n], sample_i[n], sample_q[n], 1'b0) : '0;
      expected_q = sample_valid[n] ? product(sample_gain[n], sample_i[n], sample_q[n], 1'b1) : '0;
      if (delayed_i !== expected_i || delayed_q !== expected_q) begin
        report($sformatf("tap 1 sample %0d: product %h %h, expected %h %h", n, delayed_i, delayed_q,
                         expected_i, expected_q));
      end
    end

    // busy while an update stands at edges 1 to 4, gain_sat after edge 4
    if (rst_n && now >= 3) begin
      logic expected_busy;
      expected_busy = update_at[now] || update_at[now-1] || update_at[now-2] || update_at[now-3];
      if (direct_busy !== expected_busy || delayed_busy !== expected_busy) begin
        report($sformatf("busy %b %b, expected %b", direct_busy, delayed_busy, expected_busy));
      end
      if (direct_sat !== (update_at[now-3] && update_sat[now-3]) || delayed_sat !== direct_sat) begin
        report($sformatf("gain_sat %b %b, expected %b", direct_sat, delayed_sat,
                         update_at[now-3] && update_sat[now-3]));
      end
    end

    // table read performed two edges ago
    if (now >= 2 && read_at[now-2]) begin
      logic [31:0] expected;
      expected = table_ref[read_bin[now-2]];
      if (direct_rdata !== expected || delayed_rdata !== expected) begin
        report($sformatf("copy %0d bin %0d reads %h %h, expected %h", read_copy[now-2],
                         read_bin[now-2], direct_rdata, delayed_rdata, expected));
      end
      readbacks_checked++;
    end

    // new inputs, standing after this edge
    tbl_wen   = 1'b0;
    tbl_ren   = 1'b0;
    lrn_valid = 1'b0;
    lrn_bin   = 8'($urandom);
    lrn_u_i   = 12'($urandom);
    lrn_u_q   = 12'($urandom);
    lrn_e_i   = ERROR_WIDTH'($urandom);
    lrn_e_q   = ERROR_WIDTH'($urandom);
    if (now >= 1 && update_at[now-1]) begin
      step = update_step[now-1];
    end else begin
      step = 4'($urandom);
    end

    act_bin = 8'($urandom);
    if (now >= 2) begin
      act_bin = sample_bin[now-2];
    end
    act_valid = 1'b0;
    act_x_i   = '0;
    act_x_q   = '0;
    if (now >= 4 && sample_valid[now-4]) begin
      act_valid = 1'b1;
      act_x_i   = sample_i[now-4];
      act_x_q   = sample_q[now-4];
    end

    sample_valid[now] = mode != IDLE && mode != LOAD && $urandom_range(9) < 8;
    sample_bin[now]   = pick_bin();
    sample_i[now]     = sample_valid[now] ? 12'($urandom) : '0;
    sample_q[now]     = sample_valid[now] ? 12'($urandom) : '0;
    if (sample_valid[now] && $urandom_range(9) == 0) begin
      sample_i[now] = 12'sh800;
      sample_q[now] = 12'sh800;
    end

    case (mode)
      LOAD, ACTUATE: begin
        if (mode == LOAD || $urandom_range(2) == 0) begin
          tbl_wen   = 1'b1;
          tbl_bin   = mode == LOAD ? 8'(now) : pick_bin();
          tbl_wdata = $urandom;
          table_ref[tbl_bin]   = tbl_wdata;
          write_at[now+1]      = 1'b1;
          write_bin[now+1]     = tbl_bin;
          write_word[now+1]    = tbl_wdata;
          write_learner[now+1] = 1'b0;
        end
      end
      LEARN: begin
        if ($urandom_range(99) < learn_rate) begin
          lrn_valid = 1'b1;
          lrn_bin   = pick_bin();
          if ($urandom_range(9) == 0) begin
            lrn_u_i = '0;
            lrn_u_q = '0;
          end
          learn(now, lrn_bin, lrn_u_i, lrn_u_q, lrn_e_i, lrn_e_q, round_step);
        end
      end
      READ_BACK: begin
        tbl_ren  = 1'b1;
        tbl_copy = 1'($urandom);
        tbl_bin  = 8'($urandom);
        read_at[now]   = 1'b1;
        read_copy[now] = tbl_copy;
        read_bin[now]  = tbl_bin;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE

  task automatic run(input mode_t next, input int cycles);
    mode = next;
    repeat (cycles) @(negedge clk);
    mode = IDLE;
    repeat (6) @(negedge clk);
  endtask

  initial begin : sequence_main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    for (int index = 0; index < CYCLES; index++) begin
      write_at[index]  = 1'b0;
      update_at[index] = 1'b0;
      read_at[index]   = 1'b0;
      sample_valid[index] = 1'b0;
    end
    bypass_same  = '{0, 0};
    bypass_later = '{0, 0};
    dither_ref   = SEED;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    run(LOAD, 256);

    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 4; index++) begin
        hot_bins[index] = 8'($urandom);
      end
      round_step = 4'(round * 3);
      learn_rate = 40 + 12 * round;
      run(ACTUATE, 400);
      run(LEARN, 2000);
      run(READ_BACK, 300);
    end

    $display("seed %0d: %0d products checked, %0d updates, %0d saturated, %0d table reads", seed,
             products_checked, updates_done, sat_updates, readbacks_checked);
    $display("bypass of table writes: same edge %0d, edge after %0d; of learner writes: same edge %0d, edge after %0d; both %0d",
             bypass_same[0], bypass_later[0], bypass_same[1], bypass_later[1], bypass_both);
    if (bypass_same[0] == 0 || bypass_later[0] == 0 || bypass_same[1] == 0 || bypass_later[1] == 0 ||
        bypass_both == 0 || sat_updates == 0) begin
      $display("ERROR: bypass cases or saturation not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
