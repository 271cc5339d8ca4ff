// Unknown-state record of the netlists' flops
// A second top module beside a bench: it notes the cycle in which each flop and macro output bit is first known and
// the first cycle in which it is unknown again, and writes them to unknown_trace.txt for netlist_info.py trace.
`timescale 1ns/1ps
module unknown_trace;

  `include "unknown_watch_size.svh"

  int    cycle;
  int    first_known [WATCHED];
  int    first_unknown [WATCHED];
  string watched_name [WATCHED];

  initial begin
    cycle = 0;
    for (int index = 0; index < WATCHED; index++) begin
      first_known[index] = -1;
      first_unknown[index] = -1;
    end
  end

  // One bit's change
  task automatic note(input int index, input logic value);
    if (value === 1'b0 || value === 1'b1) begin
      if (first_known[index] < 0)
        first_known[index] = cycle;
    end else if (first_known[index] >= 0 && first_unknown[index] < 0) begin
      first_unknown[index] = cycle;
    end
  endtask

  `include "unknown_watch.svh"

  // Record for the trace
  final begin
    int record;
    int never;
    int lost;
    record = $fopen("unknown_trace.txt", "w");
    never = 0;
    lost = 0;
    for (int index = 0; index < WATCHED; index++) begin
      $fdisplay(record, "%s %0d %0d", watched_name[index], first_known[index], first_unknown[index]);
      if (first_known[index] < 0)
        never++;
      else if (first_unknown[index] >= 0)
        lost++;
    end
    $fclose(record);
    $display("unknown trace: %0d of %0d flop and macro output bits never known, %0d unknown again after being known",
             never, WATCHED, lost);
  end

endmodule
