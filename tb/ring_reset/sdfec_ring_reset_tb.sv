// Resets of the shortest length in each clk cycle of a ring update's round trip.
module sdfec_ring_reset_tb;

  localparam int FRAME_BITS = 32;
  localparam int UPDATE_WAIT_CYCLES = 8;
  localparam int POWER_UP_RESET_PS = 100000;

  // Sampled this far ahead of rst_n falling, between clock edges
  localparam int PROBE_AHEAD_PS = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sob = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_sob;
  logic [127:0] out_data;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_so;
  logic [7:0] scan_out;

  ocmulgee_sdfec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sob(in_sob),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sob(out_sob),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd),
    .ring_so(ring_so),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Runs from the cases file
  typedef struct {
    int run;
    int reset_after_ps;
    string side;
    logic [31:0] written_frame;
    logic [31:0] next_frame;
    logic [16:0] config_before;
    logic [31:0] sr_before;
    logic [7:0] status_before;
    logic [31:0] first_out;
    logic [31:0] read_reply;
    logic [31:0] write_reply;
    logic [31:0] final_reply;
  } run_t;

  run_t runs [$];
  int clk_period_ps;
  int clk_first_rise_ps;
  int ring_period_ps;
  int ring_first_rise_ps;
  int reset_ps;
  logic cases_loaded = 1'b0;

  task automatic fail_now(input string message);
    $display("ERROR %s", message);
    $display("RING RESET FAIL");
    $fatal(1);
  endtask

  task automatic load_cases(input string path);
    int file;
    int fields;
    string line;
    string side;
    logic clock_line;
    run_t entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail_now($sformatf("cannot open cases file %s", path));
    end
    clock_line = 1'b0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (line[0] == "C") begin
        fields = $sscanf(line, "C %d %d %d %d %d", clk_period_ps, clk_first_rise_ps, ring_period_ps,
                         ring_first_rise_ps, reset_ps);
        if (fields != 5) begin
          fail_now($sformatf("unparsed clock line in %s: %s", path, line));
        end
        clock_line = 1'b1;
      end else if (line[0] == "U") begin
        fields = $sscanf(line, "U %d %d %s %h %h %h %h %h %h %h %h %h", entry.run, entry.reset_after_ps,
                         side, entry.written_frame, entry.next_frame, entry.config_before,
                         entry.sr_before, entry.status_before, entry.first_out, entry.read_reply,
                         entry.write_reply, entry.final_reply);
        if (fields != 12) begin
          fail_now($sformatf("unparsed run line in %s: %s", path, line));
        end
        entry.side = side;
        runs.push_back(entry);
      end else begin
        fail_now($sformatf("unknown line in %s: %s", path, line));
      end
    end
    $fclose(file);
    if (!clock_line || runs.size() == 0) begin
      fail_now($sformatf("%s holds no clock line or no runs", path));
    end
    cases_loaded = 1'b1;
  endtask

  // Clocks. Every update edge has the same clk phase, which the cases file assumes.
  initial begin : clocks
    wait (cases_loaded);
    fork
      begin
        #(clk_first_rise_ps * 1ps);
        forever begin
          clk = 1'b1;
          #(clk_period_ps / 2 * 1ps);
          clk = 1'b0;
          #(clk_period_ps / 2 * 1ps);
        end
      end
      begin
        #(ring_first_rise_ps * 1ps);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ps / 2 * 1ps);
          ring_clk = 1'b0;
          #(ring_period_ps / 2 * 1ps);
        end
      end
    join_none
  end

  // Edges of each clock while rst_n is low
  int clk_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  int ring_edges_since_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_in_reset++;
    end
  end

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_edges_in_reset++;
      ring_edges_since_release = 0;
    end else begin
      ring_edges_since_release++;
    end
  end

  // The ring takes a transfer from its third edge after rst_n rises.
  task automatic wait_ring_ready();
    wait (rst_n === 1'b1 && ring_edges_since_release >= 2);
  endtask

  // Ring host. Pins change on the falling edge of ring_clk. ring_so is a register of
  // SR[0], so after shift edge k it holds bit k - 1 of the frame that SR held before.
  task automatic shift_frame(input logic [31:0] frame_in, output logic [31:0] frame_out);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_si = frame_in[0];
    for (int bit_index = 0; bit_index < FRAME_BITS; bit_index++) begin
      @(negedge ring_clk);
      frame_out[bit_index] = ring_so;
      if (bit_index < FRAME_BITS - 1) begin
        ring_si = frame_in[bit_index + 1];
      end else begin
        ring_shift = 1'b0;
        ring_si = 1'b0;
      end
    end
  endtask

  task automatic update();
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    repeat (UPDATE_WAIT_CYCLES) @(negedge ring_clk);
  endtask

  // One valid word without in_sob outside a block, which sets bad_sob
  task automatic stray_word();
    @(negedge clk);
    in_valid = 1'b1;
    in_data = {4{32'h5a5a_0f0f}};
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  int errors = 0;
  int failed_runs = 0;
  int run_errors;

  task automatic expect_value(input run_t entry, input string what, input logic [31:0] actual,
                              input logic [31:0] expected);
    if (actual !== expected) begin
      $display("ERROR run %0d, reset %0d ps after the update edge (%s): %s is %h, expected %h",
               entry.run, entry.reset_after_ps, entry.side, what, actual, expected);
      errors++;
      run_errors++;
    end
  endtask

  // The update, cut by rst_n low for reset_ps from reset_after_ps after the rising
  // edge of ring_clk that samples ring_upd
  task automatic update_cut_by_reset(input run_t entry);
    int to_reset_ps;
    int clk_edges;
    int ring_edges;

    @(negedge ring_clk);
    ring_upd = 1'b1;
    to_reset_ps = ring_period_ps / 2 + entry.reset_after_ps;
    fork
      begin
        @(negedge ring_clk);
        ring_upd = 1'b0;
      end
      begin
        #((to_reset_ps - PROBE_AHEAD_PS) * 1ps);
        expect_value(entry, "configuration in force before the reset",
                     32'(dut.u_ring_core.config_in_force), 32'(entry.config_before));
        expect_value(entry, "SR before the reset", dut.u_ring.sr_q, entry.sr_before);
        expect_value(entry, "sticky status before the reset", 32'(dut.u_ring_core.sticky_q),
                     32'(entry.status_before[5:0]));
        #(PROBE_AHEAD_PS * 1ps);
        clk_edges = clk_edges_in_reset;
        ring_edges = ring_edges_in_reset;
        rst_n = 1'b0;
        #(reset_ps * 1ps);
        rst_n = 1'b1;
        clk_edges = clk_edges_in_reset - clk_edges;
        ring_edges = ring_edges_in_reset - ring_edges;
        if (clk_edges * clk_period_ps != reset_ps || ring_edges != reset_ps / ring_period_ps) begin
          $display("ERROR run %0d: the reset held %0d clk and %0d ring_clk edges", entry.run, clk_edges,
                   ring_edges);
          errors++;
          run_errors++;
        end
      end
    join
  endtask

  task automatic run_one(input run_t entry);
    logic [31:0] frame_out;

    run_errors = 0;

    // Before the reset: a status bit set, then a write of a non-reset configuration
    stray_word();
    shift_frame(entry.written_frame, frame_out);
    expect_value(entry, "frame out before the write", frame_out, 32'h0);
    update_cut_by_reset(entry);

    // After the reset: read, status event, write with clear, read
    wait_ring_ready();
    shift_frame(32'h0, frame_out);
    expect_value(entry, "first frame out after the reset", frame_out, entry.first_out);
    update();
    stray_word();
    shift_frame(entry.next_frame, frame_out);
    expect_value(entry, "read reply after the reset", frame_out, entry.read_reply);
    update();
    shift_frame(32'h0, frame_out);
    expect_value(entry, "write reply", frame_out, entry.write_reply);
    update();
    shift_frame(32'h0, frame_out);
    expect_value(entry, "final read reply", frame_out, entry.final_reply);

    if (run_errors != 0) begin
      failed_runs++;
    end
    $display("run %2d  reset %6d ps after the update edge  %-8s  %s", entry.run, entry.reset_after_ps,
             entry.side, run_errors == 0 ? "pass" : "FAIL");
  endtask

  initial begin : main
    string cases_path;
    real started_ns;

    if (!$value$plusargs("cases=%s", cases_path)) begin
      fail_now("no +cases=FILE");
    end
    load_cases(cases_path);
    $display("cases %s: %0d runs, clk %0d ps, ring_clk %0d ps, reset %0d ps", cases_path, runs.size(),
             clk_period_ps, ring_period_ps, reset_ps);
    if (ring_period_ps % clk_period_ps != 0 || clk_period_ps % 2 != 0 || ring_period_ps % 2 != 0) begin
      fail_now("the update edges would not keep one clk phase");
    end

    #(POWER_UP_RESET_PS * 1ps);
    rst_n = 1'b1;
    wait_ring_ready();

    foreach (runs[index]) begin
      run_one(runs[index]);
    end

    $display("");
    $display("%0d runs, reset from %0d ps to %0d ps after the update edge, %0d failed", runs.size(),
             runs[0].reset_after_ps, runs[runs.size() - 1].reset_after_ps, failed_runs);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("RING RESET FAIL");
      $fatal(1);
    end
    $display("RING RESET PASS");
    $finish;
  end

  // Watchdog: a run takes about 180 ring_clk cycles.
  initial begin : watchdog
    wait (cases_loaded);
    #((POWER_UP_RESET_PS + runs.size() * 400 * ring_period_ps) * 1ps);
    fail_now($sformatf("time-out at %0t", $realtime));
  end

endmodule
