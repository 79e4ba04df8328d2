// Constants and the failure exit shared by the testbench modules.
package sdfec_bench_pkg;

  // specification, Latency
  localparam int LATENCY_CYCLES = 1093;
  localparam int BLOCK_WORDS = 128;
  localparam int BLOCK_BITS = 2048;

  // Reset values of the ring's configuration bits 16:0
  localparam int RESET_ALPHA_ROW = 8;
  localparam int RESET_BETA_ROW = 3;
  localparam int RESET_ALPHA_DIAG = 8;
  localparam int RESET_BETA_DIAG = 3;

  // Core input is taken again 2 cycles after rst_n rises (two-flop synchronizer).
  localparam int RESET_RELEASE_CYCLES = 2;

  // Minimum reset length in clk cycles (specification, Reset)
  localparam int RESET_MIN_CLK_CYCLES = 60;

  // $finish takes effect at the end of the time step, so later failures of the
  // same step are not printed.
  bit bench_failed = 1'b0;

  task automatic bench_fail(input string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("ERROR %s", message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Configuration bits 16:0 as the ring reads them back; alpha 17 to 31 is stored as 16.
  function automatic logic [16:0] config_bits(input int alpha_row, input int beta_row,
                                              input int alpha_diag, input int beta_diag,
                                              input int park);
    logic [16:0] bits;
    bits[4:0] = (alpha_row[4:0] > 5'd16) ? 5'd16 : alpha_row[4:0];
    bits[7:5] = beta_row[2:0];
    bits[12:8] = (alpha_diag[4:0] > 5'd16) ? 5'd16 : alpha_diag[4:0];
    bits[15:13] = beta_diag[2:0];
    bits[16] = park[0];
    return bits;
  endfunction

  function automatic logic [16:0] reset_config_bits();
    return config_bits(RESET_ALPHA_ROW, RESET_BETA_ROW, RESET_ALPHA_DIAG, RESET_BETA_DIAG, 0);
  endfunction

endpackage
