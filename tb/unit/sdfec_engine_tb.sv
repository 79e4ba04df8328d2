// Unit bench of sdfec_engine: drives the engine ports from a vector file of the model
// and compares the output register, decode_fail, busy and the candidate slots of the
// test-pattern unit in every cycle. The last line printed is BENCH PASS or BENCH FAIL.
module sdfec_engine_tb;

  parameter int NLRP = 4;

  localparam int ND         = (NLRP == 5) ? 2 : 1;
  localparam int MAX_CYCLES = 16384;

  // engine cycle 64 + 15 of a chunk taken in port cycle t is port cycle t + 65
  localparam int BUSY_AFTER = 65;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // vector file contents, one entry a port cycle
  logic [MAX_CYCLES-1:0] stim_valid;
  logic [MAX_CYCLES-1:0] stim_first;
  logic [127:0]          stim_data [MAX_CYCLES];
  logic [4:0]            stim_alpha [MAX_CYCLES];
  logic [2:0]            stim_beta [MAX_CYCLES];

  logic [MAX_CYCLES-1:0] expect_valid;
  logic [MAX_CYCLES-1:0] expect_first;
  logic [MAX_CYCLES-1:0] expect_fail;
  logic [127:0]          expect_data [MAX_CYCLES];

  logic [MAX_CYCLES-1:0] slot_valid;
  logic [MAX_CYCLES-1:0] slot_first;
  logic [ND-1:0]         slot_ok [MAX_CYCLES];
  logic [6:0]            slot_metric [MAX_CYCLES][ND];
  logic [7:0]            slot_error0 [MAX_CYCLES][ND];
  logic [7:0]            slot_error1 [MAX_CYCLES][ND];
  logic [ND-1:0]         slot_error0_ok [MAX_CYCLES];
  logic [ND-1:0]         slot_error1_ok [MAX_CYCLES];

  logic [MAX_CYCLES-1:0]   list_valid;
  logic [(NLRP+1)*8-1:0]   list_pos [MAX_CYCLES];
  logic [(NLRP+1)*4-1:0]   list_mag [MAX_CYCLES];

  int cycles;
  int output_lines;

  // engine
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic [4:0]   cfg_alpha;
  logic [2:0]   cfg_beta;
  logic         out_valid;
  logic         out_first;
  logic [127:0] out_data;
  logic         decode_fail;
  logic         busy;

  sdfec_engine #(
    .NLRP (NLRP)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .cfg_alpha   (cfg_alpha),
    .cfg_beta    (cfg_beta),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_data    (out_data),
    .decode_fail (decode_fail),
    .busy        (busy)
  );

  // vector file
  task automatic read_vectors(input string path);
    int    file;
    int    alpha;
    int    beta;
    int    count;
    int    cycle;
    int    flag_valid;
    int    flag_first;
    int    decoder;
    int    slot;
    int    ok;
    int    metric;
    int    error0;
    int    error0_ok;
    int    error1;
    int    error1_ok;
    int    field [12];
    string line;
    logic [127:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    alpha        = 8;
    beta         = 3;
    cycles       = 0;
    output_lines = 0;
    stim_valid   = '0;
    stim_first   = '0;
    expect_valid = '0;
    expect_first = '0;
    expect_fail  = '0;
    slot_valid   = '0;
    slot_first   = '0;
    list_valid   = '0;

    while ($fgets(line, file)) begin
      count = 0;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "C": begin
          count = $sscanf(line, "C %d %d", alpha, beta);
        end
        "I": begin
          count = $sscanf(line, "I %d %d %h", flag_valid, flag_first, data);
          stim_valid[cycles] = flag_valid[0];
          stim_first[cycles] = flag_first[0];
          stim_data[cycles]  = data;
          stim_alpha[cycles] = 5'(alpha);
          stim_beta[cycles]  = 3'(beta);
          cycles++;
        end
        "O": begin
          count = $sscanf(line, "O %d %d %h", cycle, flag_first, data);
          expect_valid[cycle] = 1'b1;
          expect_first[cycle] = flag_first[0];
          expect_data[cycle]  = data;
          output_lines++;
        end
        "F": begin
          count = $sscanf(line, "F %d", cycle);
          expect_fail[cycle] = 1'b1;
        end
        "K": begin
          count = $sscanf(line, "K %d %d %d %d %d %d %d %d %d", cycle, decoder, slot, ok, metric,
                          error0, error0_ok, error1, error1_ok);
          if (decoder == 0) begin
            slot_ok[cycle]        = '0;
            slot_error0_ok[cycle] = '0;
            slot_error1_ok[cycle] = '0;
          end
          slot_valid[cycle]                  = 1'b1;
          slot_first[cycle]                  = slot == 0;
          slot_ok[cycle][decoder]            = ok[0];
          slot_metric[cycle][decoder]        = 7'(metric);
          slot_error0[cycle][decoder]        = 8'(error0);
          slot_error0_ok[cycle][decoder]     = error0_ok[0];
          slot_error1[cycle][decoder]        = 8'(error1);
          slot_error1_ok[cycle][decoder]     = error1_ok[0];
        end
        "L": begin
          count = $sscanf(line, "L %d %d %d %d %d %d %d %d %d %d %d %d %d", cycle,
                          field[0], field[1], field[2], field[3], field[4], field[5],
                          field[6], field[7], field[8], field[9], field[10], field[11]);
          list_valid[cycle] = 1'b1;
          for (int i = 0; i <= NLRP; i++) begin
            list_pos[cycle][8*i +: 8] = 8'(field[i]);
            list_mag[cycle][4*i +: 4] = 4'(field[6 + i]);
          end
        end
        default: begin
          $display("unknown vector line: %s", line);
        end
      endcase
      if (count < 1) begin
        $display("bad vector line: %s", line);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $fclose(file);
  endtask

  // a slot matches when ok agrees and, if ok, the metric and the error set agree
  function automatic logic slot_matches(input int cycle, input int decoder);
    logic       ok;
    logic [6:0] metric;
    logic [7:0] error0;
    logic [7:0] error1;
    logic       error0_ok;
    logic       error1_ok;
    logic       same_order;
    logic       swapped;

    ok        = dut.cand_ok[decoder];
    metric    = dut.cand_metric[7*decoder +: 7];
    error0    = dut.cand_e0[8*decoder +: 8];
    error1    = dut.cand_e1[8*decoder +: 8];
    error0_ok = dut.cand_e0_ok[decoder];
    error1_ok = dut.cand_e1_ok[decoder];
    if (ok !== slot_ok[cycle][decoder]) begin
      return 1'b0;
    end
    if (!ok) begin
      return 1'b1;
    end
    same_order = (error0_ok == slot_error0_ok[cycle][decoder])
               && (error1_ok == slot_error1_ok[cycle][decoder])
               && (!error0_ok || error0 == slot_error0[cycle][decoder])
               && (!error1_ok || error1 == slot_error1[cycle][decoder]);
    swapped    = (error0_ok == slot_error1_ok[cycle][decoder])
               && (error1_ok == slot_error0_ok[cycle][decoder])
               && (!error0_ok || error0 == slot_error1[cycle][decoder])
               && (!error1_ok || error1 == slot_error0[cycle][decoder]);
    return (metric == slot_metric[cycle][decoder]) && (same_order || swapped);
  endfunction

  // watchdog
  initial begin
    #(1ns * (MAX_CYCLES + 200));
    $display("watchdog: the bench did not finish in %0d cycles", MAX_CYCLES + 200);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string path;
    int    output_errors;
    int    slot_errors;
    int    busy_errors;
    int    checked_outputs;
    int    checked_slots;
    int    last_taken;
    logic  expect_busy;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    read_vectors(path);
    $display("%s: NLRP %0d, %0d cycles, %0d output chunks", path, NLRP, cycles, output_lines);

    output_errors   = 0;
    slot_errors     = 0;
    busy_errors     = 0;
    checked_outputs = 0;
    checked_slots   = 0;
    last_taken      = -1000;
    in_valid        = 1'b0;
    in_first        = 1'b0;
    in_data         = '0;
    cfg_alpha       = 5'd8;
    cfg_beta        = 3'd3;

    // four reset edges, then port cycle 0 starts at a falling edge
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int t = 0; t < cycles; t++) begin
      // ports of cycle t
      in_valid  = stim_valid[t];
      in_first  = stim_first[t];
      in_data   = stim_data[t];
      cfg_alpha = stim_alpha[t];
      cfg_beta  = stim_beta[t];

      // output register and status of cycle t
      if (out_valid !== expect_valid[t] || decode_fail !== expect_fail[t]
          || (expect_valid[t] && (out_first !== expect_first[t] || out_data !== expect_data[t]))) begin
        output_errors++;
        if (output_errors <= 10) begin
          $display("cycle %0d: out_valid %b (expected %b) out_first %b (%b) decode_fail %b (%b)",
                   t, out_valid, expect_valid[t], out_first, expect_first[t], decode_fail, expect_fail[t]);
          $display("  out_data %h", out_data);
          $display("  expected %h", expect_data[t]);
        end
      end
      if (expect_valid[t] && out_valid === 1'b1) begin
        checked_outputs++;
      end

      // candidate slots at the test-pattern unit's outputs
      if (dut.cand_valid !== slot_valid[t]
          || (slot_valid[t] && dut.cand_first !== slot_first[t])) begin
        slot_errors++;
        if (slot_errors <= 10) begin
          $display("cycle %0d: cand_valid %b (expected %b) cand_first %b (%b)",
                   t, dut.cand_valid, slot_valid[t], dut.cand_first, slot_first[t]);
        end
      end else if (slot_valid[t]) begin
        for (int decoder = 0; decoder < ND; decoder++) begin
          checked_slots++;
          if (!slot_matches(t, decoder)) begin
            slot_errors++;
            if (slot_errors <= 10) begin
              $display("cycle %0d decoder %0d: ok %b metric %0d e0 %0d/%b e1 %0d/%b, expected ok %b metric %0d e0 %0d/%b e1 %0d/%b",
                       t, decoder, dut.cand_ok[decoder], dut.cand_metric[7*decoder +: 7],
                       dut.cand_e0[8*decoder +: 8], dut.cand_e0_ok[decoder],
                       dut.cand_e1[8*decoder +: 8], dut.cand_e1_ok[decoder],
                       slot_ok[t][decoder], slot_metric[t][decoder],
                       slot_error0[t][decoder], slot_error0_ok[t][decoder],
                       slot_error1[t][decoder], slot_error1_ok[t][decoder]);
            end
          end
        end
      end
      if (list_valid[t] && (dut.cw_lrp_pos !== list_pos[t] || dut.cw_lrp_mag !== list_mag[t])) begin
        slot_errors++;
        if (slot_errors <= 10) begin
          $display("cycle %0d: cw_lrp_pos %h cw_lrp_mag %h, expected %h %h",
                   t, dut.cw_lrp_pos, dut.cw_lrp_mag, list_pos[t], list_mag[t]);
        end
      end

      // busy from the cycle after each chunk at the ports through its output
      expect_busy = (t - last_taken >= 1) && (t - last_taken <= BUSY_AFTER);
      if (busy !== expect_busy) begin
        busy_errors++;
        if (busy_errors <= 10) begin
          $display("cycle %0d: busy %b, expected %b", t, busy, expect_busy);
        end
      end
      if (stim_valid[t]) begin
        last_taken = t;
      end

      @(negedge clk);
    end

    $display("output chunks checked %0d of %0d, mismatching cycles %0d", checked_outputs, output_lines, output_errors);
    $display("candidate slots checked %0d, mismatches %0d", checked_slots, slot_errors);
    $display("busy mismatches %0d", busy_errors);
    if (output_errors == 0 && slot_errors == 0 && busy_errors == 0
        && output_lines > 0 && checked_outputs == output_lines && checked_slots > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
