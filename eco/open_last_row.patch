--- a/rtl/mvi_stream_in.sv
+++ b/rtl/mvi_stream_in.sv
@@ -222,6 +222,9 @@
       DROP_ROW: begin
         if (head_valid) begin
           if (head_user) begin
+            // A last row without tlast counts as a long row also when the
+            // next frame's tuser follows at once.
+            error_next[1] = frame_done;
             error_next[2] = ~frame_done;
             state_next = frame_done ? WAIT : PAD_FRAME;
           end else begin
--- a/tests/units/stream_in_tb.sv
+++ b/tests/units/stream_in_tb.sv
@@ -204,6 +204,8 @@
                   if (!mdone[s]) begin
                     model_pad_frame(s);
                     expected_errors[s][2]++;
+                  end else begin
+                    expected_errors[s][1]++;
                   end
                   mstate[s] = M_WAIT;
                 end else begin
@@ -450,6 +452,7 @@
     add_both(16, width, 15, 45);
     add_both(16, width, 7, 32, 1);
     add_both(16, width, 0, 1);
+    add_both(16, width, 15, 32, 1);
     add_both(1, width);
     drain("malformed rows");
 
--- a/tests/units/interface_tb.sv
+++ b/tests/units/interface_tb.sv
@@ -699,7 +699,9 @@
       add_pair(EST_L, 6, 0, 1);
       add_pair(EST_L, 7, 0, 0);
       wait_estimated(6, 100000);
-      check_status(32'h0, "after a frame whose last row has no tlast");
+      wait_core(600);
+      check_status(32'h0000_0022, "after a frame whose last row has no tlast, long row on both streams");
+      clear_status();
     endtask
 
     // RUN is cleared once frame 8 has started. Both streams then wait at the
--- a/tb/mvi_tb.sv
+++ b/tb/mvi_tb.sv
@@ -298,6 +298,8 @@
   longint src_done_at [4][0:MAX_FRAMES];
   logic [31:0] extra_malformation [0:7];        // bench-only, leave the delivered picture unchanged
   int extra_count = 0;
+  int open_row_stream = -1;                     // this stream and frame send no tlast on the last row
+  int open_row_frame = -1;
 
   initial begin
     for (int s = 0; s < 4; s++) begin
@@ -417,6 +419,8 @@
           src_end[s][word[23:12]] = 0;
         end
       end
+      if (s == open_row_stream && src_frame[s] == open_row_frame)
+        src_end[s][src_rows[s] - 1] = 0;
     end
     src_y[s] = 0;
     src_b[s] = 0;
@@ -1274,6 +1278,31 @@
       clear_status();
     endtask
 
+    // est_l sends frame 0 without tlast on its last row, and the tuser of
+    // frame 1 follows at once. Both fields are estimated from the pixels as
+    // sent, and STATUS shows one long row on est_l.
+    task run_open_last_row();
+      watchdog_cycles = cycle + 100000;
+      load_case("pair_restart");
+      open_row_stream = EST_L;
+      open_row_frame = 0;
+      configure_case();
+      wait_core(1000);
+      queue_pair(EST_L, 0);
+      queue_pair(EST_L, 1);
+      wait_estimation(1, 20000);
+      record_pair(0);
+      check_fields(0);
+      wait_estimation(2, 20000);
+      record_pair(1);
+      check_fields(1);
+      wait_core(SNAPSHOT_WAIT);
+      status_expected = 32'h00000002;
+      check_status("after est_l frame 0 without tlast on its last row");
+      clear_status();
+      check_status("at the end");
+    endtask
+
     // est_l waits at the tuser of a stub while est_r is held back. After
     // 2,000 cycles of the wait PAIR_WAIT falls from 4096 (65,536 cycles) to
     // 8 (128 cycles). est_l must time out at the second core edge after the
@@ -1588,7 +1617,11 @@
         runner.run_wait_lowered();
       end
       "registers": runner.run_registers();
-      "malformed": runner.run_malformed();
+      "malformed": begin
+        runner.run_malformed();
+        runner.next_case();
+        runner.run_open_last_row();
+      end
       "backpressure": runner.run_backpressure();
       default: fail($sformatf("unknown run '%s'", test));
     endcase
--- a/model/mvi_model.py
+++ b/model/mvi_model.py
@@ -144,6 +144,10 @@
         # frame start
         if beat.user:
             if frame is not None:
+                # A last row without tlast counts as a long row also when the
+                # next tuser follows at once.
+                if dropping_row and row == height:
+                    errors.long_row = True
                 if row < height:
                     frame[row, column:] = last_pixel
                     frame[row + 1:, :] = last_pixel
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -71,6 +71,17 @@
     assert errors.long_row and errors.short_frame
 
 
+def test_last_row_without_tlast_before_tuser_is_a_long_row():
+    left, _ = views("zero", 64, 16, 0)
+    beats = beats_of(left)
+    beats[-1].last = False
+    frames, errors = mm.receive_stream(beats + beats_of(left), [(64, 16)] * 2)
+    assert len(frames) == 2
+    assert np.array_equal(frames[0], left)
+    assert errors.long_row
+    assert not (errors.short_row or errors.short_frame or errors.long_frame)
+
+
 def test_short_frame_is_filled_and_tuser_starts_the_next():
     left, _ = views("zero", 64, 16, 0)
     beats = beats_of(left)[:5 * 32 + 3]
