// Behavioural model of the fakeram_256x128 bank macro, with the kit's pins.
// A write stores wd_in as it is, and every access returns the word held before
// the edge, so a write also reads the old word. rd_out changes only on an edge with ce_in.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
