// One bank: the fakeram_256x128 macro with its address, enable and write-data registers
// in front and its read register rd_q behind. rd_out goes straight into rd_q.
module sdfec_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         access_next,
  input  logic         write_next,
  input  logic         write_back_next,
  input  logic [7:0]   address_next,
  input  logic [127:0] row_data,
  input  logic [127:0] back_data,
  output logic [127:0] read_data
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   address_q;
  logic [127:0] wd_q;
  logic [127:0] rd_out;
  logic [127:0] rd_q;

  // address and enables
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= access_next;
      we_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (access_next) begin
      address_q <= address_next;
    end
  end

  // write data: row write or diagonal write-back
  always_ff @(posedge clk) begin
    if (write_next) begin
      wd_q <= write_back_next ? back_data : row_data;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out(rd_out),
    .addr_in(address_q),
    .we_in(we_q),
    .wd_in(wd_q),
    .clk(clk),
    .ce_in(ce_q)
  );

  // read register
  always_ff @(posedge clk) begin
    rd_q <= rd_out;
  end

  assign read_data = rd_q;

endmodule
