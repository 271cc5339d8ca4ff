// APB slave and core register file
module are_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic [3:0]  peers,
  input  logic        status_iso,
  input  logic        status_busy,
  input  logic        status_ready,
  input  logic        status_mbist_done,
  input  logic        status_mbist_fail,
  input  logic        status_lane_powered,
  input  logic [5:0]  mbist_fail_index,
  input  logic        event_scale_error,
  input  logic        event_amax_special,
  input  logic        event_proto_error,
  input  logic        event_orphan,
  input  logic [1:0]  event_lost_count,
  input  logic        event_extra,
  input  logic        event_chunk_done,
  output logic        scale_read_request,
  output logic [7:0]  scale_read_index,
  input  logic        scale_read_issued,
  input  logic        scale_read_ack,
  input  logic [8:0]  scale_read_data,
  output logic        irq
);

  // Word indexes of the registers
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_PEERS = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] INDEX_COUNTER_FIRST = 10'd5;
  localparam logic [9:0] INDEX_MBIST = 10'd12;
  localparam logic [9:0] INDEX_SCALE_INDEX = 10'd13;
  localparam logic [9:0] INDEX_SCALE_VALUE = 10'd14;

  localparam logic [31:0] ID_VALUE = 32'h4152_4501;

  // After a core reset the APB side may still be taking an answer given before it, up to three pclk edges later.
  // The core waits longer than that before it answers again, so the held response never changes under that capture.
  localparam int ANSWER_HOLD_CYCLES = 32;
  localparam int COUNTERS = 7;
  localparam int IRQ_BITS = 7;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SCALE_WAIT,
    SCALE_ABORT,
    ANSWER
  } state_t;

  // APB side
  logic        apb_rst_n;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_pclk;
  logic        start;
  logic        finish;

  // Core side
  logic                     request_clk;
  state_t                   state;
  logic [5:0]               hold_count;
  logic                     acknowledge;
  logic [9:0]               command_address;
  logic                     command_write;
  logic [31:0]              command_wdata;
  logic [31:0]              response_data;
  logic                     response_error;
  logic [IRQ_BITS-1:0]      irq_status;
  logic [IRQ_BITS-1:0]      irq_enable;
  logic [IRQ_BITS-1:0]      irq_events;
  logic [IRQ_BITS-1:0]      irq_clear;
  logic                     mbist_fail_previous;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][1:0] counter_increment;
  logic [COUNTERS-1:0]      counter_clear;
  logic [7:0]               scale_index;
  logic                     execute;
  logic                     write_access;
  logic                     read_access;
  logic                     mapped;
  logic                     peers_write;
  logic                     peers_value_valid;
  logic                     peers_error;
  logic                     scale_read;
  logic [31:0]              read_value;

  // Synchronize the APB reset
  are_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Bring the acknowledge into pclk
  are_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  // Start a request only once the last acknowledge has fallen
  assign start = psel && !pready && !request && !acknowledge_pclk;
  assign finish = request && acknowledge_pclk;

  // Raise and drop the request, answer the bus
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish;
      pslverr <= finish && response_error;
      if (start)
        request <= 1'b1;
      if (finish) begin
        request <= 1'b0;
        prdata <= response_data;
      end
    end
  end

  // Hold the command for the core
  // No reset: presetn clears the request while the core may still take these fields, so they change only when a
  // request starts. The core reads them only while its synchronized request is high.
  always_ff @(posedge pclk) begin
    if (apb_rst_n && start) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // Bring the request into clk
  are_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  // Count the wait after a core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      hold_count <= 6'(ANSWER_HOLD_CYCLES);
    else if (hold_count != 6'd0)
      hold_count <= hold_count - 6'd1;
  end

  // Serve one access per request rising
  // The address and data are held by the APB side while the request is high, so they are taken without synchronizers.
  // The response is not reset, since the APB side may be sampling it; it is cleared once the request is seen low.
  // A request that falls during a scale read withdraws the read if the scale unit has not issued it, and otherwise
  // lets it finish unanswered, so that no late acknowledge answers a later read.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      scale_read_request <= 1'b0;
      command_address <= '0;
      command_write <= 1'b0;
      command_wdata <= '0;
    end else begin
      case (state)

        // Take the command
        IDLE: begin
          if (!request_clk) begin
            response_data <= '0;
            response_error <= 1'b0;
          end
          if (request_clk && hold_count == 6'd0) begin
            command_address <= request_address;
            command_write <= request_write;
            command_wdata <= request_wdata;
            state <= EXECUTE;
          end
        end

        // Access the register
        EXECUTE: begin
          response_data <= read_value;
          response_error <= !mapped || peers_error;
          if (scale_read) begin
            scale_read_request <= 1'b1;
            state <= SCALE_WAIT;
          end else if (request_clk) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end

        // Wait for the scale macro
        SCALE_WAIT: begin
          if (scale_read_ack) begin
            scale_read_request <= 1'b0;
            response_data <= {23'd0, scale_read_data};
            if (request_clk) begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end else if (!request_clk) begin
            if (scale_read_issued) begin
              state <= SCALE_ABORT;
            end else begin
              scale_read_request <= 1'b0;
              state <= IDLE;
            end
          end
        end

        // Finish an issued scale read nobody waits for
        SCALE_ABORT: begin
          if (scale_read_ack) begin
            scale_read_request <= 1'b0;
            state <= IDLE;
          end
        end

        // Hold the answer until the request falls
        ANSWER: begin
          if (!request_clk) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the command
  assign execute = (state == EXECUTE);
  assign write_access = execute && command_write;
  assign read_access = execute && !command_write;
  assign mapped = (command_address <= INDEX_SCALE_VALUE);
  assign peers_value_valid = (command_wdata[3:0] != 4'd0) && (command_wdata[3:0] <= 4'd8);
  assign peers_write = write_access && (command_address == INDEX_PEERS);
  assign peers_error = peers_write && (status_busy || !peers_value_valid);
  assign scale_read = read_access && (command_address == INDEX_SCALE_VALUE);

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (!command_write) begin
      case (command_address)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_PEERS: read_value = {28'd0, peers};
        INDEX_STATUS: read_value = {26'd0, status_lane_powered, status_mbist_fail, status_mbist_done, status_ready, status_busy, status_iso};
        INDEX_IRQ_STATUS: read_value = {25'd0, irq_status};
        INDEX_IRQ_ENABLE: read_value = {25'd0, irq_enable};
        INDEX_MBIST: read_value = {24'd0, mbist_fail_index, status_mbist_fail, status_mbist_done};
        INDEX_SCALE_INDEX: read_value = {24'd0, scale_index};
        default: begin
          for (int index = 0; index < COUNTERS; index++)
            if (command_address == INDEX_COUNTER_FIRST + 10'(index))
              read_value = {16'd0, counter[index]};
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      peers <= 4'd8;
      irq_enable <= '0;
      scale_index <= '0;
    end else if (write_access) begin
      if (peers_write && !peers_error)
        peers <= command_wdata[3:0];
      if (command_address == INDEX_IRQ_ENABLE)
        irq_enable <= command_wdata[IRQ_BITS-1:0];
      if (command_address == INDEX_SCALE_INDEX)
        scale_index <= command_wdata[7:0];
    end
  end

  assign scale_read_index = scale_index;

  // Interrupt events and their write-one-to-clear
  assign irq_events = {
    status_mbist_fail && !mbist_fail_previous,
    event_extra,
    event_lost_count != 2'd0,
    event_orphan,
    event_proto_error,
    event_amax_special,
    event_scale_error
  };
  assign irq_clear = (write_access && command_address == INDEX_IRQ_STATUS) ? command_wdata[IRQ_BITS-1:0] : '0;

  // Sticky status, an event wins over its clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      mbist_fail_previous <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      mbist_fail_previous <= status_mbist_fail;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Counter increments in register order
  assign counter_increment[0] = {1'b0, event_scale_error};
  assign counter_increment[1] = {1'b0, event_amax_special};
  assign counter_increment[2] = {1'b0, event_proto_error};
  assign counter_increment[3] = {1'b0, event_orphan};
  assign counter_increment[4] = event_lost_count;
  assign counter_increment[5] = {1'b0, event_extra};
  assign counter_increment[6] = {1'b0, event_chunk_done};

  // Saturating counters, read to clear
  // An increment in the cycle of the clearing read is kept.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] base;
    logic [16:0] sum;

    assign counter_clear[index] = read_access && (command_address == INDEX_COUNTER_FIRST + 10'(index));
    assign base = counter_clear[index] ? 16'd0 : counter[index];
    assign sum = {1'b0, base} + {15'd0, counter_increment[index]};

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        counter[index] <= '0;
      else
        counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
