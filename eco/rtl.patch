diff --git a/rtl/layer/dcb_layer_ring_node.sv b/rtl/layer/dcb_layer_ring_node.sv
--- a/rtl/layer/dcb_layer_ring_node.sv
+++ b/rtl/layer/dcb_layer_ring_node.sv
@@ -21,7 +21,7 @@ module dcb_layer_ring_node (
   localparam logic [7:0]  ADDR_STATUS = 8'h02;
   localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h03;
   localparam logic [7:0]  ADDR_SCRATCH = 8'h07;
-  localparam logic [31:0] LAYER_ID = 32'h0DCB_1000;
+  localparam logic [31:0] LAYER_ID = 32'h0DCB_1001;
 
   logic [7:0]  read_addr;
   logic [31:0] read_data;
diff --git a/rtl/layer/dcb_merge.sv b/rtl/layer/dcb_merge.sv
--- a/rtl/layer/dcb_merge.sv
+++ b/rtl/layer/dcb_merge.sv
@@ -40,11 +40,11 @@ module dcb_merge
   logic signed [21:0]    y_base;
   logic signed [21:0]    c_base;
 
-  // select the subsamples where the layer is nearer, and take its depth there
+  // select the subsamples where the layer is not behind, and take its depth there
   always_comb begin
     merged = in_data;
     for (int s = 0; s < SUBSAMPLES; s++) begin
-      select[s] = layer_live && layer_mask[s] && layer_z < in_data[SUB_W*s + Z_LSB +: 16];
+      select[s] = layer_live && layer_mask[s] && layer_z <= in_data[SUB_W*s + Z_LSB +: 16];
       if (select[s]) begin
         merged[SUB_W*s + Z_LSB +: 16] = layer_z;
       end
