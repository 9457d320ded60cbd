// Behavioral model of the kit's fakeram7_2048x39 macro
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] words [2048];

  // A write cycle also reads, and returns the word as it was before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end
  end

endmodule
