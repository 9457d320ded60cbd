// Single-port 2048x39 SRAM. Its clock pin is gated by the chip enable, so the macro sees an edge only where
// it is read or written, and every edge while scan_en is high.
module sram_2048x39 (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic macro_clock;

  macro_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
