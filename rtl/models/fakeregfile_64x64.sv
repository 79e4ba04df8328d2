// Behavioural model of the kit's fakeregfile_64x64 with the pins of its LEF and Liberty.
// The Liberty gives no enable polarity, so ren_in, wen_in and wmask_in are taken as
// active high. A read samples raddr_in at the rclk edge and drives rdata_out from a
// register, which holds its value while ren_in is low. A read and a write of one
// address at one edge return the old word.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
