// Core reset synchronizer

module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic synchronized_n;
  logic reset_first;
  logic reset_second;

  // sample rst_n at assertion and release
  ppe_sync #(
    .WIDTH (1)
  ) sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (synchronized_n)
  );

  // registered distribution, ports one stage ahead
  always_ff @(posedge clk) begin
    reset_first  <= !synchronized_n;
    reset_second <= reset_first;
  end

  // In test mode rst_n drives both resets directly, so that it acts on the next edge.
  assign reset      = test_mode ? !rst_n : reset_second;
  assign port_reset = test_mode ? !rst_n : (reset_first || reset_second);

endmodule
