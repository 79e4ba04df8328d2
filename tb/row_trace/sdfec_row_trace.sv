// Row-write trace of the stream control, for the row-write test (tb/row_trace).
// Bound into sdfec_stream_ctrl next to the sign-off bench; the sign-off bench itself
// never reaches inside the design. In the middle of bench cycle n the stream control
// presents the bank requests whose address register cycle is n + 1; each row write
// (bank_write without bank_write_back) is printed as
//   ROWWRITE <address register cycle> <bank> <address, hex>
// and the line count at the end, so that a log cut short is seen.
module sdfec_row_trace (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      bank_write,
  input logic [3:0]      bank_write_back,
  input logic [3:0][7:0] bank_address
);
  int lines = 0;

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank] === 1'b1 && bank_write_back[bank] === 1'b0) begin
        $display("ROWWRITE %0d %0d %02h", ocmulgee_sdfec_tb.cycle + 1, bank, bank_address[bank]);
        lines++;
      end else if ($isunknown(bank_write[bank]) && !rst) begin
        $display("ROWWRITE unknown %0d %0d", ocmulgee_sdfec_tb.cycle + 1, bank);
        lines++;
      end
    end
  end

  final begin
    $display("ROWWRITE lines %0d", lines);
  end
endmodule

bind sdfec_stream_ctrl sdfec_row_trace u_row_trace (
  .clk(clk),
  .rst(rst),
  .bank_write(bank_write),
  .bank_write_back(bank_write_back),
  .bank_address(bank_address)
);
