--- a/tests/units/interface_tb.sv
+++ b/tests/units/interface_tb.sv
@@ -831,6 +831,72 @@
       wait_core(600);
     endtask
 
+    // A read held through a configuration reset. CTRL is written to 00000031
+    // and ID read, then cfg_rst_n falls at a falling edge of cfg_clk and stays
+    // low for three cycles. The master raises a read of CTRL at that falling
+    // edge or at one of the next three, so that the block first samples it at
+    // the first to the fourth rising edge after the fall, and holds it until
+    // a reg_ack comes after the release. Just after every rising edge,
+    // reg_rdata must hold its last value unless reg_ack is high: a reg_ack at
+    // the first or second edge completes the read on 00000031, one after the
+    // release returns CTRL's reset value 00000011, and none may come at the
+    // third, where the reset takes hold.
+    task read_through_cfg_reset();
+      logic [31:0] data;
+      logic [31:0] held;
+      logic [31:0] want;
+      int first_ack;
+      int last_ack;
+      for (int raise = 0; raise <= 3; raise++) begin
+        write_reg(R_CTRL, 32'h0000_0031);
+        read_reg(R_ID, data);
+        expect_true(data === 32'h4D56_4901, $sformatf("ID %h read before configuration reset %0d", data, raise));
+        held = data;
+        first_ack = 0;
+        last_ack = 0;
+        for (int edge_count = 0; edge_count <= 40 && last_ack <= 3; edge_count++) begin
+          if (edge_count > 0) begin
+            @(posedge cfg_clk);
+            #0.2;
+            if (reg_ack === 1'b1) begin
+              if (first_ack == 0)
+                first_ack = edge_count;
+              last_ack = edge_count;
+              want = edge_count <= 2 ? 32'h0000_0031 : 32'h0000_0011;
+              if (edge_count == 3 || reg_rdata !== want)
+                fail($sformatf("reg_rdata %h with a reg_ack at cfg_clk edge %0d after cfg_rst_n fell, read first sampled at edge %0d, expected %s",
+                               reg_rdata, edge_count, raise + 1, edge_count == 3 ? "no reg_ack" : $sformatf("%h", want)));
+              held = reg_rdata;
+            end else if (reg_rdata !== held) begin
+              fail($sformatf("reg_rdata %h without reg_ack at cfg_clk edge %0d after cfg_rst_n fell, read first sampled at edge %0d, expected %h",
+                             reg_rdata, edge_count, raise + 1, held));
+            end
+          end
+          @(negedge cfg_clk);
+          if (edge_count == 0)
+            set_cfg_reset(1'b0);
+          if (edge_count == 3)
+            set_cfg_reset(1'b1);
+          if (edge_count == raise) begin
+            master_req = 1'b1;
+            master_write = 1'b0;
+            master_addr = R_CTRL;
+            -> register_drive;
+          end
+        end
+        master_req = 1'b0;
+        -> register_drive;
+        $display("MEASURE read_through_cfg_reset first sampled at edge %0d, reg_ack at edges %0d and %0d after cfg_rst_n fell",
+                 raise + 1, first_ack, last_ack);
+        if (last_ack <= 3)
+          fail($sformatf("no reg_ack after the release for the read held through configuration reset %0d", raise));
+      end
+      while (dut.u_config_sync.cfg_w64 != 5'd30)
+        @(posedge core_clk);
+      write_reg(R_FRAME_SIZE, SIZE_64X16);
+      wait_core(600);
+    endtask
+
     // The configuration side misses a core reset shorter than a cfg_clk
     // cycle, so nothing sends the configuration again and every tready stays
     // low until a register value changes.
@@ -862,6 +928,7 @@
       late_partner();
       core_reset();
       cfg_reset();
+      read_through_cfg_reset();
       short_core_reset();
     endtask
 
