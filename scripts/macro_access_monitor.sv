// Access counts of one SRAM macro clock pin, bound into the SRAM wrappers of releases 4.0 and 5.0
module macro_access_monitor #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic enable,
  input logic macro_clock,
  input logic scan_enable
);

  real window_start = 0.0;
  real window_end = -1.0;
  string name;

  // Counts in the window
  longint window_edges = 0;
  longint window_enabled = 0;
  longint window_macro_edges = 0;
  longint window_enable_toggles = 0;

  // Counts over the whole run
  longint edges = 0;
  longint enabled_edges = 0;
  longint macro_edges = 0;
  longint added = 0;
  longint lost = 0;

  real clock_rise = -1.0;
  real macro_rise = -2.0;
  logic clock_enabled;
  logic clock_functional;
  logic macro_functional;
  logic last_enable;
  bit pending = 1'b0;

  // The window is open at its start and closed at its end, as the power analysis counts transitions
  function automatic bit in_window(real time_ns);
    return window_end >= 0.0 && time_ns > window_start && time_ns <= window_end;
  endfunction

  // Our own instance name is the last part of %m, and the macro sits beside it as u_macro. The locals stay
  // outside the initial block, which would otherwise be a scope of its own in %m.
  string path;
  int cut;

  initial begin
    void'($value$plusargs("macro_window_start_ns=%f", window_start));
    void'($value$plusargs("macro_window_end_ns=%f", window_end));
    path = $sformatf("%m");
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".") cut--;
    name = {path.substr(0, cut - 1), ".u_macro/", PIN};
  end

  // Wrapper clock
  always @(posedge clock) begin
    clock_rise = $realtime;
    clock_enabled = enable;
    clock_functional = !scan_enable;
    pending = 1'b1;
    edges++;
    if (enable === 1'b1) enabled_edges++;
    if (in_window($realtime)) begin
      window_edges++;
      if (enable === 1'b1) window_enabled++;
      if (enable !== last_enable) window_enable_toggles++;
    end
    last_enable = enable;
  end

  // Macro pin
  always @(posedge macro_clock) begin
    macro_rise = $realtime;
    macro_functional = !scan_enable;
    macro_edges++;
    if (in_window($realtime)) window_macro_edges++;
  end

  // Pairing waits for the falling edges, because the rising edges of one time step come in no set order.
  function automatic void settle();
    bit seen;
    if (!pending) return;
    pending = 1'b0;
    seen = macro_rise == clock_rise;
    if (clock_functional === 1'b1) begin
      if (clock_enabled === 1'b1 && !seen) lost++;
      if (clock_enabled !== 1'b1 && seen) added++;
    end
  endfunction

  always @(negedge clock) settle();

  // A macro edge without a wrapper edge in the same time step
  always @(negedge macro_clock) begin
    if (macro_rise != clock_rise && macro_functional === 1'b1) added++;
  end

  final begin
    settle();
    $display("MACRO_ACCESS pin=%s window=%0.3f:%0.3f window_edges=%0d window_enabled=%0d window_macro_edges=%0d window_enable_toggles=%0d edges=%0d enabled=%0d macro_edges=%0d added=%0d lost=%0d",
             name, window_start, window_end, window_edges, window_enabled, window_macro_edges,
             window_enable_toggles, edges, enabled_edges, macro_edges, added, lost);
  end

endmodule

// Release 4.0's wrappers have no scan_en port, so scan enable is read from the top level by an upward name
bind sram_regfile_128x64 macro_access_monitor #(.PIN("wclk")) u_write_access (
  .clock       (wclk),
  .enable      (wen),
  .macro_clock (u_macro.wclk),
  .scan_enable (marlow_mcc.scan_en)
);

bind sram_regfile_128x64 macro_access_monitor #(.PIN("rclk")) u_read_access (
  .clock       (rclk),
  .enable      (ren),
  .macro_clock (u_macro.rclk),
  .scan_enable (marlow_mcc.scan_en)
);

bind sram_2048x39 macro_access_monitor #(.PIN("clk")) u_access (
  .clock       (clk),
  .enable      (ce),
  .macro_clock (u_macro.clk),
  .scan_enable (marlow_mcc.scan_en)
);

bind sram_256x64 macro_access_monitor #(.PIN("clk")) u_access (
  .clock       (clk),
  .enable      (ce),
  .macro_clock (u_macro.clk),
  .scan_enable (marlow_mcc.scan_en)
);
