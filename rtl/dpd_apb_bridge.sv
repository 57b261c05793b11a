// APB slave that hands each transfer to the clk domain by request and acknowledge.
module dpd_apb_bridge (
  input  logic        scan_en,

  // APB SIDE
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_access,     // perform at this clk edge
  output logic        reg_write,
  output logic [9:0]  reg_addr,       // word address
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        reg_table_read, // accepted TABLE_DATA read, data follows at e+3
  input  logic [31:0] table_rdata
);

  // APB SIDE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT,
    APB_FLAG
  } apb_state_t;

  apb_state_t  apb_state;
  logic        req;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        ack_s;
  logic        reset_flag_n;
  logic        reset_flag_n_s;
  logic        flag_s;
  logic        flag_release;
  logic [1:0]  release_hold;
  logic        capture;
  logic        load_prdata;
  logic        pclk_capture;
  logic        pclk_prdata;

  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;

  // loaded on the clk side, read here once ack_s is seen
  logic [31:0] read_hold;
  logic        error_hold;
  logic        ack;

  dpd_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_s)
  );

  // The flag is kept inverted so that the clk-domain reset can clear it
  // asynchronously. It is released one pclk edge after the request is low,
  // because its release lets the clk side take requests again. While the APB
  // side is in reset no transfer is open, so it is released at once and a
  // clk-domain reset during presetn is not reported afterwards.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      reset_flag_n <= 1'b0;
    else if (flag_release || !prst_n)
      reset_flag_n <= 1'b1;
  end

  // A release is tried only on a flag sampled after the last try. The
  // synchronizer shows the old flag for two more edges, and a second
  // clk-domain reset in that time must not be released unseen.
  assign flag_release = flag_s && !req && (release_hold == 2'b00);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n)
      release_hold <= 2'b00;
    else
      release_hold <= {release_hold[0], flag_release};
  end

  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_flag_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (reset_flag_n),
    .q     (reset_flag_n_s)
  );

  assign flag_s = !reset_flag_n_s;

  assign capture     = (apb_state == APB_IDLE) && apb_psel && !pready_q;
  assign load_prdata = ((apb_state == APB_WAIT) || (apb_state == APB_FLAG)) && ack_s && !hold_write;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_state <= APB_IDLE;
      req       <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (capture)
            apb_state <= APB_START;
        end
        APB_START: begin
          if (flag_s) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            apb_state <= APB_IDLE;
          end else if (!ack_s) begin
            req       <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (ack_s) begin
            req       <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= error_hold;
            apb_state <= APB_IDLE;
          end else if (flag_s) begin
            apb_state <= APB_FLAG;
          end
        end

        // An acknowledge raised just before the clk-domain reset can resolve
        // one edge after the flag, so the transfer is refused only if it
        // has not come by the next edge.
        APB_FLAG: begin
          req       <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= ack_s ? error_hold : 1'b1;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // hold registers
  dpd_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (pclk_capture)
  );

  always_ff @(posedge pclk_capture) begin
    hold_addr  <= apb_paddr[11:2];
    hold_wdata <= apb_pwdata;
    hold_write <= apb_pwrite;
  end

  // read data
  // The gate is held open during reset, because a simulator that starts with
  // the reset already low sees no falling edge and would skip the clear.
  dpd_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (load_prdata || !prst_n),
    .test_enable (scan_en),
    .gated_clk   (pclk_prdata)
  );

  always_ff @(posedge pclk_prdata or negedge prst_n) begin
    if (!prst_n)
      prdata_q <= '0;
    else
      prdata_q <= read_hold;
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // CLK SIDE
  typedef enum logic [1:0] {
    CLK_WAIT_LOW,
    CLK_IDLE,
    CLK_BUSY,
    CLK_DONE
  } clk_state_t;

  clk_state_t  clk_state;
  logic        req_s;
  logic [1:0]  busy_count;
  logic        table_done;
  logic        load_hold;
  logic        clk_hold;
  logic        open_s;

  // The request synchronizer resets to 1, so that WAIT_LOW sees the request
  // itself go low before a new one is taken.
  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_s)
  );

  // released flag, seen once the APB side has seen the reset
  dpd_sync u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_flag_n),
    .q     (open_s)
  );

  assign reg_access = (clk_state == CLK_IDLE) && req_s;
  assign reg_write  = hold_write;
  assign reg_addr   = hold_addr;
  assign reg_wdata  = hold_wdata;

  assign table_done = (clk_state == CLK_BUSY) && (busy_count == 2'd2);
  assign load_hold  = (reg_access && !reg_table_read) || table_done;

  // After its reset the clk side takes no request until it has seen the
  // request low and the flag released, so a request raised before the APB
  // side saw the reset is never performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_state  <= CLK_WAIT_LOW;
      busy_count <= 2'd0;
    end else begin
      case (clk_state)
        CLK_WAIT_LOW: begin
          if (!req_s && open_s)
            clk_state <= CLK_IDLE;
        end
        CLK_IDLE: begin
          busy_count <= 2'd0;
          if (req_s) begin
            if (reg_table_read)
              clk_state <= CLK_BUSY;
            else
              clk_state <= CLK_DONE;
          end
        end
        CLK_BUSY: begin
          busy_count <= busy_count + 2'd1;
          if (table_done)
            clk_state <= CLK_DONE;
        end
        CLK_DONE: begin
          if (!req_s)
            clk_state <= CLK_IDLE;
        end
      endcase
    end
  end

  // The acknowledge is reset by presetn alone. It outlives a clk-domain
  // reset, so a transfer performed just before that reset still ends OKAY
  // with its held data. A table read whose request presetn has withdrawn
  // raises none, since the next transfer would take it.
  always_ff @(posedge clk or negedge prst_n) begin
    if (!prst_n)
      ack <= 1'b0;
    else if (reg_access && !reg_table_read)
      ack <= 1'b1;
    else if (table_done && req_s)
      ack <= 1'b1;
    else if (!req_s && (clk_state != CLK_BUSY))
      ack <= 1'b0;
  end

  // read and error holds
  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    if (table_done) begin
      read_hold  <= table_rdata;
      error_hold <= 1'b0;
    end else begin
      read_hold  <= reg_rdata;
      error_hold <= reg_error;
    end
  end

endmodule
