// Drives the stimulus vectors on the stream ports, the reset and the ring, and runs
// the directed reset checks.
module sdfec_stim_driver
  import sdfec_bench_pkg::*;
(
  input  logic clk,
  input  int cycle,
  input  logic ring_clk,
  input  logic ring_so,
  output logic rst_n,
  output logic in_valid,
  output logic in_sob,
  output logic [127:0] in_data,
  output logic ring_si,
  output logic ring_shift,
  output logic ring_upd
);

  // Stimulus lines
  typedef struct {
    byte kind;
    int line_number;
    int values [6];
    logic [127:0] data;
  } stim_event_t;

  stim_event_t events [$];
  int stim_cycles = 0;
  int last_valid_cycle = -1;
  int ring_lines = 0;

  // Ring operations waiting for the host
  typedef struct {
    int line_number;
    int line_cycle;
    logic is_write;
    logic [31:0] frame;
    logic [16:0] written;
    logic [7:0] status;
  } ring_op_t;

  ring_op_t ring_queue [$];
  logic ring_busy = 1'b0;
  logic [16:0] config_expected;
  int reset_count = 0;
  int ring_ready_edges = 0;
  int last_driven_valid_cycle = -1;

  // Directed reset sweep over one ring update: the reset is asserted in each clk
  // cycle from 0 to 69 after the edge that samples ring_upd, which spans the request
  // and the acknowledge crossings (about 3 ring_clk cycles, 60 clk cycles).
  localparam int SWEEP_STEPS = 70;
  localparam int SWEEP_STEP_CYCLES = 1;

  sdfec_ring_host u_host (
    .ring_clk(ring_clk),
    .ring_so(ring_so),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd)
  );

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sob = 1'b0;
    in_data = '0;
    config_expected = reset_config_bits();
  end

  // The ring takes transfers from its third edge after rst_n rises.
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ready_edges <= 0;
    end else if (ring_ready_edges < 2) begin
      ring_ready_edges <= ring_ready_edges + 1;
    end
  end

  task automatic load(input string path);
    int file;
    int line_number;
    int fields;
    logic readable;
    int valid;
    int sob;
    stim_event_t stim_event;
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
      stim_event.kind = line[0];
      stim_event.line_number = line_number;
      stim_event.data = '0;
      foreach (stim_event.values[index]) begin
        stim_event.values[index] = 0;
      end

      case (line[0])
        "I": begin
          fields = $sscanf(line, "I %d %d %h", valid, sob, stim_event.data);
          readable = (fields == 3);
          stim_event.values[0] = valid;
          stim_event.values[1] = sob;
          if (readable && valid != 0) begin
            last_valid_cycle = stim_cycles;
          end
          stim_cycles++;
        end
        "W": begin
          fields = $sscanf(line, "W %d %d %d %d %d %d", stim_event.values[0], stim_event.values[1],
                           stim_event.values[2], stim_event.values[3], stim_event.values[4],
                           stim_event.values[5]);
          readable = (fields == 6);
          ring_lines++;
        end
        "R": begin
          fields = $sscanf(line, "R %h", stim_event.values[0]);
          readable = (fields == 1);
          ring_lines++;
        end
        "X": begin
          fields = $sscanf(line, "X %d", stim_event.values[0]);
          readable = (fields == 1);
        end
        default: readable = 1'b0;
      endcase
      if (!readable) begin
        bench_fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
      end
      events.push_back(stim_event);
    end
    $fclose(file);
    $display("bench: %0d stimulus cycles and %0d ring frames from %s", stim_cycles, ring_lines, path);
  endtask

  function automatic ring_op_t ring_op_from_line(input stim_event_t stim_event, input int line_cycle);
    ring_op_t op;
    op.line_number = stim_event.line_number;
    op.line_cycle = line_cycle;
    op.frame = '0;
    op.written = '0;
    op.status = '0;
    if (stim_event.kind == "W") begin
      op.is_write = 1'b1;
      op.frame[4:0] = stim_event.values[0][4:0];
      op.frame[7:5] = stim_event.values[1][2:0];
      op.frame[12:8] = stim_event.values[2][4:0];
      op.frame[15:13] = stim_event.values[3][2:0];
      op.frame[16] = stim_event.values[4][0];
      op.frame[17] = 1'b1;
      op.frame[18] = stim_event.values[5][0];
      op.written = config_bits(stim_event.values[0], stim_event.values[1], stim_event.values[2],
                               stim_event.values[3], stim_event.values[4]);
    end else begin
      op.is_write = 1'b0;
      op.frame[18] = 1'b1;
      op.status = stim_event.values[0][7:0];
    end
    return op;
  endfunction

  task automatic assert_reset();
    rst_n = 1'b0;
    config_expected = reset_config_bits();
    reset_count++;
  endtask

  // Stimulus line n goes out in the middle of cycle n and is sampled at the edge
  // that ends it. rst_n rises in cycle -2, so line 0 is the first accepted cycle,
  // as line i + n + 2 is after 'X n'.
  task automatic run(input int end_cycle);
    int event_index;
    int reset_remaining;
    stim_event_t stim_event;

    event_index = 0;
    reset_remaining = 0;
    forever begin
      @(negedge clk);
      if (cycle < 0) begin
        if (cycle == -RESET_RELEASE_CYCLES) begin
          rst_n = 1'b1;
        end
        continue;
      end

      // W, R and X lines act from the next I line
      while (event_index < events.size() && events[event_index].kind != "I") begin
        stim_event = events[event_index];
        if (stim_event.kind == "X") begin
          reset_remaining = stim_event.values[0];
          if (reset_remaining < RESET_MIN_CLK_CYCLES) begin
            bench_fail($sformatf("stimulus line %0d: reset of %0d cycles is under the minimum of %0d",
                                 stim_event.line_number, reset_remaining, RESET_MIN_CLK_CYCLES));
          end
        end else begin
          ring_queue.push_back(ring_op_from_line(stim_event, cycle));
        end
        event_index++;
      end

      if (reset_remaining > 0) begin
        if (rst_n) begin
          assert_reset();
        end
        reset_remaining--;
      end else begin
        rst_n = 1'b1;
      end

      if (event_index < events.size()) begin
        stim_event = events[event_index];
        in_valid = stim_event.values[0][0];
        in_sob = stim_event.values[1][0];
        in_data = stim_event.data;
        if (in_valid) begin
          last_driven_valid_cycle = cycle;
        end
        event_index++;
      end else begin
        in_valid = 1'b0;
        in_sob = 1'b0;
        in_data = '0;
      end

      if (event_index >= events.size() && cycle >= end_cycle && reset_remaining == 0 &&
          ring_queue.size() == 0 && !ring_busy) begin
        break;
      end
    end
  endtask

  // SR holds zeros after a reset and after a frame of zeros with no update since.
  task automatic check_zero_frame(input logic [31:0] previous, input string context_text);
    if (previous !== 32'h0) begin
      $display("ERROR ring_so gave %h while SR held zeros, %s, cycle %0d", previous, context_text, cycle);
      bench_fail("ring_so not 0 from a cleared SR");
    end
  endtask

  // ring_so is 0 from the first ring_clk edge in reset.
  int ring_edges_in_reset = 0;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_edges_in_reset++;
    end else begin
      ring_edges_in_reset = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges_in_reset > 0 && ring_so !== 1'b0) begin
      $display("ERROR ring_so=%b in reset, cycle %0d", ring_so, cycle);
      bench_fail("ring_so not 0 in reset");
    end
  end

  // Returns at the second ring_clk edge after rst_n rises, so that the host's next
  // falling-edge drive is sampled by the third.
  task automatic wait_ring_ready();
    wait (rst_n === 1'b1 && ring_ready_edges >= 2);
  endtask

  // Reply of a ring operation: status in 31:24 (bit 7 reserved), zeros in 23:17,
  // the configuration in force in 16:0. R lines give the status bits 5:0. Ring
  // lines stand where no block is pending, so busy (bit 6) must read 0 unless
  // input came after the line.
  task automatic check_reply(input ring_op_t op, input int reset_snapshot, input logic [31:0] reply);
    logic [31:0] expected;
    logic [31:0] mask;
    string kind;

    kind = op.is_write ? "write" : "read";
    if (reset_count != reset_snapshot) begin
      $display("bench: ring frame of stimulus line %0d overlapped a reset; reply not checked",
               op.line_number);
      return;
    end
    if (op.is_write) begin
      config_expected = op.written;
    end
    expected = {op.status, 7'b0, config_expected};
    mask = op.is_write ? 32'h80ff_ffff : 32'hbfff_ffff;
    if (last_driven_valid_cycle < op.line_cycle) begin
      mask[30] = 1'b1;
      expected[30] = 1'b0;
    end
    if ((reply & mask) !== (expected & mask)) begin
      $display("ERROR ring frame of stimulus line %0d, %s, cycle %0d", op.line_number,
               kind, cycle);
      $display("  expected %h (mask %h)", expected, mask);
      $display("  actual   %h: status %h, config %h", reply, reply[31:24], reply[16:0]);
      bench_fail($sformatf("ring reply of stimulus line %0d", op.line_number));
    end
  endtask

  // Ring operations in stimulus order. A frame queued behind another shifts in while
  // the reply of the one before shifts out.
  initial begin : ring_operations
    ring_op_t op;
    ring_op_t next_op;
    int op_reset;
    int next_reset;
    logic [31:0] reply;

    forever begin
      wait (ring_queue.size() > 0);
      ring_busy = 1'b1;
      wait_ring_ready();
      op = ring_queue.pop_front();
      op_reset = reset_count;
      u_host.shift_frame(op.frame, reply);
      check_zero_frame(reply, $sformatf("frame of stimulus line %0d", op.line_number));
      forever begin
        u_host.update();
        if (ring_queue.size() > 0 && reset_count == op_reset) begin
          next_op = ring_queue.pop_front();
          next_reset = reset_count;
          u_host.shift_frame(next_op.frame, reply);
          check_reply(op, op_reset, reply);
          op = next_op;
          op_reset = next_reset;
        end else begin
          u_host.shift_frame(32'h0, reply);
          check_reply(op, op_reset, reply);
          break;
        end
      end
      ring_busy = 1'b0;
    end
  end

  // Directed reset checks (specification, Reset and Configuration ring). Each step
  // sets a status bit, starts a write of a non-reset configuration with park set,
  // and asserts the reset for the minimum of 60 clk cycles at a step's offset after
  // the update. The first frame after the ring's reset ends goes out in the first
  // ring_clk cycle that may carry a transfer. It alternates between a read, which
  // expects the reset configuration and status 0, and a write, which expects status
  // 0 and the new configuration; read_parity picks the steps that read, so two runs
  // of opposite parity give each offset both frames.
  task automatic reset_sweep(input int read_parity);
    logic [31:0] frame;
    logic [31:0] previous;
    logic [31:0] reply;
    logic [31:0] expected;
    logic [16:0] written;
    int offset;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = step * SWEEP_STEP_CYCLES;

      // bad_sob: a valid word outside a block
      @(negedge clk);
      in_valid = 1'b1;
      in_data = {4{32'h1234_5678}};
      @(negedge clk);
      in_valid = 1'b0;
      in_data = '0;

      // write in flight, reset during its update
      frame = {13'b0, 1'b0, 1'b1, 1'b1, 3'd6, 5'd12, 3'd1, 5'(2 + step % 6)};
      u_host.shift_frame(frame, previous);
      check_zero_frame(previous, $sformatf("reset sweep step %0d", step));
      u_host.update_start();
      fork
        u_host.update_release();
        begin
          repeat (offset) @(negedge clk);
          assert_reset();
          repeat (RESET_MIN_CLK_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      join

      // first ring_clk cycle after the ring's reset
      wait_ring_ready();
      if (step % 2 == read_parity % 2) begin
        u_host.transfer({13'b0, 1'b1, 1'b0, 17'b0}, previous, reply);
        expected = {8'h00, 7'b0, reset_config_bits()};
      end else begin
        written = config_bits(3 + step % 5, 2, 16, 4, 0);
        u_host.transfer({13'b0, 1'b0, 1'b1, written}, previous, reply);
        config_expected = written;
        expected = {8'h00, 7'b0, written};
      end
      check_zero_frame(previous, $sformatf("first frame after reset, sweep step %0d", step));
      if (reply !== expected) begin
        $display("ERROR reset sweep step %0d, reset %0d clk cycles after ring_upd, cycle %0d",
                 step, offset, cycle);
        $display("  expected %h", expected);
        $display("  actual   %h: status %h, config %h", reply, reply[31:24], reply[16:0]);
        bench_fail($sformatf("reset sweep step %0d", step));
      end
    end
    $display("bench: reset sweep of %0d steps passed", SWEEP_STEPS);
  endtask

endmodule
