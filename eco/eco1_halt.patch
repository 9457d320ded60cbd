diff --git a/rtl/marlow_mcc.sv b/rtl/marlow_mcc.sv
index 66335f0..0cfdd74 100644
--- a/rtl/marlow_mcc.sv
+++ b/rtl/marlow_mcc.sv
@@ -36,6 +36,7 @@ module marlow_mcc #(
   logic         cfg_enable;
   logic         cfg_tso;
   logic         cfg_restart;
+  logic         core_halted;
 
   logic         record_valid;
   logic [127:0] record_data;
@@ -87,7 +88,7 @@ module marlow_mcc #(
     .trace_data  (trace_data),
     .clk_core    (clk_core),
     .core_reset  (core_reset),
-    .pop_enable  (cfg_enable),
+    .pop_enable  (cfg_enable && !core_halted),
     .out_valid   (record_valid),
     .out_data    (record_data),
     .core_clear  (core_clear),
@@ -147,8 +148,10 @@ module marlow_mcc #(
     .node_id        (ring_node_id),
     .clk_core       (clk_core),
     .core_reset     (core_reset),
+    .core_clear     (core_clear),
     .scan_en        (scan_en),
     .cfg_enable     (cfg_enable),
+    .core_halted    (core_halted),
     .cfg_tso        (cfg_tso),
     .cfg_restart    (cfg_restart),
     .ev_valid       (ev_valid),
diff --git a/rtl/ring_core_side.sv b/rtl/ring_core_side.sv
index 21931a4..4160732 100644
--- a/rtl/ring_core_side.sv
+++ b/rtl/ring_core_side.sv
@@ -4,23 +4,27 @@
 // a core reset it stays disabled until the first configuration transfer, which
 // restarts the checker, and it announces itself to the ring side again only
 // after the ring side has seen it go down. While either side is in reset, our
-// half of all three handshakes stays at its reset values.
+// half of all three handshakes stays at its reset values. With halt on, the
+// first violation record halts the checker's intake until a restart or until
+// halt is turned off.
 module ring_core_side (
   input  logic           clk_core,
   input  logic           core_reset,
+  input  logic           core_clear,
   input  logic           scan_en,
   input  logic           ring_reset,
   input  logic           cfg_request,
-  input  logic [2:0]     cfg_word,
+  input  logic [3:0]     cfg_word,
   output logic           cfg_acknowledge,
   output logic           snapshot_request,
-  output logic [289:0]   snapshot_word,
+  output logic [290:0]   snapshot_word,
   input  logic           snapshot_acknowledge,
   output logic           core_running,
   input  logic           running_echo,
   output logic           cfg_enable,
   output logic           cfg_tso,
   output logic           cfg_restart,
+  output logic           core_halted,
   input  logic           ev_valid,
   input  logic           ev_unchecked,
   input  logic [3:0]     ev_class,
@@ -34,7 +38,8 @@ module ring_core_side (
 
   logic                       cfg_request_seen;
   logic                       cfg_transfer;
-  logic [2:0]                 cfg_capture;
+  logic [3:0]                 cfg_capture;
+  logic                       cfg_halt;
   logic                       cfg_apply;
   logic                       first_transfer;
   logic                       restart_now;
@@ -97,6 +102,7 @@ module ring_core_side (
     if (core_reset) begin
       first_transfer <= 1'b1;
       cfg_enable <= 1'b0;
+      cfg_halt <= 1'b0;
       cfg_tso <= 1'b0;
       cfg_restart <= 1'b0;
     end else begin
@@ -104,6 +110,7 @@ module ring_core_side (
       cfg_restart <= restart_now;
       if (cfg_apply) begin
         cfg_enable <= cfg_capture[0];
+        cfg_halt <= cfg_capture[3];
       end
       if (restart_now) begin
         cfg_tso <= cfg_capture[1];
@@ -111,6 +118,18 @@ module ring_core_side (
     end
   end
 
+  // Halted state
+  // Set by the first violation record that forms while halt is on, whether the
+  // log takes it or drops it, and cleared by any restart or by halt off. The
+  // top level stops taking records from the FIFO while it is set.
+  always_ff @(posedge clk_core) begin
+    if (core_reset || core_clear || cfg_restart) begin
+      core_halted <= 1'b0;
+    end else begin
+      core_halted <= cfg_halt && (core_halted || (ev_valid && ev_class != 4'd0));
+    end
+  end
+
   // Presence towards the ring side
   sync_cell u_echo_sync (
     .clk   (clk_core),
@@ -192,7 +211,7 @@ module ring_core_side (
   );
 
   always_ff @(posedge snapshot_clock) begin
-    snapshot_word <= {cfg_tso, cfg_enable, counter};
+    snapshot_word <= {core_halted, cfg_tso, cfg_enable, counter};
   end
 
 endmodule
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 70165bd..b3fa447 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -1,8 +1,9 @@
 // Register ring node. Every frame leaves one ring cycle after it arrives, and a
 // request addressed to this node leaves as its own response, so the node never
 // holds a frame. The ring side keeps CONTROL and SCRATCH, sends the checker's
-// configuration to the core side and reads counters from shadows that the core
-// side refreshes continuously. The forwarding register has no reset, so a node
+// configuration (enable, mode, halt and the restart flag) to the core side and
+// reads counters and status from shadows that the core side refreshes
+// continuously. The forwarding register has no reset, so a node
 // in reset still passes every frame on and answers none.
 module ring_node #(
   parameter int WINDOW = 73
@@ -16,8 +17,10 @@ module ring_node #(
   input  logic [5:0]  node_id,
   input  logic        clk_core,
   input  logic        core_reset,
+  input  logic        core_clear,
   input  logic        scan_en,
   output logic        cfg_enable,
+  output logic        core_halted,
   output logic        cfg_tso,
   output logic        cfg_restart,
   input  logic        ev_valid,
@@ -52,6 +55,7 @@ module ring_node #(
 
   logic                control_enable;
   logic                control_mode;
+  logic                control_halt;
   logic                control_write;
   logic                enable_rising;
   logic [31:0]         scratch;
@@ -61,17 +65,17 @@ module ring_node #(
   logic                restart_sending;
 
   logic                cfg_request;
-  logic [2:0]          cfg_word;
+  logic [3:0]          cfg_word;
   logic                cfg_acknowledge;
   logic                cfg_acknowledge_seen;
   logic                cfg_launch;
 
   logic                snapshot_request;
-  logic [289:0]        snapshot_word;
+  logic [290:0]        snapshot_word;
   logic                snapshot_request_seen;
   logic                snapshot_acknowledge;
   logic                snapshot_take;
-  logic [289:0]        shadow;
+  logic [290:0]        shadow;
   logic                shadow_clock;
   logic                shadows_valid;
 
@@ -94,14 +98,14 @@ module ring_node #(
   assign enable_rising = control_write && frame_data[0] && !control_enable;
 
   // Register read
-  assign status = {28'd0, shadow[289] && shadows_valid, shadow[288] && shadows_valid, restart_waiting || restart_sending, shadows_valid};
+  assign status = {27'd0, shadow[290] && shadows_valid, shadow[289] && shadows_valid, shadow[288] && shadows_valid, restart_waiting || restart_sending, shadows_valid};
 
   always_comb begin
     read_value = 32'd0;
     if (frame_register == REG_ID) begin
       read_value = ID_VALUE;
     end else if (frame_register == REG_CONTROL) begin
-      read_value = {30'd0, control_mode, control_enable};
+      read_value = {29'd0, control_halt, control_mode, control_enable};
     end else if (frame_register == REG_STATUS) begin
       read_value = status;
     end else if (frame_register == REG_SCRATCH) begin
@@ -117,7 +121,7 @@ module ring_node #(
 
   always_comb begin
     if (control_write) begin
-      written_value = {30'd0, frame_data[1:0]};
+      written_value = {29'd0, frame_data[2:0]};
     end else if (scratch_write) begin
       written_value = frame_data;
     end else begin
@@ -142,9 +146,11 @@ module ring_node #(
     if (ring_reset) begin
       control_enable <= 1'b0;
       control_mode <= 1'b0;
+      control_halt <= 1'b0;
     end else if (control_write) begin
       control_enable <= frame_data[0];
       control_mode <= frame_data[1];
+      control_halt <= frame_data[2];
     end
   end
 
@@ -194,7 +200,7 @@ module ring_node #(
       cfg_word <= '0;
     end else if (cfg_launch) begin
       cfg_request <= !cfg_request;
-      cfg_word <= {restart_waiting, control_mode, control_enable};
+      cfg_word <= {control_halt, restart_waiting, control_mode, control_enable};
     end
   end
 
@@ -244,6 +250,7 @@ module ring_node #(
   ring_core_side u_core_side (
     .clk_core             (clk_core),
     .core_reset           (core_reset),
+    .core_clear           (core_clear),
     .scan_en              (scan_en),
     .ring_reset           (ring_reset),
     .cfg_request          (cfg_request),
@@ -255,6 +262,7 @@ module ring_node #(
     .core_running         (core_running),
     .running_echo         (running_echo),
     .cfg_enable           (cfg_enable),
+    .core_halted          (core_halted),
     .cfg_tso              (cfg_tso),
     .cfg_restart          (cfg_restart),
     .ev_valid             (ev_valid),
