--- a/rtl/mvi_regs.sv
+++ b/rtl/mvi_regs.sv
@@ -187,8 +187,11 @@
     endcase
   end
 
+  // access comes from registers, so in the cycle in which rst first holds it
+  // still carries a request sampled before the reset: the reset term keeps
+  // reg_rdata from loading there without a reg_ack.
   always_ff @(posedge clk) begin
-    if (access & ~reg_write) begin
+    if (~rst & access & ~reg_write) begin
       reg_rdata <= read_value;
     end
   end
