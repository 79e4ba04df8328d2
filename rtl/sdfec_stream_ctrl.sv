// Stream control of the stage. The parser follows the input register word by word, gives
// every block a slot, a time stamp and its count of blocks since the stream start, and
// detects gaps, stream ends and aborts. Four sequencers, one for each bank access stream,
// start a block at a fixed offset from its time stamp and walk its 128 accesses; their
// requests are merged per bank in the cycle before the bank's address register.
// Pipelines beside the requests carry the bank select, rotation, known-zero and late-chunk
// flags to the datapath, and the clock-gate enables are computed one cycle ahead.
module sdfec_stream_ctrl (
  input  logic            clk,
  input  logic            rst,

  // port and input register
  input  logic            port_valid,
  input  logic            park,
  input  logic            word_valid,
  input  logic            word_sob,
  input  logic            word_parked,

  // row engine
  output logic            row_in_valid,
  output logic            row_in_first,
  input  logic            row_out_valid,
  input  logic            row_out_first,
  input  logic            row_decode_fail,

  // diagonal engine
  output logic            diag_in_valid,
  output logic            diag_in_first,
  input  logic            diag_out_valid,
  input  logic            diag_out_first,
  input  logic            diag_decode_fail,

  // bank registers, values for the next cycle
  output logic [3:0]      bank_access,
  output logic [3:0]      bank_write,
  output logic [3:0]      bank_write_back,
  output logic [3:0][7:0] bank_address,

  // diagonal read and write paths
  output logic [1:0]      read_bank,
  output logic [3:0]      read_rotation,
  output logic            read_known_zero,
  output logic [3:0]      write_rotation,

  // output path
  output logic [1:0]      output_bank,
  output logic            output_late,
  output logic            output_valid,
  output logic            output_sob,

  // clock-gate enables for the next cycle
  output logic            row_enable,
  output logic            diag_enable,
  output logic            bank_enable,
  output logic            output_enable,

  // status
  output logic [5:0]      status_event,
  output logic            busy
);

  localparam logic [7:0]  GAP_TOLERANCE = 8'd142;
  localparam logic [2:0]  BSS_MAX = 3'd6;

  // Engine input register to output register is 64 cycles, and one more edge clears
  // the output register's valid bit.
  localparam logic [6:0]  ENGINE_FLUSH = 7'd65;

  // After an abort the cut blocks stay pending up to port cycle t + 5.
  localparam logic [2:0]  CUT_PENDING = 3'd5;

  // Sequencer lags: a stream's first address register cycle is a + O, the sequencer
  // starts in ctrl cycle a + O - 3, and a block's stamp is taken in ctrl cycle a + 1.
  localparam logic [10:0] LAG_ROW_WRITE  = 11'd63;   // O = 67
  localparam logic [10:0] LAG_DIAG_READ  = 11'd102;  // O = 106
  localparam logic [10:0] LAG_WRITE_BACK = 11'd172;  // O = 176
  localparam logic [10:0] LAG_OUTPUT     = 11'd1085; // O = 1089

  // Diagonal bank address, from the chunk table of the specification, Diagonal codewords.
  function automatic logic [7:0] diagonal_address(input logic [2:0] slot, input logic [6:0] step);
    logic [2:0] diagonal;
    logic [3:0] chunk;
    logic [2:0] pair;
    logic [3:0] column;
    logic [2:0] row;
    logic [2:0] source_slot;

    diagonal = step[6:4];
    chunk    = step[3:0];
    pair     = chunk[3:1];
    if (chunk < 4'd12) begin
      // block n - 6 + pair
      column      = 4'd14 - {pair, 1'b0} + {3'd0, chunk[0]};
      row         = diagonal + (chunk[0] ? pair : 3'd7 - pair);
      source_slot = slot + 3'd2 + pair;
    end else begin
      // closing chunks: column chunks 2, 3, 0, 1 of block n
      column      = {2'b00, ~chunk[1], chunk[0]};
      row         = diagonal + column[2:0];
      source_slot = slot;
    end
    return {source_slot, row, column[3:2]};
  endfunction

  // Chunk j < 12 comes from block n - 6 + floor(j/2), a known zero when that is before
  // the stream's first block.
  function automatic logic known_zero(input logic [2:0] since_start, input logic [3:0] chunk);
    return (chunk < 4'd12) && (since_start < BSS_MAX - chunk[3:1]);
  endfunction

  // Late-chunk bound for output word k = 16 r + c, c >= 4: the write-back by block
  // m + p is in time when a(m + p) - a(m) < 913 + 16 (r - d) + c - j.
  function automatic logic [10:0] late_bound(input logic [6:0] step);
    logic [2:0]  row;
    logic [3:0]  column;
    logic [2:0]  half;
    logic [3:0]  chunk;
    logic [2:0]  offset;
    logic [10:0] wrap;

    row    = step[6:4];
    column = step[3:0];
    half   = column[3:1];
    chunk  = {3'd7 - half, column[0]};
    offset = column[0] ? 3'd7 - half : half;

    // r - d is the row offset o_j, or o_j - 8 when the diagonal wraps past row 7
    wrap = (row < offset) ? 11'd128 : 11'd0;
    return 11'd913 + {4'd0, offset, 4'd0} - wrap + {7'd0, column} - {7'd0, chunk};
  endfunction

  // Stamp clock
  logic [10:0] now_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 11'd1;
    end
  end

  // Block table, indexed by block number mod 16; the slot is the index mod 8.
  logic [15:0] entry_valid_q;
  logic [10:0] entry_stamp_q [16];
  logic [2:0]  entry_since_q [16];
  logic [3:0]  tail_q;
  logic        pending;

  assign pending = |entry_valid_q;

  // Parser state
  logic       inside_q;
  logic [6:0] word_q;
  logic [7:0] gap_q;
  logic       stream_open_q;
  logic [1:0] phase_q;
  logic [2:0] last_since_q;
  logic [2:0] cut_q;
  logic       parked_before_q;

  logic       sob_inside;
  logic       sob_outside;
  logic       stray;
  logic       bad_valid;
  logic       accept_word;
  logic       phase_match;
  logic       pending_for_phase;
  logic       bad_phase;
  logic       bad_sob;
  logic       cancel;
  logic       continue_stream;
  logic       new_stream;
  logic       stream_end;
  logic       unpark;
  logic [2:0] since_start;

  assign sob_inside        = inside_q & word_sob;
  assign sob_outside       = ~inside_q & word_sob;
  assign stray             = ~inside_q & word_valid & ~word_sob;
  assign bad_valid         = inside_q & ~word_valid;
  assign accept_word       = inside_q & word_valid & ~word_sob;
  assign phase_match       = now_q[1:0] == phase_q;
  assign pending_for_phase = pending | (cut_q != 3'd0);
  assign continue_stream   = sob_outside & stream_open_q & phase_match & ~unpark;
  assign bad_phase         = sob_outside & ~continue_stream & pending_for_phase & ~phase_match;
  assign bad_sob           = sob_inside | stray;
  assign cancel            = bad_valid | bad_sob | bad_phase;
  assign new_stream        = word_sob & ~continue_stream;
  assign unpark            = parked_before_q & ~word_parked;
  assign stream_end        = ~inside_q & stream_open_q & ~word_valid & (gap_q == GAP_TOLERANCE);

  always_comb begin
    if (new_stream) begin
      since_start = 3'd0;
    end else if (last_since_q == BSS_MAX) begin
      since_start = BSS_MAX;
    end else begin
      since_start = last_since_q + 3'd1;
    end
  end

  // Parser
  always_ff @(posedge clk) begin
    if (rst) begin
      inside_q        <= 1'b0;
      word_q          <= '0;
      gap_q           <= '0;
      stream_open_q   <= 1'b0;
      phase_q         <= '0;
      last_since_q    <= '0;
      parked_before_q <= 1'b0;
    end else begin
      parked_before_q <= word_parked;
      if (word_sob) begin
        inside_q      <= 1'b1;
        word_q        <= 7'd1;
        stream_open_q <= 1'b1;
        last_since_q  <= since_start;
        if (new_stream) begin
          phase_q <= now_q[1:0];
        end
      end else if (inside_q && word_valid) begin
        word_q <= word_q + 7'd1;
        if (word_q == 7'd127) begin
          inside_q <= 1'b0;
          gap_q    <= '0;
        end
      end else if (inside_q || stray || unpark || stream_end) begin
        inside_q      <= 1'b0;
        stream_open_q <= 1'b0;
      end else if (stream_open_q) begin
        gap_q <= gap_q + 8'd1;
      end
    end
  end

  // Cut window: blocks cut by an abort stay pending for the phase check.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_q <= '0;
    end else if (cancel && pending) begin
      cut_q <= CUT_PENDING;
    end else if (cut_q != 3'd0) begin
      cut_q <= cut_q - 3'd1;
    end
  end

  // Row engine input: only words of a block, first at the start of each row
  assign row_in_valid = word_sob | accept_word;
  assign row_in_first = word_sob | (accept_word & (word_q[3:0] == 4'd0));

  // Sequencers. Only the output sequencer uses bit 3 of its block number, to find the
  // later blocks of the late-chunk rule; the others need the slot alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] row_write_pointer;
  logic       row_write_active;
  logic [6:0] row_write_step;
  logic [3:0] row_write_block;

  logic [3:0] read_pointer;
  logic       read_start;
  logic       read_active;
  logic [6:0] read_step;
  logic [3:0] read_block;

  logic [3:0] back_pointer;
  logic       back_start;
  logic       back_active;
  logic [6:0] back_step;
  logic [3:0] back_block;

  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] output_pointer;
  logic       output_start;
  logic       output_active;
  logic [6:0] output_step;
  logic [3:0] output_block;

  sdfec_sequencer #(
    .LAG(LAG_ROW_WRITE)
  ) u_row_write (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .tail(tail_q),
    .entry_valid(entry_valid_q[row_write_pointer]),
    .entry_stamp(entry_stamp_q[row_write_pointer]),
    .pointer(row_write_pointer),
    /* verilator lint_off PINCONNECTEMPTY */
    .start(),
    /* verilator lint_on PINCONNECTEMPTY */
    .active(row_write_active),
    .step(row_write_step),
    .block(row_write_block)
  );

  sdfec_sequencer #(
    .LAG(LAG_DIAG_READ)
  ) u_diag_read (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .tail(tail_q),
    .entry_valid(entry_valid_q[read_pointer]),
    .entry_stamp(entry_stamp_q[read_pointer]),
    .pointer(read_pointer),
    .start(read_start),
    .active(read_active),
    .step(read_step),
    .block(read_block)
  );

  sdfec_sequencer #(
    .LAG(LAG_WRITE_BACK)
  ) u_write_back (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .tail(tail_q),
    .entry_valid(entry_valid_q[back_pointer]),
    .entry_stamp(entry_stamp_q[back_pointer]),
    .pointer(back_pointer),
    .start(back_start),
    .active(back_active),
    .step(back_step),
    .block(back_block)
  );

  sdfec_sequencer #(
    .LAG(LAG_OUTPUT)
  ) u_output_read (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .tail(tail_q),
    .entry_valid(entry_valid_q[output_pointer]),
    .entry_stamp(entry_stamp_q[output_pointer]),
    .pointer(output_pointer),
    .start(output_start),
    .active(output_active),
    .step(output_step),
    .block(output_block)
  );

  // Block facts latched at a sequencer's start
  logic [2:0]  read_since_q;
  logic [2:0]  back_since_q;
  logic [10:0] output_stamp_q;

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_since_q <= entry_since_q[read_pointer];
    end
    if (back_start) begin
      back_since_q <= entry_since_q[back_pointer];
    end
    if (output_start) begin
      output_stamp_q <= entry_stamp_q[output_pointer];
    end
  end

  // Retire: a block stays pending until its last output word is on the port, six
  // cycles after its last output read is issued.
  logic [2:0] retire_count_q;
  logic [3:0] retire_block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count_q <= '0;
      retire_block_q <= '0;
    end else if (output_active && output_step == 7'd127) begin
      retire_count_q <= 3'd7;
      retire_block_q <= output_block;
    end else if (retire_count_q != 3'd0) begin
      retire_count_q <= retire_count_q - 3'd1;
    end
  end

  // Block table update
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      tail_q        <= '0;
    end else begin
      if (cancel) begin
        entry_valid_q <= '0;
      end else if (retire_count_q == 3'd1) begin
        entry_valid_q[retire_block_q] <= 1'b0;
      end
      if (word_sob) begin
        entry_valid_q[tail_q] <= 1'b1;
        tail_q                <= tail_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_sob) begin
      entry_stamp_q[tail_q] <= now_q;
      entry_since_q[tail_q] <= since_start;
    end
  end

  // Issue stage: one request for each stream, registered. An abort seen in this cycle
  // drops the request, because its address register cycle is the second after the abort.
  logic       read_chunk_zero;
  logic       back_chunk_zero;

  assign read_chunk_zero = known_zero(read_since_q, read_step[3:0]);
  assign back_chunk_zero = known_zero(back_since_q, back_step[3:0]);

  logic       row_request_q;
  logic [7:0] row_address_q;
  logic [1:0] row_bank_q;
  logic       row_first_q;

  logic       read_request_q;
  logic       read_zero_q;
  logic [7:0] read_address_q;
  logic [1:0] read_bank_q;
  logic [3:0] read_chunk_q;

  logic       back_request_q;
  logic [7:0] back_address_q;
  logic [1:0] back_bank_q;

  logic       output_request_q;
  logic [7:0] output_address_q;
  logic [1:0] output_bank_q;
  logic       output_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_request_q    <= 1'b0;
      read_request_q   <= 1'b0;
      back_request_q   <= 1'b0;
      output_request_q <= 1'b0;
    end else begin
      row_request_q    <= row_write_active & ~cancel;
      read_request_q   <= read_active & ~cancel;
      back_request_q   <= back_active & ~back_chunk_zero & ~cancel;
      output_request_q <= output_active & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    row_address_q    <= {row_write_block[2:0], row_write_step[6:4], row_write_step[3:2]};
    row_bank_q       <= row_write_step[1:0];
    row_first_q      <= row_write_step[3:0] == 4'd0;

    read_zero_q      <= read_chunk_zero;
    read_address_q   <= diagonal_address(read_block[2:0], read_step);
    read_bank_q      <= {~read_step[1], read_step[0]};
    read_chunk_q     <= read_step[3:0];

    back_address_q   <= diagonal_address(back_block[2:0], back_step);
    back_bank_q      <= {~back_step[1], back_step[0]};

    output_address_q <= {output_block[2:0], output_step[6:4], output_step[3:2]};
    output_bank_q    <= output_step[1:0];
    output_first_q   <= output_step == 7'd0;
  end

  // The write-back's rotator register loads in the issue cycle, from the engine's
  // output register.
  assign write_rotation = back_step[3:0];

  // Request stage: merge per bank
  logic row_go;
  logic read_go;
  logic read_bank_go;
  logic back_go;
  logic output_go;

  assign row_go       = row_request_q & ~cancel;
  assign read_go      = read_request_q & ~cancel;
  assign read_bank_go = read_go & ~read_zero_q;
  assign back_go      = back_request_q & ~cancel;
  assign output_go    = output_request_q & ~cancel;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_request
    logic row_hit;
    logic read_hit;
    logic back_hit;
    logic output_hit;

    assign row_hit    = row_request_q & (row_bank_q == bank);
    assign read_hit   = read_request_q & ~read_zero_q & (read_bank_q == bank);
    assign back_hit   = back_request_q & (back_bank_q == bank);
    assign output_hit = output_request_q & (output_bank_q == bank);

    assign bank_access[bank]     = (row_hit & row_go) | (read_hit & read_bank_go)
                                 | (back_hit & back_go) | (output_hit & output_go);
    assign bank_write[bank]      = (row_hit & row_go) | (back_hit & back_go);
    assign bank_write_back[bank] = back_hit;
    assign bank_address[bank]    = ({8{row_hit}} & row_address_q)
                                 | ({8{read_hit}} & read_address_q)
                                 | ({8{back_hit}} & back_address_q)
                                 | ({8{output_hit}} & output_address_q);

    // The schedule gives each bank to one stream a cycle.
    always_ff @(posedge clk) begin
      if (!rst) begin
        bank_one_stream : assert (32'(row_hit) + 32'(read_hit) + 32'(back_hit) + 32'(output_hit) <= 1);
      end
    end
  end

  // The engines' output registers hold the chunks that the writes take.
  always_ff @(posedge clk) begin
    if (!rst && row_go) begin
      row_write_aligned : assert (row_out_valid && row_out_first == row_first_q);
    end
    if (!rst && back_active) begin
      back_write_aligned : assert (diag_out_valid && diag_out_first == (back_step[3:0] == 4'd0));
    end
  end

  // Diagonal read pipeline: address register, macro, read register, rotator register
  logic [3:0] read_valid_q;
  logic [3:0] read_first_q;
  logic [2:0] read_zero_pipe_q;
  logic [1:0] read_bank_pipe_q [4];
  logic [3:0] read_chunk_pipe_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[2:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    read_first_q         <= {read_first_q[2:0], read_chunk_q == 4'd0};
    read_zero_pipe_q     <= {read_zero_pipe_q[1:0], read_zero_q};
    read_bank_pipe_q[0]  <= read_bank_q;
    read_chunk_pipe_q[0] <= read_chunk_q;
    for (int stage = 1; stage < 4; stage++) begin
      read_bank_pipe_q[stage]  <= read_bank_pipe_q[stage-1];
      read_chunk_pipe_q[stage] <= read_chunk_pipe_q[stage-1];
    end
  end

  // Stage 0 of the pipe is the address register cycle; stage 2 holds the flags that
  // go with the read register, stage 3 those that go with the rotator register.
  assign read_bank       = read_bank_pipe_q[2];
  assign read_rotation   = read_chunk_pipe_q[2];
  assign read_known_zero = read_zero_pipe_q[2];
  assign diag_in_valid   = read_valid_q[3];
  assign diag_in_first   = read_first_q[3];

  // Late chunks. In the issue cycle the table gives the stamp of block m + p, the next
  // cycle forms the difference to block m's stamp, and the one after compares it with
  // the bound, so the flag is ready one cycle before the read register.
  logic [3:0]  output_column;
  logic [3:0]  later_block;
  logic [2:0]  later_distance;
  logic [10:0] later_stamp_q;
  logic [10:0] origin_stamp_q;
  logic [10:0] late_difference_q;
  logic [10:0] late_bound_q [2];
  logic [1:0]  late_checked_q;
  logic [1:0]  late_same_stream_q;
  logic        late_q;

  assign output_column  = output_step[3:0];
  assign later_distance = output_column[3:1] - 3'd1;
  assign later_block    = output_block + {1'b0, later_distance};

  always_ff @(posedge clk) begin
    later_stamp_q         <= entry_stamp_q[later_block];
    origin_stamp_q        <= output_stamp_q;
    late_bound_q[0]       <= late_bound(output_step);
    late_checked_q[0]     <= output_column >= 4'd4;
    late_same_stream_q[0] <= entry_valid_q[later_block] && (entry_since_q[later_block] >= later_distance);

    late_difference_q     <= later_stamp_q - origin_stamp_q;
    late_bound_q[1]       <= late_bound_q[0];
    late_checked_q[1]     <= late_checked_q[0];
    late_same_stream_q[1] <= late_same_stream_q[0];

    late_q <= late_checked_q[1] && !(late_same_stream_q[1] && (late_difference_q < late_bound_q[1]));
  end

  // Output pipeline: address register, macro, read register, select register, out_q
  logic [2:0] output_valid_q;
  logic [2:0] output_sob_q;
  logic [1:0] output_bank_pipe_q [3];
  logic       output_late_q;
  logic       output_valid_next_q;
  logic       output_sob_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q      <= '0;
      output_valid_next_q <= 1'b0;
      output_sob_next_q   <= 1'b0;
    end else begin
      output_valid_q      <= {output_valid_q[1:0], output_go};
      output_valid_next_q <= output_valid_q[2];
      output_sob_next_q   <= output_valid_q[2] & output_sob_q[2];
    end
  end

  always_ff @(posedge clk) begin
    output_sob_q          <= {output_sob_q[1:0], output_first_q};
    output_bank_pipe_q[0] <= output_bank_q;
    output_bank_pipe_q[1] <= output_bank_pipe_q[0];
    output_bank_pipe_q[2] <= output_bank_pipe_q[1];
    output_late_q         <= late_q;
  end

  assign output_bank  = output_bank_pipe_q[2];
  assign output_late  = output_late_q;
  assign output_valid = output_valid_next_q;
  assign output_sob   = output_sob_next_q;

  // Clock-gate enables
  logic [6:0] row_count_q;
  logic [6:0] diag_count_q;
  logic       port_word;

  assign port_word = port_valid & ~park;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count_q  <= '0;
      diag_count_q <= '0;
    end else begin
      if (port_word) begin
        row_count_q <= ENGINE_FLUSH;
      end else if (row_count_q != 7'd0) begin
        row_count_q <= row_count_q - 7'd1;
      end
      if (read_valid_q[2]) begin
        diag_count_q <= ENGINE_FLUSH;
      end else if (diag_count_q != 7'd0) begin
        diag_count_q <= diag_count_q - 7'd1;
      end
    end
  end

  assign row_enable    = port_word | (row_count_q != 7'd0);
  assign diag_enable   = read_valid_q[2] | (diag_count_q != 7'd0);
  assign bank_enable   = pending | (cut_q != 3'd0);
  assign output_enable = pending | (cut_q != 3'd0);

  // Status events
  logic [5:0] status_event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_event_q <= '0;
    end else begin
      status_event_q[0] <= bad_valid;
      status_event_q[1] <= bad_sob;
      status_event_q[2] <= bad_phase;
      status_event_q[3] <= stream_end;
      status_event_q[4] <= output_valid_q[2] & output_late_q;
      status_event_q[5] <= row_decode_fail | diag_decode_fail;
    end
  end

  assign status_event = status_event_q;
  assign busy         = pending | (row_count_q != 7'd0) | (diag_count_q != 7'd0);

  // The table has room for every pending block.
  always_ff @(posedge clk) begin
    if (!rst && word_sob) begin
      table_room : assert (!entry_valid_q[tail_q]);
    end
  end

endmodule
