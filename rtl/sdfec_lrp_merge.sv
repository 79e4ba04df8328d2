// The running LRP list of a codeword, merged with one chunk's list a cycle.
// This is the one-cycle loop of the reliability unit: magnitude comparisons
// of the held list against the chunk's list, then a one-hot select, back into
// the held list. Earlier chunks hold lower positions, so the held list is the
// a side of the select and wins ties.
module sdfec_lrp_merge #(
  parameter int LENGTH = 5
) (
  input  logic clk,
  input  logic chunk_valid,
  input  logic chunk_first,
  input  logic [LENGTH-1:0][3:0] chunk_magnitude,
  input  logic [LENGTH-1:0][3:0] chunk_lane,
  output logic [LENGTH-1:0][3:0] list_magnitude,
  output logic [LENGTH-1:0][7:0] list_position
);

  // Chunk index of the next chunk
  logic [3:0] next_chunk;
  logic [3:0] chunk_index;

  assign chunk_index = chunk_first ? 4'd0 : next_chunk;

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      next_chunk <= chunk_index + 4'd1;
    end
  end

  // Chunk entries with their full positions
  logic [LENGTH-1:0][7:0] chunk_position;

  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      chunk_position[i] = {chunk_index, chunk_lane[i]};
    end
  end

  logic [LENGTH-1:0][3:0] merged_magnitude;
  logic [LENGTH-1:0][7:0] merged_position;

  sdfec_lrp_select #(
    .LENGTH_A(LENGTH),
    .LENGTH_B(LENGTH),
    .LENGTH_OUT(LENGTH),
    .POSITION_WIDTH(8)
  ) u_select (
    .a_magnitude(list_magnitude),
    .a_position(list_position),
    .b_magnitude(chunk_magnitude),
    .b_position(chunk_position),
    .out_magnitude(merged_magnitude),
    .out_position(merged_position)
  );

  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_first) begin
      list_magnitude <= chunk_magnitude;
      list_position <= chunk_position;
    end else if (chunk_valid) begin
      list_magnitude <= merged_magnitude;
      list_position <= merged_position;
    end
  end

endmodule
