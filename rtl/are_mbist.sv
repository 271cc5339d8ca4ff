// March test engine
module are_mbist #(
  parameter int MEMORIES = 8,
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,
  input  logic [2:0]                           algo,
  output logic                                 mem_ren,
  output logic [ADDR_BITS-1:0]                 mem_raddr,
  output logic                                 mem_wen,
  output logic [ADDR_BITS-1:0]                 mem_waddr,
  output logic [DATA_BITS-1:0]                 mem_wdata,
  input  logic [MEMORIES-1:0][DATA_BITS-1:0]   mem_rdata,
  input  logic [MEMORIES-1:0][DATA_BITS-1:0]   compare_mask,
  output logic                                 done,
  output logic [MEMORIES-1:0]                  fail
);

  // Operation codes {valid, write, data}
  localparam logic [2:0] END = 3'b000;
  localparam logic [2:0] R0 = 3'b100;
  localparam logic [2:0] R1 = 3'b101;
  localparam logic [2:0] W0 = 3'b110;
  localparam logic [2:0] W1 = 3'b111;

  localparam logic UP = 1'b0;
  localparam logic DOWN = 1'b1;

  typedef struct packed {
    logic            last;
    logic            order;
    logic [5:0][2:0] operations;
  } march_element_t;

  // Look up one March element
  // Rows follow Programmable FSM based MBIST Architecture, Table 1. Elements that take either
  // address order run upward. The table's last March SS element is unreadable, so the published
  // March SS ending, a read of zeros in either order, is used (22n in all).
  function automatic march_element_t march_element(input logic [2:0] algorithm, input logic [2:0] index);
    march_element_t entry;
    case ({algorithm, index})

      // MATS+ (5n)
      {3'd0, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd0, 3'd1}: entry = '{1'b0, UP,   {R0, W1, END, END, END, END}};
      {3'd0, 3'd2}: entry = '{1'b1, DOWN, {R1, W0, END, END, END, END}};

      // March X (6n)
      {3'd1, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd1, 3'd1}: entry = '{1'b0, UP,   {R0, W1, END, END, END, END}};
      {3'd1, 3'd2}: entry = '{1'b0, DOWN, {R1, W0, END, END, END, END}};
      {3'd1, 3'd3}: entry = '{1'b1, UP,   {R0, END, END, END, END, END}};

      // March C- (10n)
      {3'd2, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd2, 3'd1}: entry = '{1'b0, UP,   {R0, W1, END, END, END, END}};
      {3'd2, 3'd2}: entry = '{1'b0, UP,   {R1, W0, END, END, END, END}};
      {3'd2, 3'd3}: entry = '{1'b0, DOWN, {R0, W1, END, END, END, END}};
      {3'd2, 3'd4}: entry = '{1'b0, DOWN, {R1, W0, END, END, END, END}};
      {3'd2, 3'd5}: entry = '{1'b1, UP,   {R0, END, END, END, END, END}};

      // March A (15n)
      {3'd3, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd3, 3'd1}: entry = '{1'b0, UP,   {R0, W1, W0, W1, END, END}};
      {3'd3, 3'd2}: entry = '{1'b0, UP,   {R1, W0, W1, END, END, END}};
      {3'd3, 3'd3}: entry = '{1'b0, DOWN, {R1, W0, W1, W0, END, END}};
      {3'd3, 3'd4}: entry = '{1'b1, DOWN, {R0, W1, W0, END, END, END}};

      // March B (17n)
      {3'd4, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd4, 3'd1}: entry = '{1'b0, UP,   {R0, W1, R1, W0, R0, W1}};
      {3'd4, 3'd2}: entry = '{1'b0, UP,   {R1, W0, W1, END, END, END}};
      {3'd4, 3'd3}: entry = '{1'b0, DOWN, {R1, W0, W1, W0, END, END}};
      {3'd4, 3'd4}: entry = '{1'b1, DOWN, {R0, W1, W0, END, END, END}};

      // March U (13n)
      {3'd5, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd5, 3'd1}: entry = '{1'b0, UP,   {R0, W1, R1, W0, END, END}};
      {3'd5, 3'd2}: entry = '{1'b0, UP,   {R0, W1, END, END, END, END}};
      {3'd5, 3'd3}: entry = '{1'b0, DOWN, {R1, W0, R0, W1, END, END}};
      {3'd5, 3'd4}: entry = '{1'b1, DOWN, {R1, W0, END, END, END, END}};

      // March LR (14n)
      {3'd6, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd6, 3'd1}: entry = '{1'b0, DOWN, {R0, W1, END, END, END, END}};
      {3'd6, 3'd2}: entry = '{1'b0, UP,   {R1, W0, R0, W1, END, END}};
      {3'd6, 3'd3}: entry = '{1'b0, UP,   {R1, W0, END, END, END, END}};
      {3'd6, 3'd4}: entry = '{1'b0, UP,   {R0, W1, R1, W0, END, END}};
      {3'd6, 3'd5}: entry = '{1'b1, UP,   {R0, END, END, END, END, END}};

      // March SS (22n)
      {3'd7, 3'd0}: entry = '{1'b0, UP,   {W0, END, END, END, END, END}};
      {3'd7, 3'd1}: entry = '{1'b0, UP,   {R0, R0, W0, R0, W1, END}};
      {3'd7, 3'd2}: entry = '{1'b0, UP,   {R1, R1, W1, R1, W0, END}};
      {3'd7, 3'd3}: entry = '{1'b0, DOWN, {R0, R0, W0, R0, W1, END}};
      {3'd7, 3'd4}: entry = '{1'b0, DOWN, {R1, R1, W1, R1, W0, END}};
      {3'd7, 3'd5}: entry = '{1'b1, UP,   {R0, END, END, END, END, END}};

      default: entry = '{1'b1, UP, {END, END, END, END, END, END}};
    endcase
    return entry;
  endfunction

  // Sequencer state
  logic                 running;
  logic                 finished;
  logic [2:0]           algorithm;
  logic [2:0]           element_index;
  logic [2:0]           operation_slot;
  logic [ADDR_BITS-1:0] address_count;

  // Current operation
  march_element_t  element;
  logic [5:0][2:0] operations;
  logic [2:0]      operation;
  logic [2:0]      next_operation;
  logic            last_operation;
  logic            last_address;
  logic            start;

  assign element = march_element(algorithm, element_index);
  assign operations = element.operations;
  assign operation = operations[operation_slot];
  assign next_operation = (operation_slot == 3'd0) ? END : operations[operation_slot - 3'd1];
  assign last_operation = (next_operation == END);
  assign last_address = &address_count;
  assign start = enable && !running && !finished;

  // Step through operations, addresses and elements
  // Rows list operations from the left, so the slot counts down from 5. The counters are cleared while idle as well
  // as at the start: synthesis folds the start's load into logic that four-state netlist simulation cannot resolve
  // from an unknown count, so the BIST flags went unknown on the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      running <= 1'b0;
      finished <= 1'b0;
      algorithm <= 3'd0;
      element_index <= 3'd0;
      operation_slot <= 3'd5;
      address_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      algorithm <= algo;
      element_index <= 3'd0;
      operation_slot <= 3'd5;
      address_count <= '0;
    end else if (running) begin
      if (!last_operation) begin
        operation_slot <= operation_slot - 3'd1;
      end else begin
        operation_slot <= 3'd5;
        address_count <= address_count + 1'b1;
        if (last_address && element.last) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
        if (last_address) begin
          element_index <= element_index + 3'd1;
        end
      end
    end
  end

  // Issue the operation from flops
  // Reads and writes share one address register because an operation is either one or the other.
  logic                 issue_read;
  logic                 issue_write;
  logic [ADDR_BITS-1:0] issue_address;
  logic                 issue_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      issue_read <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_read <= running && operation[2] && !operation[1];
      issue_write <= running && operation[2] && operation[1];
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= address_count ^ {ADDR_BITS{element.order}};
    issue_data <= operation[0];
  end

  assign mem_ren = issue_read;
  assign mem_raddr = issue_address;
  assign mem_wen = issue_write;
  assign mem_waddr = issue_address;
  assign mem_wdata = {DATA_BITS{issue_data}};

  // Track the read whose data arrives now
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      check <= 1'b0;
    end else begin
      check <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= issue_data;
  end

  // Compare each memory and register the result
  logic [MEMORIES-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      mismatch <= '0;
    end else begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        mismatch[memory] <= check && |((mem_rdata[memory] ^ {DATA_BITS{expected}}) & compare_mask[memory]);
      end
    end
  end

  // Collect sticky fail bits and signal the end
  // done rises in the same cycle as the fail bit of the last compare.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      done <= done || (finished && !issue_read && !check);
    end
  end

endmodule
