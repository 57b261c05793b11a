// Gain recurrence of one tap with forwarding of the updates still in flight.
module dpd_bin_accumulator
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid,        // update in stage 2
  input  logic [7:0]                    bin,          // its bin, stage 2
  input  logic [31:0]                   read_data,    // learner copy A_DOUT
  input  logic                          table_read,   // capture read_data for a table read
  input  logic signed [DELTA_WIDTH-1:0] delta_i,      // stage 3
  input  logic signed [DELTA_WIDTH-1:0] delta_q,
  output logic [31:0]                   write_data,   // {Q, I}
  output logic [7:0]                    write_bin,
  output logic                          write_enable,
  output logic                          gain_sat,
  output logic                          busy,         // stage 3 or 4 holds a valid update
  output logic [31:0]                   read_word
);

  // STAGE 3: READ DATA AND FORWARD SELECTS

  logic                   valid_s3;
  logic [7:0]             bin_s3;
  logic [31:0]            read_data_s3;
  logic                   hit_distance1;
  logic                   hit_distance2;
  logic                   hit_distance3;
  logic                   select_distance1;
  logic                   select_distance2;
  logic                   select_distance3;
  logic                   select_memory;
  logic                   clk_s3;
  logic                   valid_s5;
  logic [7:0]             bin_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid;
    end
  end

  dpd_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid | table_read),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    bin_s3       <= bin;
    read_data_s3 <= read_data;
  end

  // bins now at stages 3, 4 and 5 are updates k-1, k-2 and k-3
  assign hit_distance1 = valid_s3 & (bin == bin_s3);
  assign hit_distance2 = write_enable & (bin == write_bin);
  assign hit_distance3 = valid_s5 & (bin == bin_s5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_distance1 <= 1'b0;
      select_distance2 <= 1'b0;
      select_distance3 <= 1'b0;
      select_memory    <= 1'b0;
    end else begin
      select_distance1 <= hit_distance1;
      select_distance2 <= !hit_distance1 & hit_distance2;
      select_distance3 <= !hit_distance1 & !hit_distance2 & hit_distance3;
      select_memory    <= !hit_distance1 & !hit_distance2 & !hit_distance3;
    end
  end

  // STAGE 4: RECURRENCE

  logic [31:0]                  gain_distance2;
  logic [31:0]                  gain_distance3;
  logic [31:0]                  forward;
  logic signed [GAIN_WIDTH-1:0] forward_i;
  logic signed [GAIN_WIDTH-1:0] forward_q;
  logic signed [GAIN_WIDTH+1:0] sum_i;
  logic signed [GAIN_WIDTH+1:0] sum_q;
  logic                         sat_i;
  logic                         sat_q;
  logic signed [GAIN_WIDTH-1:0] gain_i;
  logic signed [GAIN_WIDTH-1:0] gain_q;
  logic                         clk_s4;

  assign forward = ({32{select_distance1}} & write_data)
                 | ({32{select_distance2}} & gain_distance2)
                 | ({32{select_distance3}} & gain_distance3)
                 | ({32{select_memory}}    & read_data_s3);

  assign forward_i = forward[15:0];
  assign forward_q = forward[31:16];

  assign sum_i = (GAIN_WIDTH+2)'(forward_i) + (GAIN_WIDTH+2)'(delta_i);
  assign sum_q = (GAIN_WIDTH+2)'(forward_q) + (GAIN_WIDTH+2)'(delta_q);

  // saturate to 16 bits
  assign sat_i = sum_i[GAIN_WIDTH+1:GAIN_WIDTH-1] != {3{sum_i[GAIN_WIDTH+1]}};
  assign sat_q = sum_q[GAIN_WIDTH+1:GAIN_WIDTH-1] != {3{sum_q[GAIN_WIDTH+1]}};

  assign gain_i = sat_i ? {sum_i[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_i[GAIN_WIDTH+1]}}} : sum_i[GAIN_WIDTH-1:0];
  assign gain_q = sat_q ? {sum_q[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_q[GAIN_WIDTH+1]}}} : sum_q[GAIN_WIDTH-1:0];

  dpd_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    write_data <= {gain_q, gain_i};
    write_bin  <= bin_s3;
  end

  // The macros' WEN must not move inside their setup window, so this clears
  // on a clock edge and has no asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= valid_s3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_sat <= 1'b0;
    end else begin
      gain_sat <= valid_s3 & (sat_i | sat_q);
    end
  end

  // STAGES 5 AND 6: RESULTS STILL IN FLIGHT

  logic clk_s5;
  logic clk_s6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= write_enable;
    end
  end

  dpd_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    bin_s5         <= write_bin;
    gain_distance2 <= write_data;
  end

  dpd_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (valid_s5),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    gain_distance3 <= gain_distance2;
  end

  assign busy      = valid_s3 | write_enable;
  assign read_word = read_data_s3;

endmodule
