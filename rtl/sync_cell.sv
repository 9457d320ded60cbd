// Two-flop synchronizer for signals from another clock domain
module sync_cell #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // Only the second stage takes the reset, so the first stage samples the
  // source with no logic in front of it.
  always_ff @(posedge clk) begin
    capture <= d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q <= RESET_VALUE;
    end else begin
      q <= capture;
    end
  end

endmodule
