// Clock gate cell model

// Clock gate probe for the bench
// The RTL uses this cell only for the lane clocks, so the count holds every edge that reached a lane.
// Yosys defines SYNTHESIS and reads the plain cell, since its Verilog reader takes no package.
`ifndef SYNTHESIS
package are_clock_gate_probe;
  int unsigned     gates = 0;
  longint unsigned edges = 0;
endpackage
`endif

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable while the clock is low
  // It closes at the rising edge, so a flop that changes the enable on that edge gates the next pulse.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  // Pass the clock
  assign GCLK = CLK & enable_latch;

`ifndef SYNTHESIS
  import are_clock_gate_probe::*;

  // Count the gates and the edges they pass
  initial
    gates = gates + 1;

  always @(posedge GCLK)
    edges = edges + 1;
`endif

endmodule
