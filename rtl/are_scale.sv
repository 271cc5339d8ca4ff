// Amax history, scales and drain
module are_scale (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  power_down,
  input  logic                  bist_active,
  input  logic                  return_valid,
  input  logic [7:0]            return_tensor,
  input  logic [30:0]           return_magnitude,
  input  logic                  return_history,
  input  logic                  return_rescale,
  input  logic                  return_drain,
  input  logic                  return_set,
  input  logic [1:0][7:0]       set_tensor,
  input  logic [1:0][12:0]      set_chunk,
  input  logic [1:0]            set_fmt,
  output logic                  drain_start,
  output logic                  drain_start_set,
  output logic                  drain_end,
  output logic                  drain_end_set,
  input  logic                  credit_available,
  output logic                  drain_issue,
  output logic                  drn_valid,
  output logic                  drn_set,
  output logic [6:0]            drn_beat,
  output logic                  drn_fmt,
  output logic [7:0]            drn_scale,
  output logic [7:0]            drn_tensor,
  output logic [12:0]           drn_chunk,
  output logic                  history_idle,
  output logic                  clear_done,
  input  logic                  scale_read_request,
  input  logic [7:0]            scale_read_index,
  output logic                  scale_read_issued,
  output logic                  scale_read_ack,
  output logic [8:0]            scale_read_data,
  output logic                  event_chunk_done,
  input  logic                  top_mem_ren,
  input  logic [7:0]            top_mem_raddr,
  input  logic                  top_mem_wen,
  input  logic [7:0]            top_mem_waddr,
  input  logic [127:0]          top_mem_wdata,
  output logic [4:0][127:0]     top_mem_rdata
);

  logic [3:0][127:0]  history_rdata;
  logic [3:0][127:0]  history_wdata;
  logic [3:0][127:0]  shifted_row;
  logic               history_ce;
  logic               history_we;
  logic [7:0]         history_addr;
  logic [31:0]        scale_rdata;
  logic [31:0]        scale_wdata;
  logic               scale_ce;
  logic               scale_we;
  logic [7:0]         scale_addr;

  logic               clearing;
  logic [7:0]         clear_index;

  logic               read_valid;
  logic [7:0]         read_tensor;
  logic [30:0]        read_magnitude;
  logic               read_history;
  logic               read_rescale;
  logic               read_drain;
  logic               read_set;

  logic               row_valid;
  logic [7:0]         row_tensor;
  logic [30:0]        row_magnitude;
  logic               row_history;
  logic               row_rescale;
  logic               row_drain;
  logic               row_set;
  logic [3:0][127:0]  history_row;
  logic [31:0]        scale_row;
  logic [15:0][30:0]  candidate;
  logic [3:0][30:0]   group_max;

  logic               group_valid;
  logic [7:0]         group_tensor;
  logic [30:0]        group_magnitude;
  logic               group_history;
  logic               group_rescale;
  logic               group_drain;
  logic               group_set;
  logic [3:0][30:0]   group_max_q;
  logic [7:0]         group_old_scale;

  logic               write_valid;
  logic [7:0]         write_tensor;
  logic [30:0]        write_magnitude;
  logic               write_history;
  logic               write_rescale;
  logic               write_drain;
  logic               write_set;
  logic [30:0]        history_max;
  logic [7:0]         write_old_scale;

  logic               format;
  logic               above_knee;
  logic signed [9:0]  exponent_wide;
  logic [7:0]         new_scale;
  logic [7:0]         used_scale;

  logic               drain_active;
  logic               drain_set;
  logic [6:0]         drain_beat;
  logic               drain_fmt;
  logic [7:0]         drain_scale;
  logic [7:0]         drain_tensor;
  logic [12:0]        drain_chunk;
  logic               start_issue;
  logic               run_issue;

  logic               readback_pending;
  logic               readback_loaded;
  logic               readback_done;
  logic               readback_issue;
  logic               macro_free;

  // Largest of four: all six comparisons side by side, then a one-hot select, to keep one compare on the path.
  function automatic logic [30:0] largest_of_four(input logic [3:0][30:0] value);
    logic [3:0][3:0] wins;
    logic [3:0]      chosen;
    for (int i = 0; i < 4; i++) begin
      wins[i][i] = 1'b1;
      for (int j = i + 1; j < 4; j++) begin
        wins[i][j] = (value[i] >= value[j]);
        wins[j][i] = !wins[i][j];
      end
    end
    largest_of_four = '0;
    for (int i = 0; i < 4; i++) begin
      chosen[i] = &wins[i];
      largest_of_four = largest_of_four | (value[i] & {31{chosen[i]}});
    end
  endfunction

  // history macros: macro k holds entries 4k..4k+3, entry 0 newest
  for (genvar k = 0; k < 4; k++) begin : g_history
    are_sram_hist u_history (
      .clk   (clk),
      .ce    (history_ce),
      .we    (history_we),
      .addr  (history_addr),
      .wdata (history_wdata[k]),
      .rdata (history_rdata[k])
    );
  end

  // scale macro: bit 8 valid, bits 7:0 scale
  are_sram_scale u_scale (
    .clk   (clk),
    .ce    (scale_ce),
    .we    (scale_we),
    .addr  (scale_addr),
    .wdata (scale_wdata),
    .rdata (scale_rdata)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      top_mem_rdata[k] = history_rdata[k];
    end
    top_mem_rdata[4] = {96'd0, scale_rdata};
  end

  // clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // read stage: the row arrives from the macros; the flags are gated with the valid bit, so an unwritten
  // queue entry's copy is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= return_valid;
    end
    read_tensor <= return_tensor;
    read_magnitude <= return_magnitude;
    read_history <= return_valid && return_history;
    read_rescale <= return_valid && return_rescale;
    read_drain <= return_valid && return_drain;
    read_set <= return_valid && return_set;
  end

  // The macros stand apart in the west strip, so their outputs go into flops beside them with no logic
  // in front, and the maximum tree starts from these flops. The macros hold their outputs until the next
  // read, so the copies stay valid through the whole pipeline.
  always_ff @(posedge clk) begin
    history_row <= history_rdata;
    scale_row <= scale_rdata;
  end

  // row stage: the row registered beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
    end
    row_tensor <= read_tensor;
    row_magnitude <= read_magnitude;
    row_history <= read_history;
    row_rescale <= read_rescale;
    row_drain <= read_drain && !power_down;
    row_set <= read_set;
  end

  // history maximum, first half: sixteen to four
  always_comb begin
    candidate[0] = row_magnitude;
    for (int entry = 0; entry < 15; entry++) begin
      candidate[entry+1] = history_row[entry/4][32*(entry%4) +: 31];
    end
    for (int group = 0; group < 4; group++) begin
      group_max[group] = largest_of_four(candidate[4*group +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= row_valid;
    end
    group_tensor <= row_tensor;
    group_magnitude <= row_magnitude;
    group_history <= row_history;
    group_rescale <= row_rescale;
    group_drain <= row_drain && !power_down;
    group_set <= row_set;
    group_max_q <= group_max;
    group_old_scale <= scale_row[7:0];
  end

  // history maximum, second half: four to one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= group_valid;
    end
    write_tensor <= group_tensor;
    write_magnitude <= group_magnitude;
    write_history <= group_history;
    write_rescale <= group_rescale;
    write_drain <= group_drain && !power_down;
    write_set <= group_set;
    write_old_scale <= group_old_scale;
    history_max <= largest_of_four(group_max_q);
  end

  // new scale: format limit minus the exponent, one less above 1.75, clamped to -64..63
  always_comb begin
    format = set_fmt[write_set];
    above_knee = (history_max[22:0] > 23'h600000);
    exponent_wide = (format ? 10'sd142 : 10'sd135) - $signed({2'b00, history_max[30:23]}) - $signed({9'd0, above_knee});
    if (exponent_wide < -10'sd64) begin
      new_scale = 8'hC0;
    end else if (exponent_wide > 10'sd63) begin
      new_scale = 8'h3F;
    end else begin
      new_scale = exponent_wide[7:0];
    end
    used_scale = write_rescale ? new_scale : write_old_scale;
  end

  // shifted history row: entry 0 takes the new magnitude, entry 15 drops out
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k == 0) begin
        shifted_row[k] = {history_row[k][95:0], 1'b0, write_magnitude};
      end else begin
        shifted_row[k] = {history_row[k][95:0], history_row[k-1][127:96]};
      end
    end
  end

  // macro access: BIST, clearing, history write, history read, scale readback
  always_comb begin
    macro_free = !bist_active && !clearing && !return_valid && !read_valid && !row_valid && !group_valid && !write_valid;
    readback_issue = scale_read_request && macro_free && !readback_pending && !readback_loaded && !scale_read_ack && !readback_done;
    if (bist_active) begin
      history_ce = top_mem_ren || top_mem_wen;
      history_we = top_mem_wen;
      history_addr = top_mem_wen ? top_mem_waddr : top_mem_raddr;
      history_wdata = {4{top_mem_wdata}};
      scale_ce = top_mem_ren || top_mem_wen;
      scale_we = top_mem_wen;
      scale_addr = top_mem_wen ? top_mem_waddr : top_mem_raddr;
      scale_wdata = top_mem_wdata[31:0];
    end else if (clearing) begin
      history_ce = 1'b1;
      history_we = 1'b1;
      history_addr = clear_index;
      history_wdata = '0;
      scale_ce = 1'b1;
      scale_we = 1'b1;
      scale_addr = clear_index;
      scale_wdata = 32'd0;
    end else begin
      history_ce = (write_valid && write_history) || return_valid;
      history_we = write_valid && write_history;
      history_addr = write_valid ? write_tensor : return_tensor;
      history_wdata = shifted_row;
      scale_ce = (write_valid && write_rescale) || return_valid || readback_issue;
      scale_we = write_valid && write_rescale;
      scale_addr = write_valid ? write_tensor : (return_valid ? return_tensor : scale_read_index);
      scale_wdata = {23'd0, 1'b1, new_scale};
    end
  end

  assign history_idle = !read_valid && !row_valid && !group_valid && !write_valid;

  // a readback issued in this cycle or still in its three-cycle pipeline
  assign scale_read_issued = readback_issue || readback_pending || readback_loaded;

  // scale readback for the register interface
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_loaded <= 1'b0;
      scale_read_ack <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      readback_pending <= readback_issue;
      readback_loaded <= readback_pending;
      scale_read_ack <= readback_loaded;
      readback_done <= scale_read_request && (readback_done || scale_read_ack);
    end
    if (readback_loaded) begin
      scale_read_data <= scale_row[8:0];
    end
  end

  // drain issue: the first command leaves in the scale write cycle when a credit is there
  always_comb begin
    drain_start = write_valid && write_drain && !power_down;
    drain_start_set = write_set;
    start_issue = drain_start && credit_available && !bist_active;
    run_issue = drain_active && credit_available && !power_down && !bist_active;
    drain_issue = start_issue || run_issue;
    drain_end = run_issue && (drain_beat == 7'd127);
    drain_end_set = drain_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || power_down) begin
      drain_active <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (drain_end) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_set <= write_set;
      drain_beat <= {6'd0, start_issue};
      drain_fmt <= format;
      drain_scale <= used_scale;
      drain_tensor <= set_tensor[write_set];
      drain_chunk <= set_chunk[write_set];
    end else if (run_issue) begin
      drain_beat <= drain_beat + 7'd1;
    end
  end

  // drain command register, also the egress tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      event_chunk_done <= 1'b0;
    end else begin
      drn_valid <= drain_issue;
      event_chunk_done <= drain_end;
    end
    if (start_issue) begin
      drn_set <= write_set;
      drn_beat <= 7'd0;
      drn_fmt <= format;
      drn_scale <= used_scale;
      drn_tensor <= set_tensor[write_set];
      drn_chunk <= set_chunk[write_set];
    end else begin
      drn_set <= drain_set;
      drn_beat <= drain_beat;
      drn_fmt <= drain_fmt;
      drn_scale <= drain_scale;
      drn_tensor <= drain_tensor;
      drn_chunk <= drain_chunk;
    end
  end

endmodule
