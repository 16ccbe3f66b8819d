// Reclaim queue RAM model

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [27:0] wd_in,
  input      [5:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [27:0] memory [0:63];

  // A write replaces the word, and a read updates rd_out after the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
