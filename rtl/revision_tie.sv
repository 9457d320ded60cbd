// Revision field of ID, one kit tie cell a bit
/* verilator lint_off DECLFILENAME */
module revision_tie #(
  parameter int               WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  // Each bit is an instantiated tie cell, so synthesis cannot fold the value into the read mux. The flow
  // places a tie cell of the other value beside each one, and a metal change steps the revision by moving
  // the bit's net from one to the other.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[index])
      );
    end
  end

endmodule
