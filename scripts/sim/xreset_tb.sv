// Control outputs after reset from an unknown start
`timescale 1ns/1ps
module xreset_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 10;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         irq;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_tensor;
  logic [19:0]  out_offset;
  logic [7:0]   out_scale;
  logic         out_fmt;
  logic         amax_tx_valid;
  logic [39:0]  amax_tx_data;
  logic         amax_rx_ready;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         pwr_iso_ack;
  logic [6:0]   scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  // Data inputs stay unknown; only the resets and the mode and handshake inputs are driven
  are_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .irq           (irq),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       ({256{1'bx}}),
    .in_tensor     (8'hxx),
    .in_offset     ({20{1'bx}}),
    .in_scale      (8'hxx),
    .in_fmt        (1'bx),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_tensor    (out_tensor),
    .out_offset    (out_offset),
    .out_scale     (out_scale),
    .out_fmt       (out_fmt),
    .amax_tx_valid (amax_tx_valid),
    .amax_tx_ready (1'b1),
    .amax_tx_data  (amax_tx_data),
    .amax_rx_valid (1'b0),
    .amax_rx_ready (amax_rx_ready),
    .amax_rx_data  ({40{1'bx}}),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'bx),
    .paddr         (12'hxxx),
    .pwdata        (32'hxxxxxxxx),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pwr_iso_req   (1'b0),
    .pwr_iso_ack   (pwr_iso_ack),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (7'bxxxxxxx),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_algo    (3'bxxx),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] reported;
  int                  cycle;
  int                  errors;
  logic                checking;

  // scan_out is left out: in functional mode each bit shows its chain's last flop, which the flow may stitch from a
  // datapath register without reset. Its unknown bits are noted for the trace; check-scan covers it in test mode.
  assign control = {in_ready, out_valid, amax_tx_valid, amax_rx_ready, pready, pslverr, pwr_iso_ack, irq, mbist_done,
                    mbist_fail};

  // Control output names, most significant first
  function automatic string control_name(input int index);
    case (index)
      9: return "in_ready";
      8: return "out_valid";
      7: return "amax_tx_valid";
      6: return "amax_rx_ready";
      5: return "pready";
      4: return "pslverr";
      3: return "pwr_iso_ack";
      2: return "irq";
      1: return "mbist_done";
      default: return "mbist_fail";
    endcase
  endfunction

  // Clocks with unrelated phases
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Each reset unknown at first, then asserted for its minimum length alone
  initial begin
    cycle = 0;
    errors = 0;
    reported = '0;
    checking = 1'b0;
    rst_n = 1'bx;
    presetn = 1'bx;
    fork
      begin
        repeat (3) @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b1;
        $display("xreset: rst_n released at cycle %0d after %0d cycles", cycle, RESET_CYCLES);
      end
      begin
        repeat (2) @(posedge pclk);
        #1.1;
        presetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge pclk);
        #1.1;
        presetn = 1'b1;
        $display("xreset: presetn released at cycle %0d after %0d pclk cycles", cycle, RESET_CYCLES);
      end
    join
    checking = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      if (cycle % 100 == 0)
        $display("xreset: cycle %0d, pwr_iso_ack %b, in_ready %b, amax_rx_ready %b, %0d errors", cycle, pwr_iso_ack,
                 in_ready, amax_rx_ready, errors);
    end
    if (errors == 0)
      $display("xreset PASS: no control output unknown in %0d cycles after both resets", CHECK_CYCLES);
    else
      $display("xreset FAIL: %0d unknown control output cycles", errors);
    $finish;
  end

  // Check every control output between the edges of both clocks
  always @(negedge clk) begin
    if (checking)
      for (int index = 0; index < CONTROLS; index++)
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          errors++;
          if (!reported[index])
            $display("xreset FAIL cycle %0d: %s is %b", cycle, control_name(index), control[index]);
          reported[index] = 1'b1;
        end
  end

  // Note each scan_out bit's first unknown cycle
  logic [6:0] scan_noted;

  initial scan_noted = '0;

  always @(negedge clk) begin
    if (checking)
      for (int index = 0; index < 7; index++)
        if ($isunknown(scan_out[index]) && !scan_noted[index]) begin
          $display("xreset NOTE cycle %0d: scan_out[%0d] is %b (not checked in functional mode)", cycle, index,
                   scan_out[index]);
          scan_noted[index] = 1'b1;
        end
  end

endmodule
