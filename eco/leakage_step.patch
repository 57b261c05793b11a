--- a/rtl/dpd_bin_accumulator.sv
+++ b/rtl/dpd_bin_accumulator.sv
@@ -11,6 +11,7 @@
   input  logic                          table_read,   // capture read_data for a table read
   input  logic signed [DELTA_WIDTH-1:0] delta_i,      // stage 3
   input  logic signed [DELTA_WIDTH-1:0] delta_q,
+  input  logic                          leakage_enable, // CTRL[8]
   output logic [31:0]                   write_data,   // {Q, I}
   output logic [7:0]                    write_bin,
   output logic                          write_enable,
@@ -87,8 +88,15 @@
   logic                         sat_q;
   logic signed [GAIN_WIDTH-1:0] gain_i;
   logic signed [GAIN_WIDTH-1:0] gain_q;
+  logic signed [GAIN_WIDTH-1:0] step_i;
+  logic signed [GAIN_WIDTH-1:0] step_q;
+  logic signed [GAIN_WIDTH-1:0] leaked_i;
+  logic signed [GAIN_WIDTH-1:0] leaked_q;
   logic                         clk_s4;
 
+  localparam logic signed [GAIN_WIDTH-1:0] NOMINAL_I = 16'sh4000;
+  localparam logic signed [GAIN_WIDTH-1:0] NOMINAL_Q = 16'sh0000;
+
   assign forward = ({32{select_distance1}} & write_data)
                  | ({32{select_distance2}} & gain_distance2)
                  | ({32{select_distance3}} & gain_distance3)
@@ -107,6 +115,13 @@
   assign gain_i = sat_i ? {sum_i[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_i[GAIN_WIDTH+1]}}} : sum_i[GAIN_WIDTH-1:0];
   assign gain_q = sat_q ? {sum_q[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_q[GAIN_WIDTH+1]}}} : sum_q[GAIN_WIDTH-1:0];
 
+  // leakage step, one LSB toward the nominal gain
+  assign step_i = (gain_i > NOMINAL_I) ? -16'sd1 : (gain_i < NOMINAL_I) ? 16'sd1 : 16'sd0;
+  assign step_q = (gain_q > NOMINAL_Q) ? -16'sd1 : (gain_q < NOMINAL_Q) ? 16'sd1 : 16'sd0;
+
+  assign leaked_i = leakage_enable ? gain_i + step_i : gain_i;
+  assign leaked_q = leakage_enable ? gain_q + step_q : gain_q;
+
   dpd_clock_gate u_gate_s4 (
     .clk         (clk),
     .enable      (valid_s3),
@@ -115,7 +130,7 @@
   );
 
   always_ff @(posedge clk_s4) begin
-    write_data <= {gain_q, gain_i};
+    write_data <= {leaked_q, leaked_i};
     write_bin  <= bin_s3;
   end
 
