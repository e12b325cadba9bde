# mutant of the output-stall logic: the read bit of STALL inverted
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -208,7 +208,7 @@
       PRIOR:         read_data = prior;
       LLR_SHIFT:     read_data[3:0] = llr_shift;
       ELEMENT_COUNT: read_data = element_count;
-      STALL:         read_data[0] = output_stalled;
+      STALL:         read_data[0] = ~output_stalled;
       default:       read_data = 32'd0;
     endcase
   end
