# mutant of the output-stall logic: the bridge's compare with LAST_WORD takes >= for >, so STALL answers ERROR
--- a/rtl/dmap_ahb_bridge.sv
+++ b/rtl/dmap_ahb_bridge.sv
@@ -103,7 +103,7 @@
                   | (ahb_size > 3'd2)
                   | ((ahb_size == 3'd1) & ahb_addr[0])
                   | ((ahb_size == 3'd2) & (ahb_addr[1:0] != 2'd0))
-                  | (ahb_addr[11:2] > LAST_WORD);
+                  | (ahb_addr[11:2] >= LAST_WORD);
 
   assign complete = (state == WAIT) & (acknowledge_sync == request_toggle);
 
