// Memory BIST on the netlists
`timescale 1ns/1ps
module mbist_netlist_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam logic [11:0] ADDRESS_MBIST = 12'h030;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic [11:0]  paddr;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         mbist_en;
  logic [2:0]   mbist_algo;
  logic         mbist_done;
  logic         mbist_fail;
  logic         pwr_iso_ack;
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
  logic [6:0]   scan_out;
  int           cycle;
  int           errors;

  are_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .irq           (irq),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (256'd0),
    .in_tensor     (8'd0),
    .in_offset     (20'd0),
    .in_scale      (8'd0),
    .in_fmt        (1'b0),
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
    .amax_rx_data  (40'd0),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (1'b0),
    .paddr         (paddr),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pwr_iso_req   (1'b0),
    .pwr_iso_ack   (pwr_iso_ack),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (7'd0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_algo    (mbist_algo),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // APB read, one wait state at least
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (!pready);
    value = prdata;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One algorithm: done must rise, fail and the register must match
  task automatic run_algorithm(input logic [2:0] algorithm, input logic expect_fail, input int expect_index);
    logic [31:0] value;
    int          waited;
    mbist_algo = algorithm;
    @(posedge clk);
    #(CLK_PERIOD * 0.2);
    mbist_en = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if ($isunknown(mbist_fail)) begin
        $display("MBIST FAIL cycle %0d: mbist_fail is %b", cycle, mbist_fail);
        errors++;
        break;
      end
      if ($isunknown(mbist_done)) begin
        $display("MBIST FAIL cycle %0d: mbist_done is %b", cycle, mbist_done);
        errors++;
        break;
      end
      if (mbist_fail === 1'b1 && !expect_fail) begin
        $display("MBIST FAIL cycle %0d: algorithm %0d raised mbist_fail", cycle, algorithm);
        errors++;
        break;
      end
    end
    if (mbist_done !== 1'b1) begin
      $display("MBIST FAIL: algorithm %0d not done after %0d cycles", algorithm, waited);
      errors++;
    end
    apb_read(ADDRESS_MBIST, value);
    $display("mbist: algorithm %0d done after %0d cycles, mbist_fail %b, MBIST register 0x%08x (index %0d)", algorithm,
             waited, mbist_fail, value, value[7:2]);
    if (mbist_fail !== expect_fail || value[1] !== expect_fail || value[0] !== 1'b1) begin
      $display("MBIST FAIL: algorithm %0d, expected fail %0d", algorithm, expect_fail);
      errors++;
    end
    if (expect_fail && value[7:2] != expect_index) begin
      $display("MBIST FAIL: failing index %0d, expected %0d", value[7:2], expect_index);
      errors++;
    end
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $display("MBIST FAIL: mbist_done or mbist_fail high after mbist_en fell");
      errors++;
    end
  endtask

  initial begin
    string       algorithms;
    int          expect_index;
    logic        expect_fail;
    cycle = 0;
    errors = 0;
    psel = 1'b0;
    penable = 1'b0;
    paddr = '0;
    mbist_en = 1'b0;
    mbist_algo = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    algorithms = "027";
    void'($value$plusargs("algorithms=%s", algorithms));
    expect_index = -1;
    void'($value$plusargs("fail_index=%d", expect_index));
    expect_fail = expect_index >= 0;

    // resets, then the lanes' power-up
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    while (pwr_iso_ack !== 1'b0)
      @(posedge clk);
    $display("mbist: lanes powered at cycle %0d", cycle);

    // the history clearing after reset owns the top's macros first
    while (amax_rx_ready !== 1'b1)
      @(posedge clk);
    $display("mbist: history cleared at cycle %0d", cycle);

    for (int index = 0; index < algorithms.len(); index++)
      run_algorithm(3'(algorithms[index] - "0"), expect_fail, expect_index);
    if (errors == 0)
      $display("MBIST PASS (%s)", expect_fail ? "fault found" : "no fault");
    else
      $display("MBIST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
