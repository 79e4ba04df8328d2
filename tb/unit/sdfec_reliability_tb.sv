// Unit bench of sdfec_reliability against the model's vectors
module sdfec_reliability_tb;

  parameter int NLRP = 4;

  localparam int LENGTH = NLRP + 1;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // Vector contents, one entry a cycle
  logic [MAX_CYCLES-1:0] stim_valid;
  logic [MAX_CYCLES-1:0] stim_first;
  logic [127:0] stim_data [MAX_CYCLES];

  // A summary checked at sum_valid and through the windows in which the
  // test-pattern unit reads it: the list from T - 2 to T + 13, the
  // syndromes from T - 7 to T + 8.
  logic [MAX_CYCLES-1:0] expect_valid;
  logic [MAX_CYCLES-1:0] list_window;
  logic [MAX_CYCLES-1:0] syndrome_window;
  logic [LENGTH*8-1:0] expect_pos [MAX_CYCLES];
  logic [LENGTH*4-1:0] expect_mag [MAX_CYCLES];
  logic [7:0] expect_s1 [MAX_CYCLES];
  logic [7:0] expect_s3 [MAX_CYCLES];
  logic expect_par [MAX_CYCLES];

  int cycles;
  int stim_cycles;
  int summaries;
  int checks;
  int errors;

  // Unit
  logic chunk_valid;
  logic chunk_first;
  logic [127:0] chunk_data;
  logic sum_valid;
  logic [LENGTH*8-1:0] sum_lrp_pos;
  logic [LENGTH*4-1:0] sum_lrp_mag;
  logic [7:0] sum_s1;
  logic [7:0] sum_s3;
  logic sum_par;

  sdfec_reliability #(
    .NLRP(NLRP)
  ) dut (
    .clk(clk),
    .rst(rst),
    .chunk_valid(chunk_valid),
    .chunk_first(chunk_first),
    .chunk_data(chunk_data),
    .sum_valid(sum_valid),
    .sum_lrp_pos(sum_lrp_pos),
    .sum_lrp_mag(sum_lrp_mag),
    .sum_s1(sum_s1),
    .sum_s3(sum_s3),
    .sum_par(sum_par)
  );

  task automatic fail_now(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Vector file
  task automatic read_vectors(input string path);
    int file;
    int count;
    int cycle;
    logic flag_valid;
    logic flag_first;
    int field [15];
    string line;
    logic [127:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail_now($sformatf("cannot open %s", path));
    end

    cycles = 0;
    stim_cycles = 0;
    summaries = 0;
    stim_valid = '0;
    stim_first = '0;
    expect_valid = '0;
    list_window = '0;
    syndrome_window = '0;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      count = 0;
      case (line[0])
        "I": begin
          count = $sscanf(line, "I %d %d %h", flag_valid, flag_first, data);
          if (stim_cycles >= MAX_CYCLES) begin
            fail_now("vector file longer than the bench");
          end
          stim_valid[stim_cycles] = flag_valid;
          stim_first[stim_cycles] = flag_first;
          stim_data[stim_cycles] = data;
          stim_cycles++;
        end
        "S": begin
          count = $sscanf(line, "S %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", cycle,
                          field[0], field[1], field[2], field[3], field[4], field[5],
                          field[6], field[7], field[8], field[9], field[10], field[11],
                          field[12], field[13], field[14]);
          if (count != 16 || cycle < 7 || cycle + 13 >= MAX_CYCLES) begin
            fail_now($sformatf("bad summary line: %s", line));
          end
          expect_valid[cycle] = 1'b1;
          for (int t = cycle - 2; t <= cycle + 13; t++) begin
            list_window[t] = 1'b1;
            for (int i = 0; i < LENGTH; i++) begin
              expect_pos[t][8*i +: 8] = 8'(field[i]);
              expect_mag[t][4*i +: 4] = 4'(field[6+i]);
            end
          end
          for (int t = cycle - 7; t <= cycle + 8; t++) begin
            syndrome_window[t] = 1'b1;
            expect_s1[t] = 8'(field[12]);
            expect_s3[t] = 8'(field[13]);
            expect_par[t] = field[14][0];
          end
          summaries++;
        end
        "E": begin
          count = $sscanf(line, "E %d", cycles);
          if (cycles > MAX_CYCLES) begin
            fail_now("run longer than the bench");
          end
        end
        default: begin
          fail_now($sformatf("unknown vector line: %s", line));
        end
      endcase
      if (count < 1) begin
        fail_now($sformatf("bad vector line: %s", line));
      end
    end
    $fclose(file);

    if (cycles == 0 || summaries == 0) begin
      fail_now("vector file has no run length or no summary");
    end
  endtask

  task automatic mismatch(input int cycle, input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_cycle(input int cycle);
    checks++;
    if (sum_valid !== expect_valid[cycle]) begin
      mismatch(cycle, $sformatf("sum_valid %b, expected %b", sum_valid, expect_valid[cycle]));
    end
    if (list_window[cycle]) begin
      if (sum_lrp_pos !== expect_pos[cycle] || sum_lrp_mag !== expect_mag[cycle]) begin
        mismatch(cycle, $sformatf("list pos %h mag %h, expected pos %h mag %h",
                                  sum_lrp_pos, sum_lrp_mag, expect_pos[cycle], expect_mag[cycle]));
      end
    end
    if (syndrome_window[cycle]) begin
      if (sum_s1 !== expect_s1[cycle] || sum_s3 !== expect_s3[cycle] || sum_par !== expect_par[cycle]) begin
        mismatch(cycle, $sformatf("s1 %0d s3 %0d par %b, expected s1 %0d s3 %0d par %b",
                                  sum_s1, sum_s3, sum_par, expect_s1[cycle], expect_s3[cycle],
                                  expect_par[cycle]));
      end
    end
  endtask

  // Watchdog
  initial begin
    #(MAX_CYCLES * 2.0 + 100.0);
    fail_now("watchdog: the run did not end");
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      fail_now("no +vectors= file");
    end
    read_vectors(path);

    rst = 1'b1;
    chunk_valid = 1'b0;
    chunk_first = 1'b0;
    chunk_data = '0;
    checks = 0;
    errors = 0;

    // Reset
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Cycle n: inputs after its rising edge, outputs checked at its falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle < stim_cycles) begin
        chunk_valid = stim_valid[cycle];
        chunk_first = stim_first[cycle];
        chunk_data = stim_data[cycle];
      end else begin
        chunk_valid = 1'b0;
        chunk_first = 1'b0;
        chunk_data = '0;
      end
      @(negedge clk);
      check_cycle(cycle);
    end

    $display("NLRP %0d: %0d cycles, %0d summaries, %0d mismatches", NLRP, checks, summaries, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
