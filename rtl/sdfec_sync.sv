// Two-flop synchronizer: meta_q takes the asynchronous input, sync_q is the synchronized output.
// The flops have no reset, so no logic sits in front of meta_q. Their source is a toggle
// that its own domain resets, and every reset is longer than two edges of this clock,
// so the chain holds the reset value when the reset ends.
module sdfec_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_in;
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
