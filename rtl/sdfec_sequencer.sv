// Sequencer of one bank access stream. A block starts when the stream's clock, which runs
// LAG cycles behind the stamp clock, equals the block's time stamp; the sequencer then
// steps through the block's 128 accesses, one a cycle. An abort stops it and moves its
// pointer to the next block to arrive.
module sdfec_sequencer #(
  parameter logic [10:0] LAG = 11'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,
  input  logic [3:0]  tail,
  input  logic        entry_valid,
  input  logic [10:0] entry_stamp,
  output logic [3:0]  pointer,
  output logic        start,
  output logic        active,
  output logic [6:0]  step,
  output logic [3:0]  block
);

  logic [10:0] time_q;
  logic [3:0]  pointer_q;
  logic        active_q;
  logic [6:0]  step_q;
  logic [3:0]  block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_q <= -LAG;
    end else begin
      time_q <= time_q + 11'd1;
    end
  end

  assign start = entry_valid & ~cancel & (entry_stamp == time_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
      active_q  <= 1'b0;
      step_q    <= '0;
      block_q   <= '0;
    end else if (cancel) begin
      pointer_q <= tail;
      active_q  <= 1'b0;
    end else if (start) begin
      pointer_q <= pointer_q + 4'd1;
      active_q  <= 1'b1;
      step_q    <= '0;
      block_q   <= pointer_q;
    end else if (active_q) begin
      step_q <= step_q + 7'd1;
      if (step_q == 7'd127) begin
        active_q <= 1'b0;
      end
    end
  end

  assign pointer = pointer_q;
  assign active  = active_q;
  assign step    = step_q;
  assign block   = block_q;

endmodule
