# mutant of the output-stall logic: the flag's core reset never acts
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -182,7 +182,7 @@
   assign stall_read = access & ~write & (address == STALL);
 
   always_ff @(posedge clk) begin
-    if (rst)
+    if (1'b0)
       output_stalled <= 1'b0;
     else
       output_stalled <= stall | (output_stalled & ~stall_read);
