// Barrel rotator over the 16 lanes of a chunk, one mux level for each bit of the amount.
// With TOWARD_HIGHER set, lane e of the output is lane (e - amount) mod 16 of the input;
// otherwise it is lane (e + amount) mod 16.
module sdfec_rotator #(
  parameter bit TOWARD_HIGHER = 1'b1
) (
  input  logic [127:0] data_in,
  input  logic [3:0]   amount,
  output logic [127:0] data_out
);

  logic [127:0] level [5];

  assign level[0] = data_in;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_level
    localparam int SHIFT = 8 * (2 ** bit_index);
    logic [127:0] moved;

    if (TOWARD_HIGHER) begin : gen_higher
      assign moved = {level[bit_index][127-SHIFT:0], level[bit_index][127:128-SHIFT]};
    end else begin : gen_lower
      assign moved = {level[bit_index][SHIFT-1:0], level[bit_index][127:SHIFT]};
    end

    assign level[bit_index+1] = amount[bit_index] ? moved : level[bit_index];
  end

  assign data_out = level[4];

endmodule
