# mutant of the output-stall logic: address bit 2 of the read decode inverted (word 0xA for 0xE)
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -179,7 +179,7 @@
   // ==========================================================================
 
   // A set in the cycle of the read wins over its clear, so no stall is lost
-  assign stall_read = access & ~write & (address == STALL);
+  assign stall_read = access & ~write & (address == 4'hA);
 
   always_ff @(posedge clk) begin
     if (rst)
