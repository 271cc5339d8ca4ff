// Engine top-level testbench
`timescale 1ns/1ps
module are_tb;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int EGRESS_DEPTH = 8192;
  localparam int AMAX_DEPTH = 128;
  localparam int LATENCY_LIMIT = 15;
  localparam int THROUGHPUT_LIMIT = 31900;
  localparam int HISTORY_ROWS = 256;

  // script operations
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_APB_WRITE = 8'h02;
  localparam logic [7:0] OP_APB_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h04;
  localparam logic [7:0] OP_PAUSE = 8'h05;
  localparam logic [7:0] OP_WAIT_TX = 8'h06;
  localparam logic [7:0] OP_WAIT_OUT = 8'h07;
  localparam logic [7:0] OP_POWER_DOWN = 8'h08;
  localparam logic [7:0] OP_POWER_UP = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_APB_RESET = 8'h0B;
  localparam logic [7:0] OP_FABRIC = 8'h0C;
  localparam logic [7:0] OP_OUT_READY = 8'h0D;
  localparam logic [7:0] OP_TX_READY = 8'h0E;
  localparam logic [7:0] OP_ORPHAN = 8'h10;
  localparam logic [7:0] OP_MBIST = 8'h11;
  localparam logic [7:0] OP_MBIST_STOP = 8'h12;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h13;
  localparam logic [7:0] OP_MARK = 8'h14;
  localparam logic [7:0] OP_TRUNCATE = 8'h15;
  localparam logic [7:0] OP_APB_SWEEP = 8'h16;
  localparam logic [7:0] OP_WAIT_TX_VALID = 8'h17;
  localparam logic [7:0] OP_POLL_START = 8'h18;
  localparam logic [7:0] OP_POLL_STOP = 8'h19;
  localparam logic [7:0] OP_APB_JOIN = 8'h1A;
  localparam logic [7:0] OP_IN_GAPS = 8'h1B;
  localparam logic [7:0] OP_CHUNK = 8'h1C;
  localparam logic [7:0] OP_CHUNK_SCALES = 8'h1D;
  localparam logic [7:0] OP_POWER_PULSE = 8'h1E;
  localparam logic [7:0] OP_EXPECT_TX = 8'h1F;
  localparam logic [7:0] OP_W1C_SWEEP = 8'h20;
  localparam logic [7:0] OP_END = 8'hFF;

  // fabric and ready modes
  localparam int FABRIC_FIXED = 0;
  localparam int FABRIC_RANDOM = 1;
  localparam int FABRIC_HOLD = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL_AT = 2;
  localparam int READY_LOW = 3;

  // register addresses and interrupt bits
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PEERS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_CNT_ORPHAN = 12'h020;
  localparam logic [11:0] ADDRESS_CNT_EXTRA = 12'h028;
  localparam int IRQ_ORPHAN = 3;
  localparam int IRQ_EXTRA = 5;
  localparam logic [31:0] ID_VALUE = 32'h41524501;

  // ports of the engine
  logic         clk;
  logic         rst_n;
  logic         irq;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [7:0]   in_tensor;
  logic [19:0]  in_offset;
  logic [7:0]   in_scale;
  logic         in_fmt;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [7:0]   out_tensor;
  logic [19:0]  out_offset;
  logic [7:0]   out_scale;
  logic         out_fmt;
  logic         amax_tx_valid;
  logic         amax_tx_ready;
  logic [39:0]  amax_tx_data;
  logic         amax_rx_valid;
  logic         amax_rx_ready;
  logic [39:0]  amax_rx_data;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pwr_iso_req;
  logic         pwr_iso_ack;
  logic         test_mode;
  logic         scan_en;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;
  logic         mbist_en;
  logic [2:0]   mbist_algo;
  logic         mbist_done;
  logic         mbist_fail;

  are_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .irq           (irq),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_tensor     (in_tensor),
    .in_offset     (in_offset),
    .in_scale      (in_scale),
    .in_fmt        (in_fmt),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tensor    (out_tensor),
    .out_offset    (out_offset),
    .out_scale     (out_scale),
    .out_fmt       (out_fmt),
    .amax_tx_valid (amax_tx_valid),
    .amax_tx_ready (amax_tx_ready),
    .amax_tx_data  (amax_tx_data),
    .amax_rx_valid (amax_rx_valid),
    .amax_rx_ready (amax_rx_ready),
    .amax_rx_data  (amax_rx_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pwr_iso_req   (pwr_iso_req),
    .pwr_iso_ack   (pwr_iso_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_algo    (mbist_algo),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // vectors from the reference model
  logic [95:0]  script [0:SCRIPT_DEPTH-1];
  logic [295:0] egress_expected [0:EGRESS_DEPTH-1];
  logic [95:0]  amax_expected [0:AMAX_DEPTH-1];
  string        test_name;

  // run state
  real          clk_period;
  int           cycle;
  int           errors;
  int           last_progress;
  int           beats_done;
  int           script_line;
  int           mark_beats;
  int           mark_cycle;
  int           egress_ptr;
  int           egress_total;
  int           tx_ptr;
  int           rx_ptr;
  int           amax_total;
  int           return_due [0:AMAX_DEPTH-1];
  int           fabric_mode;
  int           fabric_parameter;
  int           out_ready_mode;
  int           out_ready_parameter;
  int           tx_ready_mode;
  int           tx_ready_parameter;
  int           gap_percent;
  logic         orphan_request;
  logic [39:0]  orphan_data;
  logic         presenting_orphan;
  int           latency_queue [$];
  int           latency_max;
  int           last_out_ready_low;
  logic         drain_pending;
  logic         accepted_return_before;
  int           reset_cycles;
  int           release_cycles;
  int           iso_request_cycles;
  int           iso_release_cycles;
  logic         ack_before;
  int           mbist_cycles;
  logic         apb_lock;
  logic         apb_background_busy;
  logic         poll_stop_request;
  logic         poll_running;
  int           poll_sum;
  int           last_accept_cycle;
  int           offer_delay;
  logic         tx_valid_before;
  int           power_up_cycles;
  logic         close_pending;
  logic [39:0]  close_expected;
  logic         reset_applied;
  logic         rail_off;
  logic         rail_off_before;
  longint unsigned gate_edges_before;
  logic         gate_edge_reported;
  int           rail_off_windows;

  // stream monitors
  int in_transfers;
  int in_violations;
  int out_transfers;
  int out_violations;
  int tx_transfers;
  int tx_violations;
  int rx_transfers;
  int rx_violations;

  are_stream_monitor u_in_monitor (
    .clk        (clk),
    .enable     (rst_n),
    .valid      (in_valid),
    .ready      (in_ready),
    .data       ({27'd0, in_tensor, in_offset, in_scale, in_fmt, in_data}),
    .transfers  (in_transfers),
    .violations (in_violations)
  );

  are_stream_monitor u_out_monitor (
    .clk        (clk),
    .enable     (rst_n),
    .valid      (out_valid),
    .ready      (out_ready),
    .data       ({27'd0, out_tensor, out_offset, out_scale, out_fmt, out_data}),
    .transfers  (out_transfers),
    .violations (out_violations)
  );

  are_stream_monitor u_amax_tx_monitor (
    .clk        (clk),
    .enable     (rst_n),
    .valid      (amax_tx_valid),
    .ready      (amax_tx_ready),
    .data       ({280'd0, amax_tx_data}),
    .transfers  (tx_transfers),
    .violations (tx_violations)
  );

  are_stream_monitor u_amax_rx_monitor (
    .clk        (clk),
    .enable     (rst_n),
    .valid      (amax_rx_valid),
    .ready      (amax_rx_ready),
    .data       ({280'd0, amax_rx_data}),
    .transfers  (rx_transfers),
    .violations (rx_violations)
  );

  // Report a failure and stop after many
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 60) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  endtask

  // Beat data from the model's hash
  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846CA68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic logic [255:0] beat_data(input logic [23:0] seed, input logic [7:0] and_mask,
                                             input logic [7:0] or_mask);
    logic [255:0] data;
    logic [31:0]  word;
    for (int index = 0; index < 8; index++) begin
      word = hash32({5'd0, seed, index[2:0]});
      for (int lane_byte = 0; lane_byte < 4; lane_byte++)
        data[32*index + 8*lane_byte +: 8] = (word[8*lane_byte +: 8] & and_mask) | or_mask;
    end
    return data;
  endfunction

  // Clocks: clk from +period_ns, pclk 10 ns with an offset phase
  initial begin
    clk = 1'b0;
    clk_period = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > 40000) begin
      $display("BENCH FAIL cycle %0d: no progress for 40000 cycles (hang) at script line %0d (0x%024x)", cycle,
               script_line, script[script_line]);
      $display("egress word %0d, amax request %0d, return %0d, beats %0d", egress_ptr, tx_ptr, rx_ptr, beats_done);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > 1500000) begin
      $display("BENCH FAIL cycle %0d: run too long", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Egress checker
  task automatic check_egress_word();
    logic [295:0] expected;
    logic [2:0]   flags;
    expected = egress_expected[egress_ptr];
    flags = expected[295:293];
    if (egress_ptr >= EGRESS_DEPTH || flags == 3'b111) begin
      fail($sformatf("unexpected egress word tensor %0d offset 0x%05x", out_tensor, out_offset));
      return;
    end
    if (out_tensor != expected[292:285] || out_offset != expected[284:265]
        || out_scale != expected[264:257] || out_fmt != expected[256]) begin
      fail($sformatf("egress word %0d tag: tensor %0d offset 0x%05x scale %0d fmt %0d, expected tensor %0d offset 0x%05x scale %0d fmt %0d",
                     egress_ptr, out_tensor, out_offset, $signed(out_scale), out_fmt,
                     expected[292:285], expected[284:265], $signed(expected[264:257]), expected[256]));
    end
    if (out_data != expected[255:0]) begin
      for (int element = 0; element < 32; element++)
        if (out_data[8*element +: 8] != expected[8*element +: 8]) begin
          fail($sformatf("egress word %0d (tensor %0d offset 0x%05x) element %0d: 0x%02x, expected 0x%02x",
                         egress_ptr, expected[292:285], expected[284:265], element,
                         out_data[8*element +: 8], expected[8*element +: 8]));
          break;
        end
    end
    if (flags[1]) begin
      drain_pending = 1'b0;
      if (latency_queue.size() == 0) begin
        fail("chunk started on egress with no return waiting for it");
      end else begin
        int accepted;
        int latency;
        accepted = latency_queue.pop_front();
        latency = cycle - accepted;
        if (last_out_ready_low < accepted) begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("amax return to first output took %0d cycles (limit %0d)", latency, LATENCY_LIMIT));
        end
      end
    end
    egress_ptr = egress_ptr + 1;
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      check_egress_word();
      last_progress = cycle;
    end
    if (!out_ready)
      last_out_ready_low = cycle;

    // next cycle's ready
    case (out_ready_mode)
      READY_RANDOM: out_ready <= $urandom_range(99) < out_ready_parameter;
      READY_STALL_AT: out_ready <= egress_ptr < out_ready_parameter;
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= 1'b1;
    endcase
  end

  // Amax request checker and the fabric's return side
  always @(posedge clk) begin
    logic [95:0] record;
    int          delay;

    // cycles from the last ingress beat to a new offer
    if (rst_n && amax_tx_valid && !tx_valid_before)
      offer_delay = cycle - last_accept_cycle;
    tx_valid_before <= rst_n && amax_tx_valid;

    if (rst_n && amax_tx_valid && amax_tx_ready && close_pending) begin
      if (amax_tx_data != close_expected)
        fail($sformatf("close-maximum chunk: amax request 0x%010x, expected 0x%010x", amax_tx_data, close_expected));
      else
        $display("cycle %0d: close-maximum chunk offered amax 0x%010x", cycle, amax_tx_data);
      close_pending = 1'b0;
      last_progress = cycle;
    end else if (rst_n && amax_tx_valid && amax_tx_ready) begin
      record = amax_expected[tx_ptr];
      if (tx_ptr >= AMAX_DEPTH || record[95:88] == 8'hFF) begin
        fail($sformatf("unexpected amax request 0x%010x", amax_tx_data));
      end else begin
        if (amax_tx_data != record[79:40])
          fail($sformatf("amax request %0d: 0x%010x, expected 0x%010x", tx_ptr, amax_tx_data, record[79:40]));
        case (fabric_mode)
          FABRIC_FIXED: delay = fabric_parameter;
          FABRIC_RANDOM: delay = $urandom_range(fabric_parameter);
          default: delay = 0;
        endcase
        return_due[tx_ptr] = cycle + delay;
        tx_ptr = tx_ptr + 1;
      end
      last_progress = cycle;
    end

    // a return is taken
    accepted_return_before <= 1'b0;
    if (rst_n && amax_rx_valid && amax_rx_ready) begin
      if (accepted_return_before)
        fail("amax return taken in two consecutive cycles");
      if (drain_pending)
        fail("amax return taken while a chunk is draining");
      accepted_return_before <= 1'b1;
      if (presenting_orphan) begin
        presenting_orphan = 1'b0;
        orphan_request = 1'b0;
      end else begin
        if (amax_expected[rx_ptr][88]) begin
          latency_queue.push_back(cycle);
          drain_pending = 1'b1;
        end
        rx_ptr = rx_ptr + 1;
      end
      amax_rx_valid <= 1'b0;
      last_progress = cycle;
    end else if (rst_n && accepted_return_before && amax_rx_ready) begin
      fail("amax_rx_ready high in the cycle after a return was taken");
    end else if (rst_n && drain_pending && amax_rx_ready) begin
      fail("amax_rx_ready high while a chunk waits for its drain");
    end

    // present the next return: in request order, when due
    if (!rst_n) begin
      amax_rx_valid <= 1'b0;
      presenting_orphan = 1'b0;
    end else if (!(amax_rx_valid && !amax_rx_ready)) begin
      if (orphan_request && !presenting_orphan && rx_ptr == tx_ptr) begin
        amax_rx_valid <= 1'b1;
        amax_rx_data <= orphan_data;
        presenting_orphan = 1'b1;
      end else if (!orphan_request && fabric_mode != FABRIC_HOLD && rx_ptr < tx_ptr
                   && cycle + 1 >= return_due[rx_ptr]) begin
        amax_rx_valid <= 1'b1;
        amax_rx_data <= amax_expected[rx_ptr][39:0];
      end
    end

    case (tx_ready_mode)
      READY_RANDOM: amax_tx_ready <= $urandom_range(99) < tx_ready_parameter;
      READY_LOW: amax_tx_ready <= 1'b0;
      default: amax_tx_ready <= 1'b1;
    endcase
  end

  // Rules on ready outputs around resets, isolation and BIST
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      release_cycles <= 0;
    end else begin
      reset_cycles <= 0;
      release_cycles <= release_cycles + 1;
    end
    if (!rst_n && reset_cycles >= 3) begin
      if (!pwr_iso_ack)
        fail("pwr_iso_ack low during rst_n");
      if (irq || mbist_done || mbist_fail)
        fail("irq, mbist_done or mbist_fail high during rst_n");
      if (in_ready)
        fail("in_ready high during rst_n");
      if (amax_rx_ready)
        fail("amax_rx_ready high during rst_n");
      if (out_valid)
        fail("out_valid high during rst_n");
      if (amax_tx_valid)
        fail("amax_tx_valid high during rst_n");
    end
    if (rst_n && release_cycles < 18 && in_ready)
      fail($sformatf("in_ready high %0d cycles after rst_n release, before the lane power-up", release_cycles));
    if (rst_n && release_cycles < HISTORY_ROWS && amax_rx_ready)
      fail($sformatf("amax_rx_ready high %0d cycles after rst_n release, before the history is cleared", release_cycles));

    // isolation
    if (pwr_iso_req) begin
      iso_request_cycles <= iso_request_cycles + 1;
      iso_release_cycles <= 0;
    end else begin
      iso_request_cycles <= 0;
      iso_release_cycles <= iso_release_cycles + 1;
    end
    if (rst_n && pwr_iso_ack && in_ready)
      fail("in_ready high while pwr_iso_ack is high");
    if (rst_n && iso_request_cycles >= 4 && in_ready)
      fail("in_ready high while pwr_iso_req is high");
    ack_before <= pwr_iso_ack;
    if (rst_n && release_cycles > 4 && ack_before && !pwr_iso_ack && !pwr_iso_req && iso_release_cycles < 16)
      fail($sformatf("pwr_iso_ack fell %0d cycles after pwr_iso_req, before 16 cycles of lane reset", iso_release_cycles));

    // memory BIST
    if (mbist_en)
      mbist_cycles <= mbist_cycles + 1;
    else
      mbist_cycles <= 0;
    if (rst_n && mbist_cycles >= 4 && (in_ready || amax_rx_ready))
      fail("a stream port is ready during memory BIST");
  end

  // Isolation while the lane rail is off
  // The power manager turns the rail off only while pwr_iso_ack is high and lowers pwr_iso_req only once the rail
  // is back on, so both high mark it off. The clamp models then read a one from every lane output. Each clamp must
  // still give 0, and no lane clock gate may pass an edge. The falling edge sees the rising edge's updates settled.
  always @(negedge clk) begin
    if (!rst_n && reset_cycles >= 3)
      reset_applied = 1'b1;
    rail_off = reset_applied && pwr_iso_req && pwr_iso_ack && !test_mode;
    if (rail_off && !rail_off_before)
      rail_off_windows++;
`ifndef ARE_NO_PROBES
    if (rail_off && rail_off_before && are_clock_gate_probe::edges != gate_edges_before
        && !gate_edge_reported) begin
      fail("a lane clock gate passed an edge while the lane rail was off");
      gate_edge_reported = 1'b1;
    end
    if (!rail_off)
      gate_edge_reported = 1'b0;
    if (are_clamp_probe::leaks != 0) begin
      fail($sformatf("clamp %s passed a lane output while the lane rail was off", are_clamp_probe::leaking_cell));
      are_clamp_probe::leaks = 0;
    end
    are_clamp_probe::rail_off = rail_off;
    gate_edges_before = are_clock_gate_probe::edges;
`endif
    rail_off_before = rail_off;
  end

  // APB checks on every pclk edge
  always @(posedge pclk) begin
    if (presetn && pslverr && !(psel && penable && pready))
      fail("pslverr high outside the last cycle of a transfer");
  end

  // APB master
  // Inputs change 1 ns after a pclk edge, so that no edge samples them as they change.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
    int waited;
    while (apb_lock) begin
      @(posedge pclk);
      #1.0;
    end
    apb_lock = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #1.0;
      penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          if (waited == 0)
            fail($sformatf("APB transfer to 0x%03x finished with no wait state", address));
          read_data = prdata;
          error = pslverr;
          break;
        end
        waited = waited + 1;
        if (waited > 3000) begin
          fail($sformatf("APB transfer to 0x%03x never finished", address));
          break;
        end
      end
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    apb_lock = 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    @(posedge pclk);
    #1.0;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (aborted)
      fail($sformatf("APB write to 0x%03x aborted", address));
    else if (error != expect_error)
      fail($sformatf("APB write 0x%08x to 0x%03x: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read_value(input logic [11:0] address, output logic [31:0] value, output logic error);
    logic aborted;
    @(posedge pclk);
    #1.0;
    apb_transfer(1'b0, address, 32'd0, value, error, aborted);
    if (aborted)
      fail($sformatf("APB read of 0x%03x aborted", address));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input logic expect_error);
    logic [31:0] value;
    logic        error;
    apb_read_value(address, value, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
    if ((value & mask) != (expected & mask))
      fail($sformatf("APB read of 0x%03x: 0x%08x, expected 0x%08x (mask 0x%08x)", address, value, expected, mask));
  endtask

  // Background counter polling
  task automatic poll_counter(input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    poll_running = 1'b1;
    while (!poll_stop_request) begin
      apb_read_value(address, value, error);
      poll_sum = poll_sum + int'(value[15:0]);
      if (error)
        fail($sformatf("APB poll of 0x%03x answered pslverr", address));
    end
    apb_read_value(address, value, error);
    poll_sum = poll_sum + int'(value[15:0]);
    poll_running = 1'b0;
  endtask

  // One clk cycle, ending a fifth of a period after the edge, where inputs may change safely
  task automatic step();
    @(posedge clk);
    #(clk_period * 0.2);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
    last_progress = cycle;
  endtask

  // Ingress beat from the model's hash
  task automatic drive_beat(input logic [7:0] tensor, input logic [19:0] offset, input logic [7:0] scale,
                            input logic fmt, input logic [7:0] and_mask, input logic [7:0] or_mask,
                            input logic [23:0] seed, input int gap);
    drive_word(tensor, offset, scale, fmt, beat_data(seed, and_mask, or_mask), gap);
  endtask

  // Ingress word: held until taken
  task automatic drive_word(input logic [7:0] tensor, input logic [19:0] offset, input logic [7:0] scale,
                            input logic fmt, input logic [255:0] data, input int gap);
    int idle;
    idle = gap;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      idle = idle + $urandom_range(3, 1);
    if (idle > 0) begin
      in_valid = 1'b0;
      repeat (idle) step();
    end
    in_valid = 1'b1;
    in_tensor = tensor;
    in_offset = offset;
    in_scale = scale;
    in_fmt = fmt;
    in_data = data;

    // ready is read at the edge, before the engine's flops update
    forever begin
      @(posedge clk);
      if (in_ready)
        break;
    end
    beats_done = beats_done + 1;
    last_progress = cycle;
    #(clk_period * 0.2);
    last_accept_cycle = cycle;
    in_valid = 1'b0;
  endtask

  // Whole chunk in bursts
  task automatic drive_chunk(input logic [95:0] header, input logic [95:0] scales);
    logic [7:0]  tensor;
    logic [12:0] chunk;
    logic        fmt;
    int          burst;
    logic [23:0] seed;
    int          peers;
    logic [7:0]  and_mask;
    logic [7:0]  or_mask;
    logic [63:0] peer_scales;
    tensor = header[87:80];
    fmt = header[79];
    chunk = header[76:64];
    burst = int'(header[63:56]);
    seed = header[55:32];
    peers = int'(header[19:16]);
    and_mask = header[15:8];
    or_mask = header[7:0];
    peer_scales = scales[63:0];
    for (int start = 0; start < 128; start += burst)
      for (int peer = 0; peer < peers; peer++)
        for (int beat = start; beat < start + burst && beat < 128; beat++) begin
          drive_beat(tensor, {chunk, beat[6:0]}, peer_scales[8*peer +: 8], fmt, and_mask, or_mask, seed, 0);
          seed = seed + 1;
        end
  endtask

  // Core reset, with the fabric's outstanding requests cancelled
  task automatic core_reset(input int length, input logic [7:0] flags, input int egress_index, input int amax_index);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    if (flags[0])
      presetn = 1'b0;
    egress_ptr = egress_index;
    tx_ptr = amax_index;
    rx_ptr = amax_index;
    latency_queue.delete();
    drain_pending = 1'b0;
    orphan_request = 1'b0;
    fork
      begin
        repeat (length) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        if (flags[0]) begin
          @(posedge pclk);
          repeat (4) @(posedge pclk);
          #1.1;
          presetn = 1'b1;
        end
      end
    join
    if (flags[2]) begin
      orphan_data = {8'h5A, 32'h3F800000};
      orphan_request = 1'b1;
    end
    if (flags[1]) begin
      apb_background_busy = 1'b1;
      fork
        begin
          logic [31:0] value;
          logic        error;
          logic        aborted;
          apb_transfer(1'b0, ADDRESS_PEERS, 32'd0, value, error, aborted);
          if (aborted || error || value != 32'd8)
            fail($sformatf("APB read of PEERS in the first cycle after rst_n: 0x%08x, pslverr %0d", value, error));
          apb_background_busy = 1'b0;
        end
      join_none
    end
    #(clk_period * 0.2);
    last_progress = cycle;
  endtask

  // APB reset alone, then an access in its first cycle after
  task automatic apb_reset(input int length, input logic access_after);
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    if (access_after)
      read_id_now();
  endtask

  // ID read started at once, in the first cycle after a reset
  task automatic read_id_now();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, value, error, aborted);
    if (aborted || error || value != ID_VALUE)
      fail($sformatf("APB read of ID in the first cycle after a reset: 0x%08x, pslverr %0d, aborted %0d",
                     value, error, aborted));
  endtask

  // Resets in each cycle of an APB write across the bridge
  task automatic apb_sweep(input int kind, input logic [11:0] address, input logic [31:0] first,
                           input logic [31:0] second);
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    int          start_cycle;
    int          pclk_cycles;
    int          clk_cycles;
    int          limit;
    logic [31:0] value;

    // measure a clean write
    @(posedge pclk);
    #1.0;
    start_cycle = cycle;
    fork
      apb_transfer(1'b1, address, first, read_data, error, aborted);
      begin
        pclk_cycles = 0;
        while (!(psel && penable && pready)) begin
          @(posedge pclk);
          pclk_cycles++;
        end
      end
    join
    clk_cycles = cycle - start_cycle;
    limit = (kind == 0) ? pclk_cycles + 1 : clk_cycles + 2;
    $display("sweep %0d: a write takes %0d pclk and %0d clk cycles, reset placed at 0..%0d", kind,
             pclk_cycles, clk_cycles, limit);

    for (int offset = 0; offset <= limit; offset++) begin
      apb_write_check(address, first, 1'b0);
      @(posedge pclk);
      #1.0;
      fork
        apb_transfer(1'b1, address, second, read_data, error, aborted);
        begin
          if (kind == 0) begin
            repeat (offset) @(posedge pclk);
            #1.1;
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #1.1;
            presetn = 1'b1;
          end else begin
            repeat (offset) @(posedge clk);
            #(clk_period * 0.3);
            rst_n = 1'b0;
            if (kind == 2)
              presetn = 1'b0;
            fork
              begin
                repeat (4) @(posedge clk);
                #(clk_period * 0.3);
                rst_n = 1'b1;
              end
              begin
                if (kind == 2) begin
                  repeat (4) @(posedge pclk);
                  #1.1;
                  presetn = 1'b1;
                end
              end
            join
          end
        end
      join
      if (kind == 1 && aborted)
        fail("APB write aborted by a core reset");
      if (!aborted && error)
        fail("APB write answered pslverr across a reset");

      // access in the first cycle after the reset, then the register
      read_id_now();
      apb_read_value(address, value, error);
      if (kind == 0 && value != (first & 32'h7F) && value != (second & 32'h7F))
        fail($sformatf("register 0x%03x holds 0x%08x after an APB reset in cycle %0d of a write", address, value, offset));
      if (kind != 0 && value != 32'd0 && value != (second & 32'h7F))
        fail($sformatf("register 0x%03x holds 0x%08x after a core reset in cycle %0d of a write", address, value, offset));
    end
    apb_write_check(address, second, 1'b0);
    apb_read_check(address, second & 32'h7F, 32'hFFFFFFFF, 1'b0);
    last_progress = cycle;
  endtask

  // Memory BIST with one algorithm
  task automatic run_mbist(input logic [2:0] algorithm, input logic expect_fail);
    int waited;
    if (expect_fail && !$test$plusargs("sram_fault="))
      fail("a fault run needs +sram_fault");
    mbist_algo = algorithm;
    step();
    mbist_en = 1'b1;
    waited = 0;
    while (!mbist_done) begin
      step();
      waited++;
      if (waited > 60000) begin
        fail($sformatf("memory BIST algorithm %0d never finished", algorithm));
        break;
      end
    end
    $display("memory BIST algorithm %0d done after %0d cycles, fail %0d", algorithm, waited, mbist_fail);
    if (mbist_fail != expect_fail)
      fail($sformatf("memory BIST algorithm %0d: mbist_fail %0d, expected %0d", algorithm, mbist_fail, expect_fail));
    last_progress = cycle;
  endtask

  task automatic stop_mbist();
    mbist_en = 1'b0;
    repeat (12) step();
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail still high after mbist_en fell");
  endtask

  // Throughput over a marked window
  task automatic end_window(input logic workload);
    int beats;
    int cycles;
    int rate;
    beats = beats_done - mark_beats;
    cycles = cycle - mark_cycle;
    rate = cycles > 0 ? int'((longint'(beats) * 32 * 1000) / cycles) : 0;
    if (workload)
      $display("FIGURE elements_per_kcycle %0d", rate);
    else
      $display("sustained elements_per_kcycle %0d", rate);
    $display("window: %0d beats in %0d cycles", beats, cycles);
    if (rate < THROUGHPUT_LIMIT)
      fail($sformatf("throughput %0d elements per kcycle, limit %0d", rate, THROUGHPUT_LIMIT));
  endtask

  // Power-down, optionally a number of cycles after the last ingress beat
  // With gather set, the chunk completed by that beat must be gathering: the power-down cycle, three edges
  // after the request rises, has to come before the cycle in which the previous chunk's offer appeared, and
  // nothing may be offered until the acknowledge.
  task automatic power_down(input logic gather, input int delay);
    int power_down_offset;
    repeat (delay) step();
    if (gather) begin
      power_down_offset = cycle + 3 - last_accept_cycle;
      if (offer_delay == 0)
        fail("gather test without an earlier offer to time it");
      else if (power_down_offset >= offer_delay)
        fail($sformatf("power-down %0d cycles after the last beat, not before the offer at %0d", power_down_offset,
                       offer_delay));
      else
        $display("power-down %0d cycles after the last beat, %0d before its offer would come", power_down_offset,
                 offer_delay - power_down_offset);
    end
    pwr_iso_req = 1'b1;
    step();
    while (!pwr_iso_ack) begin
      if (gather && amax_tx_valid)
        fail("amax offered for a chunk whose gather was cut by power-down");
      step();
    end
    $display("cycle %0d: lanes isolated", cycle);
  endtask

  // Power-up, optionally raising out_ready at an offset from the cycle that pwr_iso_ack fell in the power-up before
  // The offset moves the first egress pop over the lane reset release and the credit reload.
  task automatic power_up(input logic ready_rise, input int offset);
    int waited;
    int rise;
    int fell;
    rise = ready_rise ? power_up_cycles + offset : -1;
    if (ready_rise && (power_up_cycles == 0 || rise < 0))
      fail("out_ready sweep at power-up without an earlier power-up to time it");
    pwr_iso_req = 1'b0;
    waited = 0;
    fell = 0;
    while (fell == 0 || waited <= rise) begin
      if (waited == rise)
        out_ready_mode = READY_HIGH;
      step();
      waited++;
      if (fell == 0 && !pwr_iso_ack)
        fell = waited;
    end
    if (ready_rise)
      $display("cycle %0d: lanes powered after %0d cycles, out_ready raised %0d cycles from the acknowledge", cycle,
               fell, offset);
    else
      $display("cycle %0d: lanes powered after %0d cycles", cycle, fell);
    if (!ready_rise)
      power_up_cycles = fell;
  endtask

  // IRQ_STATUS write-one-to-clear swept across a stream of EXTRA events
  // The core cycle of the clearing is not visible at the ports, so each trial times it with a second bit.
  // ORPHAN is set before the trial, is cleared by the same write and is the only enabled interrupt, so irq
  // falls a fixed number of cycles after the clearing cycle. An EXTRA event raises irq the same number of
  // cycles after its own cycle, and that delay from the beat's acceptance is measured first with EXTRA enabled
  // alone. An event therefore came at or after the clearing exactly when its irq time is at or after the fall,
  // which makes the expected EXTRA bit exact. The stream is moved one cycle every two trials, so that some
  // trial puts its last event in the clearing cycle itself.
  task automatic w1c_sweep(input int trials, input int events, input logic [7:0] tensor, input logic [19:0] offset,
                           input logic [7:0] enable_after);
    int          event_delay;
    int          clear_delay;
    int          start;
    int          fall;
    int          last_event;
    int          beat;
    int          early;
    int          coincident;
    int          late;
    logic        expected;
    logic [31:0] value;
    logic        error;

    // measure the delay from an extra beat to irq
    beat = int'(offset[6:0]);
    apb_write_check(ADDRESS_IRQ_STATUS, 32'h28, 1'b0);
    apb_write_check(ADDRESS_IRQ_ENABLE, 32'h20, 1'b0);
    step();
    drive_beat(tensor, {offset[19:7], beat[6:0]}, 8'd0, 1'b0, 8'd0, 8'd0, 24'd0, 0);
    start = last_accept_cycle;
    @(posedge clk);
    while (!irq && cycle - start < 200)
      @(posedge clk);
    event_delay = cycle - start;
    apb_read_check(ADDRESS_CNT_EXTRA, 32'd1, 32'hFFFFFFFF, 1'b0);
    apb_write_check(ADDRESS_IRQ_ENABLE, 32'(1 << IRQ_ORPHAN), 1'b0);
    apb_write_check(ADDRESS_IRQ_STATUS, 32'(1 << IRQ_EXTRA), 1'b0);

    early = 0;
    coincident = 0;
    late = 0;
    clear_delay = 0;
    for (int trial = -1; trial < trials; trial++) begin

      // ORPHAN set by a return with the queue empty
      orphan_data = {tensor, 32'h3F800000};
      orphan_request = 1'b1;
      while (orphan_request || !irq)
        step();

      // the clearing write, a stream of extra beats and the fall of irq
      last_event = -1000;
      fall = 0;
      fork
        apb_write_check(ADDRESS_IRQ_STATUS, 32'h28, 1'b0);
        begin
          while (!psel)
            step();
          start = cycle;
          if (trial >= 0) begin
            repeat (clear_delay - event_delay - events + 1 + trial / 2 - trials / 4)
              step();
            for (int index = 0; index < events; index++) begin
              beat = (beat + 1) % 127;
              drive_beat(tensor, {offset[19:7], beat[6:0]}, 8'd0, 1'b0, 8'd0, 8'd0, 24'd0, 0);
              last_event = last_accept_cycle;
            end
          end
        end
        begin
          while (!psel)
            @(posedge clk);
          while (irq)
            @(posedge clk);
          fall = cycle;
        end
      join
      wait_cycles(8);

      // the expected EXTRA bit follows from the event times against the fall of irq
      if (trial < 0) begin
        clear_delay = fall - start;
        apb_read_check(ADDRESS_IRQ_STATUS, 32'd0, 32'h28, 1'b0);
        $display("write-one-to-clear sweep: irq falls %0d cycles after the write starts, rises %0d after an event",
                 clear_delay, event_delay);
      end else begin
        expected = last_event + event_delay >= fall;
        if (last_event + event_delay < fall)
          early++;
        else if (last_event + event_delay == fall)
          coincident++;
        else
          late++;
        apb_read_value(ADDRESS_IRQ_STATUS, value, error);
        if (value[IRQ_ORPHAN] || value[IRQ_EXTRA] != expected)
          fail($sformatf("IRQ_STATUS 0x%02x after a clearing write whose irq fell in cycle %0d, last event's in %0d: EXTRA should be %0d",
                         value, fall, last_event + event_delay, expected));
        apb_read_check(ADDRESS_CNT_EXTRA, 32'(events), 32'hFFFFFFFF, 1'b0);
      end
      apb_read_check(ADDRESS_CNT_ORPHAN, 32'd1, 32'hFFFFFFFF, 1'b0);
    end

    // every case met, then clean up
    $display("write-one-to-clear sweep: last event before the clearing %0d times, in its cycle %0d, after it %0d",
             early, coincident, late);
    if (early == 0 || coincident == 0 || late == 0)
      fail("write-one-to-clear sweep did not meet every case");
    apb_write_check(ADDRESS_IRQ_STATUS, 32'h28, 1'b0);
    apb_write_check(ADDRESS_IRQ_ENABLE, {24'd0, enable_after}, 1'b0);
  endtask

  // Chunk whose maximum lies in the low fraction bits
  // In beat 0, lane 0 sums element 4 to 1.0625 and element 6 to 1.03125 from two peers; every other element is
  // zero. The two sums agree above fraction bit 19 and no single FP8 code sets bits below 20, so only a maximum
  // tree that compares every bit of the sums offers 1.0625. The request gets no return, so the run ends with it.
  task automatic close_maximum_chunk();
    logic [255:0] data;
    int           waited;
    tx_ready_mode = READY_HIGH;
    apb_write_check(ADDRESS_PEERS, 32'd2, 1'b0);
    close_expected = {8'd201, 32'h3F880000};
    close_pending = 1'b1;
    for (int beat = 0; beat < 128; beat++)
      for (int peer = 0; peer < 2; peer++) begin
        data = '0;
        if (beat == 0) begin
          data[39:32] = peer == 0 ? 8'h38 : 8'h18;
          data[55:48] = peer == 0 ? 8'h38 : 8'h10;
        end
        drive_word(8'd201, {13'd0, beat[6:0]}, 8'd0, 1'b0, data, 0);
      end

    // the offer follows the last beat within the gather latency
    waited = 0;
    while (close_pending && waited < 2000) begin
      step();
      waited++;
    end
    if (close_pending) begin
      fail("close-maximum chunk: no amax request within 2000 cycles");
      close_pending = 1'b0;
    end
  endtask

  // Script interpreter
  task automatic run_script();
    logic [95:0] line;
    logic [7:0]  op;
    logic [7:0]  a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int          pc;
    logic        done;
    pc = 0;
    done = 1'b0;
    while (!done && pc < SCRIPT_DEPTH) begin
      line = script[pc];
      script_line = pc;
      op = line[95:88];
      a = line[87:80];
      b = line[79:64];
      c = line[63:32];
      d = line[31:0];
      last_progress = cycle;
      case (op)
        OP_BEAT:
          drive_beat(line[87:80], line[79:60], line[59:52], line[48], line[47:40], line[39:32], line[31:8],
                     int'(line[7:0]));
        OP_CHUNK: begin
          pc = pc + 1;
          drive_chunk(line, script[pc]);
        end
        OP_APB_WRITE: begin
          if (a[3]) begin
            apb_background_busy = 1'b1;
            fork
              begin
                apb_write_check(b[11:0], c, a[0]);
                apb_background_busy = 1'b0;
              end
            join_none
          end else begin
            apb_write_check(b[11:0], c, a[0]);
          end
        end
        OP_APB_READ:
          apb_read_check(b[11:0], c, d, a[0]);
        OP_WAIT_IDLE: begin
          while (egress_ptr < int'(c) || tx_ptr < int'(d) || (fabric_mode != FABRIC_HOLD && rx_ptr < int'(d))
                 || orphan_request)
            step();
          wait_cycles(int'(b));
        end
        OP_PAUSE:
          wait_cycles(int'(d));
        OP_WAIT_TX:
          while (tx_ptr < int'(d))
            step();
        OP_WAIT_OUT:
          while (egress_ptr < int'(d))
            step();
        OP_WAIT_TX_VALID:
          while (!amax_tx_valid)
            step();
        OP_POWER_DOWN:
          power_down(a[0], int'(d));
        OP_POWER_UP:
          power_up(a[0], int'($signed(d)));
        OP_POWER_PULSE: begin
          pwr_iso_req = 1'b1;
          wait_cycles(int'(d));
          pwr_iso_req = 1'b0;
          while (!pwr_iso_ack)
            step();
          $display("cycle %0d: lanes isolated after a short request", cycle);
          while (pwr_iso_ack)
            step();
          $display("cycle %0d: lanes powered", cycle);
        end
        OP_EXPECT_TX: begin
          if (tx_ptr != int'(d) || amax_tx_valid)
            fail($sformatf("%0d amax requests taken and amax_tx_valid %0d, expected %0d taken and none offered",
                           tx_ptr, amax_tx_valid, d));
        end
        OP_W1C_SWEEP:
          w1c_sweep(int'(a), int'(d[7:0]), b[7:0], c[19:0], d[15:8]);
        OP_CORE_RESET: begin
          core_reset(int'(b), a, int'(c), int'(d));
          $display("cycle %0d: core reset released", cycle);
        end
        OP_APB_RESET: begin
          if (a[0]) begin
            apb_background_busy = 1'b1;
            fork
              begin
                apb_reset(int'(b), a[1]);
                apb_background_busy = 1'b0;
              end
            join_none
          end else begin
            apb_reset(int'(b), a[1]);
          end
        end
        OP_APB_JOIN:
          while (apb_background_busy)
            step();
        OP_FABRIC: begin
          fabric_mode = int'(d);
          fabric_parameter = int'(c);
        end
        OP_OUT_READY: begin
          out_ready_mode = int'(d);
          out_ready_parameter = int'(c);
        end
        OP_TX_READY: begin
          tx_ready_mode = int'(d);
          tx_ready_parameter = int'(c);
        end
        OP_IN_GAPS:
          gap_percent = int'(d);
        OP_ORPHAN: begin
          orphan_data = {b[7:0], c};
          orphan_request = 1'b1;
          while (orphan_request)
            step();
        end
        OP_MBIST:
          run_mbist(a[2:0], c[0]);
        OP_MBIST_STOP:
          stop_mbist();
        OP_CHECK_IRQ: begin
          wait_cycles(6);
          if (irq != d[0])
            fail($sformatf("irq %0d, expected %0d", irq, d[0]));
        end
        OP_MARK: begin
          if (d == 0) begin
            mark_beats = beats_done;
            mark_cycle = cycle;
          end else begin
            end_window(d == 1);
          end
        end
        OP_TRUNCATE: begin
          if (egress_ptr < int'(c) || egress_ptr > int'(d))
            fail($sformatf("egress at word %0d, outside the chunk cut by power-down (%0d to %0d)",
                           egress_ptr, c, d));
          else
            $display("power-down cut the drain after %0d of 128 words", egress_ptr - int'(c));
          egress_ptr = int'(d);
        end
        OP_APB_SWEEP:
          apb_sweep(int'(a), b[11:0], c, d);
        OP_POLL_START: begin
          poll_sum = 0;
          poll_stop_request = 1'b0;
          poll_running = 1'b1;
          fork
            poll_counter(b[11:0]);
          join_none
        end
        OP_POLL_STOP: begin
          poll_stop_request = 1'b1;
          while (poll_running)
            step();
          if (poll_sum != int'(c))
            fail($sformatf("read-clear counter polled during events summed to %0d, expected %0d", poll_sum, c));
        end
        OP_END:
          done = 1'b1;
        default:
          fail($sformatf("unknown script operation 0x%02x at line %0d", op, pc));
      endcase
      pc = pc + 1;
    end
  endtask

  // Main sequence
  initial begin
    int seed;

    // bench state
    cycle = 0;
    errors = 0;
    last_progress = 0;
    beats_done = 0;
    script_line = 0;
    mark_beats = 0;
    mark_cycle = 0;
    egress_ptr = 0;
    tx_ptr = 0;
    rx_ptr = 0;
    fabric_mode = FABRIC_FIXED;
    fabric_parameter = 0;
    out_ready_mode = READY_HIGH;
    out_ready_parameter = 0;
    tx_ready_mode = READY_HIGH;
    tx_ready_parameter = 0;
    gap_percent = 0;
    orphan_request = 1'b0;
    orphan_data = '0;
    presenting_orphan = 1'b0;
    latency_max = 0;
    last_out_ready_low = 0;
    drain_pending = 1'b0;
    accepted_return_before = 1'b0;
    reset_cycles = 0;
    release_cycles = 0;
    iso_request_cycles = 0;
    iso_release_cycles = 0;
    ack_before = 1'b0;
    mbist_cycles = 0;
    apb_lock = 1'b0;
    apb_background_busy = 1'b0;
    poll_stop_request = 1'b0;
    poll_running = 1'b0;
    poll_sum = 0;
    last_accept_cycle = 0;
    offer_delay = 0;
    tx_valid_before = 1'b0;
    power_up_cycles = 0;
    close_pending = 1'b0;
    close_expected = '0;
    reset_applied = 1'b0;
    rail_off = 1'b0;
    rail_off_before = 1'b0;
    gate_edges_before = 0;
    gate_edge_reported = 1'b0;
    rail_off_windows = 0;
    for (int index = 0; index < AMAX_DEPTH; index++)
      return_due[index] = 0;

    // ports
    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tensor = '0;
    in_offset = '0;
    in_scale = '0;
    in_fmt = 1'b0;
    out_ready = 1'b1;
    amax_tx_ready = 1'b1;
    amax_rx_valid = 1'b0;
    amax_rx_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pwr_iso_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    mbist_algo = '0;

    // vectors
    for (int index = 0; index < SCRIPT_DEPTH; index++)
      script[index] = {OP_END, 88'd0};
    for (int index = 0; index < EGRESS_DEPTH; index++)
      egress_expected[index] = '1;
    for (int index = 0; index < AMAX_DEPTH; index++)
      amax_expected[index] = '1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".egress.hex"}, egress_expected);
    $readmemh({"tests/cases/", test_name, ".amax.hex"}, amax_expected);
    egress_total = 0;
    while (egress_total < EGRESS_DEPTH && egress_expected[egress_total][295:293] != 3'b111)
      egress_total++;
    amax_total = 0;
    while (amax_total < AMAX_DEPTH && amax_expected[amax_total][95:88] != 8'hFF)
      amax_total++;
    $display("test %s: clk period %0.3f ns, %0d egress words and %0d amax messages expected", test_name,
             clk_period, egress_total, amax_total);

    // power-on reset of both domains
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    @(posedge pclk);
    repeat (4) @(posedge pclk);
    #1.1;
    presetn = 1'b1;

    run_script();

    // sums that differ only below the codes' fraction
    if (test_name == "peers")
      close_maximum_chunk();

    // everything expected was seen exactly once
    wait_cycles(20);
    if (egress_ptr != egress_total)
      fail($sformatf("%0d egress words seen, %0d expected", egress_ptr, egress_total));
    if (tx_ptr != amax_total)
      fail($sformatf("%0d amax requests seen, %0d expected", tx_ptr, amax_total));
    if (rx_ptr != amax_total)
      fail($sformatf("%0d amax returns taken, %0d expected", rx_ptr, amax_total));
    if (in_transfers != beats_done)
      fail($sformatf("%0d ingress transfers, %0d beats driven", in_transfers, beats_done));
    if (in_violations + out_violations + tx_violations + rx_violations != 0)
      fail("stream protocol violations");

    // isolation watched inside the design
    // Netlist runs take their cells from the kit, so there only the ports judge isolation.
`ifdef ARE_NO_PROBES
    $display("lane rail off %0d times, built without the clamp and clock gate probes", rail_off_windows);
`else
    if (are_clamp_probe::cells == 0 || are_clock_gate_probe::gates == 0)
      $display("lane rail off %0d times, no clamp or clock gate model in this build", rail_off_windows);
    else
      $display("lane rail off %0d times, watched at %0d clamp cells and %0d clock gates", rail_off_windows,
               are_clamp_probe::cells, are_clock_gate_probe::gates);
`endif
    if (test_name == "workload")
      $display("FIGURE amax_latency_cycles %0d", latency_max);
    else
      $display("largest amax latency %0d cycles", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
