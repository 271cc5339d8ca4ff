// Ingress port and lane commands
module are_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [255:0]     in_data,
  input  logic [7:0]       in_tensor,
  input  logic [19:0]      in_offset,
  input  logic [7:0]       in_scale,
  input  logic             in_fmt,
  input  logic             in_ready,
  output logic             port_beat_valid,
  output logic [2:0]       buffer_count,
  output logic             head_valid,
  output logic [7:0]       head_tensor,
  output logic [12:0]      head_chunk,
  output logic [6:0]       head_beat,
  output logic             head_fmt,
  input  logic             head_take,
  input  logic             flush,
  input  logic             command_issue,
  input  logic             command_set,
  input  logic [6:0]       command_beat,
  input  logic             command_first,
  input  logic             command_last,
  input  logic             command_clear,
  input  logic             command_fmt,
  output logic             acc_valid,
  output logic             acc_set,
  output logic [6:0]       acc_beat,
  output logic             acc_first,
  output logic             acc_last,
  output logic             acc_clear,
  output logic             acc_fmt,
  output logic [7:0]       acc_scale,
  output logic [3:0][63:0] acc_data,
  output logic             event_scale_error
);

  localparam int DEPTH = 4;

  logic                        port_valid;
  logic                        port_ready;
  logic [255:0]                port_data;
  logic [7:0]                  port_tensor;
  logic [19:0]                 port_offset;
  logic [7:0]                  port_scale;
  logic                        port_fmt;

  logic [DEPTH-1:0][255:0]     buffer_data;
  logic [DEPTH-1:0][7:0]       buffer_tensor;
  logic [DEPTH-1:0][19:0]      buffer_offset;
  logic [DEPTH-1:0][7:0]       buffer_scale;
  logic [DEPTH-1:0]            buffer_fmt;
  logic [1:0]                  write_index;
  logic [1:0]                  read_index;
  logic                        push;
  logic [1:0]                  following_index;
  logic [28:0]                 following_fields;
  logic [28:0]                 head_fields;

  logic [1:0][255:0]           stage_data;
  logic [1:0][7:0]             stage_scale;
  logic                        stage_slot;

  // port registers: every port goes straight to a flop
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
    port_tensor <= in_tensor;
    port_offset <= in_offset;
    port_scale <= in_scale;
    port_fmt <= in_fmt;
  end

  // ready seen by the beat now in the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  assign port_beat_valid = port_valid && port_ready;
  assign push = port_beat_valid && !flush;

  // skid buffer; a beat written while flushing is never counted
  always_ff @(posedge clk) begin
    if (port_beat_valid) begin
      buffer_data[write_index] <= port_data;
      buffer_tensor[write_index] <= port_tensor;
      buffer_offset[write_index] <= port_offset;
      buffer_scale[write_index] <= port_scale;
      buffer_fmt[write_index] <= port_fmt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (head_take) begin
        read_index <= read_index + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, head_take};
    end
  end

  // Lookup fields of the buffer head, kept in flops so that the set lookup starts at a register.
  // The next head is the entry behind the head, or the beat being pushed into an empty buffer.
  always_comb begin
    following_index = read_index + 2'd1;
    if (buffer_count >= 3'd2) begin
      following_fields = {buffer_tensor[following_index], buffer_offset[following_index], buffer_fmt[following_index]};
    end else begin
      following_fields = {port_tensor, port_offset, port_fmt};
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_fields <= following_fields;
    end else if (buffer_count == 3'd0) begin
      head_fields <= {port_tensor, port_offset, port_fmt};
    end
  end

  assign head_valid = (buffer_count != 3'd0);
  assign head_tensor = head_fields[28:21];
  assign head_chunk = head_fields[20:8];
  assign head_beat = head_fields[7:1];
  assign head_fmt = head_fields[0];

  // Decision stage data in two slots: the slot of the beat at the decision stage holds, the other loads the
  // buffer head every cycle, and head_take only flips the slot. The 264 data flops so load from a flop, not
  // from the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_slot <= 1'b0;
    end else begin
      stage_slot <= stage_slot ^ head_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (stage_slot != slot[0]) begin
        stage_data[slot] <= buffer_data[read_index];
        stage_scale[slot] <= buffer_scale[read_index];
      end
    end
  end

  // issue register: one command for all lanes, 64 data bits for each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      event_scale_error <= 1'b0;
    end else begin
      acc_valid <= command_issue;
      event_scale_error <= command_issue && (stage_scale[stage_slot][7] != stage_scale[stage_slot][6]);
    end
  end

  always_ff @(posedge clk) begin
    acc_set <= command_set;
    acc_beat <= command_beat;
    acc_first <= command_first;
    acc_last <= command_last;
    acc_clear <= command_clear;
    acc_fmt <= command_fmt;
    acc_scale <= stage_scale[stage_slot];
    for (int lane = 0; lane < 4; lane++) begin
      acc_data[lane] <= stage_data[stage_slot][64*lane +: 64];
    end
  end

endmodule
