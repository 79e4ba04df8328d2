// Self-checking testbench of ocmulgee_sdfec: runs one vector case per +test=NAME.
module ocmulgee_sdfec_tb;
  import sdfec_bench_pkg::*;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real INITIAL_RESET_NS = 100.0;
  localparam int INITIAL_RESET_MIN_CYCLES = 64;

  real period_ns = 1.0;
  int seed = 1;
  string test_name;
  string cases_dir = "tests/cases";
  int initial_reset_cycles;
  int cycle;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_sob;
  logic [127:0] in_data;
  logic out_valid;
  logic out_sob;
  logic [127:0] out_data;
  logic ring_si;
  logic ring_shift;
  logic ring_upd;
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

  sdfec_stim_driver u_driver (
    .clk(clk),
    .cycle(cycle),
    .ring_clk(ring_clk),
    .ring_so(ring_so),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sob(in_sob),
    .in_data(in_data),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd)
  );

  sdfec_output_checker u_checker (
    .clk(clk),
    .cycle(cycle),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sob(in_sob),
    .out_valid(out_valid),
    .out_sob(out_sob),
    .out_data(out_data)
  );

  // Clocks and the cycle count. clk edges fall on whole multiples of half a period.
  // ring_clk starts 3 to 18 periods in, at a fraction of 0.21 to 0.45 of a period
  // that +seed moves, so no ring_clk edge meets a clk edge while 10 ns is a whole
  // number of half periods.
  initial begin : clocks
    real ring_offset_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    initial_reset_cycles = $rtoi(INITIAL_RESET_NS / period_ns) + 1;
    if (initial_reset_cycles < INITIAL_RESET_MIN_CYCLES) begin
      initial_reset_cycles = INITIAL_RESET_MIN_CYCLES;
    end
    cycle = -(initial_reset_cycles + RESET_RELEASE_CYCLES + 1);
    ring_offset_ns = period_ns * (3.21 + (seed % 16) + 0.04 * (seed % 7));

    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        clk = ~clk;
        if (clk) begin
          cycle = cycle + 1;
        end
      end
      begin
        #(ring_offset_ns * 1ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS * 0.5 * 1ns);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS * 0.5 * 1ns);
        end
      end
    join_none
  end

  initial begin : main
    int end_cycle;
    int last_stream_cycle;
    real deadline_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME");
    end
    void'($value$plusargs("cases=%s", cases_dir));

    // the clocks block reads +period_ns first
    #0;
    $display("bench: test %s, clk period %0.3f ns, seed %0d, reset %0d cycles", test_name,
             period_ns, seed, initial_reset_cycles);

    u_driver.load({cases_dir, "/", test_name, ".stim"});
    u_checker.load({cases_dir, "/", test_name, ".expect"});

    // Run to the last expected word and past the latency of the last input word.
    end_cycle = u_driver.stim_cycles;
    if (u_checker.expected_last_cycle > end_cycle) begin
      end_cycle = u_checker.expected_last_cycle;
    end
    last_stream_cycle = u_driver.last_valid_cycle + LATENCY_CYCLES + 1;
    if (last_stream_cycle > end_cycle) begin
      end_cycle = last_stream_cycle;
    end
    end_cycle += 16;

    deadline_ns = (end_cycle + initial_reset_cycles + 2000) * period_ns + u_driver.ring_lines * 2000.0;
    if (test_name == "reset") begin
      deadline_ns += u_driver.SWEEP_STEPS * 3000.0;
    end
    fork
      begin
        #(deadline_ns * 1ns);
        bench_fail($sformatf("watchdog: run exceeded %0.0f ns, cycle %0d", deadline_ns, cycle));
      end
    join_none

    // Outputs are judged from the fourth clk edge in reset.
    u_checker.start_judging(-initial_reset_cycles + 1);
    u_driver.run(end_cycle);
    if (test_name == "reset") begin
      u_driver.reset_sweep(seed);
      repeat (16) @(negedge clk);
    end
    u_checker.final_check();
    if (test_name == "workload") begin
      u_checker.print_figures();
    end
    $display("bench: %s ends at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
