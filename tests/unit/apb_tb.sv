// APB slave and register bench
`timescale 1ps/1ps
module apb_tb;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PEERS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTER_FIRST = 12'h014;
  localparam logic [11:0] ADDRESS_MBIST = 12'h030;
  localparam logic [11:0] ADDRESS_SCALE_INDEX = 12'h034;
  localparam logic [11:0] ADDRESS_SCALE_VALUE = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4152_4501;
  localparam int PCLK_HALF = 5000;
  localparam int CLK_HALF = 588;
  localparam int TIMEOUT_PCLK = 3000;
  localparam int ANSWER_HOLD_CYCLES = 32;

  // Ports
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        clk;
  logic        core_rst_n;
  logic        test_mode;
  logic [3:0]  peers;
  logic        status_iso;
  logic        status_busy;
  logic        status_ready;
  logic        status_mbist_done;
  logic        status_mbist_fail;
  logic        status_lane_powered;
  logic [5:0]  mbist_fail_index;
  logic        event_scale_error;
  logic        event_amax_special;
  logic        event_proto_error;
  logic        event_orphan;
  logic [1:0]  event_lost_count;
  logic        event_extra;
  logic        event_chunk_done;
  logic        scale_read_request;
  logic [7:0]  scale_read_index;
  logic        scale_read_issued;
  logic        scale_read_ack;
  logic [8:0]  scale_read_data;
  logic        irq;

  // Bench state
  int          errors;
  int          transfers;
  int          shortest_transfer;
  int          longest_transfer;
  logic        random_events;
  int          random_event_rate;
  logic [6:0]  directed_events;
  logic [1:0]  directed_lost_count;
  logic [6:0]  execute_events;
  logic [1:0]  execute_lost_count;
  int          scale_delay;
  int          scale_wait;
  int          scale_current_delay;
  int          scale_requests;
  logic        readback_issue;
  logic        readback_pending;
  logic        readback_loaded;
  logic        readback_done;
  logic        readback_request_previous;
  logic [7:0]  readback_index;
  logic        transfer_active;
  logic        access_phase;
  logic        first_access;
  logic        abandoned;

  // Reference model
  logic [3:0]       model_peers;
  logic [6:0]       model_irq_status;
  logic [6:0]       model_irq_enable;
  logic [7:0]       model_scale_index;
  logic [6:0][15:0] model_counter;
  logic             model_mbist_fail_previous;
  logic             model_irq;
  logic [31:0]      expected_read;
  logic             expected_error;
  int               executions;
  logic [9:0]       active_address;
  logic             active_write;
  logic [31:0]      active_wdata;
  logic             command_checked;

  // Held command and reset sweep records
  logic [42:0]      held_command;
  logic             request_clk_previous;
  int               command_changes;
  longint           core_cycle;
  longint           hold_end_cycle;
  longint           request_cut_cycle;
  logic             request_previous;
  logic [5:0]       hold_count_previous;
  int               cut_reads_issued;
  int               cut_reads_waiting;

  are_apb u_dut (
    .pclk                (pclk),
    .presetn             (presetn),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .peers               (peers),
    .status_iso          (status_iso),
    .status_busy         (status_busy),
    .status_ready        (status_ready),
    .status_mbist_done   (status_mbist_done),
    .status_mbist_fail   (status_mbist_fail),
    .status_lane_powered (status_lane_powered),
    .mbist_fail_index    (mbist_fail_index),
    .event_scale_error   (event_scale_error),
    .event_amax_special  (event_amax_special),
    .event_proto_error   (event_proto_error),
    .event_orphan        (event_orphan),
    .event_lost_count    (event_lost_count),
    .event_extra         (event_extra),
    .event_chunk_done    (event_chunk_done),
    .scale_read_request  (scale_read_request),
    .scale_read_index    (scale_read_index),
    .scale_read_issued   (scale_read_issued),
    .scale_read_ack      (scale_read_ack),
    .scale_read_data     (scale_read_data),
    .irq                 (irq)
  );

  // Asynchronous clocks
  initial begin
    pclk = 1'b0;
    #1234;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // The core clock runs at 850 MHz unless +clk_half_ps sets it, as in scan shift
  initial begin
    int clk_half;
    clk_half = CLK_HALF;
    if ($value$plusargs("clk_half_ps=%d", clk_half))
      $display("clk half period %0d ps", clk_half);
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // Scale value that the scale macro returns for an index
  function automatic logic [8:0] scale_of(input logic [7:0] index);
    scale_of = {index[2], index ^ 8'hA5};
  endfunction

  // Value a register holds in the model
  function automatic logic [31:0] model_value(input logic [9:0] index);
    model_value = 32'd0;
    case (index)
      10'd0: model_value = ID_VALUE;
      10'd1: model_value = {28'd0, model_peers};
      10'd2: model_value = {26'd0, status_lane_powered, status_mbist_fail, status_mbist_done, status_ready, status_busy, status_iso};
      10'd3: model_value = {25'd0, model_irq_status};
      10'd4: model_value = {25'd0, model_irq_enable};
      10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11: model_value = {16'd0, model_counter[index - 10'd5]};
      10'd12: model_value = {24'd0, mbist_fail_index, status_mbist_fail, status_mbist_done};
      10'd13: model_value = {24'd0, model_scale_index};
      10'd14: model_value = {23'd0, scale_of(model_scale_index)};
      default: model_value = 32'd0;
    endcase
  endfunction

  // Drive the core side just after each clk edge
  always @(posedge clk) begin
    logic [6:0] events;
    logic [1:0] lost;
    logic       core_reset_seen;
    core_reset_seen = (core_rst_n !== 1'b1);
    #100;
    events = directed_events;
    lost = directed_lost_count;
    directed_events = '0;
    directed_lost_count = 2'd0;
    if (random_events) begin
      for (int bit_index = 0; bit_index < 7; bit_index++)
        if ($urandom_range(random_event_rate - 1) == 0)
          events[bit_index] = 1'b1;
      if (events[4])
        lost = 2'($urandom_range(2, 1));
      if ($urandom_range(300) == 0)
        status_mbist_fail = !status_mbist_fail;
      if ($urandom_range(50) == 0)
        {status_iso, status_busy, status_ready, status_mbist_done, status_lane_powered} = 5'($urandom);
      if ($urandom_range(50) == 0)
        mbist_fail_index = 6'($urandom);
    end
    if (u_dut.state == u_dut.EXECUTE && execute_events != 7'd0) begin
      events = events | execute_events;
      if (execute_events[4])
        lost = execute_lost_count;
      execute_events = '0;
    end
    event_scale_error = events[0];
    event_amax_special = events[1];
    event_proto_error = events[2];
    event_orphan = events[3];
    event_lost_count = events[4] ? lost : 2'd0;
    event_extra = events[5];
    event_chunk_done = events[6];

    // Step the readback pipeline as the scale unit does
    // The macro is busy for scale_delay cycles after the request rises, then the read is issued, pending, loaded
    // and acknowledged in consecutive cycles.
    readback_done = readback_request_previous && (readback_done || scale_read_ack) && !core_reset_seen;
    scale_read_ack = readback_loaded && !core_reset_seen;
    if (scale_read_ack) begin
      scale_read_data = scale_of(readback_index);
      scale_requests++;
    end
    readback_loaded = readback_pending && !core_reset_seen;
    readback_pending = readback_issue && !core_reset_seen;
    if (!scale_read_request) begin
      scale_wait = 0;
    end else begin
      if (scale_wait == 0)
        scale_current_delay = scale_delay;
      scale_wait++;
    end
    readback_issue = scale_read_request && scale_wait > scale_current_delay && !readback_pending && !readback_loaded &&
                     !scale_read_ack && !readback_done;
    if (readback_issue)
      readback_index = scale_read_index;
    scale_read_issued = readback_issue || readback_pending || readback_loaded;
    readback_request_previous = scale_read_request;
  end

  // Check the core side and step the model at each falling clk edge
  always @(negedge clk) begin
    logic [6:0] events;
    logic [1:0] increment [7];
    logic [6:0] clear;
    logic [6:0] counter_clear;
    logic [16:0] sum;
    if (core_rst_n !== 1'b1) begin
      model_peers = 4'd8;
      model_irq_status = '0;
      model_irq_enable = '0;
      model_scale_index = '0;
      model_counter = '0;
      model_mbist_fail_previous = 1'b0;
      model_irq = 1'b0;
    end else begin

      // Compare the registers and outputs
      check(peers === model_peers, $sformatf("peers %h, model %h", peers, model_peers));
      check(u_dut.irq_status === model_irq_status, $sformatf("irq status %h, model %h", u_dut.irq_status, model_irq_status));
      check(u_dut.counter === model_counter, "counters differ from the model");
      check(scale_read_index === model_scale_index, "scale read index");
      check(irq === model_irq, $sformatf("irq %b, model %b", irq, model_irq));
      model_irq = |(model_irq_status & model_irq_enable);

      // Log an access and its expected answer
      clear = '0;
      counter_clear = '0;
      if (u_dut.state == u_dut.EXECUTE) begin
        executions++;
        if (transfer_active && !command_checked) begin
          check(u_dut.command_address === active_address && u_dut.command_write === active_write &&
                (!active_write || u_dut.command_wdata === active_wdata),
                $sformatf("core executes address %h write %b, transfer has %h %b",
                          u_dut.command_address, u_dut.command_write, active_address, active_write));
          command_checked = 1'b1;
        end
        expected_error = (u_dut.command_address > 10'd14);
        expected_read = u_dut.command_write ? 32'd0 : model_value(u_dut.command_address);
        if (u_dut.command_write) begin
          case (u_dut.command_address)
            10'd1: begin
              if (status_busy || u_dut.command_wdata[3:0] == 4'd0 || u_dut.command_wdata[3:0] > 4'd8)
                expected_error = 1'b1;
              else
                model_peers = u_dut.command_wdata[3:0];
            end
            10'd3: clear = u_dut.command_wdata[6:0];
            10'd4: model_irq_enable = u_dut.command_wdata[6:0];
            10'd13: model_scale_index = u_dut.command_wdata[7:0];
            default: ;
          endcase
        end else if (u_dut.command_address >= 10'd5 && u_dut.command_address <= 10'd11) begin
          counter_clear[u_dut.command_address - 10'd5] = 1'b1;
        end
      end

      // Apply events, clears and saturation
      events = {status_mbist_fail && !model_mbist_fail_previous, event_extra, event_lost_count != 2'd0,
                event_orphan, event_proto_error, event_amax_special, event_scale_error};
      model_irq_status = (model_irq_status & ~clear) | events;
      model_mbist_fail_previous = status_mbist_fail;
      increment[0] = {1'b0, event_scale_error};
      increment[1] = {1'b0, event_amax_special};
      increment[2] = {1'b0, event_proto_error};
      increment[3] = {1'b0, event_orphan};
      increment[4] = event_lost_count;
      increment[5] = {1'b0, event_extra};
      increment[6] = {1'b0, event_chunk_done};
      for (int index = 0; index < 7; index++) begin
        sum = {1'b0, counter_clear[index] ? 16'd0 : model_counter[index]} + {15'd0, increment[index]};
        model_counter[index] = sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Bus protocol rules, checked at each falling pclk edge
  always @(negedge pclk) begin
    if (u_dut.apb_rst_n === 1'b1) begin
      check((^{pready, pslverr, prdata}) !== 1'bx, "unknown APB output");
      if (pslverr)
        check(pready, "pslverr without pready");
      if (psel && penable && first_access)
        check(!pready, "pready in the first access cycle");
    end
    first_access = psel && !penable;
  end

  // Scale read index stays put while requested
  always @(negedge clk) begin
    if (scale_read_request === 1'b1 && u_dut.state == u_dut.SCALE_WAIT)
      check(scale_read_index === model_scale_index, "scale index changed during a read");
  end

  // Count core cycles
  always @(posedge clk)
    core_cycle++;

  // Command fields hold while the core may take them
  // They cross to clk without synchronizers, so a change between two falling clk edges at which the synchronized
  // request was high at the first one can be sampled by the core at the rising edge between them.
  always @(negedge clk) begin
    logic [42:0] command;
    command = {u_dut.request_address, u_dut.request_write, u_dut.request_wdata};
    if (request_clk_previous && command !== held_command) begin
      command_changes++;
      check(1'b0, $sformatf("command changed from address %h write %b data %h to %h %b %h with the core request high",
                            held_command[42:33], held_command[32], held_command[31:0], command[42:33], command[32],
                            command[31:0]));
    end
    held_command = command;
    request_clk_previous = (u_dut.request_clk === 1'b1);
  end

  // Record the end of the answer hold and a request cut by presetn
  always @(negedge clk) begin
    if (hold_count_previous == 6'd1 && u_dut.hold_count == 6'd0)
      hold_end_cycle = core_cycle;
    if (request_previous === 1'b1 && u_dut.request === 1'b0 && u_dut.apb_rst_n === 1'b0)
      request_cut_cycle = core_cycle;
    hold_count_previous = u_dut.hold_count;
    request_previous = u_dut.request;
  end

  // Sort scale reads cut by presetn into issued and waiting ones
  always @(negedge clk) begin
    if (u_dut.state == u_dut.SCALE_WAIT && u_dut.request_clk === 1'b0 && scale_read_ack !== 1'b1) begin
      if (scale_read_issued)
        cut_reads_issued++;
      else
        cut_reads_waiting++;
    end
  end

  // One APB transfer with its checks
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int cycles);
    @(posedge pclk);
    #1000;
    apb_transfer_now(write, address, data, read_data, error, cycles);
  endtask

  // Transfer whose setup phase is the current pclk cycle
  task automatic apb_transfer_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output logic error, output int cycles);
    int start_executions;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    active_address = address[11:2];
    active_write = write;
    active_wdata = data;
    command_checked = 1'b0;
    transfer_active = 1'b1;
    start_executions = executions;
    cycles = 1;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    read_data = 32'd0;
    error = 1'b0;
    while (cycles < TIMEOUT_PCLK) begin
      @(negedge pclk);
      cycles++;
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
    end
    @(posedge pclk);
    #1000;
    psel = 1'b0;
    penable = 1'b0;
    transfer_active = 1'b0;
    check(cycles < TIMEOUT_PCLK, $sformatf("transfer to %h never finished", address));
    check(executions > start_executions, $sformatf("transfer to %h finished with no core access", address));
    check(read_data === expected_read && error === expected_error,
          $sformatf("transfer %s %h: data %h error %b, expected %h %b", write ? "write" : "read", address,
                    read_data, error, expected_read, expected_error));
    transfers++;
    if (cycles < shortest_transfer)
      shortest_transfer = cycles;
    if (cycles > longest_transfer)
      longest_transfer = cycles;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    int cycles;
    apb_transfer(1'b0, address, 32'd0, read_data, error, cycles);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] read_data;
    int cycles;
    apb_transfer(1'b1, address, data, read_data, error, cycles);
  endtask

  // Read a register and compare with a value
  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] read_data;
    logic error;
    apb_read(address, read_data, error);
    check(read_data === value && error === error_value,
          $sformatf("read %h gives %h error %b, expected %h %b", address, read_data, error, value, error_value));
  endtask

  // Write a register and compare the error answer
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_value);
    logic error;
    apb_write(address, data, error);
    check(error === error_value, $sformatf("write %h = %h answers error %b, expected %b", address, data, error, error_value));
  endtask

  // Pulse events in the next core cycle
  task automatic pulse_events(input logic [6:0] events, input logic [1:0] lost);
    @(negedge clk);
    directed_events = events;
    directed_lost_count = lost;
    @(negedge clk);
    @(negedge clk);
  endtask

  // Change the status inputs just after a clk edge
  task automatic set_status(input logic [5:0] status);
    @(posedge clk);
    #100;
    {status_lane_powered, status_mbist_fail, status_mbist_done, status_ready, status_busy, status_iso} = status;
  endtask

  // Core reset of a number of clk cycles
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #100;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    core_rst_n = 1'b1;
  endtask

  // APB reset of a number of pclk cycles; the master drops its transfer
  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #1000;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    abandoned = 1'b1;
    repeat (cycles) @(posedge pclk);
    #1000;
    presetn = 1'b1;
  endtask

  // Transfer that a reset may interrupt, with no check of its answer
  task automatic loose_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    abandoned = 1'b0;
    @(posedge pclk);
    #1000;
    if (abandoned)
      return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    active_address = address[11:2];
    active_write = write;
    active_wdata = data;
    command_checked = 1'b0;
    transfer_active = 1'b1;
    @(posedge pclk);
    #1000;
    if (!abandoned)
      penable = 1'b1;
    while (!abandoned) begin
      @(negedge pclk);
      if (pready === 1'b1 && !abandoned) begin
        check(prdata === expected_read && pslverr === expected_error,
              $sformatf("interrupted transfer to %h: data %h error %b, expected %h %b", address, prdata, pslverr,
                        expected_read, expected_error));
        break;
      end
    end
    if (!abandoned) begin
      @(posedge pclk);
      #1000;
      psel = 1'b0;
      penable = 1'b0;
    end
    transfer_active = 1'b0;
  endtask

  // Exact transfers after a disturbance, to show no stale answer
  task automatic check_clean_after(input string label);
    logic [31:0] value;
    logic error;
    value = $urandom;
    read_expect(ADDRESS_ID, ID_VALUE, 1'b0);
    write_expect(ADDRESS_SCALE_INDEX, value, 1'b0);
    read_expect(ADDRESS_SCALE_INDEX, {24'd0, value[7:0]}, 1'b0);
    read_expect(ADDRESS_SCALE_VALUE, {23'd0, scale_of(value[7:0])}, 1'b0);
    read_expect(12'h040, 32'd0, 1'b1);
    write_expect(ADDRESS_IRQ_ENABLE, value >> 8, 1'b0);
    read_expect(ADDRESS_IRQ_ENABLE, {25'd0, value[14:8]}, 1'b0);
    if (errors != 0)
      $display("  after %s: errors so far %0d", label, errors);
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;
    int cycles;
    logic [11:0] unmapped [5];
    logic [7:0] scale_indexes [5];
    int hold_offset_hits [17];
    int writes_applied;
    int sweep_points;
    int clk_period;
    int first_reset_edge;
    int last_reset_edge;
    int shifts;
    int normal_cycles;
    unmapped = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    scale_indexes = '{8'd0, 8'd1, 8'd127, 8'd128, 8'd255};

    errors = 0;
    transfers = 0;
    shortest_transfer = 1000000;
    longest_transfer = 0;
    random_events = 1'b0;
    random_event_rate = 20;
    directed_events = '0;
    directed_lost_count = 2'd0;
    execute_events = '0;
    execute_lost_count = 2'd0;
    scale_delay = 3;
    scale_wait = 0;
    scale_read_issued = 1'b0;
    readback_issue = 1'b0;
    readback_pending = 1'b0;
    readback_loaded = 1'b0;
    readback_done = 1'b0;
    readback_request_previous = 1'b0;
    readback_index = '0;
    command_changes = 0;
    core_cycle = 0;
    request_clk_previous = 1'b0;
    cut_reads_issued = 0;
    cut_reads_waiting = 0;
    scale_requests = 0;
    transfer_active = 1'b0;
    first_access = 1'b0;
    abandoned = 1'b0;
    executions = 0;
    command_checked = 1'b0;
    presetn = 1'b0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    status_iso = 1'b1;
    status_busy = 1'b0;
    status_ready = 1'b1;
    status_mbist_done = 1'b0;
    status_mbist_fail = 1'b0;
    status_lane_powered = 1'b0;
    mbist_fail_index = 6'd0;
    scale_read_ack = 1'b0;
    scale_read_data = '0;

    // Both resets
    $display("reset both sides");
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    core_rst_n = 1'b1;

    // Identification and transfer length
    $display("identification register");
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, read_data, error, cycles);
    check(read_data === ID_VALUE && !error, "ID value");
    $display("  ID read took %0d pclk cycles from setup to completion", cycles);
    apb_transfer(1'b1, ADDRESS_SCALE_INDEX, 32'h12, read_data, error, cycles);
    $display("  write took %0d pclk cycles", cycles);
    read_expect(12'h003, ID_VALUE, 1'b0);
    write_expect(ADDRESS_ID, 32'hFFFF_FFFF, 1'b0);
    read_expect(ADDRESS_ID, ID_VALUE, 1'b0);

    // PEERS values and refusals
    $display("PEERS writes");
    read_expect(ADDRESS_PEERS, 32'd8, 1'b0);
    for (int value = 1; value <= 8; value++) begin
      write_expect(ADDRESS_PEERS, value, 1'b0);
      read_expect(ADDRESS_PEERS, value, 1'b0);
    end
    write_expect(ADDRESS_PEERS, 32'd0, 1'b1);
    write_expect(ADDRESS_PEERS, 32'd9, 1'b1);
    write_expect(ADDRESS_PEERS, 32'hFFFF_FFF9, 1'b1);
    read_expect(ADDRESS_PEERS, 32'd8, 1'b0);
    write_expect(ADDRESS_PEERS, 32'h12, 1'b0);
    read_expect(ADDRESS_PEERS, 32'd2, 1'b0);
    write_expect(ADDRESS_PEERS, 32'hFFFF_FFF3, 1'b0);
    read_expect(ADDRESS_PEERS, 32'd3, 1'b0);
    set_status(6'b000010);
    write_expect(ADDRESS_PEERS, 32'd5, 1'b1);
    read_expect(ADDRESS_PEERS, 32'd3, 1'b0);
    set_status(6'b000000);
    write_expect(ADDRESS_PEERS, 32'd5, 1'b0);
    read_expect(ADDRESS_PEERS, 32'd5, 1'b0);

    // STATUS and MBIST follow their inputs
    $display("STATUS and MBIST");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      set_status(6'(1 << bit_index));
      mbist_fail_index = 6'(bit_index * 7);
      read_expect(ADDRESS_STATUS, 32'(1 << bit_index), 1'b0);
      read_expect(ADDRESS_MBIST, {24'd0, 6'(bit_index * 7), status_mbist_fail, status_mbist_done}, 1'b0);
    end
    mbist_fail_index = 6'd36;
    read_expect(ADDRESS_MBIST, {24'd0, 6'd36, status_mbist_fail, status_mbist_done}, 1'b0);
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0);
    write_expect(ADDRESS_MBIST, 32'hFFFF_FFFF, 1'b0);
    set_status(6'b100101);

    // Unmapped addresses
    $display("unmapped addresses");
    for (int index = 0; index < 5; index++) begin
      read_expect(unmapped[index], 32'd0, 1'b1);
      write_expect(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    read_expect(ADDRESS_PEERS, 32'd5, 1'b0);

    // IRQ_ENABLE and irq
    $display("IRQ_ENABLE, IRQ_STATUS and irq");
    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h7F, 1'b0);
    write_expect(ADDRESS_IRQ_ENABLE, 32'h0, 1'b0);
    write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0, 1'b0);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pulse_events(7'(1 << bit_index), 2'd1);
      read_expect(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), 1'b0);
      check(!irq, "irq while disabled");
      write_expect(ADDRESS_IRQ_ENABLE, 32'(1 << bit_index), 1'b0);
      repeat (4) @(negedge clk);
      check(irq, $sformatf("irq for bit %0d", bit_index));
      write_expect(ADDRESS_IRQ_STATUS, 32'h7F & ~32'(1 << bit_index), 1'b0);
      read_expect(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), 1'b0);
      write_expect(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), 1'b0);
      read_expect(ADDRESS_IRQ_STATUS, 32'd0, 1'b0);
      repeat (4) @(negedge clk);
      check(!irq, $sformatf("irq after clearing bit %0d", bit_index));
      write_expect(ADDRESS_IRQ_ENABLE, 32'd0, 1'b0);
    end

    // MBIST_FAIL interrupt on the rise of the status
    $display("MBIST_FAIL interrupt");
    set_status(6'b010000);
    repeat (4) @(negedge clk);
    read_expect(ADDRESS_IRQ_STATUS, 32'h40, 1'b0);
    write_expect(ADDRESS_IRQ_STATUS, 32'h40, 1'b0);
    read_expect(ADDRESS_IRQ_STATUS, 32'h00, 1'b0);
    set_status(6'b000000);
    repeat (4) @(negedge clk);
    read_expect(ADDRESS_IRQ_STATUS, 32'h00, 1'b0);

    // Event in the cycle of its W1C leaves the bit set
    $display("event in the cycle of its write-one-to-clear");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pulse_events(7'(1 << bit_index), 2'd2);
      execute_events = 7'(1 << bit_index);
      execute_lost_count = 2'd1;
      write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);
      check(execute_events == 7'd0, "event was not placed in the clearing cycle");
      read_expect(ADDRESS_IRQ_STATUS, 32'(1 << bit_index), 1'b0);
      write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);
      read_expect(ADDRESS_IRQ_STATUS, 32'd0, 1'b0);
    end

    // Counters count, read clear, keep an increment in the clearing cycle
    $display("counters");
    for (int index = 0; index < 7; index++) begin
      logic [11:0] address;
      address = ADDRESS_COUNTER_FIRST + 12'(4 * index);
      apb_read(address, read_data, error);
      read_expect(address, 32'd0, 1'b0);
      for (int pulse = 0; pulse < 5; pulse++)
        pulse_events(7'(1 << index), 2'd2);
      read_expect(address, index == 4 ? 32'd10 : 32'd5, 1'b0);
      read_expect(address, 32'd0, 1'b0);
      pulse_events(7'(1 << index), 2'd1);
      execute_events = 7'(1 << index);
      execute_lost_count = 2'd2;
      read_expect(address, 32'd1, 1'b0);
      read_expect(address, index == 4 ? 32'd2 : 32'd1, 1'b0);
      read_expect(address, 32'd0, 1'b0);
      write_expect(address, 32'hFFFF, 1'b0);
      read_expect(address, 32'd0, 1'b0);
    end
    write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);

    // Saturation at 0xFFFF
    $display("counter saturation");
    @(negedge clk);
    for (int pulse = 0; pulse < 65540; pulse++) begin
      directed_events = 7'b1010001;
      directed_lost_count = 2'd2;
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    check(u_dut.counter[0] == 16'hFFFF && u_dut.counter[4] == 16'hFFFF && u_dut.counter[6] == 16'hFFFF, "saturated");
    read_expect(ADDRESS_COUNTER_FIRST, 32'hFFFF, 1'b0);
    read_expect(ADDRESS_COUNTER_FIRST + 12'd16, 32'hFFFF, 1'b0);
    read_expect(ADDRESS_COUNTER_FIRST + 12'd24, 32'hFFFF, 1'b0);
    read_expect(ADDRESS_COUNTER_FIRST + 12'd24, 32'h0, 1'b0);
    @(negedge clk);
    for (int pulse = 0; pulse < 32767; pulse++) begin
      directed_events = 7'b0010000;
      directed_lost_count = 2'd2;
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    check(u_dut.counter[4] == 16'hFFFE, "LOST at 0xFFFE");
    pulse_events(7'b0010000, 2'd2);
    check(u_dut.counter[4] == 16'hFFFF, "LOST saturates from 0xFFFE by 2");
    read_expect(ADDRESS_COUNTER_FIRST + 12'd16, 32'hFFFF, 1'b0);
    write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);

    // SCALE_VALUE through the scale read
    $display("SCALE_INDEX and SCALE_VALUE");
    for (int index = 0; index < 5; index++) begin
      logic [7:0] scale_index;
      scale_index = scale_indexes[index];
      write_expect(ADDRESS_SCALE_INDEX, {24'hFFFFFF, scale_index}, 1'b0);
      read_expect(ADDRESS_SCALE_INDEX, {24'd0, scale_index}, 1'b0);
      scale_delay = 0;
      read_expect(ADDRESS_SCALE_VALUE, {23'd0, scale_of(scale_index)}, 1'b0);
    end
    scale_delay = 300;
    apb_transfer(1'b0, ADDRESS_SCALE_VALUE, 32'd0, read_data, error, cycles);
    $display("  SCALE_VALUE read with the macro busy 300 clk cycles took %0d pclk cycles", cycles);
    check(cycles > 30, "read waited for the scale macro");
    scale_delay = 2;
    cycles = scale_requests;
    write_expect(ADDRESS_SCALE_VALUE, 32'h1FF, 1'b0);
    check(scale_requests == cycles, "a SCALE_VALUE write reads the macro");

    // Random traffic with random events
    $display("random traffic with events");
    random_events = 1'b1;
    for (int step = 0; step < 400; step++) begin
      logic [11:0] address;
      logic write;
      address = 12'(4 * $urandom_range(15));
      if ($urandom_range(9) == 0)
        address = 12'($urandom);
      write = ($urandom_range(3) == 0) && address != ADDRESS_PEERS;
      if (address == ADDRESS_PEERS && $urandom_range(1) == 0)
        write = 1'b1;
      scale_delay = $urandom_range(20);
      apb_transfer(write, address, write ? 32'($urandom_range(10)) | (address == ADDRESS_IRQ_STATUS ? $urandom : 0) : 32'd0,
                   read_data, error, cycles);
      repeat ($urandom_range(3)) @(posedge pclk);
    end
    random_events = 1'b0;
    set_status(6'b100001);

    // A transfer during a core reset waits for its end
    $display("transfer during a core reset");
    @(posedge clk);
    #100;
    core_rst_n = 1'b0;
    fork
      begin
        apb_transfer(1'b1, ADDRESS_PEERS, 32'd2, read_data, error, cycles);
        $display("  write issued in core reset finished after %0d pclk cycles", cycles);
        check(cycles > 40, "transfer finished while the core was in reset");
      end
      begin
        repeat (40) @(posedge pclk);
        check(!pready && u_dut.acknowledge == 1'b0, "core answered in reset");
        @(posedge clk);
        #100;
        core_rst_n = 1'b1;
      end
    join
    read_expect(ADDRESS_PEERS, 32'd2, 1'b0);

    // Access in the first cycle after a core reset ends
    $display("access right after a core reset");
    core_reset(4);
    read_expect(ADDRESS_PEERS, 32'd8, 1'b0);
    check_clean_after("first access after core reset");

    // Core reset of minimum length in each cycle of a transfer
    $display("core reset of 4 cycles at each clk offset in a transfer");
    for (int offset = 0; offset < 60; offset++) begin
      write_expect(ADDRESS_IRQ_ENABLE, 32'h55, 1'b0);
      scale_delay = offset % 7;
      fork
        loose_transfer(offset % 3 == 0, offset % 2 == 0 ? ADDRESS_SCALE_VALUE : ADDRESS_IRQ_ENABLE, 32'h2A);
        begin
          repeat (offset) @(posedge clk);
          core_reset(4);
        end
      join
      check_clean_after($sformatf("core reset at offset %0d", offset));
    end

    // APB reset of minimum length in each cycle of a transfer, with a slow scale macro too
    $display("APB reset of 4 cycles at each pclk offset in a transfer");
    for (int offset = 0; offset < 16; offset++) begin
      scale_delay = offset < 8 ? 2 : 150;
      fork
        loose_transfer(offset % 3 == 1, offset % 2 == 0 ? ADDRESS_SCALE_VALUE : ADDRESS_PEERS, 32'd4);
        begin
          repeat (offset % 8) @(posedge pclk);
          apb_reset(4);
        end
      join
      scale_delay = 2;
      check_clean_after($sformatf("APB reset at offset %0d", offset));
    end

    // Core reset, then APB reset around the end of the answer hold
    // The core reset, held from the setup phase, moves the end of the hold in clk steps and the APB reset moves the
    // cut in pclk steps, so the cut lands on every clk cycle from 6 before to 6 after the end of the hold. The APB
    // reset starts 2 ns after its edge to stay clear of the access phase that the master drives 1 ns after an edge.
    $display("core reset, then APB reset around the end of the answer hold");
    clk_period = CLK_HALF * 2;
    if ($value$plusargs("clk_half_ps=%d", clk_period))
      clk_period = clk_period * 2;

    // Pick the APB reset edges whose cut, three pclk edges later, can fall within 6 clk cycles of the hold end
    first_reset_edge = ((ANSWER_HOLD_CYCLES - 6) * clk_period + 2 * PCLK_HALF - 1) / (2 * PCLK_HALF) - 4;
    if (first_reset_edge < 0)
      first_reset_edge = 0;
    last_reset_edge = ((ANSWER_HOLD_CYCLES + 6) * clk_period) / (2 * PCLK_HALF) - 3;
    shifts = 2 * ((2 * PCLK_HALF + clk_period - 1) / clk_period);

    for (int index = 0; index < 17; index++)
      hold_offset_hits[index] = 0;
    writes_applied = 0;
    sweep_points = 0;
    for (int reset_edge = first_reset_edge; reset_edge <= last_reset_edge; reset_edge++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        int start_executions;
        int changes_before;
        int offset;
        logic [31:0] value;
        logic core_released;
        changes_before = command_changes;
        start_executions = executions;
        hold_end_cycle = -1;
        request_cut_cycle = -1;
        core_released = 1'b0;
        fork
          loose_transfer(1'b1, ADDRESS_SCALE_INDEX, 32'd3);
          begin
            @(posedge pclk);
            core_reset(4 + shift);
            core_released = 1'b1;
            check(executions == start_executions, "core took the write before the core reset");
            pulse_events(7'h7F, 2'd1);
          end
          begin
            wait (core_released);
            repeat (reset_edge + 1) @(posedge pclk);
            #2000;
            presetn = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
            abandoned = 1'b1;
            repeat (4) @(posedge pclk);
            #2000;
            presetn = 1'b1;
          end
        join
        repeat (ANSWER_HOLD_CYCLES + 8) @(negedge clk);
        check(hold_end_cycle >= 0, "end of the answer hold not seen");
        offset = request_cut_cycle >= 0 ? int'(request_cut_cycle - hold_end_cycle) : 99;
        if (offset >= -8 && offset <= 8)
          hold_offset_hits[offset + 8]++;

        // Check the cut write and every other register
        apb_read(ADDRESS_SCALE_INDEX, value, error);
        check(value === 32'd0 || value === 32'd3, $sformatf("SCALE_INDEX %h after a cut write of 3", value));
        if (value === 32'd3)
          writes_applied++;
        read_expect(ADDRESS_PEERS, 32'd8, 1'b0);
        read_expect(ADDRESS_IRQ_ENABLE, 32'd0, 1'b0);
        read_expect(ADDRESS_IRQ_STATUS, 32'h3F, 1'b0);
        for (int index = 0; index < 7; index++)
          read_expect(ADDRESS_COUNTER_FIRST + 12'(4 * index), 32'd1, 1'b0);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7F, 1'b0);
        sweep_points++;
        if (request_cut_cycle >= 0)
          $display("  reset edge %0d shift %0d: request cut %0d clk cycles after the hold, write %s, %0d field changes",
                   reset_edge, shift, offset, value === 32'd3 ? "applied" : "dropped",
                   command_changes - changes_before);
        else
          $display("  reset edge %0d shift %0d: write completed before the APB reset", reset_edge, shift);
      end
    end
    for (int offset = -3; offset <= 3; offset++)
      check(hold_offset_hits[offset + 8] > 0, $sformatf("no cut %0d clk cycles after the hold", offset));
    $display("  %0d of %0d cut writes applied, %0d field changes in all", writes_applied, sweep_points,
             command_changes);
    check_clean_after("APB reset around the end of the answer hold");

    // APB reset of a SCALE_VALUE read waiting for a busy scale macro
    // The macro stays busy for 1,000 clk cycles, so a next transfer that waits for it shows in its length.
    $display("APB reset of a SCALE_VALUE read waiting for the scale macro");
    scale_delay = 2;
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, read_data, error, normal_cycles);
    $display("  ID read without a reset takes %0d pclk cycles", normal_cycles);
    for (int delay = 2; delay <= 7; delay++) begin
      scale_delay = 1000;
      fork
        loose_transfer(1'b0, ADDRESS_SCALE_VALUE, 32'd0);
        begin
          @(posedge pclk);
          repeat (delay - 1) @(posedge pclk);
          apb_reset(4);
          apb_transfer_now(1'b0, ADDRESS_ID, 32'd0, read_data, error, cycles);
          $display("  cut after %0d pclk cycles: ID read in the first cycle after presetn took %0d pclk cycles",
                   delay, cycles);
          check(read_data === ID_VALUE && !error, "ID read after the cut read");
          check(cycles <= normal_cycles + 3, "transfer after a cut SCALE_VALUE read waited for the scale macro");
        end
      join
      scale_delay = 2;
      check_clean_after($sformatf("cut SCALE_VALUE read at %0d pclk cycles", delay));
    end

    // APB reset at each step of a scale readback
    $display("APB reset at each step of a scale readback");
    cut_reads_issued = 0;
    cut_reads_waiting = 0;
    for (int delay = 0; delay <= 8 * PCLK_HALF / clk_period + 6; delay++) begin
      scale_delay = delay;
      fork
        loose_transfer(1'b0, ADDRESS_SCALE_VALUE, 32'd0);
        begin
          wait (scale_read_request === 1'b1);
          apb_reset(4);
        end
      join
      scale_delay = 2;
      check_clean_after($sformatf("APB reset with the readback %0d cycles away", delay));
    end
    $display("  %0d cut reads already issued, %0d still waiting", cut_reads_issued, cut_reads_waiting);
    check(cut_reads_issued > 0 && cut_reads_waiting > 0, "reset sweep missed an issued or a waiting scale read");

    // Both resets together
    $display("both resets together during a transfer");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        loose_transfer(1'b0, ADDRESS_SCALE_VALUE, 32'd0);
        begin
          repeat (offset) @(posedge pclk);
          fork
            apb_reset(4);
            core_reset(4);
          join
        end
      join
      check_clean_after($sformatf("both resets at offset %0d", offset));
    end

    // Test mode passes presetn straight through
    $display("test-mode reset bypass");
    test_mode = 1'b1;
    presetn = 1'b0;
    #1;
    check(u_dut.apb_rst_n === 1'b0, "bypass asserts at once");
    presetn = 1'b1;
    #1;
    check(u_dut.apb_rst_n === 1'b1, "bypass releases at once");
    test_mode = 1'b0;
    repeat (3) @(posedge pclk);
    check_clean_after("test mode");

    $display("%0d transfers, %0d to %0d pclk cycles each", transfers, shortest_transfer, longest_transfer);
    if (errors == 0)
      $display("PASS apb_tb");
    else
      $fatal(1, "FAIL apb_tb: %0d errors", errors);
    $finish;
  end

endmodule
