--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0] REG_FIRST_COUNTER = 8'h10;
   localparam int COUNTERS = 9;
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic [3:0]          revision;
 
--- a/tb/marlow_mcc_tb.sv
+++ b/tb/marlow_mcc_tb.sv
@@ -298,7 +298,7 @@
   // ID: block type, revision and window. +revision=N holds a copy of the RTL
   // with a stepped revision to its own value.
   localparam logic [15:0] BLOCK_TYPE = 16'h4D43;
-  int revision = 1;
+  int revision = 2;
 
   function automatic logic [31:0] id_value();
     return {BLOCK_TYPE, 4'd0, 4'(revision), 8'(window)};
