// Chunk controller
module are_chunk_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       peers,
  input  logic             lanes_powered,
  input  logic             power_down,
  input  logic             bist_active,
  input  logic [2:0]       buffer_count,
  input  logic             port_beat_valid,
  output logic             in_ready,
  input  logic             head_valid,
  input  logic [7:0]       head_tensor,
  input  logic [12:0]      head_chunk,
  input  logic [6:0]       head_beat,
  input  logic             head_fmt,
  output logic             head_take,
  output logic             flush,
  output logic             command_issue,
  output logic             command_set,
  output logic [6:0]       command_beat,
  output logic             command_first,
  output logic             command_last,
  output logic             command_clear,
  output logic             command_fmt,
  output logic [1:0][7:0]  set_tensor,
  output logic [1:0][12:0] set_chunk,
  output logic [1:0]       set_fmt,
  output logic             chunk_complete,
  output logic             chunk_complete_set,
  input  logic             drain_start,
  input  logic             drain_start_set,
  input  logic             drain_end,
  input  logic             drain_end_set,
  input  logic             release_valid,
  input  logic             release_set,
  output logic             sets_busy,
  output logic             beat_pending,
  output logic             set_draining,
  output logic             event_extra,
  output logic [1:0]       event_lost_count
);

  import are_pkg::*;

  // A command issued `age` cycles before another to the same set and beat conflicts for age 1 to WINDOW.
  localparam int WINDOW = LANE_RMW_SPACING - 1;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_ACCUM = 2'd1;
  localparam logic [1:0] SET_COMPLETE = 2'd2;
  localparam logic [1:0] SET_DRAIN = 2'd3;

  logic [1:0][1:0]        set_state;
  logic [1:0][7:0]        done_beats;
  logic [1:0][127:0][3:0] contributions;
  logic [3:0]             peers_minus_one;

  logic [WINDOW-1:1]      window_valid;
  logic [WINDOW-1:1]      window_set;
  logic [WINDOW-1:1][6:0] window_beat;
  logic [3:0]             last_count;
  logic                   last_clear;

  logic [1:0][7:0]        write_hit;
  logic [1:0][7:0]        write_wipe;
  logic [1:0]             write_clear;
  logic [15:0]            write_low;
  logic [1:0][127:0]      counter_take;
  logic [1:0][127:0]      counter_keep;

  logic                   stage_valid;
  logic [7:0]             stage_tensor;
  logic [12:0]            stage_chunk;
  logic [6:0]             stage_beat;
  logic                   stage_fmt;
  logic [1:0]             stage_match;
  logic [1:0][3:0]        stage_count;
  logic [1:0][WINDOW:2]   stage_conflict;
  logic                   stage_same_chunk;
  logic                   stage_same_beat;

  logic [1:0]             lookup_match;
  logic [1:0][3:0]        lookup_count;
  logic [1:0][WINDOW:2]   lookup_conflict;
  logic                   lookup_same_chunk;
  logic                   lookup_same_beat;

  logic [1:0]             last_hit;
  logic [1:0]             allocated_before;
  logic [1:0]             same_beat_before;
  logic [1:0]             current_match;
  logic [1:0][3:0]        current_count;
  logic [1:0]             current_conflict;
  logic [1:0]             free_set;
  logic                   joined;
  logic                   join_set;
  logic [3:0]             join_count;
  logic                   join_conflict;
  logic                   extra;
  logic                   allocate;
  logic                   allocate_set;
  logic                   go;
  logic                   drop;
  logic                   stage_done;
  logic [3:0]             new_count;
  logic                   complete;
  logic [3:0]             in_flight;
  logic                   in_ready_next;

  // PEERS comes straight from its register, so a chunk allocated in the cycle after a write uses the new value
  assign peers_minus_one = peers - 4'd1;

  // The counters take a command's update one cycle after its issue, so the lookup takes the update still
  // pending from the write registers, and the decision stage corrects for the command issued in the previous cycle.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      last_hit[s] = window_valid[1] && (window_set[1] == s[0]);
    end
  end

  // set lookup, counter read and window check at the buffer head
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lookup_match[s] = (set_state[s] == SET_ACCUM) && (set_tensor[s] == head_tensor) && (set_chunk[s] == head_chunk);
      if (last_hit[s] && (window_beat[1] == head_beat)) begin
        lookup_count[s] = last_count;
      end else if (write_clear[s]) begin
        lookup_count[s] = 4'd0;
      end else begin
        lookup_count[s] = contributions[s][head_beat];
      end
      for (int age = 2; age <= WINDOW; age++) begin
        lookup_conflict[s][age] = window_valid[age-1] && (window_set[age-1] == s[0]) && (window_beat[age-1] == head_beat);
      end
    end
    lookup_same_chunk = (stage_tensor == head_tensor) && (stage_chunk == head_chunk);
    lookup_same_beat = (stage_beat == head_beat);
  end

  // correct the lookup for the command issued in the previous cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      allocated_before[s] = last_hit[s] && last_clear;
      same_beat_before[s] = last_hit[s] && stage_same_beat;
      current_match[s] = (stage_match[s] && (set_state[s] == SET_ACCUM)) || (allocated_before[s] && stage_same_chunk);
      if (same_beat_before[s]) begin
        current_count[s] = last_count;
      end else if (allocated_before[s]) begin
        current_count[s] = 4'd0;
      end else begin
        current_count[s] = stage_count[s];
      end
      current_conflict[s] = (|stage_conflict[s]) || same_beat_before[s];
      free_set[s] = (set_state[s] == SET_FREE);
    end
  end

  // decide: join, drop as extra, allocate or wait
  always_comb begin
    flush = power_down || !lanes_powered;
    joined = current_match[0] || current_match[1];
    join_set = current_match[1];
    join_count = current_count[join_set];
    join_conflict = current_conflict[join_set];
    extra = (join_count == peers);
    allocate = !joined && (free_set[0] || free_set[1]);
    allocate_set = !free_set[0];
    go = stage_valid && !flush && !bist_active;
    command_issue = go && ((joined && !extra && !join_conflict) || allocate);
    drop = go && joined && extra;
    stage_done = command_issue || drop;
    command_set = joined ? join_set : allocate_set;
    command_beat = stage_beat;
    command_first = !joined || (join_count == 4'd0);
    command_last = joined ? (join_count == peers_minus_one) : (peers_minus_one == 4'd0);
    command_clear = !joined;
    command_fmt = stage_fmt;
    new_count = joined ? join_count + 4'd1 : 4'd1;
    complete = command_issue && command_last && !command_clear && (done_beats[command_set] == 8'd127);
    head_take = head_valid && !flush && (!stage_valid || stage_done);
  end

  // decision stage valid
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else if (head_take) begin
      stage_valid <= 1'b1;
    end else if (stage_done) begin
      stage_valid <= 1'b0;
    end
  end

  // decision stage contents; a waiting beat keeps its corrected lookup and ages its conflicts
  always_ff @(posedge clk) begin
    if (head_take) begin
      stage_tensor <= head_tensor;
      stage_chunk <= head_chunk;
      stage_beat <= head_beat;
      stage_fmt <= head_fmt;
      stage_match <= lookup_match;
      stage_count <= lookup_count;
      stage_conflict <= lookup_conflict;
      stage_same_chunk <= lookup_same_chunk;
      stage_same_beat <= lookup_same_beat;
    end else begin
      stage_match <= current_match;
      stage_count <= current_count;
      for (int s = 0; s < 2; s++) begin
        for (int age = WINDOW; age > 2; age--) begin
          stage_conflict[s][age] <= stage_conflict[s][age-1];
        end
        stage_conflict[s][2] <= same_beat_before[s];
      end
    end
  end

  // issue window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid[1] <= command_issue;
      for (int age = 2; age < WINDOW; age++) begin
        window_valid[age] <= window_valid[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_set[1] <= command_set;
    window_beat[1] <= stage_beat;
    for (int age = 2; age < WINDOW; age++) begin
      window_set[age] <= window_set[age-1];
      window_beat[age] <= window_beat[age-1];
    end
    last_count <= new_count;
    last_clear <= command_clear;
  end

  // Counter write registers: a hit and a clear flop for each set and group of 16 counters and the low beat
  // bits decoded, so the decision drives a few flops and the 1,024 counter bits load from flops.
  // Reset clears every counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= '0;
      write_wipe <= '1;
      write_clear <= 2'b11;
    end else begin
      for (int s = 0; s < 2; s++) begin
        write_clear[s] <= command_issue && command_clear && (command_set == s[0]);
        for (int group = 0; group < 8; group++) begin
          write_hit[s][group] <= command_issue && (command_set == s[0]) && (stage_beat[6:4] == group[2:0]);
          write_wipe[s][group] <= command_issue && command_clear && (command_set == s[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int low = 0; low < 16; low++) begin
      write_low[low] <= (stage_beat[3:0] == low[3:0]);
    end
  end

  // contribution counters; an allocating beat clears its set and counts itself
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 128; b++) begin
        counter_take[s][b] = write_hit[s][b/16] && write_low[b%16];
        counter_keep[s][b] = !counter_take[s][b] && !write_wipe[s][b/16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 128; b++) begin
        contributions[s][b] <= ({4{counter_take[s][b]}} & last_count) | ({4{counter_keep[s][b]}} & contributions[s][b]);
      end
    end
  end

  // completed beats and set records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_beats <= '0;
      set_tensor <= '0;
      set_chunk <= '0;
      set_fmt <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (command_issue && (command_set == s[0])) begin
          if (command_clear) begin
            done_beats[s] <= {7'd0, command_last};
            set_tensor[s] <= stage_tensor;
            set_chunk[s] <= stage_chunk;
            set_fmt[s] <= stage_fmt;
          end else begin
            done_beats[s] <= done_beats[s] + {7'd0, command_last};
          end
        end
      end
    end
  end

  // set states
  always_ff @(posedge clk) begin
    if (!rst_n || power_down) begin
      set_state <= {SET_FREE, SET_FREE};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (command_issue && command_clear && (command_set == s[0])) begin
          set_state[s] <= SET_ACCUM;
        end else if (complete && (command_set == s[0])) begin
          set_state[s] <= SET_COMPLETE;
        end else if (drain_start && (drain_start_set == s[0])) begin
          set_state[s] <= SET_DRAIN;
        end else if ((drain_end && (drain_end_set == s[0])) || (release_valid && (release_set == s[0]))) begin
          set_state[s] <= SET_FREE;
        end
      end
    end
  end

  assign sets_busy = (set_state[0] != SET_FREE) || (set_state[1] != SET_FREE);
  assign beat_pending = stage_valid;
  assign set_draining = (set_state[0] == SET_DRAIN) || (set_state[1] == SET_DRAIN);

  // completion and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_complete <= 1'b0;
      event_extra <= 1'b0;
      event_lost_count <= 2'd0;
    end else begin
      chunk_complete <= complete;
      event_extra <= drop;
      event_lost_count <= power_down ? {1'b0, set_state[0] != SET_FREE} + {1'b0, set_state[1] != SET_FREE} : 2'd0;
    end
    chunk_complete_set <= command_set;
  end

  // in_ready: room for the beat in the port register, one more taken this cycle and one taken next cycle
  always_comb begin
    in_flight = {1'b0, buffer_count} + {3'd0, port_beat_valid} + {3'd0, in_ready};
    in_ready_next = lanes_powered && !power_down && !bist_active && ((in_flight <= 4'd3) || (head_take && (in_flight <= 4'd4)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

endmodule
