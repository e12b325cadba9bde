# mutant of the output-stall logic: write stuck at 0 in the read decode, so writes to STALL clear the flag
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -179,7 +179,7 @@
   // ==========================================================================
 
   // A set in the cycle of the read wins over its clear, so no stall is lost
-  assign stall_read = access & ~write & (address == STALL);
+  assign stall_read = access & ~1'b0 & (address == STALL);
 
   always_ff @(posedge clk) begin
     if (rst)
