// Integrated clock gate model

// Edges passed by each gate instance, read by the top-level testbench
package clock_gate_activity;
  string           names [$];
  longint unsigned edges [$];

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction
endpackage

module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // open the latch while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

  // count the edges that pass the gate
  int activity_index;

  initial activity_index = clock_gate_activity::add($sformatf("%m"));

  always @(posedge GCLK)
    clock_gate_activity::edges[activity_index]++;

endmodule
