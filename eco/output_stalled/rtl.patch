--- a/rtl/dmap.sv
+++ b/rtl/dmap.sv
@@ -116,6 +116,7 @@
   logic               read_bank;
   logic               swap_busy;
   logic        [31:0] element_count;
+  logic               stall;
 
   dmap_ahb_bridge u_ahb_bridge (
     .scan_en      (scan_en),
@@ -154,6 +155,7 @@
     .read_bank       (read_bank),
     .swap_busy       (swap_busy),
     .element_count   (element_count),
+    .stall           (stall),
     .neighbor_enable (neighbor_enable),
     .clear_estimates (clear_estimates),
     .cell_id0        (cell_id0),
@@ -692,7 +694,8 @@
     .llr_ready (llr_ready),
     .llr_valid (llr_valid),
     .llr_data  (llr_data),
-    .taken     (taken)
+    .taken     (taken),
+    .stall     (stall)
   );
 
   // ==========================================================================
--- a/rtl/dmap_ahb_bridge.sv
+++ b/rtl/dmap_ahb_bridge.sv
@@ -32,7 +32,7 @@
   input  logic [31:0] read_data
 );
 
-  localparam logic [9:0] LAST_WORD = 10'h00D;
+  localparam logic [9:0] LAST_WORD = 10'h00E;
 
   // ==========================================================================
   // Reset status crossing
--- a/rtl/dmap_output.sv
+++ b/rtl/dmap_output.sv
@@ -13,7 +13,8 @@
   input  logic        llr_ready,
   output logic        llr_valid,
   output logic [47:0] llr_data,
-  output logic        taken
+  output logic        taken,
+  output logic        stall
 );
 
   // The output register holds the head, so the queue behind it has one
@@ -123,4 +124,13 @@
     end
   end
 
+  // Clocked by clk rather than head_clk to sample the condition in every
+  // cycle. There is no reset because a core reset spans at least two edges,
+  // which clear llr_valid and then this register, and the flag that it feeds
+  // is reset as well. A reset term could never be observed, and the spare
+  // cells for the metal change have no three-input NOR.
+  always_ff @(posedge clk) begin
+    stall <= llr_valid & ~llr_ready;
+  end
+
 endmodule
--- a/rtl/dmap_registers.sv
+++ b/rtl/dmap_registers.sv
@@ -19,6 +19,7 @@
   input  logic               read_bank,
   input  logic               swap_busy,
   input  logic        [31:0] element_count,
+  input  logic               stall,
 
   // Fields
   output logic        [1:0]  neighbor_enable,
@@ -55,12 +56,15 @@
   localparam logic [3:0] PRIOR         = 4'hB;
   localparam logic [3:0] LLR_SHIFT     = 4'hC;
   localparam logic [3:0] ELEMENT_COUNT = 4'hD;
+  localparam logic [3:0] STALL         = 4'hE;
 
   localparam logic [31:0] IDENTIFIER = 32'h444D_4150;
 
   logic        write_access;
   logic        register_clk;
   logic [15:0] write_select;
+  logic        stall_read;
+  logic        output_stalled;
 
   assign write_access = access & write;
 
@@ -171,6 +175,20 @@
   end
 
   // ==========================================================================
+  // Output stall flag
+  // ==========================================================================
+
+  // A set in the cycle of the read wins over its clear, so no stall is lost
+  assign stall_read = access & ~write & (address == STALL);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      output_stalled <= 1'b0;
+    else
+      output_stalled <= stall | (output_stalled & ~stall_read);
+  end
+
+  // ==========================================================================
   // Read
   // ==========================================================================
 
@@ -190,6 +208,7 @@
       PRIOR:         read_data = prior;
       LLR_SHIFT:     read_data[3:0] = llr_shift;
       ELEMENT_COUNT: read_data = element_count;
+      STALL:         read_data[0] = output_stalled;
       default:       read_data = 32'd0;
     endcase
   end
