// Reset synchronizer of one clock domain: asserted asynchronously by rst_n, released
// through meta_q and sync_q. In test mode rst_n drives the domain's reset directly.
module sdfec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst = test_mode ? ~rst_n : ~sync_q;

endmodule
