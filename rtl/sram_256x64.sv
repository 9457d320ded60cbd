// Single-port 256x64 SRAM. Its clock pin is gated by the chip enable, so the macro sees an edge only where
// it is read or written, and every edge while scan_en is high.
module sram_256x64 (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clock;

  macro_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
