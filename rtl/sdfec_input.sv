// West-edge input registers. While park is set the stage takes in_valid and in_sob as low.
// The data register sits on the free-running clock because the first word arrives before
// any gate enable can know of it; it loads only with a valid word.
module sdfec_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         park,
  input  logic         in_valid,
  input  logic         in_sob,
  input  logic [127:0] in_data,
  output logic         word_valid,
  output logic         word_sob,
  output logic         word_parked,
  output logic [127:0] word_data
);

  logic         valid_q;
  logic         sob_q;
  logic         parked_q;
  logic [127:0] data_q;
  logic         accept;

  assign accept = in_valid & ~park;

  // control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      sob_q    <= 1'b0;
      parked_q <= 1'b0;
    end else begin
      valid_q  <= accept;
      sob_q    <= accept & in_sob;
      parked_q <= park;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (accept) begin
      data_q <= in_data;
    end
  end

  assign word_valid  = valid_q;
  assign word_sob    = sob_q;
  assign word_parked = parked_q;
  assign word_data   = data_q;

endmodule
