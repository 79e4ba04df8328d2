// In-flight store of the engine. Every input chunk is written on arrival and comes back
// in the read register exactly DELAY cycles later. Both addresses are free-running
// counters a fixed distance apart, so the store keeps no codeword state. With DELAY 63
// a word is read 61 cycles after its write and rewritten 64 cycles after it.
module sdfec_inflight #(
  parameter int DELAY = 63
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  output logic [127:0] read_data
);

  // read address leads the write address by 64 - (DELAY - 2)
  localparam logic [5:0] READ_OFFSET = 6'(66 - DELAY);

  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [127:0] macro_data;

  // address counters
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address  <= READ_OFFSET;
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  // lanes 0 to 7
  sdfec_regfile u_low (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[63:0])
  );

  // lanes 8 to 15
  sdfec_regfile u_high (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data[127:64])
  );

  // read register, straight from the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
