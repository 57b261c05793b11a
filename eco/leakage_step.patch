--- a/rtl/dhulera_dpd.sv
+++ b/rtl/dhulera_dpd.sv
@@ -110,6 +110,7 @@
   logic [1:0][3:0]  tap1_step;
   logic [1:0][3:0]  lo_step;
   logic [1:0][7:0]  loop_delay;
+  logic             leakage_enable;
   logic [1:0]       busy;
   logic [1:0]       out_clip;
   logic [1:0]       gain_sat;
@@ -142,6 +143,7 @@
     .tap1_step      (tap1_step),
     .lo_step        (lo_step),
     .loop_delay     (loop_delay),
+    .leakage_enable (leakage_enable),
     .busy           (busy),
     .out_clip       (out_clip),
     .gain_sat       (gain_sat),
@@ -193,6 +195,7 @@
     .tap1_step  (tap1_step[0]),
     .lo_step    (lo_step[0]),
     .loop_delay (loop_delay[0]),
+    .leakage_enable (leakage_enable),
     .bin        (bin),
     .x_valid    (x_valid[0]),
     .x_act_en   (x_act_en[0]),
@@ -232,6 +235,7 @@
     .tap1_step  (tap1_step[1]),
     .lo_step    (lo_step[1]),
     .loop_delay (loop_delay[1]),
+    .leakage_enable (leakage_enable),
     .bin        (bin),
     .x_valid    (x_valid[1]),
     .x_act_en   (x_act_en[1]),
--- a/rtl/dpd_band.sv
+++ b/rtl/dpd_band.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]         tap1_step,
   input  logic [3:0]         lo_step,
   input  logic [7:0]         loop_delay,
+  input  logic               leakage_enable,
 
   // SAMPLE AT EDGE 2
   input  logic [7:0]         bin,
@@ -210,6 +211,7 @@
     .lrn_e_i    (e_i),
     .lrn_e_q    (e_q),
     .step       (tap0_step),
+    .leakage_enable (leakage_enable),
     .busy       (tap0_busy),
     .gain_sat   (tap0_gain_sat),
     .tbl_wen    (tbl_wen[0]),
@@ -240,6 +242,7 @@
     .lrn_e_i    (e_i),
     .lrn_e_q    (e_q),
     .step       (tap1_step),
+    .leakage_enable (leakage_enable),
     .busy       (tap1_busy),
     .gain_sat   (tap1_gain_sat),
     .tbl_wen    (tbl_wen[1]),
--- a/rtl/dpd_bin_accumulator.sv
+++ b/rtl/dpd_bin_accumulator.sv
@@ -11,6 +11,7 @@
   input  logic                          table_read,   // capture read_data for a table read
   input  logic signed [DELTA_WIDTH-1:0] delta_i,      // stage 3
   input  logic signed [DELTA_WIDTH-1:0] delta_q,
+  input  logic                          leakage_enable, // CTRL[8], acts at stage 4
   output logic [31:0]                   write_data,   // {Q, I}
   output logic [7:0]                    write_bin,
   output logic                          write_enable,
@@ -87,6 +88,8 @@
   logic                         sat_q;
   logic signed [GAIN_WIDTH-1:0] gain_i;
   logic signed [GAIN_WIDTH-1:0] gain_q;
+  logic signed [GAIN_WIDTH-1:0] leaked_i;
+  logic signed [GAIN_WIDTH-1:0] leaked_q;
   logic                         clk_s4;
 
   assign forward = ({32{select_distance1}} & write_data)
@@ -107,6 +110,23 @@
   assign gain_i = sat_i ? {sum_i[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_i[GAIN_WIDTH+1]}}} : sum_i[GAIN_WIDTH-1:0];
   assign gain_q = sat_q ? {sum_q[GAIN_WIDTH+1], {(GAIN_WIDTH-1){!sum_q[GAIN_WIDTH+1]}}} : sum_q[GAIN_WIDTH-1:0];
 
+  // leakage step toward (1.0, 0)
+  dpd_leakage_step #(
+    .NOMINAL (16'sh4000)
+  ) u_leakage_i (
+    .enable (leakage_enable),
+    .gain   (gain_i),
+    .leaked (leaked_i)
+  );
+
+  dpd_leakage_step #(
+    .NOMINAL (16'sh0000)
+  ) u_leakage_q (
+    .enable (leakage_enable),
+    .gain   (gain_q),
+    .leaked (leaked_q)
+  );
+
   dpd_clock_gate u_gate_s4 (
     .clk         (clk),
     .enable      (valid_s3),
@@ -115,7 +135,7 @@
   );
 
   always_ff @(posedge clk_s4) begin
-    write_data <= {gain_q, gain_i};
+    write_data <= {leaked_q, leaked_i};
     write_bin  <= bin_s3;
   end
 
--- a/rtl/dpd_leakage_step.sv
+++ b/rtl/dpd_leakage_step.sv
@@ -0,0 +1,20 @@
+// Leakage step that moves a gain component one LSB toward its nominal value.
+module dpd_leakage_step #(
+  parameter logic signed [15:0] NOMINAL = 16'sh4000
+) (
+  input  logic               enable,
+  input  logic signed [15:0] gain,
+  output logic signed [15:0] leaked
+);
+
+  logic               step_down;
+  logic               step_up;
+  logic signed [15:0] step;
+
+  // The saturation bounds step inward, so the sum never wraps.
+  assign step_down = enable && (gain > NOMINAL);
+  assign step_up   = enable && (gain < NOMINAL);
+  assign step      = step_down ? -16'sd1 : {15'd0, step_up};
+  assign leaked    = gain + step;
+
+endmodule
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -24,6 +24,7 @@
   output logic [1:0][3:0]  tap1_step,
   output logic [1:0][3:0]  lo_step,
   output logic [1:0][7:0]  loop_delay,
+  output logic             leakage_enable,
 
   // STATUS AND EVENTS
   input  logic [1:0]       busy,
@@ -120,7 +121,7 @@
       case (reg_addr)
         ADDR_ID:          reg_rdata = ID_VALUE;
         ADDR_CONFIG:      reg_rdata = {28'd0, 4'(ERROR_WIDTH)};
-        ADDR_CTRL:        reg_rdata = {25'd0, lo_en[1], lrn_en[1], act_en[1], 1'b0, lo_en[0], lrn_en[0], act_en[0]};
+        ADDR_CTRL:        reg_rdata = {23'd0, leakage_enable, 1'b0, lo_en[1], lrn_en[1], act_en[1], 1'b0, lo_en[0], lrn_en[0], act_en[0]};
         ADDR_STATUS:      reg_rdata = {30'd0, busy};
         ADDR_COUNT_CLEAR: reg_rdata = '0;
         ADDR_TABLE_ADDR:  reg_rdata = {21'd0, table_addr};
@@ -148,13 +149,15 @@
 
   always_ff @(posedge clk_ctrl or negedge rst_n) begin
     if (!rst_n) begin
-      act_en <= 2'b00;
-      lrn_en <= 2'b00;
-      lo_en  <= 2'b00;
+      act_en         <= 2'b00;
+      lrn_en         <= 2'b00;
+      lo_en          <= 2'b00;
+      leakage_enable <= 1'b0;
     end else begin
-      act_en <= {reg_wdata[4], reg_wdata[0]};
-      lrn_en <= {reg_wdata[5], reg_wdata[1]};
-      lo_en  <= {reg_wdata[6], reg_wdata[2]};
+      act_en         <= {reg_wdata[4], reg_wdata[0]};
+      lrn_en         <= {reg_wdata[5], reg_wdata[1]};
+      lo_en          <= {reg_wdata[6], reg_wdata[2]};
+      leakage_enable <= reg_wdata[8];
     end
   end
 
--- a/rtl/dpd_tap.sv
+++ b/rtl/dpd_tap.sv
@@ -21,6 +21,7 @@
   input  logic signed [ERROR_WIDTH-1:0] lrn_e_i,
   input  logic signed [ERROR_WIDTH-1:0] lrn_e_q,
   input  logic [3:0]                    step,
+  input  logic                          leakage_enable,
   output logic                          busy,
   output logic                          gain_sat,
   input  logic                          tbl_wen,
@@ -335,6 +336,7 @@
     .table_read   (readback_valid & readback_copy),
     .delta_i      (delta_i),
     .delta_q      (delta_q),
+    .leakage_enable (leakage_enable),
     .write_data   (learner_word),
     .write_bin    (learner_bin),
     .write_enable (learner_wen),
