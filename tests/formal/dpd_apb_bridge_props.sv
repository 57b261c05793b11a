// Reset flag priority over the acknowledge on the APB side of the bridge.

// The kit clock gate is not read, so its gated clock is left free.
(* blackbox *)
module dpd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

module dpd_apb_bridge_props (
  input logic pclk,
  input logic prst_n,
  input logic flag_s,
  input logic idle,
  input logic start,
  input logic waiting,  // APB_WAIT
  input logic req,
  input logic pready_q,
  input logic pslverr_q
);

  logic started = 1'b0;
  logic flagged = 1'b0;  // flag seen in APB_START or APB_WAIT at the last edge

  always_ff @(posedge pclk) begin
    started <= 1'b1;
    flagged <= prst_n && flag_s && (start || waiting);
  end

  // The first step is a reset, so that the request is known to be low
  // outside APB_WAIT. The second assertion carries that into the induction.
  always_comb begin
    if (!started)
      assume (!prst_n);

    flag_ends_transfer: assert (!(flagged && prst_n) || (pready_q && pslverr_q && !req && idle));
    req_only_in_wait: assert (req == waiting);
  end

endmodule

bind dpd_apb_bridge dpd_apb_bridge_props u_props (
  .pclk      (pclk),
  .prst_n    (prst_n),
  .flag_s    (flag_s),
  .idle      (apb_state == APB_IDLE),
  .start     (apb_state == APB_START),
  .waiting   (apb_state == APB_WAIT),
  .req       (req),
  .pready_q  (pready_q),
  .pslverr_q (pslverr_q)
);
