// Top-level smoke bench
module top_smoke;

  localparam int RETURN_DELAY_SHORT = 40;
  localparam int RETURN_DELAY_LONG = 800;
  localparam int APB_TIMEOUT = 20000;
  localparam int BIST_EXTRA_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         irq;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [7:0]   in_tensor = '0;
  logic [19:0]  in_offset = '0;
  logic [7:0]   in_scale = '0;
  logic         in_fmt = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic [7:0]   out_tensor;
  logic [19:0]  out_offset;
  logic [7:0]   out_scale;
  logic         out_fmt;
  logic         amax_tx_valid;
  logic         amax_tx_ready = 1'b1;
  logic [39:0]  amax_tx_data;
  logic         amax_rx_valid = 1'b0;
  logic         amax_rx_ready;
  logic [39:0]  amax_rx_data = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pwr_iso_req = 1'b0;
  logic         pwr_iso_ack;
  logic [6:0]   scan_out;
  logic         mbist_en = 1'b0;
  logic [2:0]   mbist_algo = 3'd0;
  logic         mbist_done;
  logic         mbist_fail;

  are_top dut (
    .clk, .rst_n, .irq,
    .in_valid, .in_ready, .in_data, .in_tensor, .in_offset, .in_scale, .in_fmt,
    .out_valid, .out_ready, .out_data, .out_tensor, .out_offset, .out_scale, .out_fmt,
    .amax_tx_valid, .amax_tx_ready, .amax_tx_data, .amax_rx_valid, .amax_rx_ready, .amax_rx_data,
    .pclk, .presetn, .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .pwr_iso_req, .pwr_iso_ack,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (7'd0), .scan_out,
    .mbist_en, .mbist_algo, .mbist_done, .mbist_fail
  );

  // clocks: 1.176 ns core, 10 ns APB
  always #588ps clk = !clk;
  always #5ns pclk = !pclk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // fabric state
  int unsigned return_delay = RETURN_DELAY_SHORT;
  logic [31:0] global_override [int];
  logic [39:0] request_data [$];
  int unsigned request_cycle [$];
  int unsigned accept_cycle [$];
  int unsigned latency_max = 0;
  int unsigned latency_count = 0;
  int unsigned words_seen = 0;
  logic [255:0] out_words [int];
  logic [7:0]   out_scales [int];
  int unsigned  out_tensors [int];
  int unsigned  credit_loop = 0;
  int unsigned  accepted_beats = 0;
  int unsigned  first_accept = 0;
  int unsigned  last_accept = 0;
  int unsigned  out_first = 0;
  int unsigned  out_last = 0;

  // amax requests: the fabric returns each after return_delay cycles
  int unsigned complete_cycle [$];
  always @(negedge clk) begin
    if (dut.u_chunk_ctrl.complete) complete_cycle.push_back(cycle);
    if (amax_tx_valid && amax_tx_ready) begin
      request_data.push_back(amax_tx_data);
      request_cycle.push_back(cycle);
      $display("[%0d] amax_tx tensor %0d amax 0x%08h, %0d cycles after the last decision", cycle, amax_tx_data[39:32],
               amax_tx_data[31:0], cycle - complete_cycle.pop_front());
    end
  end

  initial begin
    forever begin
      logic [39:0] request;
      logic [31:0] value;
      int unsigned due;
      while (request_data.size() == 0) step();
      request = request_data.pop_front();
      due = request_cycle.pop_front() + return_delay;
      while (cycle < due) step();
      value = global_override.exists(int'(request[39:32])) ? global_override[int'(request[39:32])] : {1'b0, request[30:0]};
      amax_rx_valid = 1'b1;
      amax_rx_data = {request[39:32], value};
      @(negedge clk);
      while (!amax_rx_ready) @(negedge clk);
      accept_cycle.push_back(cycle);
      $display("[%0d] amax_rx accepted tensor %0d value 0x%08h", cycle, request[39:32], value);
      step();
      amax_rx_valid = 1'b0;
    end
  end

  // egress ready: always high, or random
  logic ready_always = 1'b1;
  logic [6:0] next_beat = 7'd0;
  always @(posedge clk) begin
    #100ps;
    out_ready = ready_always || ($urandom_range(0, 1) == 1);
  end

  // egress monitor and latency from amax_rx acceptance to the first output word
  always @(negedge clk) begin
    if (out_valid && out_ready) begin
      if (words_seen == 0 || out_offset[6:0] == 7'd0) begin
        int unsigned latency;
        latency = cycle - accept_cycle.pop_front();
        if (ready_always) begin
          latency_count = latency_count + 1;
          if (latency > latency_max) latency_max = latency;
        end
        $display("[%0d] first word of tensor %0d chunk %0d, scale %0d, latency %0d cycles", cycle, out_tensor,
                 out_offset[19:7], $signed(out_scale), latency);
      end
      if (out_offset[6:0] != next_beat) begin
        $display("FAIL [%0d] beat %0d out of order, expected %0d", cycle, out_offset[6:0], next_beat);
        errors = errors + 1;
      end
      next_beat = out_offset[6:0] + 7'd1;
      out_words[{out_tensor, out_offset}] = out_data;
      out_scales[{out_tensor, out_offset}] = out_scale;
      if (words_seen == 0) out_first = cycle;
      out_last = cycle;
      words_seen = words_seen + 1;
    end
  end

  // ingress acceptance count
  always @(negedge clk) begin
    if (in_valid && in_ready) begin
      if (accepted_beats == 0) first_accept = cycle;
      last_accept = cycle;
      accepted_beats = accepted_beats + 1;
    end
  end

  // credit loop: cycles from a drain command to the return of a credit
  int unsigned drain_cycle [$];
  always @(negedge clk) begin
    if (dut.u_scale.drain_issue) drain_cycle.push_back(cycle);
    if (dut.u_egress.credit_return && drain_cycle.size() != 0) begin
      int unsigned loop;
      loop = cycle - drain_cycle.pop_front() + 1;
      if (ready_always && loop > credit_loop) credit_loop = loop;
    end
  end

  // drivers change inputs shortly after the clock edge; monitors sample at the falling edge
  task automatic step();
    @(posedge clk);
    #100ps;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge pclk);
    #100ps;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = value;
    @(posedge pclk);
    #100ps;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) @(negedge pclk);
    @(posedge pclk);
    #100ps;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    step();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge pclk);
    #100ps;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #100ps;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) @(negedge pclk);
    value = prdata;
    @(posedge pclk);
    #100ps;
    psel = 1'b0;
    penable = 1'b0;
    step();
  endtask

  // APB transfer from the current pclk cycle, counting its access cycles
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output int cycles);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #100ps;
    penable = 1'b1;
    cycles = 1;
    @(negedge pclk);
    while (!pready && cycles < APB_TIMEOUT) begin
      @(negedge pclk);
      cycles = cycles + 1;
    end
    if (!pready) begin
      $display("FAIL [%0d] transfer to 0x%03h never completed", cycle, address);
      errors = errors + 1;
    end
    value = prdata;
    @(posedge pclk);
    #100ps;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Cut a read with presetn a number of pclk cycles after its setup
  task automatic apb_cut(input logic [11:0] address, input int delay);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #100ps;
    penable = 1'b1;
    repeat (delay - 1) begin
      @(negedge pclk);
      if (pready) begin
        $display("FAIL [%0d] read of 0x%03h completed before the cut", cycle, address);
        errors = errors + 1;
      end
      @(posedge pclk);
      #100ps;
    end
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(posedge pclk);
    #100ps;
    presetn = 1'b1;
  endtask

  // Core reset alone, then wait for the lanes and the clearing
  task automatic restart_core();
    int unsigned limit;
    step();
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    limit = cycle + 5000;
    while ((!in_ready || !dut.clear_done) && cycle < limit) step();
    if (!in_ready || !dut.clear_done) begin
      $display("FAIL [%0d] no power-up or clearing after rst_n", cycle);
      errors = errors + 1;
    end
  endtask

  task automatic check_flag(input string name, input logic condition);
    if (!condition) begin
      $display("FAIL %s", name);
      errors = errors + 1;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  task automatic check_scale(input string name, input logic [7:0] tensor, input logic [31:0] expected);
    logic [31:0] value;
    apb_write(12'h034, {24'd0, tensor});
    apb_read(12'h038, value);
    check_value(name, int'(value), int'(expected));
  endtask

  task automatic send(input logic [7:0] tensor, input logic [12:0] chunk, input logic [6:0] beat,
                      input logic [7:0] scale, input logic fmt, input logic [255:0] data);
    in_valid = 1'b1;
    in_tensor = tensor;
    in_offset = {chunk, beat};
    in_scale = scale;
    in_fmt = fmt;
    in_data = data;
    @(negedge clk);
    while (!in_ready) @(negedge clk);
    step();
    in_valid = 1'b0;
  endtask

  function automatic logic [255:0] fill(input logic [7:0] code);
    return {32{code}};
  endfunction

  task automatic check_code(input string name, input logic [7:0] tensor, input logic [12:0] chunk,
                            input logic [6:0] beat, input int element, input logic [7:0] expected);
    logic [7:0] actual;
    if (!out_words.exists({tensor, chunk, beat})) begin
      $display("FAIL %s: no word for tensor %0d chunk %0d beat %0d", name, tensor, chunk, beat);
      errors = errors + 1;
      return;
    end
    actual = out_words[{tensor, chunk, beat}][8*element +: 8];
    if (actual !== expected) begin
      $display("FAIL %s: beat %0d element %0d is 0x%02h, expected 0x%02h", name, beat, element, actual, expected);
      errors = errors + 1;
    end else begin
      $display("ok   %s: beat %0d element %0d = 0x%02h", name, beat, element, actual);
    end
  endtask

  task automatic check_value(input string name, input int actual, input int expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
      errors = errors + 1;
    end else begin
      $display("ok   %s: %0d", name, actual);
    end
  endtask

  task automatic wait_words(input int unsigned count);
    int unsigned limit;
    limit = cycle + 20000;
    while (words_seen < count && cycle < limit) step();
    repeat (20) step();
  endtask

  initial begin
    logic [255:0] data;
    int unsigned expected_words;

    // reset both domains
    $display("reset");
    repeat (6) step();
    rst_n = 1'b1;
    presetn = 1'b1;
    while (!in_ready) step();
    $display("[%0d] in_ready after reset", cycle);
    while (!dut.clear_done) step();
    $display("[%0d] history cleared", cycle);

    // chunk with one peer: E4M3 1.0 everywhere, 4.0 in one element
    $display("case 1: PEERS=1, tensor 5 chunk 3, E4M3");
    apb_write(12'h004, 32'd1);
    repeat (10) step();
    for (int beat = 0; beat < 128; beat++) begin
      data = fill(8'h38);
      if (beat == 7) data[7:0] = 8'h48;
      send(8'd5, 13'd3, 7'(beat), 8'd0, 1'b0, data);
    end
    wait_words(128);
    check_value("case 1 words", int'(words_seen), 128);
    check_value("case 1 scale", int'($signed(out_scales[{8'd5, 13'd3, 7'd0}])), 6);
    check_code("case 1 1.0 at scale 6", 8'd5, 13'd3, 7'd0, 0, 8'h68);
    check_code("case 1 4.0 at scale 6", 8'd5, 13'd3, 7'd7, 0, 8'h78);
    check_code("case 1 1.0 in lane 3", 8'd5, 13'd3, 7'd127, 31, 8'h68);
    check_scale("case 1 SCALE_VALUE of tensor 5", 8'd5, 32'h106);

    // chunk with eight peers, E5M2; the fabric returns a larger global amax of 300.0
    $display("case 2: PEERS=8, tensor 9 chunk 1, E5M2");
    apb_write(12'h004, 32'd8);
    repeat (10) step();
    global_override[9] = 32'h43960000;
    for (int peer = 0; peer < 8; peer++) begin
      for (int beat = 0; beat < 128; beat++) begin
        data = fill(8'h3C);
        if (beat == 100 && peer == 0) data[255:248] = 8'h5A;
        if (beat == 50) data[23:16] = 8'hBC;
        if (beat == 1 && peer >= 4) data[39:32] = 8'hBC;
        send(8'd9, 13'd1, 7'(beat), 8'd0, 1'b1, data);
      end
    end
    wait_words(256);
    check_value("case 2 words", int'(words_seen), 256);
    check_value("case 2 scale", int'($signed(out_scales[{8'd9, 13'd1, 7'd0}])), 7);
    check_code("case 2 8.0 at scale 7", 8'd9, 13'd1, 7'd0, 0, 8'h64);
    check_code("case 2 199.0 at scale 7", 8'd9, 13'd1, 7'd100, 31, 8'h76);
    check_code("case 2 -8.0 at scale 7", 8'd9, 13'd1, 7'd50, 2, 8'hE4);
    check_code("case 2 exact zero", 8'd9, 13'd1, 7'd1, 4, 8'h00);
    check_scale("case 2 SCALE_VALUE of tensor 9", 8'd9, 32'h107);

    // sustained: six chunks of eight peers in order, 800-cycle returns, egress always ready
    $display("case 3: sustained, PEERS=8, six chunks, returns after %0d cycles", RETURN_DELAY_LONG);
    return_delay = RETURN_DELAY_LONG;
    accepted_beats = 0;
    expected_words = words_seen + 6 * 128;
    for (int chunk = 0; chunk < 6; chunk++) begin
      for (int peer = 0; peer < 8; peer++) begin
        for (int beat = 0; beat < 128; beat++) begin
          send(8'd20 + 8'(chunk % 3), 13'(chunk), 7'(beat), 8'd0, 1'b0, fill(8'h38));
        end
      end
    end
    check_value("case 3 beats", int'(accepted_beats), 6 * 1024);
    $display("case 3 ingress: %0d beats in %0d cycles, %0d elements per kilocycle", accepted_beats,
             last_accept - first_accept + 1, (accepted_beats * 32 * 1000) / (last_accept - first_accept + 1));
    if ((accepted_beats * 32 * 1000) / (last_accept - first_accept + 1) < 31900) begin
      $display("FAIL case 3 throughput below 31900 elements per kilocycle");
      errors = errors + 1;
    end
    wait_words(expected_words);
    check_value("case 3 words", int'(words_seen), int'(expected_words));
    check_code("case 3 8.0 at scale 5", 8'd22, 13'd5, 7'd127, 31, 8'h78);

    // power-down with a chunk half accumulated, then the chunk again with a random egress ready
    $display("case 4: power-down in mid-chunk, resend, random out_ready");
    return_delay = RETURN_DELAY_SHORT;
    begin
      logic [31:0] lost;
      for (int peer = 0; peer < 3; peer++) begin
        for (int beat = 0; beat < 128; beat++) begin
          send(8'd30, 13'd0, 7'(beat), 8'd0, 1'b0, fill(8'h40));
        end
      end
      pwr_iso_req = 1'b1;
      while (!pwr_iso_ack) step();
      $display("[%0d] lanes isolated", cycle);
      apb_read(12'h024, lost);
      check_value("case 4 CNT_LOST", int'(lost), 1);
      repeat (20) step();
      pwr_iso_req = 1'b0;
      while (!in_ready) step();
      $display("[%0d] lanes powered again", cycle);
    end
    ready_always = 1'b0;
    expected_words = words_seen + 128;
    for (int peer = 0; peer < 8; peer++) begin
      for (int beat = 0; beat < 128; beat++) begin
        send(8'd30, 13'd0, 7'(beat), 8'd0, 1'b0, fill(8'h40));
      end
    end
    wait_words(expected_words);
    ready_always = 1'b1;
    check_value("case 4 words", int'(words_seen), int'(expected_words));
    check_code("case 4 16.0 at scale 4, beat 0", 8'd30, 13'd0, 7'd0, 0, 8'h78);
    check_code("case 4 16.0 at scale 4, beat 127", 8'd30, 13'd0, 7'd127, 31, 8'h78);

    // presetn during a SCALE_VALUE read that waits for BIST
    $display("case 5: presetn cuts a SCALE_VALUE read waiting for BIST");
    for (int delay = 2; delay <= 7; delay++) begin
      logic [31:0] value;
      int cycles;
      logic bist_over;
      restart_core();
      apb_read(12'h008, value);
      check_flag($sformatf("case 5 cut at %0d: lanes powered and not busy before BIST", delay),
                 value[5] && !value[1]);
      mbist_algo = 3'(delay);
      mbist_en = 1'b1;
      bist_over = 1'b0;
      repeat (10) step();
      fork
        begin
          int unsigned limit;
          limit = cycle + 100000;
          while (!mbist_done && cycle < limit) step();
          check_flag($sformatf("case 5 cut at %0d: memory BIST algorithm %0d done at cycle %0d", delay, mbist_algo,
                               cycle), mbist_done && !mbist_fail);
          repeat (BIST_EXTRA_CYCLES) step();
          mbist_en = 1'b0;
          bist_over = 1'b1;
        end
        begin
          @(posedge pclk);
          #100ps;
          apb_cut(12'h038, delay);
          apb_access(1'b0, 12'h000, 32'd0, value, cycles);
          $display("[%0d] ID read in the first pclk cycle after presetn: 0x%08h, %0d access cycles", cycle, value,
                   cycles);
          check_value($sformatf("case 5 cut at %0d: ID", delay), int'(value), 32'h41524501);
          check_flag($sformatf("case 5 cut at %0d: ID read completes while mbist_en is high", delay), !bist_over);
          while (!mbist_done && !bist_over) step();
          if (bist_over) begin
            $display("FAIL case 5 cut at %0d: mbist_en fell before the MBIST read could start", delay);
            errors = errors + 1;
          end else begin
            @(posedge pclk);
            #100ps;
            apb_access(1'b0, 12'h030, 32'd0, value, cycles);
            $display("[%0d] MBIST read: 0x%08h, %0d access cycles", cycle, value, cycles);
            check_value($sformatf("case 5 cut at %0d: MBIST done without fail", delay), int'(value[1:0]), 1);
            check_flag($sformatf("case 5 cut at %0d: MBIST read completes while mbist_en is high", delay), !bist_over);
          end
        end
      join
    end

    // presetn during a SCALE_VALUE read that waits for the clearing after rst_n
    $display("case 6: presetn cuts a SCALE_VALUE read waiting for the clearing");
    for (int delay = 6; delay <= 12; delay += 2) begin
      logic [31:0] value;
      int normal_cycles;
      int cycles;
      logic clearing_at_cut;
      restart_core();
      @(posedge pclk);
      #100ps;
      apb_access(1'b1, 12'h034, 32'd7, value, normal_cycles);
      step();
      rst_n = 1'b0;
      repeat (4) step();
      rst_n = 1'b1;
      @(posedge pclk);
      #100ps;
      fork
        apb_cut(12'h038, delay);
        begin
          wait (!presetn);
          clearing_at_cut = dut.u_apb.scale_read_request && !dut.clear_done;
        end
      join
      apb_access(1'b1, 12'h034, 32'd9, value, cycles);
      $display("[%0d] SCALE_INDEX write in the first pclk cycle after presetn: %0d access cycles, %0d without a reset",
               cycle, cycles, normal_cycles);
      check_flag($sformatf("case 6 cut at %0d: the read waited for the clearing at the cut", delay), clearing_at_cut);
      check_flag($sformatf("case 6 cut at %0d: write does not wait for the clearing", delay),
                 cycles <= normal_cycles + 3);
      while (!dut.clear_done) step();
      apb_read(12'h034, value);
      check_value($sformatf("case 6 cut at %0d: SCALE_INDEX", delay), int'(value), 9);
      apb_read(12'h038, value);
      check_value($sformatf("case 6 cut at %0d: SCALE_VALUE after the clearing", delay), int'(value), 0);
    end

    $display("latency: %0d returns measured, largest %0d cycles from amax_rx acceptance to the first word",
             latency_count, latency_max);
    $display("credit loop: %0d cycles from drain command to credit return seen by the issuer", credit_loop);
    if (latency_max > 15) begin
      $display("FAIL latency above 15 cycles");
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS top smoke");
    else $display("FAIL top smoke: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
