// Diagonal read path: the bank serving the diagonal read, rotated into engine lane order,
// or the strong zero 0x77 in every lane for a chunk of a block before the stream.
module sdfec_diag_read (
  input  logic           clk,
  input  logic [3:0][127:0] bank_data,
  input  logic [1:0]     bank_select,
  input  logic [3:0]     rotation,
  input  logic           known_zero,
  output logic [127:0]   engine_data
);

  localparam logic [127:0] STRONG_ZERO = {16{8'h77}};

  logic [127:0] selected;
  logic [127:0] rotated;
  logic [127:0] rot_q;

  assign selected = bank_data[bank_select];

  // engine lane e takes bank lane (e - j) mod 16
  sdfec_rotator #(
    .TOWARD_HIGHER(1'b1)
  ) u_rotator (
    .data_in(selected),
    .amount(rotation),
    .data_out(rotated)
  );

  always_ff @(posedge clk) begin
    rot_q <= known_zero ? STRONG_ZERO : rotated;
  end

  assign engine_data = rot_q;

endmodule
