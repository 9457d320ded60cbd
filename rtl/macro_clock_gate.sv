// Clock gate of one SRAM macro clock pin, test_enable forces the clock on for scan.
// A macro clock pin takes 25 fF, ten times a register's. At SS, with 40 ps at its clock input and 30 fF
// of pin and wire, ICGx8DC gives a rising transition of about 48 ps against the 60 ps clock pin limit,
// where ICGx5 gives 77 ps and ICGx1 348 ps (specification, Macro clock gates).
module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
