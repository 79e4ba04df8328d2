// One-hot lane of a codeword position when it lies in the given chunk
module sdfec_position_decode (
  input  logic [7:0]  position,
  input  logic        position_ok,
  input  logic [3:0]  chunk,
  output logic [15:0] hit
);

  logic in_chunk;

  assign in_chunk = position_ok & (position[7:4] == chunk);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      hit[lane] = in_chunk & (position[3:0] == 4'(lane));
    end
  end

endmodule
