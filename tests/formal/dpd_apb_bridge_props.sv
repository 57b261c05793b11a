// Acknowledge and reset flag handling on the APB side of the bridge.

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
  input logic ack_s,
  input logic flag_s,
  input logic error_hold,
  input logic reset_flag_n,
  input logic idle,
  input logic start,
  input logic waiting,     // APB_WAIT
  input logic flag_state,  // APB_FLAG
  input logic req,
  input logic pready_q,
  input logic pslverr_q
);

  // LAST EDGE
  logic started = 1'b0;
  logic live;  // out of presetn
  logic last_start;
  logic last_wait;
  logic last_flag_state;
  logic last_ack;
  logic last_flag;
  logic last_error;
  logic last_req;
  logic last_released;

  always_ff @(posedge pclk) begin
    started         <= 1'b1;
    live            <= prst_n;
    last_start      <= start;
    last_wait       <= waiting;
    last_flag_state <= flag_state;
    last_ack        <= ack_s;
    last_flag       <= flag_s;
    last_error      <= error_hold;
    last_req        <= req;
    last_released   <= reset_flag_n;
  end

  // The first step is a reset, so that the request is known to be low
  // outside APB_WAIT and APB_FLAG. The request property carries that into
  // the induction.
  always_comb begin
    if (!started)
      assume (!prst_n);

    // END OF A TRANSFER
    ack_ends_wait: assert (!(live && prst_n && last_wait && last_ack)
                           || (idle && pready_q && pslverr_q == last_error && !req));
    flag_in_wait_holds_request: assert (!(live && prst_n && last_wait && last_flag && !last_ack)
                                        || (flag_state && req && !pready_q));
    flag_state_ends_transfer: assert (!(live && prst_n && last_flag_state)
                                      || (idle && pready_q && !req && pslverr_q == (last_ack ? last_error : 1'b1)));
    flag_refuses_start: assert (!(live && prst_n && last_start && last_flag)
                                || (idle && pready_q && pslverr_q && !req));

    // A refusal is PSLVERR without the held error of a seen acknowledge.
    refusal_only_from_start_or_flag_state: assert (!(prst_n && pslverr_q)
                                                   || ((last_wait || last_flag_state) && last_ack && last_error)
                                                   || (last_start && last_flag)
                                                   || (last_flag_state && !last_ack));

    // REQUEST AND FLAG
    req_only_in_wait_or_flag: assert (req == (waiting || flag_state));
    flag_released_with_request_low: assert (!(started && reset_flag_n && !last_released) || !last_req || !live);
  end

endmodule

bind dpd_apb_bridge dpd_apb_bridge_props u_props (
  .pclk         (pclk),
  .prst_n       (prst_n),
  .ack_s        (ack_s),
  .flag_s       (flag_s),
  .error_hold   (error_hold),
  .reset_flag_n (reset_flag_n),
  .idle         (apb_state == APB_IDLE),
  .start        (apb_state == APB_START),
  .waiting      (apb_state == APB_WAIT),
  .flag_state   (apb_state == APB_FLAG),
  .req          (req),
  .pready_q     (pready_q),
  .pslverr_q    (pslverr_q)
);
