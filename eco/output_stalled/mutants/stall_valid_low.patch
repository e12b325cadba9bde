# mutant of the output-stall logic: llr_valid stuck at 0 in the stall register's condition
--- a/rtl/dmap_output.sv
+++ b/rtl/dmap_output.sv
@@ -130,7 +130,7 @@
   // is reset as well. A reset term could never be observed, and the spare
   // cells for the metal change have no three-input NOR.
   always_ff @(posedge clk) begin
-    stall <= llr_valid & ~llr_ready;
+    stall <= 1'b0 & ~llr_ready;
   end
 
 endmodule
