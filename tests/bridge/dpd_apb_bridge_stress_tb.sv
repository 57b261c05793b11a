`timescale 1fs/1fs

// The APB bridge alone under random and placed pulses of both resets.
module dpd_apb_bridge_stress_tb;

  // LIMITS
  localparam longint NS          = 1_000_000;
  localparam longint PCLK_HALF   = 10 * NS;
  localparam int     HANG_CYCLES = 64;            // pclk cycles from setup to PREADY
  localparam longint SETTLED     = 200 * NS;      // clk-side uptime after which no refusal is due
  localparam longint DRAIN       = 2_000 * NS;
  localparam int     MAX_REPORTS = 5;             // ERROR lines of each failure

  // Times are in fs. Clk edges fall on 0 mod 8, pclk edges on 1 mod 8, the
  // bus and the stub's inputs change on 3 and the reset pins on 5, so no two
  // kinds of event share a time step and no result hangs on the order of
  // events within one.

  // SETTINGS
  int unsigned seed          = 1;
  real         clk_period_ns = 7.2727;
  int          transfers     = 20000;
  longint      clk_half;

  // TRANSFERS
  typedef enum int {
    REG_WRITE,
    REG_READ,
    TABLE_WRITE,
    TABLE_READ,
    UNLISTED_READ,
    UNLISTED_WRITE
  } kind_t;

  typedef enum int {
    OPEN,
    ENDED_OKAY,
    ENDED_ERROR,
    ABORTED,
    HUNG
  } state_t;

  typedef struct {
    kind_t  kind;
    state_t state;
    int     taken;                 // clk edges with reg_access for this tag
    int     performed;             // a taken TABLE_DATA read counts once held
    bit     error_expected;
    bit     captured;
    bit     first_cycle;           // captured at the first edge after presetn
    longint setup_time;
    longint capture_time;
    longint edge_before_capture;
    longint clk_up_since;          // -1 if the clk domain was in reset at capture
    longint take_time;
    longint end_time;
  } transfer_t;

  localparam logic [31:0] TABLE_MARK = 32'h5A5A_0000;

  // FAILURES
  typedef enum int {
    PERFORMED_REFUSED,
    OKAY_NOT_PERFORMED,
    PERFORMED_TWICE,
    PERFORMED_LATE,
    WRONG_DATA,
    ERROR_LOST,
    WRONG_ACCESS,
    UNKNOWN,
    HANG,
    FIRST_REFUSED,
    LATE_REFUSAL,
    THIN_STIMULUS
  } failure_t;

  localparam int FAILURES = 12;

  string failure_name [FAILURES] = '{
    "performed and refused",
    "OKAY without being performed",
    "performed twice",
    "performed after its end",
    "wrong read data",
    "error lost",
    "wrong access",
    "unknown value",
    "hang",
    "first transfer after presetn refused",
    "refused long after the clk-domain reset",
    "stimulus short"
  };

  int    failure_count [FAILURES];
  int    failures      = 0;
  string first_failure = "";

  // CLOCKS AND RESET PINS
  logic clk         = 1'b0;
  logic pclk        = 1'b0;
  logic rst_n_pin   = 1'b0;
  logic presetn_pin = 1'b0;
  logic rst_clk_n;
  logic rst_pclk_n;

  dpd_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_pin),
    .test_mode (1'b0),
    .rst_out_n (rst_clk_n)
  );

  dpd_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (presetn_pin),
    .test_mode (1'b0),
    .rst_out_n (rst_pclk_n)
  );

  // BRIDGE AND REGISTER STUB
  logic        apb_psel  = 1'b0;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_table_read;
  logic [31:0] table_rdata;
  logic        table_held;
  logic [31:0] table_tag;
  logic        table_busy = 1'b0;

  dpd_apb_bridge u_bridge (
    .scan_en        (1'b0),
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

  dpd_regs_stub u_regs (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .table_busy     (table_busy),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_table_read (reg_table_read),
    .table_rdata    (table_rdata),
    .table_held     (table_held),
    .table_tag      (table_tag)
  );

  // RUN STATE
  transfer_t record [];
  int        issued        = 0;
  int        current       = 0;
  bit        armed         = 1'b0;
  bit        eager         = 1'b0;
  bit        fresh_presetn = 1'b0;
  bit        force_table   = 1'b0;
  int        forced_tag    = 0;
  bit        apb_in_reset  = 1'b1;
  longint    last_pclk_edge = 0;
  longint    clk_reset_rise = 0;
  int        first_normal  = 0;
  int        episodes [5];
  string     episode_name  = "power-up";
  longint    episode_start = 0;
  int        random_state;

  // FUNCTIONS
  function automatic longint draw(longint range);
    return (range <= 0) ? 0 : longint'({$random(random_state)}) % range;
  endfunction

  function automatic longint span(longint low, longint high);
    return low + draw(high - low + 1);
  endfunction

  function automatic longint pulse_length();
    case (draw(10))
      0, 1:    return span(100_000, 7 * NS);
      2, 3, 4: return span(1 * NS, 31 * NS);
      5, 6, 7: return span(30 * NS, 130 * NS);
      default: return span(100 * NS, 1_000 * NS);
    endcase
  endfunction

  function automatic string at(longint time_fs);
    return $sformatf("%0.3f ns", real'(time_fs) / real'(NS));
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      REG_WRITE:     return "register write";
      REG_READ:      return "register read";
      TABLE_WRITE:   return "TABLE_DATA write";
      TABLE_READ:    return "TABLE_DATA read";
      UNLISTED_READ: return "unlisted read";
      default:       return "unlisted write";
    endcase
  endfunction

  function automatic logic [11:0] address_of(kind_t kind);
    case (kind)
      REG_WRITE, REG_READ:     return 12'h008;
      TABLE_WRITE, TABLE_READ: return 12'h024;
      default:                 return 12'hFFC;
    endcase
  endfunction

  function automatic logic write_of(kind_t kind);
    return kind == REG_WRITE || kind == TABLE_WRITE || kind == UNLISTED_WRITE;
  endfunction

  function automatic string transfer_name(int tag);
    if (tag <= 0 || tag > issued)
      return "no transfer";
    return $sformatf("tag %0d (%s)", tag, kind_name(record[tag].kind));
  endfunction

  function automatic string captured_at(int tag);
    return record[tag].captured ? at(record[tag].capture_time) : "never";
  endfunction

  task automatic fail(failure_t failure, int tag, string detail);
    failure_count[failure]++;
    failures++;
    if (first_failure == "")
      first_failure = $sformatf("at %s, %s: %s", at($time), transfer_name(tag), failure_name[failure]);
    if (failure_count[failure] <= MAX_REPORTS)
      $display("ERROR %s %s: %s%s; last episode %s from %s", at($time), transfer_name(tag), failure_name[failure],
               detail, episode_name, at(episode_start));
  endtask

  // The clk domain counts as settled for a transfer if it left reset before
  // the transfer's capture and has not been reset since.
  function automatic bit clk_settled(int tag);
    return record[tag].clk_up_since >= 0 && rst_clk_n === 1'b1 && clk_reset_rise == record[tag].clk_up_since;
  endfunction

  // RESET BOOKKEEPING
  always @(posedge rst_clk_n)
    clk_reset_rise = $time;

  always @(negedge rst_pclk_n)
    apb_in_reset = 1'b1;

  always @(posedge presetn_pin)
    fresh_presetn = 1'b1;

  // The master is reset with the bridge: the open transfer is forgotten.
  always @(negedge presetn_pin) begin
    if (current != 0) begin
      record[current].state    = ABORTED;
      record[current].end_time = $time;
      current = 0;
    end
    apb_psel   = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr  = 'x;
    apb_pwdata = 'x;
  end

  // CLK SIDE
  task automatic perform(int tag, logic error);
    if (record[tag].state == ENDED_OKAY || record[tag].state == ENDED_ERROR)
      fail(PERFORMED_LATE, tag, $sformatf(", ended at %s", at(record[tag].end_time)));
    record[tag].performed++;
    record[tag].error_expected = error;
  endtask

  always @(posedge clk) begin : clk_side
    int tag;

    if (armed && $isunknown(reg_access))
      fail(UNKNOWN, 0, ": reg_access");
    if (reg_access === 1'b1) begin
      if ($isunknown(reg_wdata) || reg_wdata == 0 || reg_wdata > issued) begin
        fail(WRONG_ACCESS, 0, $sformatf(": reg_wdata %h is no tag", reg_wdata));
      end else begin
        tag = reg_wdata;
        if (reg_addr !== address_of(record[tag].kind)[11:2] || reg_write !== write_of(record[tag].kind))
          fail(WRONG_ACCESS, tag, $sformatf(": address %h write %b", reg_addr, reg_write));
        record[tag].taken++;
        record[tag].take_time = $time;
        if (record[tag].taken > 1)
          fail(PERFORMED_TWICE, tag, "");
        else if (reg_table_read !== 1'b1)
          perform(tag, reg_error);
      end
    end
    if (table_held === 1'b1)
      perform(table_tag, 1'b0);
    table_busy <= draw(8) == 0;
  end

  // APB MASTER
  function automatic kind_t next_kind();
    longint roll;
    roll = draw(100);
    if (roll < 15) return REG_WRITE;
    if (roll < 35) return REG_READ;
    if (roll < 45) return TABLE_WRITE;
    if (roll < 80) return TABLE_READ;
    if (roll < 90) return UNLISTED_READ;
    return UNLISTED_WRITE;
  endfunction

  task automatic start_transfer(kind_t kind);
    issued++;
    current = issued;
    record[current].kind         = kind;
    record[current].state        = OPEN;
    record[current].setup_time   = $time;
    record[current].clk_up_since = -1;
    apb_psel   = 1'b1;
    apb_pwrite = write_of(kind);
    apb_paddr  = address_of(kind);
    apb_pwdata = current;
  endtask

  task automatic end_transfer(int tag, logic slave_error, logic [31:0] read_data);
    bit performed;

    current = 0;
    record[tag].end_time = $time;
    performed = record[tag].performed > 0;
    if (slave_error === 1'b1) begin
      record[tag].state = ENDED_ERROR;
      if (performed && !record[tag].error_expected)
        fail(PERFORMED_REFUSED, tag, $sformatf(", taken at %s, captured at %s",
             at(record[tag].take_time), captured_at(tag)));
      else if (!performed && clk_settled(tag) && record[tag].first_cycle
               && record[tag].clk_up_since < record[tag].edge_before_capture)
        fail(FIRST_REFUSED, tag, $sformatf(", clk domain out of reset from %s, captured at %s",
             at(record[tag].clk_up_since), captured_at(tag)));
      else if (!performed && clk_settled(tag)
               && record[tag].capture_time - record[tag].clk_up_since > SETTLED)
        fail(LATE_REFUSAL, tag, $sformatf(", clk domain out of reset from %s, captured at %s",
             at(record[tag].clk_up_since), captured_at(tag)));
    end else begin
      record[tag].state = ENDED_OKAY;
      if (!performed)
        fail(OKAY_NOT_PERFORMED, tag, $sformatf(", captured at %s, read data %h",
             captured_at(tag), read_data));
      else if (record[tag].error_expected)
        fail(ERROR_LOST, tag, "");
      else if (record[tag].kind == REG_READ && read_data !== ~tag)
        fail(WRONG_DATA, tag, $sformatf(": %h", read_data));
      else if (record[tag].kind == TABLE_READ && read_data !== (tag ^ TABLE_MARK))
        fail(WRONG_DATA, tag, $sformatf(": %h", read_data));
      if (performed && record[tag].first_cycle && clk_settled(tag)
          && record[tag].clk_up_since < record[tag].edge_before_capture)
        first_normal++;
    end
  endtask

  // Bus values are sampled at the edge and driven 2 fs after it.
  always @(posedge pclk) begin : master
    logic        ready;
    logic        slave_error;
    logic [31:0] read_data;
    bit          restart_edge;
    bit          go;

    ready        = apb_pready;
    slave_error  = apb_pslverr;
    read_data    = apb_prdata;
    restart_edge = 1'b0;
    if (rst_pclk_n === 1'b1 && apb_in_reset) begin
      restart_edge = 1'b1;
      apb_in_reset = 1'b0;
    end

    if (armed && ($isunknown(ready) || $isunknown(slave_error)))
      fail(UNKNOWN, current, $sformatf(": PREADY %b PSLVERR %b", ready, slave_error));

    if (current != 0 && rst_pclk_n === 1'b1 && !record[current].captured) begin
      record[current].captured            = 1'b1;
      record[current].capture_time        = $time;
      record[current].edge_before_capture = last_pclk_edge;
      record[current].first_cycle         = restart_edge;
      record[current].clk_up_since        = (rst_clk_n === 1'b1) ? clk_reset_rise : -1;
    end

    if (current != 0 && ready === 1'b1) begin
      end_transfer(current, slave_error, read_data);
    end else if (current != 0 && $time - record[current].setup_time > HANG_CYCLES * 2 * PCLK_HALF) begin
      fail(HANG, current, $sformatf(", set up at %s", at(record[current].setup_time)));
      record[current].state = HUNG;
      current = 0;
    end
    last_pclk_edge = $time;

    #2;
    if (current == 0) begin
      apb_psel   = 1'b0;
      apb_pwrite = 1'bx;
      apb_paddr  = 'x;
      apb_pwdata = 'x;
      if (presetn_pin === 1'b1 && issued < transfers) begin
        if (fresh_presetn)
          go = draw(4) != 0;
        else
          go = draw(3) != 0;
        fresh_presetn = 1'b0;
        if (force_table) begin
          start_transfer(TABLE_READ);
          forced_tag  = current;
          force_table = 1'b0;
        end else if (go || eager) begin
          start_transfer(next_kind());
        end
      end
    end
  end

  // RESET PULSES
  // delay to the next pin slot
  function automatic longint pin_slot(longint delay);
    longint target;
    target = $time + ((delay > 0) ? delay : 1);
    return target + ((13 - target % 8) % 8) - $time;
  endfunction

  task automatic pulse_clk_reset(longint start, longint length);
    #(pin_slot(start));
    rst_n_pin = 1'b0;
    #(pin_slot(length));
    rst_n_pin = 1'b1;
  endtask

  task automatic pulse_apb_reset(longint start, longint length);
    #(pin_slot(start));
    presetn_pin = 1'b0;
    #(pin_slot(length));
    presetn_pin = 1'b1;
  endtask

  // EPISODES
  // both resets around each other
  task automatic both_resets();
    longint apb_length;
    longint clk_start;
    longint clk_end;
    longint lead;

    apb_length = pulse_length();
    clk_start  = span(0, 200 * NS) - 100 * NS;
    if (draw(3) == 0)
      clk_end = ((clk_start > 0) ? clk_start : 0) + pulse_length();
    else
      clk_end = apb_length + span(0, 160 * NS) - 80 * NS;
    if (clk_end <= clk_start)
      clk_end = clk_start + span(100_000, 10 * NS);
    lead = (clk_start < 0) ? -clk_start : 0;
    fork
      pulse_apb_reset(lead, apb_length);
      begin
        pulse_clk_reset(lead + clk_start, clk_end - clk_start);
        if (draw(2) == 0)
          pulse_clk_reset(span(0, 100 * NS), pulse_length());
      end
    join
  endtask

  // A presetn pulse from before the request of a TABLE_DATA read to the end
  // of its BUSY cycles, mostly short so that the next transfer is captured
  // while the clk side still finishes the read. A third of the time a rst_n
  // pulse follows near the presetn pulse, and a third of the time it starts
  // one to three clk cycles after the clk side takes the read, as long as
  // that takes.
  task automatic presetn_at_table_read();
    longint apb_start;
    longint apb_length;
    longint clk_choice;

    force_table = 1'b1;
    forced_tag  = 0;
    repeat (HANG_CYCLES) begin
      @(posedge pclk);
      if (forced_tag != 0)
        break;
    end
    if (forced_tag == 0) begin
      force_table = 1'b0;
      return;
    end

    apb_start  = record[forced_tag].setup_time + span(35 * NS, 75 * NS) - $time;
    apb_length = (draw(5) < 3) ? span(100_000, 10 * NS) : pulse_length();
    clk_choice = draw(3);
    fork
      pulse_apb_reset(apb_start, apb_length);
      if (clk_choice == 1) begin
        pulse_clk_reset(apb_start + span(0, 50 * NS) - 5 * NS, (draw(3) != 0) ? span(1 * NS, 40 * NS) : pulse_length());
      end else if (clk_choice == 2) begin
        repeat (24) begin
          @(posedge clk);
          if (record[forced_tag].taken != 0)
            break;
        end
        if (record[forced_tag].taken != 0)
          pulse_clk_reset(record[forced_tag].take_time + span(clk_half, 6 * clk_half) - $time, span(1 * NS, 80 * NS));
      end
    join
  endtask

  // rst_n pulses 40 to 90 ns apart
  task automatic clk_reset_pair();
    eager = 1'b1;
    pulse_clk_reset(span(0, 40 * NS), span(100_000, 30 * NS));
    pulse_clk_reset(span(40 * NS, 90 * NS), (draw(3) != 0) ? span(100_000, 30 * NS) : pulse_length());
    eager = 1'b0;
  endtask

  task automatic run_resets();
    longint roll;

    while (issued < transfers) begin
      roll = draw(20);
      if (roll < 10)
        #(pin_slot(span(20 * NS, 300 * NS)));
      else if (roll < 17)
        #(pin_slot(span(300 * NS, 1_500 * NS)));
      else
        #(pin_slot(span(1_500 * NS, 4_000 * NS)));

      roll = draw(100);
      episode_start = $time;
      if (roll < 20) begin
        episodes[0]++;
        episode_name = "rst_n";
        pulse_clk_reset(0, pulse_length());
      end else if (roll < 35) begin
        episodes[1]++;
        episode_name = "presetn";
        pulse_apb_reset(0, pulse_length());
      end else if (roll < 55) begin
        episodes[2]++;
        episode_name = "both";
        both_resets();
      end else if (roll < 80) begin
        episodes[3]++;
        episode_name = "presetn at a read";
        presetn_at_table_read();
      end else begin
        episodes[4]++;
        episode_name = "rst_n pair";
        clk_reset_pair();
      end
    end
  endtask

  // SUMMARY
  task automatic report();
    int performed;
    int refused;
    int errors;
    int aborted;
    int table_withdrawn;
    int table_cut;
    bit missing;
    string text;

    performed       = 0;
    refused         = 0;
    errors          = 0;
    aborted         = 0;
    table_withdrawn = 0;
    table_cut       = 0;
    missing         = 1'b0;
    foreach (episodes[index])
      missing |= episodes[index] == 0;
    for (int tag = 1; tag <= issued; tag++) begin
      performed += record[tag].performed > 0;
      refused   += record[tag].state == ENDED_ERROR && record[tag].performed == 0;
      errors    += record[tag].state == ENDED_ERROR && record[tag].performed > 0;
      aborted   += record[tag].state == ABORTED;
      if (record[tag].kind == TABLE_READ && record[tag].taken > 0) begin
        table_withdrawn += record[tag].state == ABORTED;
        table_cut       += record[tag].state == ENDED_ERROR && record[tag].performed == 0;
      end
    end

    // Each reset case must have been reached, or the run proves little.
    if (performed == 0 || refused == 0 || errors == 0 || first_normal == 0
        || table_withdrawn == 0 || table_cut == 0 || missing)
      fail(THIN_STIMULUS, 0, $sformatf(": %0d transfers are too few", issued));

    text = "";
    for (int index = 0; index < FAILURES; index++)
      text = {text, $sformatf("%s%0d %s", (index == 0) ? "" : ", ", failure_count[index], failure_name[index])};
    $display("SUMMARY seed %0d clk %0.4f ns: %0d transfers, %0d performed, %0d refused, %0d ended with their error, %s; %s; failures: %s",
             seed, real'(2 * clk_half) / real'(NS), issued, performed, refused, errors,
             $sformatf("%0d aborted by presetn, %0d first after presetn performed, %0d TABLE_DATA reads taken and withdrawn, %0d taken and cut by rst_n",
                       aborted, first_normal, table_withdrawn, table_cut),
             $sformatf("episodes %0d rst_n, %0d presetn, %0d both, %0d presetn at a read, %0d rst_n pairs",
                       episodes[0], episodes[1], episodes[2], episodes[3], episodes[4]),
             text);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("%0d failures", failures);
      $display("FAIL %s", first_failure);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin : sequence_main
    longint clk_offset;
    longint pclk_offset;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("transfers=%d", transfers));
    random_state = seed;
    clk_half     = 8 * longint'(clk_period_ns * real'(NS) / 16.0);
    record       = new [transfers + 1];
    foreach (failure_count[index])
      failure_count[index] = 0;
    foreach (episodes[index])
      episodes[index] = 0;

    // clocks at a random phase
    clk_offset  = 8 * draw(2 * clk_half / 8);
    pclk_offset = 8 * draw(2 * PCLK_HALF / 8) + 1;
    fork
      begin
        #(clk_offset);
        forever begin
          clk = 1'b1;
          #(clk_half);
          clk = 1'b0;
          #(clk_half);
        end
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = 1'b1;
          #(PCLK_HALF);
          pclk = 1'b0;
          #(PCLK_HALF);
        end
      end
      begin
        #(longint'(transfers) * 4_000 * NS + 100_000 * NS);
        fail(HANG, current, ": the run did not finish");
        report();
      end
    join_none

    // power-up
    #(pin_slot(300 * NS));
    rst_n_pin = 1'b1;
    #(pin_slot(50 * NS));
    presetn_pin = 1'b1;
    armed = 1'b1;

    run_resets();
    wait (current == 0);
    #(DRAIN);
    report();
  end

endmodule
