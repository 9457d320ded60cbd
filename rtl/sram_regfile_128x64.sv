// Two-port 128x64 register file, write port on wclk and read port on rclk. Each clock pin is gated by its
// port's enable, so the macro sees an edge only where it is written or read, and every edge while
// scan_en is high.
module sram_regfile_128x64 (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clock;
  logic read_clock;

  macro_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  macro_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
