// Compares the stage output with the expected vectors in every cycle and holds the
// output to the constant latency of the input.
module sdfec_output_checker
  import sdfec_bench_pkg::*;
(
  input logic clk,
  input int cycle,
  input logic rst_n,
  input logic in_valid,
  input logic in_sob,
  input logic out_valid,
  input logic out_sob,
  input logic [127:0] out_data
);

  localparam int HISTORY_DEPTH = 2048;

  // Expected output words by cycle: {sob, data}
  logic [128:0] expected_words [int];
  int expected_last_cycle = -1;
  int compared_words = 0;

  // Accepted input by cycle, modulo HISTORY_DEPTH
  logic history_accepted [HISTORY_DEPTH];
  logic history_sob [HISTORY_DEPTH];
  int last_reset_cycle = -1000000;

  // Judging starts once reset has acted: a gate-level start state is random, and
  // the specification gives the core 4 edges in reset.
  int judge_from_cycle = 0;
  logic judging = 1'b0;

  // Figures
  int first_in_sob_cycle = -1;
  int first_out_sob_cycle = -1;
  int block_start_cycle = -1;
  int block_words = 0;
  int complete_blocks = 0;
  int first_block_start_cycle = -1;
  int last_block_end_cycle = -1;

  task automatic load(input string path);
    int file;
    int fields;
    int line_number;
    int word_cycle;
    int sob;
    logic [127:0] data;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %h", word_cycle, sob, data);
      if (fields != 3) begin
        bench_fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
      end
      expected_words[word_cycle] = {sob[0], data};
      if (word_cycle > expected_last_cycle) begin
        expected_last_cycle = word_cycle;
      end
    end
    $fclose(file);
    $display("bench: %0d expected words from %s", expected_words.num(), path);
  endtask

  task automatic start_judging(input int from_cycle);
    judge_from_cycle = from_cycle;
    judging = 1'b1;
  endtask

  // The cycle count changes at the rising edge, so the edge takes the count of the
  // cycle it ends from the falling edge before it.
  int input_cycle = -1000000;

  // Input as the core samples it at the edge that ends the cycle
  always @(posedge clk) begin : record_input
    int slot;
    slot = input_cycle & (HISTORY_DEPTH - 1);
    if (!rst_n) begin
      last_reset_cycle = input_cycle;
    end
    if (input_cycle >= 0) begin
      history_accepted[slot] = in_valid && rst_n && (input_cycle - last_reset_cycle > RESET_RELEASE_CYCLES);
      history_sob[slot] = in_sob;
      if (history_accepted[slot] && in_sob && first_in_sob_cycle < 0) begin
        first_in_sob_cycle = input_cycle;
      end
    end
  end

  // Output of cycle n, read in the middle of the cycle
  always @(negedge clk) begin
    input_cycle = cycle;
    if (judging && cycle >= judge_from_cycle) begin
      check_known();
      check_expected();
      check_latency();
      count_blocks();
    end
  end

  task automatic check_known();
    if ($isunknown(out_valid) || $isunknown(out_sob) || $isunknown(out_data)) begin
      bench_fail($sformatf("cycle %0d: output unknown: out_valid=%b out_sob=%b out_data=%h",
                           cycle, out_valid, out_sob, out_data));
    end
  endtask

  task automatic check_expected();
    logic expect_valid;
    logic expect_sob;
    logic [127:0] expect_data;

    expect_valid = expected_words.exists(cycle);
    if (expect_valid) begin
      {expect_sob, expect_data} = expected_words[cycle];
      compared_words++;
    end else begin
      expect_sob = 1'b0;
      expect_data = '0;
    end
    if (out_valid !== expect_valid || out_sob !== expect_sob || out_data !== expect_data) begin
      $display("ERROR cycle %0d: output differs from the expected vectors", cycle);
      $display("  expected out_valid=%b out_sob=%b out_data=%h", expect_valid, expect_sob, expect_data);
      $display("  actual   out_valid=%b out_sob=%b out_data=%h", out_valid, out_sob, out_data);
      bench_fail($sformatf("cycle %0d: output mismatch", cycle));
    end
  endtask

  // Every word out has an accepted word in, LATENCY_CYCLES earlier, with the same
  // sob, and no reset in between.
  task automatic check_latency();
    int source_cycle;
    int slot;

    if (out_sob && !out_valid) begin
      bench_fail($sformatf("cycle %0d: out_sob without out_valid", cycle));
    end
    if (!out_valid) begin
      return;
    end
    source_cycle = cycle - LATENCY_CYCLES;
    slot = source_cycle & (HISTORY_DEPTH - 1);
    if (source_cycle < 0 || !history_accepted[slot]) begin
      bench_fail($sformatf("cycle %0d: out_valid without an accepted input word in cycle %0d",
                           cycle, source_cycle));
    end
    if (out_sob !== history_sob[slot]) begin
      bench_fail($sformatf("cycle %0d: out_sob=%b but in_sob=%b in cycle %0d",
                           cycle, out_sob, history_sob[slot], source_cycle));
    end
    if (last_reset_cycle >= source_cycle - RESET_RELEASE_CYCLES) begin
      bench_fail($sformatf("cycle %0d: out_valid for input of cycle %0d across the reset in cycle %0d",
                           cycle, source_cycle, last_reset_cycle));
    end
  endtask

  // Complete output blocks for the throughput figure
  task automatic count_blocks();
    if (out_valid && out_sob) begin
      if (first_out_sob_cycle < 0) begin
        first_out_sob_cycle = cycle;
      end
      block_start_cycle = cycle;
      block_words = 1;
    end else if (out_valid && block_words > 0) begin
      block_words++;
    end else begin
      block_words = 0;
    end

    if (block_words == BLOCK_WORDS) begin
      complete_blocks++;
      if (first_block_start_cycle < 0) begin
        first_block_start_cycle = block_start_cycle;
      end
      last_block_end_cycle = cycle;
      block_words = 0;
    end
  endtask

  task automatic final_check();
    if (compared_words != expected_words.num()) begin
      bench_fail($sformatf("%0d of %0d expected words reached", compared_words, expected_words.num()));
    end
  endtask

  // latency_cycles: first out_sob minus first accepted in_sob. bits_per_cycle: code
  // bits of every complete output block over the cycles from the first block's
  // out_sob to the last block's last word, gaps included.
  task automatic print_figures();
    real bits_per_cycle;

    if (first_in_sob_cycle < 0 || first_out_sob_cycle < 0 || complete_blocks == 0) begin
      bench_fail("no complete output block for the figures");
    end
    bits_per_cycle = real'(complete_blocks) * BLOCK_BITS /
                     real'(last_block_end_cycle - first_block_start_cycle + 1);
    $display("bench: %0d complete output blocks from cycle %0d to cycle %0d",
             complete_blocks, first_block_start_cycle, last_block_end_cycle);
    $display("FIGURE latency_cycles %0d", first_out_sob_cycle - first_in_sob_cycle);
    $display("FIGURE bits_per_cycle %0.3f", bits_per_cycle);
  endtask

endmodule
