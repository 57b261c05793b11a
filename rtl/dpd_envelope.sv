// Input port registers of both bands, their envelopes and the shared table bin.
module dpd_envelope (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             act_en,   // CTRL.ACT_EN per band
  input  logic [1:0]             in_valid,
  input  logic [1:0][11:0]       in_i,
  input  logic [1:0][11:0]       in_q,

  output logic [7:0]             bin,      // edge 2, {level0, level1}
  output logic [1:0]             x_valid,  // edge 2
  output logic [1:0]             x_act_en,
  output logic [1:0][11:0]       x_i,
  output logic [1:0][11:0]       x_q
);

  logic [1:0][3:0] level;

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic        clk_port;
    logic        clk_power;
    logic        clk_sample;

    logic        port_valid;   // edge 0
    logic        port_act_en;
    logic [11:0] port_i;
    logic [11:0] port_q;

    logic        power_valid;  // edge 1
    logic        power_act_en;
    logic [11:0] power_i;
    logic [11:0] power_q;
    logic [9:0]  power;        // p[23:14]

    logic        sample_valid; // edge 2
    logic        sample_act_en;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [3:0]  power_level;

    logic signed [11:0] forced_i;
    logic signed [11:0] forced_q;
    logic signed [23:0] square_i;
    logic signed [23:0] square_q;
    logic        [23:0] power_full;

    // EDGE 0
    dpd_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (in_valid[band]),
      .test_enable (scan_en),
      .gated_clk   (clk_port)
    );

    always_ff @(posedge clk_port) begin
      port_i <= in_i[band];
      port_q <= in_q[band];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_valid  <= 1'b0;
        port_act_en <= 1'b0;
      end else begin
        port_valid  <= in_valid[band];
        port_act_en <= act_en[band];
      end
    end

    // EDGE 1
    // The stages from here on are also clocked once after a valid sample,
    // so that an invalid sample leaves zeros behind it, and during reset,
    // so that a simulator that sees no falling reset edge still clears them.
    assign forced_i   = port_valid ? port_i : '0;
    assign forced_q   = port_valid ? port_q : '0;
    assign square_i   = forced_i * forced_i;
    assign square_q   = forced_q * forced_q;
    assign power_full = square_i + square_q;

    dpd_clock_gate u_power_gate (
      .clk         (clk),
      .enable      (port_valid || power_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_power)
    );

    always_ff @(posedge clk_power or negedge rst_n) begin
      if (!rst_n) begin
        power_i <= '0;
        power_q <= '0;
        power   <= '0;
      end else begin
        power_i <= forced_i;
        power_q <= forced_q;
        power   <= power_full[23:14];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        power_valid  <= 1'b0;
        power_act_en <= 1'b0;
      end else begin
        power_valid  <= port_valid;
        power_act_en <= port_act_en;
      end
    end

    // EDGE 2
    // p >= 16384 k^2 reduces to a compare of p[23:14] with k^2.
    always_comb begin
      power_level = 4'd0;
      for (int k = 1; k < 16; k++)
        power_level = power_level + 4'(power >= 10'(k * k));
    end

    assign level[band] = power_level;

    dpd_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (power_valid || sample_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_sample)
    );

    always_ff @(posedge clk_sample or negedge rst_n) begin
      if (!rst_n) begin
        sample_i <= '0;
        sample_q <= '0;
      end else begin
        sample_i <= power_i;
        sample_q <= power_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_valid  <= 1'b0;
        sample_act_en <= 1'b0;
      end else begin
        sample_valid  <= power_valid;
        sample_act_en <= power_act_en;
      end
    end

    assign x_valid[band]  = sample_valid;
    assign x_act_en[band] = sample_act_en;
    assign x_i[band]      = sample_i;
    assign x_q[band]      = sample_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin <= '0;
    else
      bin <= {level[0], level[1]};
  end

endmodule
