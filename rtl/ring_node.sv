// Register ring node. Every frame leaves one ring cycle after it arrives, and a
// request addressed to this node leaves as its own response, so the node never
// holds a frame. The ring side keeps CONTROL and SCRATCH, sends the checker's
// configuration (enable, mode, halt and the restart and resume flags) to the
// core side and reads counters and status from shadows that the core side
// refreshes continuously. The forwarding register has no reset, so a node
// in reset still passes every frame on and answers none.
module ring_node #(
  parameter int WINDOW = 73
) (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [5:0]  node_id,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_clear,
  input  logic        scan_en,
  output logic        cfg_enable,
  output logic        core_halted,
  output logic        cfg_tso,
  output logic        cfg_restart,
  input  logic        ev_valid,
  input  logic        ev_unchecked,
  input  logic [3:0]  ev_class,
  input  logic        drop
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ACKNOWLEDGE = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;
  localparam logic [7:0] REG_FIRST_COUNTER = 8'h10;
  localparam int COUNTERS = 9;

  localparam logic [3:0] REVISION = 4'd5;

  logic [3:0]          revision;

  logic [1:0]          frame_kind;
  logic [5:0]          frame_node;
  logic [7:0]          frame_register;
  logic [31:0]         frame_data;
  logic                request_here;
  logic                write_here;
  logic [31:0]         read_value;
  logic [31:0]         written_value;
  logic [31:0]         answer_data;

  logic                control_enable;
  logic                control_mode;
  logic                control_halt;
  logic                control_write;
  logic                enable_rising;
  logic [31:0]         scratch;
  logic                scratch_write;
  logic                scratch_clock;
  logic                restart_waiting;
  logic                restart_sending;
  logic                halt_falling;
  logic                resume_waiting;

  logic                cfg_request;
  logic [4:0]          cfg_word;
  logic                cfg_acknowledge;
  logic                cfg_acknowledge_seen;
  logic                cfg_launch;

  logic                snapshot_request;
  logic [290:0]        snapshot_word;
  logic                snapshot_request_seen;
  logic                snapshot_acknowledge;
  logic                snapshot_take;
  logic [290:0]        shadow;
  logic                shadow_clock;
  logic                shadows_valid;

  logic                core_running;
  logic                running_seen;
  logic                running_echo;

  logic [31:0]         status;

  // Frame fields
  assign frame_kind = ring_in_data[47:46];
  assign frame_node = ring_in_data[45:40];
  assign frame_register = ring_in_data[39:32];
  assign frame_data = ring_in_data[31:0];

  assign request_here = ring_in_valid && !ring_reset && (frame_kind == KIND_READ || frame_kind == KIND_WRITE) && frame_node == node_id;
  assign write_here = request_here && frame_kind == KIND_WRITE;
  assign control_write = write_here && frame_register == REG_CONTROL;
  assign scratch_write = write_here && frame_register == REG_SCRATCH;
  assign enable_rising = control_write && frame_data[0] && !control_enable;
  assign halt_falling = control_write && !frame_data[2] && control_halt;

  // Register read
  revision_tie #(
    .WIDTH (4),
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign status = {27'd0, shadow[290] && shadows_valid, shadow[289] && shadows_valid, shadow[288] && shadows_valid, restart_waiting || restart_sending, shadows_valid};

  always_comb begin
    read_value = 32'd0;
    if (frame_register == REG_ID) begin
      read_value = {16'h4D43, 4'd0, revision, 8'(WINDOW)};
    end else if (frame_register == REG_CONTROL) begin
      read_value = {29'd0, control_halt, control_mode, control_enable};
    end else if (frame_register == REG_STATUS) begin
      read_value = status;
    end else if (frame_register == REG_SCRATCH) begin
      read_value = scratch;
    end else if (shadows_valid) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (frame_register == REG_FIRST_COUNTER + 8'(index)) begin
          read_value = shadow[index * 32 +: 32];
        end
      end
    end
  end

  always_comb begin
    if (control_write) begin
      written_value = {29'd0, frame_data[2:0]};
    end else if (scratch_write) begin
      written_value = frame_data;
    end else begin
      written_value = read_value;
    end
  end

  assign answer_data = write_here ? written_value : read_value;

  // Forwarding register
  always_ff @(posedge clk_ring) begin
    ring_out_valid <= ring_in_valid;
    if (request_here) begin
      ring_out_data <= {write_here ? KIND_ACKNOWLEDGE : KIND_RESPONSE, frame_node, frame_register, answer_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // CONTROL and restart flag
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      control_enable <= 1'b0;
      control_mode <= 1'b0;
      control_halt <= 1'b0;
    end else if (control_write) begin
      control_enable <= frame_data[0];
      control_mode <= frame_data[1];
      control_halt <= frame_data[2];
    end
  end

  // A restart set while a transfer is under way waits for the next one, so the
  // acknowledge of the current transfer can never clear it.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      restart_waiting <= 1'b0;
      restart_sending <= 1'b0;
    end else if (cfg_launch) begin
      restart_waiting <= enable_rising;
      restart_sending <= restart_waiting;
    end else begin
      restart_waiting <= restart_waiting || enable_rising;
    end
  end

  // Resume flag
  // Every write that takes halt from 1 to 0 sends one resume, even when halt is
  // written back to 1 before a transfer carries the 0. Like the restart flag, it
  // waits for the next transfer when it is set during one.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      resume_waiting <= 1'b0;
    end else if (cfg_launch) begin
      resume_waiting <= halt_falling;
    end else begin
      resume_waiting <= resume_waiting || halt_falling;
    end
  end

  // SCRATCH
  clock_gate u_scratch_gate (
    .clk         (clk_ring),
    .enable      (scratch_write || ring_reset),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (ring_reset) begin
      scratch <= '0;
    end else begin
      scratch <= frame_data;
    end
  end

  // Configuration transfer
  sync_cell u_cfg_acknowledge_sync (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (cfg_acknowledge),
    .q     (cfg_acknowledge_seen)
  );

  assign cfg_launch = !ring_reset && cfg_acknowledge_seen == cfg_request;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      cfg_request <= 1'b0;
      cfg_word <= '0;
    end else if (cfg_launch) begin
      cfg_request <= !cfg_request;
      cfg_word <= {resume_waiting, control_halt, restart_waiting, control_mode, control_enable};
    end
  end

  // Counter shadows
  sync_cell u_snapshot_request_sync (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  assign snapshot_take = snapshot_request_seen != snapshot_acknowledge;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_seen;
    end
  end

  // The shadows have no reset. Reads return zero until STATUS bit 0 is set.
  clock_gate u_shadow_gate (
    .clk         (clk_ring),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow <= snapshot_word;
  end

  sync_cell u_running_sync (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (core_running),
    .q     (running_seen)
  );

  always_ff @(posedge clk_ring) begin
    running_echo <= ring_reset || !running_seen;
    shadows_valid <= !ring_reset && running_seen && (shadows_valid || snapshot_take);
  end

  // Core side
  ring_core_side u_core_side (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .core_clear           (core_clear),
    .scan_en              (scan_en),
    .ring_reset           (ring_reset),
    .cfg_request          (cfg_request),
    .cfg_word             (cfg_word),
    .cfg_acknowledge      (cfg_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_word        (snapshot_word),
    .snapshot_acknowledge (snapshot_acknowledge),
    .core_running         (core_running),
    .running_echo         (running_echo),
    .cfg_enable           (cfg_enable),
    .core_halted          (core_halted),
    .cfg_tso              (cfg_tso),
    .cfg_restart          (cfg_restart),
    .ev_valid             (ev_valid),
    .ev_unchecked         (ev_unchecked),
    .ev_class             (ev_class),
    .drop                 (drop)
  );

endmodule
