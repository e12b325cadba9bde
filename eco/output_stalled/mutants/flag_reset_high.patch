# mutant of the output-stall logic: the flag resets to 1 for 0
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -183,7 +183,7 @@
 
   always_ff @(posedge clk) begin
     if (rst)
-      output_stalled <= 1'b0;
+      output_stalled <= 1'b1;
     else
       output_stalled <= stall | (output_stalled & ~stall_read);
   end
