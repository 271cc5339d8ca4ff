// Two-input AND cell model

// Clamp probe for the bench
// The RTL uses this cell only in the lane output clamps. While the bench marks the lane rail off, the model reads
// a one from the lane side, which an unpowered lane may well present, and records any cell that passes it.
// Yosys defines SYNTHESIS and reads the plain cell, since its Verilog reader takes no package.
`ifndef SYNTHESIS
package are_clamp_probe;
  bit          rail_off = 1'b0;
  int unsigned cells = 0;
  int unsigned leaks = 0;
  string       leaking_cell = "";
endpackage
`endif

module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  wire lane_side;

  assign Y = lane_side & B;

`ifdef SYNTHESIS
  assign lane_side = A;
`else
  import are_clamp_probe::*;

  // Count the clamp cells
  initial
    cells = cells + 1;

  // Read a one from an unpowered lane
  assign lane_side = A | rail_off;

  // Record a clamp that opens while the rail is off
  always @(Y or rail_off)
    if (rail_off && Y === 1'b1) begin
      leaks = leaks + 1;
      leaking_cell = $sformatf("%m");
    end
`endif

endmodule
