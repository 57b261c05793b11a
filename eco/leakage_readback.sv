// CTRL[8] read-back into the bridge's read hold, built alone for the leakage step ECO.
module dpd_leakage_readback (
  input  logic       enable,     // CTRL[8]
  input  logic [9:0] addr,       // held word address
  input  logic [1:0] state,      // clk-side state of the bridge
  input  logic [1:0] count,      // its busy count
  input  logic       read_in,    // read hold D of the base
  output logic       read_out
);

  // The read hold takes the table data when the table read is done (state
  // BUSY, count 2), so CTRL[8] is ORed in only on other loads.
  assign read_out = read_in | (enable && addr == 10'h002 && !(state == 2'd2 && count == 2'd2));

endmodule
