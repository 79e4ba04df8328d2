// Diagonal write path: the diagonal engine's output rotated back into bank lane order.
module sdfec_diag_write (
  input  logic         clk,
  input  logic [127:0] engine_data,
  input  logic [3:0]   rotation,
  output logic [127:0] bank_data
);

  logic [127:0] rotated;
  logic [127:0] wrot_q;

  // bank lane l takes engine lane (l + j) mod 16
  sdfec_rotator #(
    .TOWARD_HIGHER(1'b0)
  ) u_rotator (
    .data_in(engine_data),
    .amount(rotation),
    .data_out(rotated)
  );

  always_ff @(posedge clk) begin
    wrot_q <= rotated;
  end

  assign bank_data = wrot_q;

endmodule
