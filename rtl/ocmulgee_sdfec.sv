// One soft-decision iteration stage of the oblique turbo-product decoder.
// The row engine takes the input stream and writes its rows into four banks; the diagonal
// engine reads the diagonals through the read rotator and writes them back through the
// write rotator; the output path reads each block 1,089 cycles after its first word.
module ocmulgee_sdfec #(
  parameter int NLRP = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sob,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic         out_sob,
  output logic [127:0] out_data,

  input  logic         ring_clk,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_upd,
  output logic         ring_so,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // Resets
  logic rst;
  logic ring_rst;

  sdfec_reset_sync u_rst_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  sdfec_reset_sync u_rst_ring (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // Configuration ring
  logic [18:0] shadow;
  logic        request;
  logic        acknowledge;
  logic [7:0]  status;
  logic [16:0] config_in_force;
  logic [5:0]  status_event;
  logic        busy;
  logic [4:0]  alpha_row;
  logic [2:0]  beta_row;
  logic [4:0]  alpha_diag;
  logic [2:0]  beta_diag;
  logic        park;

  sdfec_ring u_ring (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd),
    .ring_so(ring_so),
    .shadow(shadow),
    .request(request),
    .acknowledge(acknowledge),
    .status(status),
    .config_in_force(config_in_force)
  );

  sdfec_ring_core u_ring_core (
    .clk(clk),
    .rst(rst),
    .request(request),
    .shadow(shadow),
    .status_event(status_event),
    .busy(busy),
    .acknowledge(acknowledge),
    .status(status),
    .config_in_force(config_in_force),
    .alpha_row(alpha_row),
    .beta_row(beta_row),
    .alpha_diag(alpha_diag),
    .beta_diag(beta_diag),
    .park(park)
  );

  // Input registers
  logic         word_valid;
  logic         word_sob;
  logic         word_parked;
  logic [127:0] word_data;

  sdfec_input u_input (
    .clk(clk),
    .rst(rst),
    .park(park),
    .in_valid(in_valid),
    .in_sob(in_sob),
    .in_data(in_data),
    .word_valid(word_valid),
    .word_sob(word_sob),
    .word_parked(word_parked),
    .word_data(word_data)
  );

  // Stream control
  logic              row_in_valid;
  logic              row_in_first;
  logic              row_out_valid;
  logic              row_out_first;
  logic [127:0]      row_out_data;
  logic              row_decode_fail;
  logic              diag_in_valid;
  logic              diag_in_first;
  logic [127:0]      diag_in_data;
  logic              diag_out_valid;
  logic              diag_out_first;
  logic [127:0]      diag_out_data;
  logic              diag_decode_fail;
  logic [3:0]        bank_access;
  logic [3:0]        bank_write;
  logic [3:0]        bank_write_back;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_read_data;
  logic [127:0]      write_back_data;
  logic [1:0]        read_bank;
  logic [3:0]        read_rotation;
  logic              read_known_zero;
  logic [3:0]        write_rotation;
  logic [1:0]        output_bank;
  logic              output_late;
  logic              output_valid;
  logic              output_sob;
  logic              row_enable;
  logic              diag_enable;
  logic              bank_enable;
  logic              output_enable;

  sdfec_stream_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .port_valid(in_valid),
    .park(park),
    .word_valid(word_valid),
    .word_sob(word_sob),
    .word_parked(word_parked),
    .row_in_valid(row_in_valid),
    .row_in_first(row_in_first),
    .row_out_valid(row_out_valid),
    .row_out_first(row_out_first),
    .row_decode_fail(row_decode_fail),
    .diag_in_valid(diag_in_valid),
    .diag_in_first(diag_in_first),
    .diag_out_valid(diag_out_valid),
    .diag_out_first(diag_out_first),
    .diag_decode_fail(diag_decode_fail),
    .bank_access(bank_access),
    .bank_write(bank_write),
    .bank_write_back(bank_write_back),
    .bank_address(bank_address),
    .read_bank(read_bank),
    .read_rotation(read_rotation),
    .read_known_zero(read_known_zero),
    .write_rotation(write_rotation),
    .output_bank(output_bank),
    .output_late(output_late),
    .output_valid(output_valid),
    .output_sob(output_sob),
    .row_enable(row_enable),
    .diag_enable(diag_enable),
    .bank_enable(bank_enable),
    .output_enable(output_enable),
    .status_event(status_event),
    .busy(busy)
  );

  // Root clock gates
  logic row_clk;
  logic diag_clk;
  logic bank_clk;
  logic output_clk;

  sdfec_clock_gate u_cg_row (
    .clk(clk),
    .rst(rst),
    .enable_next(row_enable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(row_clk)
  );

  sdfec_clock_gate u_cg_diag (
    .clk(clk),
    .rst(rst),
    .enable_next(diag_enable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(diag_clk)
  );

  sdfec_clock_gate u_cg_bank (
    .clk(clk),
    .rst(rst),
    .enable_next(bank_enable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(bank_clk)
  );

  sdfec_clock_gate u_cg_out (
    .clk(clk),
    .rst(rst),
    .enable_next(output_enable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  // Engines. Their busy outputs are not used: an engine left with a partial codeword
  // after an abort would hold busy with its clock stopped, so the stage's busy comes
  // from the stream control's own counts.
  sdfec_engine #(
    .NLRP(NLRP)
  ) u_row (
    .clk(row_clk),
    .rst(rst),
    .in_valid(row_in_valid),
    .in_first(row_in_first),
    .in_data(word_data),
    .cfg_alpha(alpha_row),
    .cfg_beta(beta_row),
    .out_valid(row_out_valid),
    .out_first(row_out_first),
    .out_data(row_out_data),
    .decode_fail(row_decode_fail),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  sdfec_engine #(
    .NLRP(NLRP)
  ) u_diag (
    .clk(diag_clk),
    .rst(rst),
    .in_valid(diag_in_valid),
    .in_first(diag_in_first),
    .in_data(diag_in_data),
    .cfg_alpha(alpha_diag),
    .cfg_beta(beta_diag),
    .out_valid(diag_out_valid),
    .out_first(diag_out_first),
    .out_data(diag_out_data),
    .decode_fail(diag_decode_fail),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Banks
  sdfec_bank u_bank0 (
    .clk(bank_clk),
    .rst(rst),
    .access_next(bank_access[0]),
    .write_next(bank_write[0]),
    .write_back_next(bank_write_back[0]),
    .address_next(bank_address[0]),
    .row_data(row_out_data),
    .back_data(write_back_data),
    .read_data(bank_read_data[0])
  );

  sdfec_bank u_bank1 (
    .clk(bank_clk),
    .rst(rst),
    .access_next(bank_access[1]),
    .write_next(bank_write[1]),
    .write_back_next(bank_write_back[1]),
    .address_next(bank_address[1]),
    .row_data(row_out_data),
    .back_data(write_back_data),
    .read_data(bank_read_data[1])
  );

  sdfec_bank u_bank2 (
    .clk(bank_clk),
    .rst(rst),
    .access_next(bank_access[2]),
    .write_next(bank_write[2]),
    .write_back_next(bank_write_back[2]),
    .address_next(bank_address[2]),
    .row_data(row_out_data),
    .back_data(write_back_data),
    .read_data(bank_read_data[2])
  );

  sdfec_bank u_bank3 (
    .clk(bank_clk),
    .rst(rst),
    .access_next(bank_access[3]),
    .write_next(bank_write[3]),
    .write_back_next(bank_write_back[3]),
    .address_next(bank_address[3]),
    .row_data(row_out_data),
    .back_data(write_back_data),
    .read_data(bank_read_data[3])
  );

  // Diagonal read and write paths
  sdfec_diag_read u_rd_path (
    .clk(bank_clk),
    .bank_data(bank_read_data),
    .bank_select(read_bank),
    .rotation(read_rotation),
    .known_zero(read_known_zero),
    .engine_data(diag_in_data)
  );

  sdfec_diag_write u_wr_path (
    .clk(bank_clk),
    .engine_data(diag_out_data),
    .rotation(write_rotation),
    .bank_data(write_back_data)
  );

  // Output path
  sdfec_output u_out (
    .clk(clk),
    .gated_clk(output_clk),
    .rst(rst),
    .bank_data(bank_read_data),
    .bank_select(output_bank),
    .late(output_late),
    .valid_next(output_valid),
    .sob_next(output_sob),
    .out_valid(out_valid),
    .out_sob(out_sob),
    .out_data(out_data)
  );

endmodule
