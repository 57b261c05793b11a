// Delay line of one band, which aligns past samples and their flags with the observation.
module dpd_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  loop_delay,

  // edge 6 of the sample, written at edge 8
  input  logic        sample_flag,   // valid and actuator enabled
  input  logic [7:0]  sample_bin,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,

  // at the observation capture edge
  output logic        aligned_flag,
  output logic [7:0]  aligned_bin,
  output logic [11:0] aligned_i,
  output logic [11:0] aligned_q,
  output logic        pred_flag,
  output logic [7:0]  pred_bin,
  output logic [11:0] pred_i,
  output logic [11:0] pred_q
);

  logic         macro_enable;
  logic [7:0]   write_address;
  logic [31:0]  write_word;
  logic         write_flag;
  logic [255:0] flags;

  logic [7:0]   read_offset;
  logic [7:0]   read_address;
  logic [7:0]   flag_address;
  logic         flag_read;
  logic [31:0]  read_word;
  logic         clk_aligned;
  logic         clk_pred;

  // WRITE SIDE
  // Enable and pointer are cleared synchronously because they drive macro
  // pins. The pointer then starts from zero after every reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable  <= 1'b0;
      write_address <= 8'd0;
    end else begin
      macro_enable  <= 1'b1;
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= {sample_bin, sample_q, sample_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_flag <= 1'b0;
    else
      write_flag <= sample_flag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flags <= '0;
    else
      flags[write_address] <= write_flag;
  end

  // READ POINTER
  // Formed two edges before the capture edge T: the macro takes the address
  // at T-1 and must return the entry written at T-D. Delays 0 and 1 act as 2.
  assign read_offset = (loop_delay < 8'd2) ? 8'd0 : 8'd2 - loop_delay;

  always_ff @(posedge clk) begin
    read_address <= write_address + read_offset;
    flag_address <= read_address;
  end

  dpd_sram_256x32 u_sram (
    .clk    (clk),
    .a_men  (macro_enable),
    .a_wen  (macro_enable),
    .a_ren  (1'b0),
    .a_addr (write_address),
    .a_din  (write_word),
    .a_dout (),
    .b_men  (macro_enable),
    .b_wen  (1'b0),
    .b_ren  (macro_enable),
    .b_addr (read_address),
    .b_din  (32'd0),
    .b_dout (read_word)
  );

  // ALIGNED ENTRY AND PREDECESSOR
  assign flag_read = flags[flag_address];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_flag <= 1'b0;
      pred_flag    <= 1'b0;
    end else begin
      aligned_flag <= flag_read;
      pred_flag    <= aligned_flag;
    end
  end

  always_ff @(posedge clk) begin
    aligned_bin <= read_word[31:24];
    pred_bin    <= aligned_bin;
  end

  // Samples are only used where their flag is set.
  dpd_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (flag_read),
    .test_enable (scan_en),
    .gated_clk   (clk_aligned)
  );

  always_ff @(posedge clk_aligned) begin
    aligned_q <= read_word[23:12];
    aligned_i <= read_word[11:0];
  end

  dpd_clock_gate u_pred_gate (
    .clk         (clk),
    .enable      (aligned_flag),
    .test_enable (scan_en),
    .gated_clk   (clk_pred)
  );

  always_ff @(posedge clk_pred) begin
    pred_q <= aligned_q;
    pred_i <= aligned_i;
  end

endmodule
