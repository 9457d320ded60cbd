--- a/rtl/ring_core_side.sv	2026-12-24 07:56:34.845973420 +0000
+++ b/rtl/ring_core_side.sv	2026-12-24 07:56:35.023808504 +0000
@@ -5,8 +5,8 @@
 // restarts the checker, and it announces itself to the ring side again only
 // after the ring side has seen it go down. While either side is in reset, our
 // half of all three handshakes stays at its reset values. With halt on, the
-// first violation record halts the checker's intake until a restart or until
-// halt is turned off.
+// first violation record halts the checker's intake until a restart, a resume
+// or halt off.
 module ring_core_side (
   input  logic           clk_core,
   input  logic           core_reset,
@@ -14,7 +14,7 @@
   input  logic           scan_en,
   input  logic           ring_reset,
   input  logic           cfg_request,
-  input  logic [3:0]     cfg_word,
+  input  logic [4:0]     cfg_word,
   output logic           cfg_acknowledge,
   output logic           snapshot_request,
   output logic [290:0]   snapshot_word,
@@ -38,11 +38,12 @@
 
   logic                       cfg_request_seen;
   logic                       cfg_transfer;
-  logic [3:0]                 cfg_capture;
+  logic [4:0]                 cfg_capture;
   logic                       cfg_halt;
   logic                       cfg_apply;
   logic                       first_transfer;
   logic                       restart_now;
+  logic                       cfg_resume;
 
   logic                       echo_seen;
   logic                       snapshot_acknowledge_seen;
@@ -98,6 +99,11 @@
 
   assign restart_now = cfg_apply && (cfg_capture[2] || first_transfer);
 
+  // A resume acts in the same cycle as a restart from the same transfer would.
+  always_ff @(posedge clk_core) begin
+    cfg_resume <= cfg_apply && cfg_capture[4];
+  end
+
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       first_transfer <= 1'b1;
@@ -120,13 +126,14 @@
 
   // Halted state
   // Set by the first violation record that forms while halt is on, whether the
-  // log takes it or drops it, and cleared by any restart or by halt off. The
+  // log takes it or drops it, and cleared by any restart, a resume or halt off.
+  // A record that forms in the resume's own cycle halts the checker again. The
   // top level stops taking records from the FIFO while it is set.
   always_ff @(posedge clk_core) begin
     if (core_reset || core_clear || cfg_restart) begin
       core_halted <= 1'b0;
     end else begin
-      core_halted <= cfg_halt && (core_halted || (ev_valid && ev_class != 4'd0));
+      core_halted <= cfg_halt && ((core_halted && !cfg_resume) || (ev_valid && ev_class != 4'd0));
     end
   end
 
--- a/rtl/ring_node.sv	2026-12-24 07:56:34.845890805 +0000
+++ b/rtl/ring_node.sv	2026-12-24 07:59:19.602377904 +0000
@@ -1,9 +1,9 @@
 // Register ring node. Every frame leaves one ring cycle after it arrives, and a
 // request addressed to this node leaves as its own response, so the node never
 // holds a frame. The ring side keeps CONTROL and SCRATCH, sends the checker's
-// configuration (enable, mode, halt and the restart flag) to the core side and
-// reads counters and status from shadows that the core side refreshes
-// continuously. The forwarding register has no reset, so a node
+// configuration (enable, mode, halt and the restart and resume flags) to the
+// core side and reads counters and status from shadows that the core side
+// refreshes continuously. The forwarding register has no reset, so a node
 // in reset still passes every frame on and answers none.
 module ring_node #(
   parameter int WINDOW = 73
@@ -41,7 +41,7 @@
   localparam logic [7:0] REG_FIRST_COUNTER = 8'h10;
   localparam int COUNTERS = 9;
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic [3:0]          revision;
 
@@ -65,9 +65,11 @@
   logic                scratch_clock;
   logic                restart_waiting;
   logic                restart_sending;
+  logic                halt_falling;
+  logic                resume_waiting;
 
   logic                cfg_request;
-  logic [3:0]          cfg_word;
+  logic [4:0]          cfg_word;
   logic                cfg_acknowledge;
   logic                cfg_acknowledge_seen;
   logic                cfg_launch;
@@ -98,6 +100,7 @@
   assign control_write = write_here && frame_register == REG_CONTROL;
   assign scratch_write = write_here && frame_register == REG_SCRATCH;
   assign enable_rising = control_write && frame_data[0] && !control_enable;
+  assign halt_falling = control_write && !frame_data[2] && control_halt;
 
   // Register read
   revision_tie #(
@@ -177,6 +180,20 @@
     end
   end
 
+  // Resume flag
+  // Every write that takes halt from 1 to 0 sends one resume, even when halt is
+  // written back to 1 before a transfer carries the 0. Like the restart flag, it
+  // waits for the next transfer when it is set during one.
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset) begin
+      resume_waiting <= 1'b0;
+    end else if (cfg_launch) begin
+      resume_waiting <= halt_falling;
+    end else begin
+      resume_waiting <= resume_waiting || halt_falling;
+    end
+  end
+
   // SCRATCH
   clock_gate u_scratch_gate (
     .clk         (clk_ring),
@@ -209,7 +226,7 @@
       cfg_word <= '0;
     end else if (cfg_launch) begin
       cfg_request <= !cfg_request;
-      cfg_word <= {control_halt, restart_waiting, control_mode, control_enable};
+      cfg_word <= {resume_waiting, control_halt, restart_waiting, control_mode, control_enable};
     end
   end
 
