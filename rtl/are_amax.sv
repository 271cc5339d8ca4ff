// Chunk amax exchange
module are_amax (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             power_down,
  input  logic             bist_active,
  input  logic             chunk_complete,
  input  logic             chunk_complete_set,
  input  logic [1:0][7:0]  set_tensor,
  input  logic [3:0][30:0] lmax_set0,
  input  logic [3:0][30:0] lmax_set1,
  output logic             amax_tx_valid,
  input  logic             amax_tx_ready,
  output logic [39:0]      amax_tx_data,
  input  logic             amax_rx_valid,
  output logic             amax_rx_ready,
  input  logic [39:0]      amax_rx_data,
  input  logic             history_idle,
  input  logic             set_draining,
  input  logic             clear_done,
  output logic             return_valid,
  output logic [7:0]       return_tensor,
  output logic [30:0]      return_magnitude,
  output logic             return_history,
  output logic             return_rescale,
  output logic             return_drain,
  output logic             return_set,
  output logic             release_valid,
  output logic             release_set,
  output logic             queue_busy,
  output logic             event_amax_special,
  output logic             event_proto_error,
  output logic             event_orphan
);

  import are_pkg::*;

  // Completion pulse to relayed lane maxima: one relay to the lane ports, the lane, one relay back.
  localparam int GATHER_DELAY = 1 + LANE_LMAX_LATENCY + 1;
  localparam int QUEUE_DEPTH = 4;

  logic [GATHER_DELAY:1]      gather_valid;
  logic [GATHER_DELAY:1]      gather_set;
  logic [3:0][30:0]           lmax_relay_set0;
  logic [3:0][30:0]           lmax_relay_set1;
  logic [3:0][30:0]           lane_max;

  logic                       pair_valid;
  logic [7:0]                 pair_tensor;
  logic                       pair_set;
  logic [1:0][30:0]           pair_max;

  logic [1:0]                 pending_valid;
  logic [1:0][7:0]            pending_tensor;
  logic [1:0][30:0]           pending_amax;
  logic [1:0]                 pending_set;
  logic                       pending_push;
  logic                       pending_pop;
  logic [30:0]                reduced_max;
  logic                       reduced_valid;
  logic                       candidate_valid;
  logic [39:0]                candidate_data;
  logic                       candidate_set;
  logic                       offer_load;

  logic                       offer_set;
  logic                       offer_lost;
  logic                       offer_take;
  logic                       offer_room;
  logic                       offer_valid_wait;
  logic [39:0]                offer_data_wait;
  logic                       offer_set_wait;
  logic                       push;

  logic [QUEUE_DEPTH-1:0][7:0] queue_tensor;
  logic [QUEUE_DEPTH-1:0]      queue_set;
  logic [QUEUE_DEPTH-1:0]      queue_lost;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [2:0]                  queue_count;
  logic                        queue_empty;
  logic                        pop;

  logic                       rx_valid;
  logic                       rx_ready;
  logic [7:0]                 rx_tensor;
  logic [30:0]                rx_magnitude;
  logic                       rx_accepted;
  logic [7:0]                 rx_exponent;
  logic                       zero_class;
  logic                       non_finite;
  logic                       mismatch;
  logic                       head_lost;
  logic                       rx_ready_next;

  function automatic logic [30:0] larger(input logic [30:0] a, input logic [30:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // completion delay to the lane maxima
  always_ff @(posedge clk) begin
    if (!rst_n || power_down) begin
      gather_valid <= '0;
    end else begin
      gather_valid[1] <= chunk_complete;
      for (int stage = 2; stage <= GATHER_DELAY; stage++) begin
        gather_valid[stage] <= gather_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    gather_set[1] <= chunk_complete_set;
    for (int stage = 2; stage <= GATHER_DELAY; stage++) begin
      gather_set[stage] <= gather_set[stage-1];
    end
  end

  // lane maximum relays
  always_ff @(posedge clk) begin
    lmax_relay_set0 <= lmax_set0;
    lmax_relay_set1 <= lmax_set1;
  end

  // reduce four lanes in two steps
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_max[lane] = gather_set[GATHER_DELAY] ? lmax_relay_set1[lane] : lmax_relay_set0[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || power_down) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= gather_valid[GATHER_DELAY];
    end
    pair_set <= gather_set[GATHER_DELAY];
    pair_tensor <= set_tensor[gather_set[GATHER_DELAY]];
    pair_max[0] <= larger(lane_max[0], lane_max[1]);
    pair_max[1] <= larger(lane_max[2], lane_max[3]);
  end

  assign reduced_max = larger(pair_max[0], pair_max[1]);

  // offer candidate: the oldest pending request, else the one just reduced
  always_comb begin
    reduced_valid = pair_valid && !power_down;
    candidate_valid = pending_valid[0] || reduced_valid;
    candidate_data = pending_valid[0] ? {pending_tensor[0], 1'b0, pending_amax[0]} : {pair_tensor, 1'b0, reduced_max};
    candidate_set = pending_valid[0] ? pending_set[0] : pair_set;
  end

  // a new offer needs a queue entry for itself and for the one on the port
  always_comb begin
    offer_room = ({1'b0, queue_count} + {3'd0, amax_tx_valid}) <= 4'd3;
    offer_take = candidate_valid && offer_room && !power_down;
    offer_valid_wait = amax_tx_valid || offer_take;
    offer_data_wait = amax_tx_valid ? amax_tx_data : candidate_data;
    offer_set_wait = amax_tx_valid ? offer_set : candidate_set;
  end

  // amax_tx_ready selects between the two prepared next states, one mux level
  assign push = amax_tx_valid && amax_tx_ready;
  assign offer_load = amax_tx_ready ? offer_take : (!amax_tx_valid && offer_take);
  assign pending_pop = offer_load && pending_valid[0];
  assign pending_push = reduced_valid && !(offer_load && !pending_valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amax_tx_valid <= 1'b0;
    end else begin
      amax_tx_valid <= amax_tx_ready ? offer_take : offer_valid_wait;
    end
    amax_tx_data <= amax_tx_ready ? candidate_data : offer_data_wait;
    offer_set <= amax_tx_ready ? candidate_set : offer_set_wait;
  end

  // a request on offer at power-down is still handed over, marked lost
  always_ff @(posedge clk) begin
    if (amax_tx_ready || !amax_tx_valid) begin
      offer_lost <= 1'b0;
    end else if (power_down) begin
      offer_lost <= 1'b1;
    end
  end

  // pending offers in completion order
  always_ff @(posedge clk) begin
    if (!rst_n || power_down) begin
      pending_valid <= 2'b00;
    end else if (pending_pop) begin
      pending_valid[0] <= pending_valid[1] || pending_push;
      pending_valid[1] <= pending_valid[1] && pending_push;
    end else if (pending_push) begin
      pending_valid[0] <= 1'b1;
      pending_valid[1] <= pending_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      pending_tensor[0] <= pending_valid[1] ? pending_tensor[1] : pair_tensor;
      pending_amax[0] <= pending_valid[1] ? pending_amax[1] : reduced_max;
      pending_set[0] <= pending_valid[1] ? pending_set[1] : pair_set;
      pending_tensor[1] <= pair_tensor;
      pending_amax[1] <= reduced_max;
      pending_set[1] <= pair_set;
    end else if (!pending_valid[0]) begin
      pending_tensor[0] <= pair_tensor;
      pending_amax[0] <= reduced_max;
      pending_set[0] <= pair_set;
    end else if (!pending_valid[1]) begin
      pending_tensor[1] <= pair_tensor;
      pending_amax[1] <= reduced_max;
      pending_set[1] <= pair_set;
    end
  end

  // request queue; set and lost bits reset, since the return path copies the head entry every cycle
  always_ff @(posedge clk) begin
    if (push) begin
      queue_tensor[queue_tail] <= amax_tx_data[39:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_set <= '0;
    end else if (push) begin
      queue_set[queue_tail] <= offer_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!rst_n) begin
        queue_lost[entry] <= 1'b0;
      end else if (push && (queue_tail == entry[1:0])) begin
        queue_lost[entry] <= offer_lost || power_down;
      end else if (power_down) begin
        queue_lost[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign queue_empty = (queue_count == 3'd0);
  assign queue_busy = !queue_empty || amax_tx_valid;

  // return port registers, the sign bit ignored
  always_ff @(posedge clk) begin
    rx_valid <= amax_rx_valid;
    rx_tensor <= amax_rx_data[39:32];
    rx_magnitude <= amax_rx_data[30:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= amax_rx_ready;
    end
  end

  // classify the return against the queue head
  always_comb begin
    rx_accepted = rx_valid && rx_ready;
    rx_exponent = rx_magnitude[30:23];
    zero_class = (rx_exponent == 8'd0);
    non_finite = (rx_exponent == 8'hFF);
    mismatch = (queue_tensor[queue_head] != rx_tensor);
    head_lost = queue_lost[queue_head] || power_down;
    pop = rx_accepted && !queue_empty;
    return_valid = pop;
    return_tensor = rx_tensor;
    return_magnitude = rx_magnitude;
    return_history = !non_finite;
    return_rescale = !zero_class && !non_finite && !head_lost && !mismatch;
    return_drain = !head_lost && !mismatch;
    return_set = queue_set[queue_head];
    release_valid = pop && mismatch && !head_lost;
    release_set = queue_set[queue_head];
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_amax_special <= 1'b0;
      event_proto_error <= 1'b0;
      event_orphan <= 1'b0;
    end else begin
      event_amax_special <= pop && (zero_class || non_finite);
      event_proto_error <= pop && mismatch;
      event_orphan <= rx_accepted && queue_empty;
    end
  end

  // amax_rx_ready is high for single cycles, since an acceptance is seen only a cycle later
  always_comb begin
    rx_ready_next = !amax_rx_ready && !rx_accepted && history_idle && !set_draining && clear_done && !bist_active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amax_rx_ready <= 1'b0;
    end else begin
      amax_rx_ready <= rx_ready_next;
    end
  end

endmodule
