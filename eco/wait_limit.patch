--- a/rtl/mvi_stream_in.sv
+++ b/rtl/mvi_stream_in.sv
@@ -278,13 +278,15 @@
   end
 
   // The wait limit is compared one cycle ahead, so a new PAIR_WAIT counts
-  // from the cycle after its capture. wait_hit needs no reset, because it is
-  // only used in WAIT, which is at least a cycle away from reset.
+  // from the cycle after its capture. The compare is by magnitude, so that a
+  // limit lowered below a wait under way ends that wait at once. wait_hit
+  // needs no reset, because it is only used in WAIT, which is at least a
+  // cycle away from reset.
   always_ff @(posedge clk) begin
     if ((state == WAIT) & ~partner_at_start & ~partner_discarding) begin
-      wait_hit <= (wait_count + 20'd1) == {cfg_pair_wait, 4'b0000};
+      wait_hit <= (wait_count + 20'd1) >= {cfg_pair_wait, 4'b0000};
     end else if ((state == WAIT) & ~partner_at_start) begin
-      wait_hit <= wait_count == {cfg_pair_wait, 4'b0000};
+      wait_hit <= wait_count >= {cfg_pair_wait, 4'b0000};
     end else begin
       wait_hit <= cfg_pair_wait == 16'd0;
     end
@@ -371,7 +373,7 @@
   field_copies : assert property (@(posedge clk) disable iff (rst !== 1'b0)
     field_valid == {{6{entry_valid[1]}}, {6{entry_valid[0]}}} && field_read_side == {6{read_side}});
   wait_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    state == WAIT && $past(cfg_pair_wait) == cfg_pair_wait |-> wait_hit == (wait_count == {cfg_pair_wait, 4'b0000}));
+    state == WAIT && $past(cfg_pair_wait) == cfg_pair_wait |-> wait_hit == (wait_count >= {cfg_pair_wait, 4'b0000}));
   last_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0) state inside {RUN, PAD_ROW, PAD_FRAME, DROP_ROW, DROP_FRAME} |->
     col_last == ((col[9:5] == col_last_high) & (&col[4:0])) && row_last == ((row[10:3] == row_last_high) & (&row[2:0])));
   frame_go_at_start : assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_go |-> at_start);
--- a/tests/units/stream_in_tb.sv
+++ b/tests/units/stream_in_tb.sv
@@ -422,6 +422,8 @@
 
   initial begin
     int width;
+    int lowered_edges;
+    int reference_edges;
     gap_percent[0] = 10;
     gap_percent[1] = 30;
     timeouts[0] = 0;
@@ -498,6 +500,70 @@
       failures++;
     end
 
+    // PAIR_WAIT lowered below a wait under way: the right stream has waited
+    // 2000 cycles against a limit of 16,384 when the limit falls to 1024. It
+    // must time out at the second edge after the change.
+    pair_wait = 16'd1024;
+    timeouts[0] = 0;
+    timeouts[1] = 0;
+    add_frame(1, 24, 64, -1, 0, 0);
+    frame_number++;
+    wait (at_start[1]);
+    repeat (2000) @(posedge clk);
+    pair_wait <= 16'd64;
+    lowered_edges = 0;
+    do begin
+      @(posedge clk);
+      lowered_edges++;
+    end while (!timeout[1] && lowered_edges < 20000);
+    $display("MEASURE lowered_wait_timeout at edge %0d after the edge that changed PAIR_WAIT", lowered_edges);
+    if (lowered_edges != 2) begin
+      $display("FAIL lowered wait: timeout at edge %0d after the change, expected 2", lowered_edges);
+      failures++;
+    end
+    add_both(24, 64);
+    add_both(1, 64);
+    drain("lowered wait");
+    if (timeouts[0] != 0 || timeouts[1] != 1) begin
+      $display("FAIL lowered wait: left %0d and right %0d time-outs, expected 0 and 1", timeouts[0], timeouts[1]);
+      failures++;
+    end
+
+    // PAIR_WAIT lowered, but still above the wait: the wait runs on to the
+    // new limit and ends at the same edge as a wait that had that limit from
+    // its start
+    for (int lowered = 0; lowered < 2; lowered++) begin
+      pair_wait = lowered ? 16'd1024 : 16'd128;
+      timeouts[1] = 0;
+      add_frame(1, 24, 64, -1, 0, 0);
+      frame_number++;
+      wait (at_start[1]);
+      lowered_edges = 0;
+      repeat (1000) begin
+        @(posedge clk);
+        lowered_edges++;
+      end
+      pair_wait <= 16'd128;
+      do begin
+        @(posedge clk);
+        lowered_edges++;
+      end while (!timeout[1] && lowered_edges < 20000);
+      if (lowered) begin
+        $display("MEASURE lowered_wait_above timeout at edge %0d of the wait, %0d without the change",
+                 lowered_edges, reference_edges);
+        if (lowered_edges != reference_edges) begin
+          $display("FAIL lowered wait above the count: timeout at edge %0d of the wait, expected %0d",
+                   lowered_edges, reference_edges);
+          failures++;
+        end
+      end else begin
+        reference_edges = lowered_edges;
+      end
+      add_both(24, 64);
+      add_both(1, 64);
+      drain("lowered wait above the count");
+    end
+
     // core reset in mid-frame, with a beat offered in the reset cycle
     pair_wait = 16'd256;
     stall_percent = 10;
--- a/tests/units/interface_tb.sv
+++ b/tests/units/interface_tb.sv
@@ -665,10 +665,12 @@
     endtask
 
     // est_l waits at tuser with PAIR_WAIT at 256 (4,096 cycles), and after
-    // about 1,000 cycles PAIR_WAIT drops to 8 (128 cycles).
+    // about 1,000 cycles PAIR_WAIT drops to 8 (128 cycles). est_l must time
+    // out at the second core edge after the capture, so that its tready rises
+    // 7 to 8 core cycles after the master sees reg_ack.
     task pair_wait_lowered();
       logic [31:0] data;
-      longint start;
+      longint at;
       int base;
       write_reg(R_PAIR_WAIT, 32'h0000_0100);
       clear_status();
@@ -676,17 +678,15 @@
       add_frame(EST_L, 4, 0, 0);
       wait_core(1000);
       expect_true(accepted[EST_L] - base == 2, "est_l waits at tuser for est_r");
-      start = accept_at[EST_L] - 1;
-      write_reg(R_PAIR_WAIT, 32'h0000_0008);
-      wait_core(20000);
-      read_reg(R_STATUS, data);
-      expect_true(data === 32'h0 && accepted[EST_L] - base == 2,
-                  "no pair timeout 20,000 cycles after PAIR_WAIT was lowered below the time already waited");
-      wait_accepted(EST_L, base + 3, 1100000);
-      $display("MEASURE pair_wait_lowered est_l discards its frame %0d cycles after taking its tuser beat", accept_at[EST_L] - start);
-      expect_true(accept_at[EST_L] - start > 1048576 && accept_at[EST_L] - start < 1048576 + 128 + 40,
-                  "the wait ends only when its counter wraps at 2^20 cycles and reaches 128 again");
-      check_status(32'h0001_0000, "after the late pair timeout");
+      access(1'b1, R_PAIR_WAIT, 32'h0000_0008, data, at);
+      while (!tready[EST_L] && cycle - at < 20000)
+        @(posedge core_clk);
+      $display("MEASURE pair_wait_lowered est_l_tready rises %0d core cycles after reg_ack", cycle - at);
+      expect_true(cycle - at >= 7 && cycle - at <= 8,
+                  "est_l times out at the second core edge after the capture of the lower PAIR_WAIT");
+      wait_accepted(EST_L, base + 3, 10000);
+      wait_core(600);
+      check_status(32'h0001_0000, "after the pair timeout");
       clear_status();
       write_reg(R_PAIR_WAIT, 32'h0000_1000);
       add_pair(EST_L, 5, 0, 0);
--- a/tb/mvi_tb.sv
+++ b/tb/mvi_tb.sv
@@ -704,6 +704,7 @@
   int est_pair [0:MAX_FRAMES];
   bit fields_checked = 1;
   logic [31:0] status_expected = 32'h0;
+  longint ack_cycle = 0;                // core cycle in which the master saw the last reg_ack
 
   function automatic logic [31:0] size_word(int k);
     return {5'b0, 11'(frame_height[k]), 5'b0, 11'(frame_width[k])};
@@ -756,6 +757,7 @@
       end
       if (reg_ack !== 1'b1)
         fail($sformatf("register access to %h got no reg_ack", address));
+      ack_cycle = cycle;
       read_data = reg_rdata;
       @(negedge cfg_clk);
       master_req = 1'b0;
@@ -1262,6 +1264,59 @@
       check_status("at the end");
     endtask
 
+    // A second case in one run starts from a core reset, with STATUS cleared.
+    task next_case();
+      core_reset_idle();
+      core_reset_release();
+      sink_frames_done = 0;
+      sink_next = 0;
+      clear_stamps();
+      clear_status();
+    endtask
+
+    // est_l waits at the tuser of a stub while est_r is held back. After
+    // 2,000 cycles of the wait PAIR_WAIT falls from 4096 (65,536 cycles) to
+    // 8 (128 cycles). est_l must time out at the second core edge after the
+    // capture, 5 to 6 cycles after the master sees reg_ack, so that est_l_tready
+    // rises 7 to 8 cycles after it. est_l then drops the stub, and frame 0
+    // pairs with est_r.
+    task run_wait_lowered();
+      longint opened;
+      watchdog_cycles = cycle + 100000;
+      load_case("pair_restart");
+      configure_case();
+      write_register(R_PAIR_WAIT, PAIR_WAIT_RESET);
+      wait_core(SNAPSHOT_WAIT);
+      src_hold[EST_R] = 1;
+      queue_frame(EST_L, -1, 9, 1);
+      queue_pair(EST_L, 0);
+      while (src_beat[EST_L] < 2)
+        wait_core(1);
+      wait_core(2000);
+      expect_true(est_l_tready === 1'b0 && src_beat[EST_L] == 2, "est_l holds the stub's tuser after 2,000 cycles");
+      opened = 0;
+      fork
+        write_register(R_PAIR_WAIT, 32'd8);
+        begin
+          while (est_l_tready !== 1'b1 && cycle < watchdog_cycles)
+            wait_core(1);
+          opened = cycle;
+        end
+      join
+      $display("MEASURE wait_lowered est_l_tready rose %0d core cycles after the master saw reg_ack", opened - ack_cycle);
+      expect_true(opened - ack_cycle >= 7 && opened - ack_cycle <= 8,
+                  "est_l times out 7 to 8 core cycles after the PAIR_WAIT write's reg_ack");
+      src_hold[EST_R] = 0;
+      status_expected = 32'h00010000;
+      wait_estimation(1, 20000);
+      record_pair(0);
+      check_fields(0);
+      wait_core(SNAPSHOT_WAIT);
+      check_status("after est_l dropped the stub");
+      clear_status();
+      check_status("at the end");
+    endtask
+
     // Configuration reset in mid-traffic after an odd or even number of writes.
     // The register file returns to its defaults at once, the core keeps running
     // and takes the defaults at the next estimation frame start.
@@ -1527,7 +1582,11 @@
       "core_reset_mid": runner.run_core_reset_mid();
       "cfg_reset_odd": runner.run_cfg_reset(1);
       "cfg_reset_even": runner.run_cfg_reset(0);
-      "pair_restart": runner.run_pair_restart();
+      "pair_restart": begin
+        runner.run_pair_restart();
+        runner.next_case();
+        runner.run_wait_lowered();
+      end
       "registers": runner.run_registers();
       "malformed": runner.run_malformed();
       "backpressure": runner.run_backpressure();
