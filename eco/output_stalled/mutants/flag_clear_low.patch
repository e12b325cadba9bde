# mutant of the output-stall logic: the clear of a read stuck at 0, so the flag is never cleared
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -185,7 +185,7 @@
     if (rst)
       output_stalled <= 1'b0;
     else
-      output_stalled <= stall | (output_stalled & ~stall_read);
+      output_stalled <= stall | (output_stalled & ~1'b0);
   end
 
   // ==========================================================================
