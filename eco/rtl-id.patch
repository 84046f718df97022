--- a/rtl/layer/dcb_layer_ring_node.sv
+++ b/rtl/layer/dcb_layer_ring_node.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0]  ADDR_STATUS = 8'h02;
   localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h03;
   localparam logic [7:0]  ADDR_SCRATCH = 8'h07;
-  localparam logic [31:0] LAYER_ID = 32'h0DCB_1001;
+  localparam logic [31:0] LAYER_ID = 32'h0DCB_1002;
 
   logic [7:0]  read_addr;
   logic [31:0] read_data;
