--- a/rtl/sdfec_sequencer.sv
+++ b/rtl/sdfec_sequencer.sv
@@ -1,13 +1,16 @@
 // Sequencer of one bank access stream. A block starts when the stream's clock, which runs
 // LAG cycles behind the stamp clock, equals the block's time stamp; the sequencer then
-// steps through the block's 128 accesses, one a cycle. An abort stops it and moves its
-// pointer to the next block to arrive.
+// steps through the block's 128 accesses, one a cycle. An abort that cancels every block
+// stops it and moves its pointer to the next block to arrive. A drop gives up only the
+// newest block (tail - 1), whose number the next block then takes: a sequencer that has
+// started it stops and steps its pointer back.
 module sdfec_sequencer #(
   parameter logic [10:0] LAG = 11'd0
 ) (
   input  logic        clk,
   input  logic        rst,
   input  logic        cancel,
+  input  logic        drop,
   input  logic [3:0]  tail,
   input  logic        entry_valid,
   input  logic [10:0] entry_stamp,
@@ -23,6 +26,8 @@
   logic        active_q;
   logic [6:0]  step_q;
   logic [3:0]  block_q;
+  logic [3:0]  newest;
+  logic        dropped;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -32,7 +37,9 @@
     end
   end
 
-  assign start = entry_valid & ~cancel & (entry_stamp == time_q);
+  assign newest  = tail - 4'd1;
+  assign dropped = drop & (pointer_q == tail);
+  assign start   = entry_valid & ~cancel & ~(drop & (pointer_q == newest)) & (entry_stamp == time_q);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -43,6 +50,9 @@
     end else if (cancel) begin
       pointer_q <= tail;
       active_q  <= 1'b0;
+    end else if (dropped) begin
+      pointer_q <= newest;
+      active_q  <= 1'b0;
     end else if (start) begin
       pointer_q <= pointer_q + 4'd1;
       active_q  <= 1'b1;
@@ -56,6 +66,13 @@
     end
   end
 
+  // A block is dropped while it arrives, so a sequencer that has started it is still on it.
+  always_ff @(posedge clk) begin
+    if (!rst && dropped) begin
+      dropped_active : assert (active_q && block_q == newest);
+    end
+  end
+
   assign pointer = pointer_q;
   assign active  = active_q;
   assign step    = step_q;
--- a/rtl/sdfec_stream_ctrl.sv
+++ b/rtl/sdfec_stream_ctrl.sv
@@ -1,8 +1,11 @@
 // Stream control of the stage. The parser follows the input register word by word, gives
 // every block a slot, a time stamp and its count of blocks since the stream start, and
-// detects gaps, stream ends and aborts. Four sequencers, one for each bank access stream,
-// start a block at a fixed offset from its time stamp and walk its 128 accesses; their
-// requests are merged per bank in the cycle before the bank's address register.
+// detects gaps, stream ends and aborts. An abort that keeps the bank phase drops only the
+// block cut short, whose slot the next block takes, and the blocks received whole drain as
+// at a stream end; an abort on a phase change cancels every block. Four sequencers, one for
+// each bank access stream, start a block at a fixed offset from its time stamp and walk its
+// 128 accesses; their requests are merged per bank in the cycle before the bank's address
+// register.
 // Pipelines beside the requests carry the bank select, rotation, known-zero and late-chunk
 // flags to the datapath, and the clock-gate enables are computed one cycle ahead.
 module sdfec_stream_ctrl (
@@ -66,7 +69,7 @@
   // the output register's valid bit.
   localparam logic [6:0]  ENGINE_FLUSH = 7'd65;
 
-  // After an abort the cut blocks stay pending up to port cycle t + 5.
+  // After an abort the blocks pending at it count as pending up to port cycle t + 5.
   localparam logic [2:0]  CUT_PENDING = 3'd5;
 
   // Sequencer lags: a stream's first address register cycle is a + O, the sequencer
@@ -169,6 +172,9 @@
   logic       bad_phase;
   logic       bad_sob;
   logic       cancel;
+  logic       drop;
+  logic [3:0] newest;
+  logic [3:0] sob_block;
   logic       continue_stream;
   logic       new_stream;
   logic       stream_end;
@@ -185,7 +191,8 @@
   assign continue_stream   = sob_outside & stream_open_q & phase_match & ~unpark;
   assign bad_phase         = sob_outside & ~continue_stream & pending_for_phase & ~phase_match;
   assign bad_sob           = sob_inside | stray;
-  assign cancel            = bad_valid | bad_sob | bad_phase;
+  assign cancel            = bad_phase | (sob_inside & ~phase_match);
+  assign drop              = bad_valid | (sob_inside & phase_match);
   assign new_stream        = word_sob & ~continue_stream;
   assign unpark            = parked_before_q & ~word_parked;
   assign stream_end        = ~inside_q & stream_open_q & ~word_valid & (gap_q == GAP_TOLERANCE);
@@ -239,7 +246,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       cut_q <= '0;
-    end else if (cancel && pending) begin
+    end else if ((bad_valid || bad_sob || bad_phase) && pending) begin
       cut_q <= CUT_PENDING;
     end else if (cut_q != 3'd0) begin
       cut_q <= cut_q - 3'd1;
@@ -283,6 +290,7 @@
     .clk(clk),
     .rst(rst),
     .cancel(cancel),
+    .drop(drop),
     .tail(tail_q),
     .entry_valid(entry_valid_q[row_write_pointer]),
     .entry_stamp(entry_stamp_q[row_write_pointer]),
@@ -301,6 +309,7 @@
     .clk(clk),
     .rst(rst),
     .cancel(cancel),
+    .drop(drop),
     .tail(tail_q),
     .entry_valid(entry_valid_q[read_pointer]),
     .entry_stamp(entry_stamp_q[read_pointer]),
@@ -317,6 +326,7 @@
     .clk(clk),
     .rst(rst),
     .cancel(cancel),
+    .drop(1'b0),
     .tail(tail_q),
     .entry_valid(entry_valid_q[back_pointer]),
     .entry_stamp(entry_stamp_q[back_pointer]),
@@ -333,6 +343,7 @@
     .clk(clk),
     .rst(rst),
     .cancel(cancel),
+    .drop(1'b0),
     .tail(tail_q),
     .entry_valid(entry_valid_q[output_pointer]),
     .entry_stamp(entry_stamp_q[output_pointer]),
@@ -377,7 +388,10 @@
     end
   end
 
-  // Block table update
+  // Block table update. A dropped block is the newest, and the tail steps back onto it.
+  assign newest    = tail_q - 4'd1;
+  assign sob_block = drop ? newest : tail_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid_q <= '0;
@@ -385,25 +399,36 @@
     end else begin
       if (cancel) begin
         entry_valid_q <= '0;
-      end else if (retire_count_q == 3'd1) begin
-        entry_valid_q[retire_block_q] <= 1'b0;
+      end else begin
+        if (retire_count_q == 3'd1) begin
+          entry_valid_q[retire_block_q] <= 1'b0;
+        end
+        if (drop) begin
+          entry_valid_q[newest] <= 1'b0;
+        end
       end
       if (word_sob) begin
-        entry_valid_q[tail_q] <= 1'b1;
-        tail_q                <= tail_q + 4'd1;
+        entry_valid_q[sob_block] <= 1'b1;
+      end
+      if (word_sob && !drop) begin
+        tail_q <= tail_q + 4'd1;
+      end else if (drop && !word_sob) begin
+        tail_q <= newest;
       end
     end
   end
 
   always_ff @(posedge clk) begin
     if (word_sob) begin
-      entry_stamp_q[tail_q] <= now_q;
-      entry_since_q[tail_q] <= since_start;
+      entry_stamp_q[sob_block] <= now_q;
+      entry_since_q[sob_block] <= since_start;
     end
   end
 
   // Issue stage: one request for each stream, registered. An abort seen in this cycle
   // drops the request, because its address register cycle is the second after the abort.
+  // A drop does so only for requests of the dropped block; the row write and the diagonal
+  // read are the only streams that reach a block while it arrives.
   logic       read_chunk_zero;
   logic       back_chunk_zero;
 
@@ -415,7 +440,11 @@
   logic [1:0] row_bank_q;
   logic       row_first_q;
 
+  logic       row_drop;
+  logic       read_drop;
+
   logic       read_request_q;
+  logic [2:0] read_slot_q;
   logic       read_zero_q;
   logic [7:0] read_address_q;
   logic [1:0] read_bank_q;
@@ -437,8 +466,8 @@
       back_request_q   <= 1'b0;
       output_request_q <= 1'b0;
     end else begin
-      row_request_q    <= row_write_active & ~cancel;
-      read_request_q   <= read_active & ~cancel;
+      row_request_q    <= row_write_active & ~cancel & ~(drop & (row_write_block == newest));
+      read_request_q   <= read_active & ~cancel & ~(drop & (read_block == newest));
       back_request_q   <= back_active & ~back_chunk_zero & ~cancel;
       output_request_q <= output_active & ~cancel;
     end
@@ -449,6 +478,7 @@
     row_bank_q       <= row_write_step[1:0];
     row_first_q      <= row_write_step[3:0] == 4'd0;
 
+    read_slot_q      <= read_block[2:0];
     read_zero_q      <= read_chunk_zero;
     read_address_q   <= diagonal_address(read_block[2:0], read_step);
     read_bank_q      <= {~read_step[1], read_step[0]};
@@ -473,8 +503,11 @@
   logic back_go;
   logic output_go;
 
-  assign row_go       = row_request_q & ~cancel;
-  assign read_go      = read_request_q & ~cancel;
+  // A request of the block before the dropped one goes ahead; the slot tells them apart.
+  assign row_drop     = drop & (row_address_q[7:5] == newest[2:0]);
+  assign read_drop    = drop & (read_slot_q == newest[2:0]);
+  assign row_go       = row_request_q & ~cancel & ~row_drop;
+  assign read_go      = read_request_q & ~cancel & ~read_drop;
   assign read_bank_go = read_go & ~read_zero_q;
   assign back_go      = back_request_q & ~cancel;
   assign output_go    = output_request_q & ~cancel;
@@ -668,9 +701,17 @@
 
   // The table has room for every pending block.
   always_ff @(posedge clk) begin
-    if (!rst && word_sob) begin
+    if (!rst && word_sob && !drop) begin
       table_room : assert (!entry_valid_q[tail_q]);
     end
   end
 
+  // Only the row write and the diagonal read can be on a block while it arrives.
+  always_ff @(posedge clk) begin
+    if (!rst && drop) begin
+      back_not_dropped : assert (!(back_active && back_block == newest));
+      output_not_dropped : assert (!(output_active && output_block == newest));
+    end
+  end
+
 endmodule
