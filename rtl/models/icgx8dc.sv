// Behavioral model of ICGx8DC_ASAP7_75t_L, the macro clock gate, for our own simulations: the enable is
// taken while the clock is low and scan enable forces the clock on
/* verilator lint_off DECLFILENAME */
module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
