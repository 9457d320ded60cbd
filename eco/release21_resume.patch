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
@@ -541,10 +541,12 @@
   int quiet_accepted;
   bit drops_allowed;
 
-  // Where the halt setting that the core applies changed, by accepted
-  // index, and the sequence numbers that records may carry while halted
+  // Where the halt setting that the core applies changed or a resume let
+  // the checker go on, by accepted index, and the sequence numbers that
+  // records may carry while halted
+  localparam int RESUME_MARK = 2;
   int halt_mark_index [$];
-  bit halt_mark_value [$];
+  int halt_mark_value [$];
   bit halt_watch;
   longint halt_watch_limit;
   longint halt_watch_highest;
@@ -745,6 +747,12 @@
     halt_mark_value.push_back(value);
   endfunction
 
+  // Event `index` is the first that the core takes after a resume
+  function automatic void mark_resume(int index);
+    halt_mark_index.push_back(index);
+    halt_mark_value.push_back(RESUME_MARK);
+  endfunction
+
   // Records of the current epoch, accepted or still waiting at the source
   function automatic void epoch_sent(ref logic [127:0] records [$]);
     records.delete();
@@ -1083,7 +1091,8 @@
       for (int i = epoch_first[e]; i < epoch_first[e] + count; i++) begin
         int prior;
         while (mark < halt_mark_index.size() && halt_mark_index[mark] <= i) begin
-          model.set_halt(halt_mark_value[mark]);
+          if (halt_mark_value[mark] == RESUME_MARK) model.resume();
+          else model.set_halt(halt_mark_value[mark] != 0);
           mark++;
         end
         // A flushed epoch is replayed in full, although the core stopped early
@@ -2289,6 +2298,7 @@
     mode_without_restart();
     reenable_sweep();
     restart_around_halt();
+    resume_cases();
     ring_halt_cases(halted_taken);
 
     // STATUS and counters across a ring reset, with the checker halted. The
@@ -2644,12 +2654,18 @@
   // errors at `violations` positions from `first_violation` on. Returns the
   // accepted index of position 0 and the count of records seen so far.
   task automatic halted_stream(int first_violation, int violations, int base, output int start, output int mark);
+    bit error [$];
+    for (int k = 0; k < FIFO_DEPTH; k++) error.push_back(k >= first_violation && k < first_violation + violations);
+    halted_pattern(error, base, start, mark);
+  endtask
+
+  task automatic halted_pattern(bit error [$], int base, output int start, output int mark);
     send(tagged_error(16'hF000 + base / FIFO_DEPTH));
     wait_sent();
     wait_halted(1);
     start = sent_index();
     for (int k = 0; k < FIFO_DEPTH; k++) begin
-      if (k >= first_violation && k < first_violation + violations) send(tagged_error(base + k));
+      if (error[k]) send(tagged_error(base + k));
       else send(fence_record(k % CORES));
     end
     wait_sent();
@@ -2758,11 +2774,13 @@
   // Snapshots launch in a transfer's request cycle A - 1 or 7 or more cycles
   // after A, so after the release bit 4 may read 1 again only for a state that
   // covered A - 1. Returns the landing and the cycle A + 1 counted from the
-  // release's first record taken.
+  // release's first record taken. With with_resume the restart's disable also
+  // writes halt 0, so the transfer carries the resume as well, and the restart
+  // must win.
   localparam int TRIAL_LAUNCHES = 3;
 
   task automatic one_cycle_trial(bit halt_off, int first_violation, int trial, output int landing,
-                                 output int transfer_cycle);
+                                 output int transfer_cycle, input bit with_resume = 0);
     logic [47:0] frames [$];
     int tags [$];
     bit answered [$];
@@ -2787,7 +2805,8 @@
     restart_timeline restart_line;
     halt_off_timeline halt_line;
 
-    kind = halt_off ? "one-cycle trial, halt 0" : "one-cycle trial, restart";
+    kind = halt_off ? "one-cycle trial, halt 0" : with_resume ? "one-cycle trial, restart and resume" :
+           "one-cycle trial, restart";
     violations = halt_off ? 32 : 7;
     horizon = first_violation + violations + 60;
     base = trial * FIFO_DEPTH;
@@ -2796,7 +2815,8 @@
     frames.push_back(control_frame(control_word(0, tso)));
     frames.push_back(control_frame(control_word(1, tso)));
     for (int step = 0; step < 3 * TRIAL_LAUNCHES + 12; step++) begin
-      if (step == 3 * TRIAL_LAUNCHES - 2 && !halt_off) frames.push_back(control_frame(control_word(0, tso)));
+      if (step == 3 * TRIAL_LAUNCHES - 2 && with_resume) frames.push_back(control_frame({29'd0, 1'b0, tso, 1'b0}));
+      else if (step == 3 * TRIAL_LAUNCHES - 2 && !halt_off) frames.push_back(control_frame(control_word(0, tso)));
       else if (step == 3 * TRIAL_LAUNCHES - 1 && !halt_off) frames.push_back(control_frame(control_word(1, tso)));
       else if (step == 3 * TRIAL_LAUNCHES - 1) frames.push_back(control_frame({29'd0, 1'b0, tso, 1'b1}));
       else frames.push_back(ring_frame(FRAME_READ, NODE_ID, REG_STATUS, 32'h0));
@@ -3091,6 +3111,373 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Resume: halt written 0 and back to 1 while halted
+
+  function automatic logic [31:0] halt_zero_word();
+    return {29'd0, 1'b0, tso, 1'b1};
+  endfunction
+
+  // The checker is halted by the first of a series of trace errors
+  // RESUME_SPACING positions apart. Halt 0 is written `phase` ring edges
+  // after a launch L and halt 1 `gap` edges later. When no launch comes
+  // between the two writes, one transfer carries halt 1 and the resume, and
+  // the next error halts the checker again. Otherwise a transfer carries
+  // halt 0, the checker runs until halt 1 arrives, and a later error halts
+  // it. Either way it must go on, and stop again with exactly the drain.
+  localparam int RESUME_SPACING = 20;
+
+  task automatic resume_directed(int phase, int gap, int trial);
+    logic [127:0] records [$];
+    logic [47:0] frames [$];
+    int tags [$];
+    bit answered [$];
+    logic [31:0] answers [$];
+    int halt_index;
+    int drained;
+    int taken;
+    int resumed;
+    int position;
+    longint launch;
+    bit halt_zero_sent;
+    string what;
+
+    what = $sformatf("halt written 0 at L+%0d and back to 1 %0d ring cycle%s later", phase, gap, (gap == 1) ? "" : "s");
+    for (int i = 0; i < 6 * RESUME_SPACING; i++)
+      records.push_back((i % RESUME_SPACING == 0) ? tagged_error(trial * 256 + i) : fence_record(i % CORES));
+    halt_records(records, halt_index);
+    wait_sent();
+    check_halt(halt_index, 0, drained, taken);
+    halt_watch = 0;
+
+    launch = next_launch(ring_edge + 8);
+    frames.push_back(control_frame(halt_zero_word()));
+    for (int i = 1; i < gap; i++) frames.push_back(ring_frame(FRAME_READ, NODE_ID + 6'd1, REG_STATUS, 32'h0));
+    frames.push_back(control_frame(control_word(1, tso)));
+    frames_at(launch + phase, frames, tags);
+    frame_results(tags, answered, answers);
+    halt_zero_sent = (phase + gap >= 3);
+
+    ring_cycles(20);
+    read_taken(resumed);
+    if (resumed == taken) begin
+      fail($sformatf("%s: the checker stays halted, with %0d events of the epoch taken", what, taken));
+      count_landing($sformatf("directed resume, %s: stays halted", halt_zero_sent ? "halt 0 sent" : "halt 1 sent"));
+      resume_halt(taken);
+      wait_quiet();
+      arm_halt();
+      return;
+    end
+
+    // The halting event is the last one taken but the drain
+    position = epoch_first[last_epoch()] + resumed - 1 - HALT_DRAIN - halt_index;
+    if (halt_zero_sent ? (position < RESUME_SPACING || position % RESUME_SPACING != 0) : position != RESUME_SPACING)
+      fail($sformatf("%s: the checker went on and stopped %0d events after the halting error, %s", what,
+                     position + HALT_DRAIN, halt_zero_sent ? "not at the drain of a later error" :
+                     $sformatf("expected %0d, the drain of the next error", RESUME_SPACING + HALT_DRAIN)));
+    if (halt_zero_sent) begin
+      mark_halt(halt_index + HALT_DRAIN + 1, 0);
+      mark_halt(halt_index + position, 1);
+    end else begin
+      mark_resume(halt_index + HALT_DRAIN + 1);
+    end
+    count_landing($sformatf("directed resume, %s: went on, halted again by error %0d after the halting one",
+                            halt_zero_sent ? "halt 0 sent" : "halt 1 sent", position / RESUME_SPACING));
+    check_halt(halt_index + position, 1, drained, taken);
+    resume_halt(taken);
+    wait_quiet();
+    arm_halt();
+  endtask
+
+  // Halt written 0 and back to 1 on consecutive ring cycles while the checker
+  // runs with halt on and is not halted: nothing changes, and the next
+  // violation halts it as usual
+  task automatic resume_while_running(int phase);
+    logic [47:0] frames [$];
+    int tags [$];
+    bit answered [$];
+    logic [31:0] answers [$];
+    logic [31:0] status;
+    int halt_index;
+    int drained;
+    int taken;
+    longint launch;
+
+    for (int i = 0; i < 40; i++) send(fence_record(i % CORES));
+    launch = next_launch(ring_edge + 8);
+    frames.push_back(control_frame(halt_zero_word()));
+    frames.push_back(control_frame(control_word(1, tso)));
+    frames_at(launch + phase, frames, tags);
+    frame_results(tags, answered, answers);
+    ring_cycles(20);
+    read_status(status);
+    if (status[4]) fail($sformatf("STATUS 0x%08h: halted without a violation after a resume", status));
+    halt_stream(10, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+    resume_halt(taken);
+    wait_quiet();
+    arm_halt();
+  endtask
+
+  // From a full FIFO, a restart releases the halted checker, and a transfer
+  // three launches later carries halt 1 and the resume, from halt written 0
+  // and back to 1 on the two ring edges before its launch. Trace errors stand
+  // at position p and from p + 8 on (single), or from p on (continuous). The
+  // records must follow the timeline of the resume in cycle A + 1 for that
+  // transfer's apply cycle A: a record in A + 1 halts the checker again, and a
+  // record in A while not halted pauses intake for A + 1 alone. Every trial
+  // ends with the checker halted.
+  task automatic resume_trial(bit continuous, int first_violation, int trial, output int landing,
+                              output int transfer_cycle);
+    logic [47:0] frames [$];
+    int tags [$];
+    bit answered [$];
+    logic [31:0] answers [$];
+    int positions [$];
+    longint sequences [$];
+    longint cycles [$];
+    bit error [$];
+    int base;
+    int start;
+    int mark;
+    int horizon;
+    longint release_edge;
+    longint release_cycle;
+    string kind;
+    string where;
+    string fits;
+    resume_timeline line;
+
+    kind = continuous ? "resume trial, continuous errors" : "resume trial, single error";
+    for (int k = 0; k < FIFO_DEPTH; k++)
+      error.push_back(k == first_violation || k >= first_violation + (continuous ? 1 : HALT_DRAIN + 1));
+    base = trial * FIFO_DEPTH;
+    halted_pattern(error, base, start, mark);
+    release_edge = next_launch(ring_edge + 8);
+    frames.push_back(control_frame(control_word(0, tso)));
+    frames.push_back(control_frame(control_word(1, tso)));
+    for (int step = 0; step < 3 * TRIAL_LAUNCHES + 12; step++) begin
+      if (step == 3 * TRIAL_LAUNCHES - 2) frames.push_back(control_frame(halt_zero_word()));
+      else if (step == 3 * TRIAL_LAUNCHES - 1) frames.push_back(control_frame(control_word(1, tso)));
+      else frames.push_back(ring_frame(FRAME_READ, NODE_ID, REG_STATUS, 32'h0));
+    end
+    frames_at(release_edge - 2, frames, tags);
+    wait_ring_edge(release_edge);
+    release_cycle = ring_edge_cycle;
+    wait_ring_edge(release_edge + 3 * TRIAL_LAUNCHES);
+
+    // Position 0 is taken two cycles after the release's apply cycle, so
+    // counted from there the resume's A + 1 is this cycle
+    transfer_cycle = int'(ring_edge_cycle - release_cycle) - 1;
+    landing = first_violation + 7 - (transfer_cycle - 1);
+    frame_results(tags, answered, answers);
+    core_cycles(120);
+    tagged_since(mark, base, positions, sequences, cycles);
+
+    horizon = ((transfer_cycle > first_violation) ? transfer_cycle : first_violation) + 60;
+    line = new(error, transfer_cycle, horizon);
+    where = $sformatf("A%s%0d", (landing < 0) ? "-" : "+", (landing < 0) ? -landing : landing);
+    if (!timeline_fits(line.position, line.sequence_number, line.cycle, positions, sequences, cycles)) begin
+      fits = "";
+      for (int cycle = first_violation - 6; cycle <= first_violation + 22; cycle++) begin
+        resume_timeline other;
+        other = new(error, cycle, horizon);
+        if (timeline_fits(other.position, other.sequence_number, other.cycle, positions, sequences, cycles))
+          fits = {fits, $sformatf(" A%s%0d", (cycle > first_violation + 8) ? "-" : "+",
+                                  (cycle > first_violation + 8) ? cycle - first_violation - 8 : first_violation + 8 - cycle)};
+      end
+      fail($sformatf("%s with the halting record at %s: the records%s fit a halting record at%s", kind, where,
+                     positions_text(positions, sequences, cycles), (fits == "") ? " no cycle" : fits));
+      count_landing($sformatf("%s, halting record at %s, no fit", kind, where));
+      flush_trial();
+      return;
+    end
+    count_landing($sformatf("%s, halting record at %s, %s", kind, where,
+                            (line.resumed_from >= 0) ? "went on and halted again" : "stayed halted"));
+
+    // Events of the epoch, and the checker halted again
+    if (line.resumed_from >= 0) mark_resume(start + line.resumed_from);
+    epoch_taken[last_epoch()] = line.taken;
+    sync_events();
+    wait_halted(1);
+    flush_trial();
+  endtask
+
+  // A halted checker, with halt written 0 and back to 1 on the two ring
+  // edges before launch L, and the ring's synchronized reset rising at L + k.
+  // Launched before the reset (k > 0), the resume lets the checker run on
+  // fences until the defaults arrive. Not launched (k < 0), the checker stays
+  // halted until the defaults. The defaults carry halt 0, so the halted
+  // state clears either way.
+  task automatic in_flight_resume(int k, int trial);
+    logic [47:0] frames [$];
+    int tags [$];
+    bit answered [$];
+    logic [31:0] statuses [$];
+    logic [31:0] first_valid;
+    logic [127:0] records [$];
+    int halt_index;
+    int drained;
+    int taken;
+    longint launch;
+    bit applied;
+    string where;
+
+    where = $sformatf("L%s%0d", (k < 0) ? "-" : "+", (k < 0) ? -k : k);
+    arm_halt();
+    records.push_back(tagged_error(trial * 256));
+    for (int i = 1; i < 60; i++) records.push_back(fence_record(i % CORES));
+    halt_records(records, halt_index);
+    wait_sent();
+    check_halt(halt_index, 0, drained, taken);
+    halt_watch = 0;
+    launch = next_launch(ring_edge + 8);
+    frames.push_back(control_frame(halt_zero_word()));
+    frames.push_back(control_frame(control_word(1, tso)));
+    frames_at(launch - 2, frames, tags);
+    timed_ring_reset(launch + k - 2, 14, statuses, answered);
+    status_after_ring_reset(statuses, answered, $sformatf("resume in flight, reset at %s", where), first_valid);
+    frame_results(tags, answered, statuses);
+
+    applied = !first_valid[4];
+    if (first_valid[2] != 1'b1 || (k > 0 && !applied) || (k < 0 && applied))
+      fail($sformatf("resume in flight with the ring reset at %s: STATUS first reads 0x%08h", where, first_valid));
+    if (applied) mark_resume(epoch_first[last_epoch()] + taken);
+    after_ring_reset();
+    if (applied && epoch_taken[last_epoch()] == taken)
+      fail("resume applied before a ring reset, but the checker took nothing more");
+    if (!applied && epoch_taken[last_epoch()] != taken)
+      fail($sformatf("resume not applied before a ring reset, but the halted checker took %0d more events",
+                     epoch_taken[last_epoch()] - taken));
+    count_landing($sformatf("resume in flight, reset at %s, %s", where, applied ? "applied" : "not applied"));
+    enable_checker(tso);
+    wait_quiet();
+    sync_events();
+  endtask
+
+  // A halted checker, halt written 0 and back to 1 before launch L, and a
+  // core reset starting `offset` ns after L. The first transfer after the
+  // reset restarts the checker with halt on, so the next violation halts it.
+  // Offsets cover a launch period, whatever the launch phase after the
+  // previous reset.
+  task automatic core_reset_in_resume(real offset, output int taken);
+    logic [47:0] frames [$];
+    int tags [$];
+    bit answered [$];
+    logic [31:0] answers [$];
+    int halt_index;
+    int drained;
+    longint launch;
+
+    launch = next_launch(ring_edge + 8);
+    frames.push_back(control_frame(halt_zero_word()));
+    frames.push_back(control_frame(control_word(1, tso)));
+    frames_at(launch - 2, frames, tags);
+    wait_ring_edge(launch);
+    if (ring_edge_time + offset > $realtime) #(ring_edge_time + offset - $realtime);
+    pulse_core_reset(CORE_RESET_NS);
+    frame_results(tags, answered, answers);
+    wait_config(1, tso);
+    wait_halted(0);
+    halt_stream(6, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+  endtask
+
+  task automatic resume_cases();
+    bit hit [int];
+    int stale_percent;
+    int error_percent;
+    int trial;
+    int landing;
+    int transfer_cycle;
+    int estimate;
+    int halt_index;
+    int drained;
+    int taken;
+    int aims [$];
+    int gaps [4];
+
+    stale_percent = memory.stale_percent;
+    error_percent = memory.error_percent;
+    memory.stale_percent = 0;
+    memory.error_percent = 0;
+    wait_quiet();
+    halt_on = 0;
+    find_launch_edge();
+    wait_quiet();
+    arm_halt();
+    trial = 200;
+
+    // Halt 1 to 0 to 1 within one and two round trips, at each launch phase
+    gaps = '{1, 2, 4, 8};
+    for (int phase = 0; phase < 3; phase++) begin
+      foreach (gaps[g]) resume_directed(phase, gaps[g], trial++);
+    end
+    for (int phase = 0; phase < 2; phase++) resume_while_running(phase);
+
+    // Resume and restart around the halting record, cycle by cycle
+    resume_trial(0, 72, trial++, landing, estimate);
+    aims = '{-2, -1, 0, 1, 2};
+    foreach (aims[a]) begin
+      for (int attempt = 0; attempt < 3 && !hit.exists(aims[a]); attempt++) begin
+        resume_trial(0, aims[a] + estimate - 8, trial++, landing, transfer_cycle);
+        hit[landing] = 1;
+        estimate = transfer_cycle;
+      end
+      if (!hit.exists(aims[a])) fail($sformatf("no resume trial landed with the halting record at A%0d", aims[a]));
+    end
+    hit.delete();
+    aims = '{-7, -3};
+    foreach (aims[a]) begin
+      for (int attempt = 0; attempt < 3 && !hit.exists(aims[a]); attempt++) begin
+        resume_trial(1, aims[a] + estimate - 8, trial++, landing, transfer_cycle);
+        hit[landing] = 1;
+        estimate = transfer_cycle;
+      end
+      if (!hit.exists(aims[a]))
+        fail($sformatf("no resume trial with continuous errors landed with the halting record at A%0d", aims[a]));
+    end
+    hit.delete();
+    aims = '{-1, 0};
+    foreach (aims[a]) begin
+      for (int attempt = 0; attempt < 3 && !hit.exists(aims[a]); attempt++) begin
+        one_cycle_trial(0, aims[a] + estimate - 8, trial++, landing, transfer_cycle, 1);
+        hit[landing] = 1;
+        estimate = transfer_cycle;
+      end
+      if (!hit.exists(aims[a]))
+        fail($sformatf("no restart with a resume landed with the halting record at A%0d", aims[a]));
+    end
+
+    // Ring reset with the resume in flight
+    wait_quiet();
+    for (int k = -1; k <= 2; k++) in_flight_resume(k, trial++);
+
+    // Core reset with the resume in flight
+    arm_halt();
+    halt_stream(6, 30, halt_index);
+    check_halt(halt_index, 0, drained, taken);
+    for (int step = 0; step < 8; step++) core_reset_in_resume(1.2 + 3.77 * step, taken);
+    resume_halt(taken);
+
+    foreach (landed[name]) $display("LANDED %s: %0d", name, landed[name]);
+    landed.delete();
+    halt_on = 0;
+    mark_halt(sent_index(), 0);
+    ring_write(REG_CONTROL, control_word(1, tso));
+    wait_halted(0);
+    wait_quiet();
+    sync_events();
+    memory.stale_percent = stale_percent;
+    memory.error_percent = error_percent;
+  endtask
+
+  task automatic test_halt_resume();
+    memory.spread_addresses(48'h0000_0900_0000, 16, 9);
+    enable_checker(0);
+    resume_cases();
+  endtask
+
+  // ------------------------------------------------------------------
   // resets_alone
 
   task automatic background_traffic(int count);
@@ -3940,6 +4327,7 @@
       "log": test_log();
       "trace_errors": test_trace_errors();
       "ring": test_ring();
+      "halt_resume": test_halt_resume();
       "resets_alone": test_resets_alone();
       "resets_together": test_resets_together();
       "power_orders": test_power_orders();
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -203,6 +203,12 @@
       if (!on) halted = 0;
     endfunction
 
+    // A resume clears the halted state and leaves halt on, so the next
+    // violation halts the checker again
+    function void resume();
+      halted = 0;
+    endfunction
+
     // Once halted, only the events already in the pipeline may follow
     function bit may_take();
       return !halted || drained < HALT_DRAIN;
@@ -587,5 +593,56 @@
     endfunction
 
   endclass
+
+  // Intake around a transfer that carries the resume flag with halt kept at 1, in the same terms. error[k]
+  // says whether position k gives a record, and resume is the cycle with cfg_resume high, the one after the
+  // transfer's apply cycle. A record in that cycle halts the checker again. Nothing restarts, so sequence
+  // numbers follow positions. resumed_from is the position taken first after the resume let the checker go
+  // on, or -1.
+  class resume_timeline;
+
+    int position [$];
+    longint sequence_number [$];
+    int cycle [$];
+    int taken;
+    int resumed_from;
+    bit halted_at_end;
+
+    function new(bit error [$], int resume, int horizon);
+      int take [$];
+      bit halted;
+      bit held;
+      bit record;
+
+      resumed_from = -1;
+      halted = 0;
+      held = 0;
+      for (int t = 0; t <= horizon; t++) begin
+
+        // Stage V holds the event taken seven cycles ago
+        record = 0;
+        foreach (take[k]) begin
+          if (take[k] == t - 7 && error[k]) begin
+            record = 1;
+            position.push_back(k);
+            sequence_number.push_back(k);
+            cycle.push_back(t);
+          end
+        end
+
+        // Pop
+        if (!halted && take.size() < error.size()) begin
+          if (held && resumed_from < 0) resumed_from = take.size();
+          take.push_back(t);
+        end
+
+        if (t == resume) held = halted;
+        halted = (halted && t != resume) || record;
+      end
+      taken = take.size();
+      halted_at_end = halted;
+    endfunction
+
+  endclass
 
 endpackage
