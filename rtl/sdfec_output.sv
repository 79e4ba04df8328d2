// Output path: the bank serving the output read, with ext cleared for a late chunk, into
// sel_q, then the east-edge register out_q. out_q is on the free-running clock because
// every output must be 0 from the first clock edge in reset.
module sdfec_output (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,
  input  logic [3:0][127:0] bank_data,
  input  logic [1:0]        bank_select,
  input  logic              late,
  input  logic              valid_next,
  input  logic              sob_next,
  output logic              out_valid,
  output logic              out_sob,
  output logic [127:0]      out_data
);

  localparam logic [127:0] EXT_BITS = {16{8'h0F}};

  logic [127:0] selected;
  logic [127:0] sel_q;
  logic         out_valid_q;
  logic         out_sob_q;
  logic [127:0] out_q;

  assign selected = bank_data[bank_select];

  // bank select, late chunks keep ch only
  always_ff @(posedge gated_clk) begin
    sel_q <= late ? selected & ~EXT_BITS : selected;
  end

  // east-edge register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_sob_q   <= 1'b0;
      out_q       <= '0;
    end else begin
      out_valid_q <= valid_next;
      out_sob_q   <= sob_next;
      out_q       <= valid_next ? sel_q : '0;
    end
  end

  assign out_valid = out_valid_q;
  assign out_sob   = out_sob_q;
  assign out_data  = out_q;

endmodule
