# mutant of the output-stall logic: the flag takes XOR for OR of its set and hold terms, so a stall clears a set flag
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -185,7 +185,7 @@
     if (rst)
       output_stalled <= 1'b0;
     else
-      output_stalled <= stall | (output_stalled & ~stall_read);
+      output_stalled <= stall ^ (output_stalled & ~stall_read);
   end
 
   // ==========================================================================
