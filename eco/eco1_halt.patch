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
diff --git a/tb/marlow_mcc_tb.sv b/tb/marlow_mcc_tb.sv
index e54eaaf..d43bae0 100644
--- a/tb/marlow_mcc_tb.sv
+++ b/tb/marlow_mcc_tb.sv
@@ -87,6 +87,7 @@ module marlow_mcc_tb;
   int window;
   bit tso;
   bit checker_on;
+  bit halt_on;
 
   function automatic string mode_name(bit tso_mode);
     if (tso_mode) return "TSO";
@@ -288,6 +289,12 @@ module marlow_mcc_tb;
   logic [31:0] shadow_control;
   logic [31:0] shadow_scratch;
 
+  // STATUS.core_halted may read 1 only while CONTROL.halt is 1, or for a
+  // while after it was cleared: 200 ns to reach the core and 100 ns for the
+  // snapshot, with margin for the transfer after a ring reset.
+  localparam real HALT_SETTLE_NS = 400.0;
+  real halt_cleared_at = -1.0e6;
+
   function automatic logic [31:0] id_value();
     return 32'h4D43_0000 | 32'(window);
   endfunction
@@ -349,7 +356,10 @@ module marlow_mcc_tb;
     case (register)
       REG_ID: expected = id_value();
       REG_CONTROL: begin
-        if (kind == FRAME_WRITE) shadow_control = data & 32'h3;
+        if (kind == FRAME_WRITE) begin
+          if (shadow_control[2] && !data[2]) halt_cleared_at = $realtime;
+          shadow_control = data & 32'h7;
+        end
         expected = shadow_control;
       end
       REG_SCRATCH: begin
@@ -358,8 +368,10 @@ module marlow_mcc_tb;
       end
       REG_STATUS: begin
         known = 0;
-        if (answer[31:4] != 0 || (!answer[0] && answer[3:2] != 0))
+        if (answer[31:5] != 0 || (!answer[0] && answer[4:2] != 0))
           fail($sformatf("STATUS reads 0x%08h", answer));
+        if (answer[4] && !shadow_control[2] && $realtime - halt_cleared_at > HALT_SETTLE_NS)
+          fail($sformatf("STATUS reads 0x%08h, halted with CONTROL.halt at 0", answer));
       end
       REG_EVENTS, REG_VIOLATIONS, REG_DROPPED, REG_UNCHECKED,
       8'h14, 8'h15, 8'h16, 8'h17, 8'h18: known = 0;
@@ -375,6 +387,7 @@ module marlow_mcc_tb;
     // Two edges with the pin low clear the registers on the next edge, and
     // that is the edge that took the frame checked here.
     if (ring_reset_history[3:2] == 2'b00) begin
+      if (shadow_control[2]) halt_cleared_at = $realtime;
       shadow_control = 0;
       shadow_scratch = 0;
     end
@@ -516,6 +529,14 @@ module marlow_mcc_tb;
   int quiet_accepted;
   bit drops_allowed;
 
+  // Where the halt setting that the core applies changed, by accepted
+  // index, and the sequence numbers that records may carry while halted
+  int halt_mark_index [$];
+  bit halt_mark_value [$];
+  bit halt_watch;
+  longint halt_watch_limit;
+  longint halt_watch_highest;
+
   // Directed expectations, by accepted index
   int expect_index [$];
   int expect_class [$];
@@ -625,6 +646,11 @@ module marlow_mcc_tb;
   // ------------------------------------------------------------------
   // Checker configuration
 
+  function automatic logic [31:0] control_word(bit enable, bit tso_mode);
+    return {29'd0, halt_on, tso_mode, enable};
+  endfunction
+
+  // The core applies halt with enable, in the transfer that restarts it
   task automatic enable_checker(bit tso_mode);
     if (checker_on) begin
       fail("bench enabled the checker twice");
@@ -632,7 +658,8 @@ module marlow_mcc_tb;
     end
     tso = tso_mode;
     open_epoch(next_unprocessed, tso_mode);
-    ring_write(REG_CONTROL, {30'd0, tso_mode, 1'b1});
+    mark_halt(next_unprocessed, halt_on);
+    ring_write(REG_CONTROL, control_word(1, tso_mode));
     checker_on = 1;
     wait_config(1, tso_mode, 1);
   endtask
@@ -641,7 +668,7 @@ module marlow_mcc_tb;
   // checked is read from EVENTS once the core has stopped.
   task automatic disable_checker(bit busy);
     if (!busy) wait_quiet();
-    ring_write(REG_CONTROL, {30'd0, tso, 1'b0});
+    ring_write(REG_CONTROL, control_word(0, tso));
     wait_config(0, tso, 1);
     close_epoch(busy);
   endtask
@@ -651,6 +678,7 @@ module marlow_mcc_tb;
     longint prior;
     int unknown_epoch;
     checker_on = 0;
+    halt_watch = 0;
     if (epoch_first.size() == 0) return;
     if (busy) begin
       epoch_taken[last_epoch()] = -1;
@@ -677,6 +705,11 @@ module marlow_mcc_tb;
   // Fills the FIFO while the checker is stopped, so that the records then
   // reach the pipeline in back-to-back core cycles.
   task automatic burst(logic [127:0] records [$], bit tso_mode);
+    fill_fifo(records);
+    enable_checker(tso_mode);
+  endtask
+
+  task automatic fill_fifo(logic [127:0] records [$]);
     int target;
     int guard;
     if (records.size() > FIFO_DEPTH) fail("burst longer than the FIFO");
@@ -690,9 +723,177 @@ module marlow_mcc_tb;
     end
     if (accepted.size() < target)
       fail($sformatf("FIFO took %0d of a %0d record burst", records.size() - (target - accepted.size()), records.size()));
+  endtask
+
+  // ------------------------------------------------------------------
+  // Halt on the first violation
+
+  function automatic void mark_halt(int index, bit value);
+    halt_mark_index.push_back(index);
+    halt_mark_value.push_back(value);
+  endfunction
+
+  // Records of the current epoch, accepted or still waiting at the source
+  function automatic void epoch_sent(ref logic [127:0] records [$]);
+    records.delete();
+    for (int i = epoch_first[last_epoch()]; i < accepted.size(); i++) records.push_back(accepted[i]);
+    foreach (trace_queue[i]) records.push_back(trace_queue[i]);
+  endfunction
+
+  // Position of the event that halts the checker, when an epoch starts with
+  // these records and halt is set from position `from` on, or -1
+  function automatic int halting_record(logic [127:0] records [$], bit tso_mode, int from);
+    checker_model replay;
+    replay = new(window, tso_mode);
+    foreach (records[i]) begin
+      if (i == from) replay.set_halt(1);
+      replay.take(records[i]);
+      if (replay.halted) return int'(replay.halt_seq);
+    end
+    return -1;
+  endfunction
+
+  // Records by sequence number while halted: none beyond the events that
+  // were already in the pipeline
+  function automatic void watch_halt(int position);
+    halt_watch = 1;
+    halt_watch_limit = position + HALT_DRAIN;
+    halt_watch_highest = -1;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (halt_watch && checks_on && viol_valid === 1'b1 && viol_ready === 1'b1 && !$isunknown(viol_data)) begin
+      longint sequence_number;
+      sequence_number = longint'(viol_data[47:16]);
+      if (sequence_number > halt_watch_highest) halt_watch_highest = sequence_number;
+      assert (sequence_number <= halt_watch_limit)
+        else fail($sformatf("record %s came out while halted, beyond sequence %0d", describe(viol_data), halt_watch_limit));
+    end
+  end
+
+  // STATUS.core_halted comes with the counter snapshot
+  task automatic wait_halted(bit halted);
+    logic [31:0] status;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      read_status(status);
+      if (status[0] && status[4] == halted) return;
+      ring_cycles(1);
+    end
+    fail($sformatf("STATUS.core_halted never read %0d, STATUS 0x%08h", halted, status));
+  endtask
+
+  // Events taken in the current epoch, from EVENTS once intake has stopped
+  task automatic read_taken(output int taken);
+    logic [31:0] events;
+    longint prior;
+    int unknown_epoch;
+    bit running;
+    running = checker_on;
+    checker_on = 0;
+    epoch_taken[last_epoch()] = -1;
+    settle_counters();
+    read_counter(REG_EVENTS, events);
+    prior = expected_events(unknown_epoch);
+    checker_on = running;
+    taken = int'(longint'(events) - prior);
+    if (prior < 0 || unknown_epoch != last_epoch()) begin
+      fail("cannot count the events of a halted epoch");
+      taken = accepted.size() - epoch_first[last_epoch()];
+    end
+  endtask
+
+  // Once event halt_index has halted the checker, only the events already
+  // in the pipeline may follow it, and with the rest of the epoch waiting in
+  // the FIFO (full) exactly that many do
+  task automatic check_halt(int halt_index, bit full, output int drained, output int taken);
+    int expected;
+    wait_halted(1);
+    read_taken(taken);
+    drained = epoch_first[last_epoch()] + taken - halt_index - 1;
+    assert (drained >= 0 && drained <= HALT_DRAIN)
+      else fail($sformatf("EVENTS gives %0d events taken after the halting event %0d, at most %0d may follow it",
+                          drained, halt_index - epoch_first[last_epoch()], HALT_DRAIN));
+    expected = accepted.size() - halt_index - 1;
+    if (expected > HALT_DRAIN) expected = HALT_DRAIN;
+    if (full)
+      assert (drained == expected)
+        else fail($sformatf("EVENTS gives %0d events taken after the halting event %0d from a full FIFO, expected %0d",
+                            drained, halt_index - epoch_first[last_epoch()], expected));
+  endtask
+
+  // The port fills the FIFO behind a halted core and then holds trace_ready low
+  task automatic fill_while_halted(int taken);
+    int low;
+    int guard;
+    int waiting;
+    for (int i = 0; i < FIFO_DEPTH + 8; i++) send(fence_record(i % CORES));
+    low = 0;
+    guard = 0;
+    while (low < 64 && guard < 4 * FIFO_DEPTH) begin
+      @(posedge clk_trace);
+      guard++;
+      low = (trace_ready === 1'b0) ? low + 1 : 0;
+    end
+    waiting = accepted.size() - epoch_first[last_epoch()] - taken;
+    assert (low >= 64) else fail("trace_ready stays high with the checker halted");
+    assert (waiting == FIFO_DEPTH)
+      else fail($sformatf("trace_ready fell with %0d records waiting behind a halted core", waiting));
+  endtask
+
+  // Sends records with halt set from the first of them on, and watches for the
+  // halt that the model predicts. Returns its accepted index, or -1.
+  task automatic halt_records(logic [127:0] records [$], output int halt_index);
+    logic [127:0] epoch [$];
+    int from;
+    from = sent_index() - epoch_first[last_epoch()];
+    foreach (records[i]) send(records[i]);
+    epoch_sent(epoch);
+    halt_index = halting_record(epoch, epoch_tso[last_epoch()], from);
+    if (halt_index < 0) begin
+      fail("the model finds no event to halt the checker");
+      return;
+    end
+    watch_halt(halt_index);
+    halt_index += epoch_first[last_epoch()];
+  endtask
+
+  // A burst from a full FIFO, with halt set as the checker is enabled
+  task automatic halt_burst(logic [127:0] records [$], bit tso_mode, output int halt_index);
+    logic [127:0] epoch [$];
+    int position;
+    fill_fifo(records);
+    for (int i = next_unprocessed; i < accepted.size(); i++) epoch.push_back(accepted[i]);
+    position = halting_record(epoch, tso_mode, 0);
+    halt_index = -1;
+    if (position >= 0) begin
+      halt_index = next_unprocessed + position;
+      watch_halt(position);
+    end
+    halt_on = 1;
     enable_checker(tso_mode);
   endtask
 
+  // Halt set while the checker runs and everything sent has been checked.
+  // The core applies it within 200 ns.
+  task automatic arm_halt();
+    logic [31:0] status;
+    halt_on = 1;
+    mark_halt(accepted.size(), 1);
+    ring_write(REG_CONTROL, control_word(1, tso));
+    ring_cycles(20);
+    read_status(status);
+    if (status[4]) fail($sformatf("STATUS 0x%08h: halted before any violation", status));
+  endtask
+
+  // Halt off: intake resumes with the next record in the FIFO, without a restart
+  task automatic resume_halt(int taken);
+    halt_watch = 0;
+    halt_on = 0;
+    mark_halt(epoch_first[last_epoch()] + taken, 0);
+    ring_write(REG_CONTROL, control_word(1, tso));
+    wait_halted(0);
+  endtask
+
   // ------------------------------------------------------------------
   // Resets
 
@@ -719,6 +920,7 @@ module marlow_mcc_tb;
   endtask
 
   function automatic void flush_cut(bit core_reset);
+    halt_watch = 0;
     // A core reset clears the log, so of the records still on their way
     // only a prefix can come out.
     if (core_reset) begin
@@ -735,6 +937,7 @@ module marlow_mcc_tb;
     if (checker_on) begin
       if (!core_reset) epoch_taken[last_epoch()] = -1;
       open_epoch(accepted.size(), tso);
+      mark_halt(accepted.size(), halt_on);
     end
   endfunction
 
@@ -760,6 +963,7 @@ module marlow_mcc_tb;
     end
     if (!(status[0] && !status[2])) fail($sformatf("core side still enabled after a ring reset, STATUS 0x%08h", status));
     else if ($realtime - start > 300.0) fail($sformatf("core side took %0.1f ns to show disabled after a ring reset", $realtime - start));
+    halt_on = 0;
     if (checker_on) close_epoch(1);
   endtask
 
@@ -794,6 +998,9 @@ module marlow_mcc_tb;
     epoch_core_reset.delete();
     epoch_prefix.delete();
     epoch_drops.delete();
+    halt_mark_index.delete();
+    halt_mark_value.delete();
+    halt_watch = 0;
     next_unprocessed = 0;
     counters_cleared = 1;
     quiet_mark = 0;
@@ -837,15 +1044,18 @@ module marlow_mcc_tb;
     bit prefix_done [];
     int position;
     int mismatches;
+    int mark;
 
     model = new(window, 0);
     predicted_class = new[accepted.size()];
     predicted_unchecked = new[accepted.size()];
     predicted_detail = new[accepted.size()];
     foreach (predicted_class[i]) predicted_class[i] = -1;
+    mark = 0;
     for (int e = 0; e <= last_epoch(); e++) begin
       int limit;
       int count;
+      bit overrun;
       limit = (e < last_epoch()) ? epoch_first[e + 1] : accepted.size();
       count = epoch_taken[e];
       if (epoch_prefix[e] || count < 0) begin
@@ -856,8 +1066,19 @@ module marlow_mcc_tb;
       if (epoch_first[e] + count > accepted.size()) count = accepted.size() - epoch_first[e];
       if (epoch_core_reset[e]) model.core_reset(epoch_tso[e]);
       else model.restart(epoch_tso[e]);
+      overrun = 0;
       for (int i = epoch_first[e]; i < epoch_first[e] + count; i++) begin
         int prior;
+        while (mark < halt_mark_index.size() && halt_mark_index[mark] <= i) begin
+          model.set_halt(halt_mark_value[mark]);
+          mark++;
+        end
+        // A flushed epoch is replayed in full, although the core stopped early
+        if (!model.may_take() && !epoch_prefix[e] && !overrun) begin
+          fail($sformatf("event %0d of epoch %0d was taken while halted, %0d events after the halting event %0d",
+                         i - epoch_first[e], e, model.drained + 1, model.halt_seq));
+          overrun = 1;
+        end
         prior = model.records.size();
         model.take(accepted[i]);
         predicted_class[i] = model.last_class;
@@ -1086,6 +1307,7 @@ module marlow_mcc_tb;
     logic [127:0] records [$];
     int orders;
     int bursts;
+    int halts;
     load_cases();
     enable_checker(tso_mode);
 
@@ -1124,6 +1346,36 @@ module marlow_mcc_tb;
     burst(records, tso_mode);
     $display("litmus: %0d outcomes, %0d trace orders in %s, streamed and in %0d bursts", cases.size(), orders,
              mode_name(tso_mode), bursts + 1);
+
+    // Back to back again with halt set, so that each burst halts at its first
+    // forbidden outcome and the rest of it is checked once halt is off
+    halts = 0;
+    records.delete();
+    synchronize_cores(records);
+    foreach (cases[n]) begin
+      for (int o = 0; o < cases[n].order_count(); o++) begin
+        if (records.size() + MAX_OPERATIONS + 4 > FIFO_DEPTH) begin
+          litmus_halt_burst(records, tso_mode, halts);
+          records.delete();
+          synchronize_cores(records);
+        end
+        litmus_instance(cases[n], o, tso_mode, records, sent_index());
+      end
+    end
+    litmus_halt_burst(records, tso_mode, halts);
+    $display("litmus: %0d bursts halted in %s", halts, mode_name(tso_mode));
+  endtask
+
+  task automatic litmus_halt_burst(logic [127:0] records [$], bit tso_mode, inout int halts);
+    int halt_index;
+    int drained;
+    int taken;
+    halt_burst(records, tso_mode, halt_index);
+    if (halt_index >= 0) begin
+      check_halt(halt_index, 1, drained, taken);
+      resume_halt(taken);
+      halts++;
+    end
   endtask
 
   // ------------------------------------------------------------------
@@ -1181,6 +1433,8 @@ module marlow_mcc_tb;
     $display("FIGURE head_to_record_cycles %0d", worst);
     if (worst > 11) fail($sformatf("head to record takes up to %0d core cycles, the limit is 11", worst));
 
+    workload_halts();
+
     // Sustained mix for power
     memory.stale_percent = 2;
     memory.error_percent = 1;
@@ -1191,6 +1445,122 @@ module marlow_mcc_tb;
     $display("FIGURE workload_end_ns %0.1f", $realtime);
   endtask
 
+  // Legal traffic around one trace error
+  task automatic halt_stream(int leading, int trailing, output int halt_index);
+    logic [127:0] records [$];
+    for (int i = 0; i < leading; i++) records.push_back(memory.random_event());
+    records.push_back(marker_record(leading % CORES));
+    for (int i = 0; i < trailing; i++) records.push_back(fence_record(i % CORES));
+    halt_records(records, halt_index);
+  endtask
+
+  // Halt on the first violation. From a full FIFO, the events already in the
+  // pipeline complete and the port then stops with the FIFO full. With the
+  // source streaming, idle or done, fewer events follow the halting one.
+  task automatic workload_halts();
+    logic [127:0] records [$];
+    int positions [4];
+    int halt_index;
+    int drained;
+    int taken;
+    int fewest;
+    int most;
+    int spacing;
+    real resumed;
+
+    fewest = HALT_DRAIN + 1;
+    most = -1;
+    spacing = -1;
+
+    // Fences, then trace errors from the halting event on, so that every
+    // event after it gives a record
+    positions = '{0, 9, 57, FIFO_DEPTH - 1 - HALT_DRAIN};
+    foreach (positions[p]) begin
+      int first_seen;
+      longint halt_cycle;
+      longint last_cycle;
+      records.delete();
+      for (int i = 0; i < positions[p]; i++) records.push_back(fence_record(i % CORES));
+      while (records.size() < FIFO_DEPTH) records.push_back(marker_record(records.size() % CORES));
+      first_seen = seen.size();
+      halt_burst(records, 0, halt_index);
+      check_halt(halt_index, 1, drained, taken);
+      if (drained < fewest) fewest = drained;
+      if (drained > most) most = drained;
+      assert (halt_watch_highest == positions[p] + HALT_DRAIN)
+        else fail($sformatf("records up to sequence %0d came out while halted, expected %0d", halt_watch_highest,
+                            positions[p] + HALT_DRAIN));
+      halt_cycle = -1;
+      last_cycle = -1;
+      for (int i = first_seen; i < seen.size(); i++) begin
+        if (seen[i][47:16] == positions[p]) halt_cycle = seen_cycle[i];
+        if (seen[i][47:16] == positions[p] + HALT_DRAIN) last_cycle = seen_cycle[i];
+      end
+      if (halt_cycle >= 0 && last_cycle >= 0 && last_cycle - halt_cycle > spacing) spacing = int'(last_cycle - halt_cycle);
+      $display("halt at event %0d of a full FIFO: %0d events after it, its record and the last one %0d cycles apart",
+               positions[p], drained, last_cycle - halt_cycle);
+
+      // The FIFO fills behind the halted core, and the port takes records
+      // again once halt is off
+      fill_while_halted(taken);
+      resumed = $realtime;
+      fork
+        resume_halt(taken);
+        begin
+          while (trace_ready !== 1'b1 && $realtime - resumed < 1000.0) @(posedge clk_trace);
+          resumed = $realtime - resumed;
+        end
+      join
+      // Halt reaches the core within 200 ns, and the read pointer's crossing adds a few cycles
+      assert (trace_ready === 1'b1 && resumed <= 250.0)
+        else fail($sformatf("trace_ready took %0.1f ns to rise after halt was turned off", resumed));
+      wait_quiet();
+    end
+    $display("FIGURE halt_resume_ready_ns %0.1f", resumed);
+
+    // A random mix with old values on four cores, halted by whatever the
+    // model reports first
+    memory.stale_percent = 30;
+    memory.core_count = 4;
+    records.delete();
+    for (int i = 0; i < FIFO_DEPTH; i++) records.push_back(memory.random_event());
+    memory.stale_percent = 0;
+    memory.core_count = CORES;
+    halt_burst(records, 0, halt_index);
+    if (halt_index >= 0) begin
+      check_halt(halt_index, 1, drained, taken);
+      $display("halt at event %0d of a random burst: %0d events after it", halt_index - epoch_first[last_epoch()], drained);
+      if (drained < fewest) fewest = drained;
+      if (drained > most) most = drained;
+      resume_halt(taken);
+    end
+    wait_quiet();
+
+    // Streaming at the source's rate, with idle cycles, and with nothing after
+    // the halting event
+    arm_halt();
+    for (int trial = 0; trial < 6; trial++) begin
+      int idle [6];
+      int after [6];
+      idle = '{0, 0, 50, 80, 0, 0};
+      after = '{40, 3, 40, 40, 0, 1};
+      trace_idle_percent = idle[trial];
+      halt_stream(12 + 5 * trial, after[trial], halt_index);
+      check_halt(halt_index, 0, drained, taken);
+      $display("halt with the source idle %0d%% and %0d records sent after the halting one: %0d events after it",
+               idle[trial], after[trial], drained);
+      if (drained < fewest) fewest = drained;
+      if (drained > most) most = drained;
+      resume_halt(taken);
+      wait_quiet();
+      if (trial < 5) arm_halt();
+    end
+    trace_idle_percent = 0;
+    $display("FIGURE halt_drain_fewest %0d", fewest);
+    $display("FIGURE halt_drain_most %0d", most);
+    $display("FIGURE halt_record_spacing_cycles %0d", spacing);
+  endtask
+
   // ------------------------------------------------------------------
   // window
 
@@ -1591,6 +1961,7 @@ module marlow_mcc_tb;
       end
     end
     disable_checker(0);
+    log_full_halt();
 
     // Random backpressure with most events in violation
     memory.spread_addresses(48'h0000_0300_0000, 12, 5);
@@ -1615,6 +1986,48 @@ module marlow_mcc_tb;
     for (int i = 0; i < 600; i++) send(memory.random_event());
   endtask
 
+  // Halt on a record that the full log drops. The dropped record halts the
+  // checker all the same, and DROPPED counts it with the records behind it.
+  task automatic log_full_halt();
+    logic [127:0] records [$];
+    int halt_index;
+    int drained;
+    int taken;
+    int again;
+    logic [31:0] dropped_before;
+    logic [31:0] dropped_after;
+    logic [31:0] status;
+
+    viol_ready_low = 1;
+    enable_checker(0);
+    for (int i = 0; i < LOG_HOLDS_MAX + 8; i++) send(marker_record(i % CORES));
+    wait_sent();
+    core_cycles(64);
+    arm_halt();
+    settle_counters();
+    read_counter(REG_DROPPED, dropped_before);
+    for (int i = 0; i < 6; i++) records.push_back(fence_record(i));
+    for (int i = 0; i < 24; i++) records.push_back(marker_record(i % CORES));
+    halt_records(records, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+    read_counter(REG_DROPPED, dropped_after);
+    assert (dropped_after - dropped_before == 32'(1 + drained))
+      else fail($sformatf("DROPPED rose by %0d with the log full, but the halting record and %0d after it formed",
+                          dropped_after - dropped_before, drained));
+    $display("halt on a dropped record: %0d events after it, all %0d records dropped", drained, dropped_after - dropped_before);
+
+    // The log drains, and the core stays halted
+    viol_ready_low = 0;
+    core_cycles(LOG_HOLDS_MAX + 40);
+    read_status(status);
+    if (!status[4]) fail($sformatf("STATUS 0x%08h: the halt ended when the log drained", status));
+    read_taken(again);
+    if (again != taken) fail($sformatf("%0d events taken while halted and the log drained", again - taken));
+    resume_halt(taken);
+    wait_quiet();
+    disable_checker(0);
+  endtask
+
   // ------------------------------------------------------------------
   // trace_errors
 
@@ -1754,6 +2167,7 @@ module marlow_mcc_tb;
     logic [47:0] address;
     logic [47:0] other;
     logic [63:0] stored;
+    int halted_taken;
 
     // Answers log
     // Every answer to this node is printed, so that the register map's own check can see which registers,
@@ -1859,8 +2273,11 @@ module marlow_mcc_tb;
 
     mode_without_restart();
     reenable_sweep();
+    ring_halt_cases(halted_taken);
 
-    // STATUS and counters across a ring reset
+    // STATUS and counters across a ring reset, with the checker halted. The
+    // core keeps its halted state until the first transfer after the reset,
+    // which disables the checker and ends it, so no event is taken.
     fork
       pulse_ring_reset(RING_RESET_NS);
       begin
@@ -1874,7 +2291,11 @@ module marlow_mcc_tb;
     ring_access(FRAME_READ, REG_STATUS, 32'h0, answered, status);
     if (answered && status[0]) fail($sformatf("STATUS 0x%08h marks the shadows valid in the first ring cycle after a ring reset", status));
     if (answered && status != 32'h0) fail($sformatf("STATUS reads 0x%08h in the first ring cycle after a ring reset, not its reset value 0", status));
+    ring_read(REG_CONTROL, value);
     after_ring_reset();
+    if (epoch_taken[last_epoch()] != halted_taken)
+      fail($sformatf("%0d events taken across a ring reset while halted", epoch_taken[last_epoch()] - halted_taken));
+    wait_halted(0);
     sync_events();
     enable_checker(1);
     for (int i = 0; i < 200; i++) send(memory.random_event());
@@ -1903,6 +2324,110 @@ module marlow_mcc_tb;
     drops_allowed = 0;
   endtask
 
+  // Halt on the first violation: a resume, halt written while the transfer
+  // with a restart is on its way, and a restart, a trace reset and a core
+  // reset while halted. The checker is left halted, with records waiting in
+  // the FIFO, for the ring reset that follows.
+  task automatic ring_halt_cases(output int taken);
+    int halt_index;
+    int drained;
+    logic [31:0] value;
+    logic [31:0] status;
+    bit invalid_seen;
+    logic [127:0] records [$];
+    logic [47:0] x;
+    logic [47:0] y;
+
+    // Halt and resume, with halt the only field that changes
+    arm_halt();
+    ring_read(REG_CONTROL, value);
+    halt_stream(20, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+    resume_halt(taken);
+    ring_read(REG_CONTROL, value);
+    wait_quiet();
+
+    // Halt written 1 to 6 ring cycles after an enable. It reaches the core
+    // within 200 ns of its write, whichever transfer carries it.
+    for (int gap = 0; gap < 6; gap++) begin
+      real written;
+      disable_checker(0);
+      checker_on = 1;
+      open_epoch(next_unprocessed, tso);
+      mark_halt(next_unprocessed, 1);
+      ring_queue.push_back(ring_frame(FRAME_WRITE, NODE_ID, 8'(REG_CONTROL), {29'd0, 1'b0, tso, 1'b1}));
+      ring_queue_tag.push_back(0);
+      send_foreign_frames(gap);
+      ring_queue.push_back(ring_frame(FRAME_WRITE, NODE_ID, 8'(REG_CONTROL), {29'd0, 1'b1, tso, 1'b1}));
+      ring_queue_tag.push_back(0);
+      wait_ring_idle();
+      written = $realtime;
+      halt_on = 1;
+      wait_config(1, tso);
+      if ($realtime - written < 200.0) #(200.0 - ($realtime - written));
+      halt_stream(4 + gap, 20, halt_index);
+      check_halt(halt_index, 0, drained, taken);
+      resume_halt(taken);
+      wait_quiet();
+    end
+
+    // Restart while halted. Enable 0 keeps the halted state, enable 1
+    // restarts the checker in SC and ends it, and halt stays set.
+    arm_halt();
+    halt_stream(10, 40, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+    ring_write(REG_CONTROL, control_word(0, tso));
+    wait_config(0, tso);
+    read_status(status);
+    if (!status[4]) fail($sformatf("STATUS 0x%08h: disabling the checker ended the halt", status));
+    close_epoch(1);
+    if (epoch_taken[last_epoch()] != taken)
+      fail($sformatf("%0d events taken while halted and disabled", epoch_taken[last_epoch()] - taken));
+    enable_checker(0);
+    wait_halted(0);
+    wait_quiet();
+    halt_stream(8, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+
+    // A trace reset while halted restarts the checker, and halt stays set
+    pulse_trace_reset(TRACE_RESET_NS);
+    epoch_taken[last_epoch() - 1] = taken;
+    wait_halted(0);
+    halt_stream(6, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+
+    // A core reset while halted. STATUS.core_halted reads 0 while the shadows
+    // are invalid, and the first transfer after the reset brings halt back.
+    epoch_taken[last_epoch()] = taken;
+    invalid_seen = 0;
+    fork
+      pulse_core_reset(CORE_RESET_NS);
+      begin
+        for (int attempt = 0; attempt < 40; attempt++) begin
+          read_status(status);
+          if (!status[0]) invalid_seen = 1;
+          if (invalid_seen && status[0]) break;
+        end
+      end
+    join
+    if (!invalid_seen) fail("no STATUS read found the shadows invalid during a core reset");
+    wait_config(1, tso);
+    wait_halted(0);
+
+    // Store buffering closes a cycle, which halts the checker and counts in
+    // CLASS1 again after the reset
+    x = fresh_address();
+    y = fresh_address();
+    records.push_back(store_record(0, x, memory.next_value(0)));
+    records.push_back(store_record(1, y, memory.next_value(1)));
+    records.push_back(load_record(0, y, 64'd0));
+    records.push_back(load_record(1, x, 64'd0));
+    for (int i = 0; i < 40; i++) records.push_back(fence_record(i % CORES));
+    halt_records(records, halt_index);
+    expect_event(halt_index, CLASS_CYCLE, 0, 0);
+    check_halt(halt_index, 0, drained, taken);
+  endtask
+
   // A mode written while the checker runs, with enable left at 1, waits for
   // the next enable. Four round trips of STATUS reads span well over the
   // 200 ns in which any write reaches the core.
diff --git a/tb/ref_model.sv b/tb/ref_model.sv
index 6726a5d..5cde887 100644
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -7,6 +7,10 @@ package ref_model;
   localparam int MAX_WINDOW = 128;
   localparam longint unsigned STORE_REACH = 128;
 
+  // Events that the core still takes after the record that halts it: those
+  // already between F0 and G when that record forms in V
+  localparam int HALT_DRAIN = 7;
+
   localparam int KIND_LOAD = 0;
   localparam int KIND_STORE = 1;
   localparam int KIND_FENCE = 2;
@@ -118,6 +122,12 @@ package ref_model;
     // Sequence number of the next event since the last restart
     longint seq;
 
+    // Halt on the first violation, as the core side applies it
+    bit halt;
+    bit halted;
+    longint halt_seq;
+    int drained;
+
     // Window slots
     bit slot_used [MAX_WINDOW];
     longint slot_seq [MAX_WINDOW];
@@ -157,6 +167,7 @@ package ref_model;
     endfunction
 
     function void core_reset(bit tso_mode);
+      halt = 0;
       events = 0;
       violations = 0;
       unchecked = 0;
@@ -167,6 +178,7 @@ package ref_model;
     function void restart(bit tso_mode);
       tso = tso_mode;
       seq = 0;
+      halted = 0;
       for (int s = 0; s < MAX_WINDOW; s++) begin
         slot_used[s] = 0;
         reach[s] = '0;
@@ -185,6 +197,17 @@ package ref_model;
       end
     endfunction
 
+    // Turning halt off resumes intake, and a restart does not change it
+    function void set_halt(bit on);
+      halt = on;
+      if (!on) halted = 0;
+    endfunction
+
+    // Once halted, only the events already in the pipeline may follow
+    function bit may_take();
+      return !halted || drained < HALT_DRAIN;
+    endfunction
+
     // An older event is still in the window when its slot has not been
     // reused, counting the slot that the new event is about to take.
     function bit in_window(longint event_seq);
@@ -228,6 +251,11 @@ package ref_model;
       logic [15:0] field;
       field = (kind == KIND_FENCE) ? 16'h0000 : address[18:3];
       records.push_back(violation_record(class_code, core, kind, detail, seq, field));
+      if (halt && !halted) begin
+        halted = 1;
+        halt_seq = seq;
+        drained = 0;
+      end
       violations++;
       class_count[class_code]++;
       last_class = class_code;
@@ -294,6 +322,7 @@ package ref_model;
       last_class = CLASS_NONE;
       last_unchecked = 0;
       events++;
+      if (halted) drained++;
 
       // Format errors
       detail = '0;
