// Unit bench of sdfec_test_pattern against the model's vectors
module sdfec_test_pattern_tb;

  parameter int NLRP = 4;

  localparam int ND = (NLRP == 5) ? 2 : 1;
  localparam int LENGTH = NLRP + 1;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // Summary inputs, one entry a cycle. The list is driven from T - 2 to
  // T + 13 and the syndromes from T - 7 to T + 8, as the reliability unit
  // holds them; outside those windows the inputs carry random values.
  logic [MAX_CYCLES-1:0] drive_valid;
  logic [MAX_CYCLES-1:0] drive_list;
  logic [MAX_CYCLES-1:0] drive_syndrome;
  logic [LENGTH*8-1:0] drive_pos [MAX_CYCLES];
  logic [LENGTH*4-1:0] drive_mag [MAX_CYCLES];
  logic [7:0] drive_s1 [MAX_CYCLES];
  logic [7:0] drive_s3 [MAX_CYCLES];
  logic drive_par [MAX_CYCLES];

  // Expected slots and codeword list
  logic [MAX_CYCLES-1:0] slot_valid;
  logic [MAX_CYCLES-1:0] slot_first;
  logic [ND-1:0] slot_ok [MAX_CYCLES];
  logic [6:0] slot_metric [MAX_CYCLES][ND];
  logic [7:0] slot_error0 [MAX_CYCLES][ND];
  logic [7:0] slot_error1 [MAX_CYCLES][ND];
  logic [ND-1:0] slot_error0_ok [MAX_CYCLES];
  logic [ND-1:0] slot_error1_ok [MAX_CYCLES];
  logic [MAX_CYCLES-1:0] list_valid;
  logic [LENGTH*8-1:0] list_pos [MAX_CYCLES];
  logic [LENGTH*4-1:0] list_mag [MAX_CYCLES];

  int cycles;
  int summaries;
  int slots;
  int checks;
  int errors;

  // Unit
  logic sum_valid;
  logic [LENGTH*8-1:0] sum_lrp_pos;
  logic [LENGTH*4-1:0] sum_lrp_mag;
  logic [7:0] sum_s1;
  logic [7:0] sum_s3;
  logic sum_par;
  logic cand_valid;
  logic cand_first;
  logic [ND-1:0] cand_ok;
  logic [ND*7-1:0] cand_metric;
  logic [ND*8-1:0] cand_e0;
  logic [ND-1:0] cand_e0_ok;
  logic [ND*8-1:0] cand_e1;
  logic [ND-1:0] cand_e1_ok;
  logic [LENGTH*8-1:0] cw_lrp_pos;
  logic [LENGTH*4-1:0] cw_lrp_mag;

  sdfec_test_pattern #(
    .NLRP(NLRP)
  ) dut (
    .clk(clk),
    .rst(rst),
    .sum_valid(sum_valid),
    .sum_lrp_pos(sum_lrp_pos),
    .sum_lrp_mag(sum_lrp_mag),
    .sum_s1(sum_s1),
    .sum_s3(sum_s3),
    .sum_par(sum_par),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_ok(cand_ok),
    .cand_metric(cand_metric),
    .cand_e0(cand_e0),
    .cand_e0_ok(cand_e0_ok),
    .cand_e1(cand_e1),
    .cand_e1_ok(cand_e1_ok),
    .cw_lrp_pos(cw_lrp_pos),
    .cw_lrp_mag(cw_lrp_mag)
  );

  task automatic fail_now(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Vector fields are read as int and cut to their widths.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic read_vectors(input string path);
    int file;
    int count;
    int cycle;
    int decoder;
    int slot;
    int ok;
    int metric;
    int error0;
    int error0_ok;
    int error1;
    int error1_ok;
    int field [15];
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail_now($sformatf("cannot open %s", path));
    end

    cycles = 0;
    summaries = 0;
    slots = 0;
    drive_valid = '0;
    drive_list = '0;
    drive_syndrome = '0;
    slot_valid = '0;
    slot_first = '0;
    list_valid = '0;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      count = 0;
      case (line[0])
        "S": begin
          count = $sscanf(line, "S %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", cycle,
                          field[0], field[1], field[2], field[3], field[4], field[5],
                          field[6], field[7], field[8], field[9], field[10], field[11],
                          field[12], field[13], field[14]);
          if (count != 16 || cycle < 7 || cycle + 13 >= MAX_CYCLES) begin
            fail_now($sformatf("bad summary line: %s", line));
          end
          drive_valid[cycle] = 1'b1;
          for (int t = cycle - 2; t <= cycle + 13; t++) begin
            drive_list[t] = 1'b1;
            for (int i = 0; i < LENGTH; i++) begin
              drive_pos[t][8*i +: 8] = 8'(field[i]);
              drive_mag[t][4*i +: 4] = 4'(field[6+i]);
            end
          end
          for (int t = cycle - 7; t <= cycle + 8; t++) begin
            drive_syndrome[t] = 1'b1;
            drive_s1[t] = 8'(field[12]);
            drive_s3[t] = 8'(field[13]);
            drive_par[t] = field[14][0];
          end
          summaries++;
        end
        "K": begin
          count = $sscanf(line, "K %d %d %d %d %d %d %d %d %d", cycle, decoder, slot, ok, metric,
                          error0, error0_ok, error1, error1_ok);
          if (count != 9 || cycle >= MAX_CYCLES || decoder >= ND) begin
            fail_now($sformatf("bad slot line: %s", line));
          end
          if (!slot_valid[cycle]) begin
            slot_ok[cycle] = '0;
            slot_error0_ok[cycle] = '0;
            slot_error1_ok[cycle] = '0;
          end
          slot_valid[cycle] = 1'b1;
          slot_first[cycle] = slot == 0;
          slot_ok[cycle][decoder] = ok[0];
          slot_metric[cycle][decoder] = 7'(metric);
          slot_error0[cycle][decoder] = 8'(error0);
          slot_error0_ok[cycle][decoder] = error0_ok[0];
          slot_error1[cycle][decoder] = 8'(error1);
          slot_error1_ok[cycle][decoder] = error1_ok[0];
          slots++;
        end
        "L": begin
          count = $sscanf(line, "L %d %d %d %d %d %d %d %d %d %d %d %d %d", cycle,
                          field[0], field[1], field[2], field[3], field[4], field[5],
                          field[6], field[7], field[8], field[9], field[10], field[11]);
          if (count != 13 || cycle + 15 >= MAX_CYCLES) begin
            fail_now($sformatf("bad list line: %s", line));
          end
          for (int t = cycle; t < cycle + 16; t++) begin
            list_valid[t] = 1'b1;
            for (int i = 0; i < LENGTH; i++) begin
              list_pos[t][8*i +: 8] = 8'(field[i]);
              list_mag[t][4*i +: 4] = 4'(field[6+i]);
            end
          end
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

    if (cycles == 0 || summaries == 0 || slots == 0) begin
      fail_now("vector file has no run length, summary or slot");
    end
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic mismatch(input int cycle, input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // A slot compares ok; with ok, the metric and the error flags; a position
  // only where its flag is set.
  task automatic check_decoder(input int cycle, input int decoder);
    logic [6:0] metric;
    logic [7:0] error0;
    logic [7:0] error1;
    logic expect_ok;
    metric = cand_metric[7*decoder +: 7];
    error0 = cand_e0[8*decoder +: 8];
    error1 = cand_e1[8*decoder +: 8];
    expect_ok = slot_valid[cycle] && slot_ok[cycle][decoder];

    if (cand_ok[decoder] !== expect_ok) begin
      mismatch(cycle, $sformatf("decoder %0d ok %b, expected %b", decoder, cand_ok[decoder], expect_ok));
      return;
    end
    if (!expect_ok) begin
      return;
    end
    if (metric !== slot_metric[cycle][decoder]) begin
      mismatch(cycle, $sformatf("decoder %0d metric %0d, expected %0d", decoder, metric,
                                slot_metric[cycle][decoder]));
    end
    if (cand_e0_ok[decoder] !== slot_error0_ok[cycle][decoder]
        || cand_e1_ok[decoder] !== slot_error1_ok[cycle][decoder]) begin
      mismatch(cycle, $sformatf("decoder %0d error flags %b %b, expected %b %b", decoder,
                                cand_e0_ok[decoder], cand_e1_ok[decoder],
                                slot_error0_ok[cycle][decoder], slot_error1_ok[cycle][decoder]));
    end
    if (slot_error0_ok[cycle][decoder] && error0 !== slot_error0[cycle][decoder]) begin
      mismatch(cycle, $sformatf("decoder %0d e0 %0d, expected %0d", decoder, error0,
                                slot_error0[cycle][decoder]));
    end
    if (slot_error1_ok[cycle][decoder] && error1 !== slot_error1[cycle][decoder]) begin
      mismatch(cycle, $sformatf("decoder %0d e1 %0d, expected %0d", decoder, error1,
                                slot_error1[cycle][decoder]));
    end
  endtask

  task automatic check_cycle(input int cycle);
    checks++;
    if (cand_valid !== slot_valid[cycle] || cand_first !== (slot_valid[cycle] && slot_first[cycle])) begin
      mismatch(cycle, $sformatf("cand_valid %b cand_first %b, expected %b %b", cand_valid, cand_first,
                                slot_valid[cycle], slot_valid[cycle] && slot_first[cycle]));
    end
    for (int d = 0; d < ND; d++) begin
      check_decoder(cycle, d);
    end
    if (list_valid[cycle] && (cw_lrp_pos !== list_pos[cycle] || cw_lrp_mag !== list_mag[cycle])) begin
      mismatch(cycle, $sformatf("cw list pos %h mag %h, expected pos %h mag %h", cw_lrp_pos, cw_lrp_mag,
                                list_pos[cycle], list_mag[cycle]));
    end
  endtask

  // The cycle only indexes the vector arrays.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic drive_cycle(input int cycle);
  /* verilator lint_on UNUSEDSIGNAL */
    sum_valid = drive_valid[cycle];
    if (drive_list[cycle]) begin
      sum_lrp_pos = drive_pos[cycle];
      sum_lrp_mag = drive_mag[cycle];
    end else begin
      for (int i = 0; i < LENGTH; i++) begin
        sum_lrp_pos[8*i +: 8] = 8'($urandom);
        sum_lrp_mag[4*i +: 4] = 4'($urandom);
      end
    end
    if (drive_syndrome[cycle]) begin
      sum_s1 = drive_s1[cycle];
      sum_s3 = drive_s3[cycle];
      sum_par = drive_par[cycle];
    end else begin
      sum_s1 = 8'($urandom);
      sum_s3 = 8'($urandom);
      sum_par = 1'($urandom);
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
    sum_valid = 1'b0;
    sum_lrp_pos = '0;
    sum_lrp_mag = '0;
    sum_s1 = '0;
    sum_s3 = '0;
    sum_par = 1'b0;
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
      drive_cycle(cycle);
      @(negedge clk);
      check_cycle(cycle);
    end

    $display("NLRP %0d: %0d cycles, %0d summaries, %0d slot lines, %0d mismatches", NLRP, checks,
             summaries, slots, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
