// Root clock gate: the kit's ICG cell with its enable flop en_q beside it.
// en_q resets to 1, so the gated registers see the synchronous reset.
module sdfec_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable_next,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  logic en_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      en_q <= 1'b1;
    end else begin
      en_q <= enable_next;
    end
  end

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .ENA(en_q),
    .SE(scan_en | test_mode),
    .CLK(clk)
  );

endmodule
