// One 64x64 two-port register file macro, both ports on one clock, whole-word writes.
module sdfec_regfile (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (write_data),
    .rdata_out (read_data)
  );

endmodule
