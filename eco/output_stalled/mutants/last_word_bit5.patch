# mutant of the output-stall logic: bit 5 of the bridge's LAST_WORD inverted (10'h02E for 10'h00E)
--- a/rtl/dmap_ahb_bridge.sv
+++ b/rtl/dmap_ahb_bridge.sv
@@ -32,7 +32,7 @@
   input  logic [31:0] read_data
 );
 
-  localparam logic [9:0] LAST_WORD = 10'h00E;
+  localparam logic [9:0] LAST_WORD = 10'h02E;
 
   // ==========================================================================
   // Reset status crossing
