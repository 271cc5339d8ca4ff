// Scan shift through the top's seven chains
`timescale 1ns/1ps
module scan_top_tb;

  logic         clk;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;
  logic [6:0]   done;
  int           errors [7];
  int           length [7];
  int           inversions [7];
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
  logic         mbist_done;
  logic         mbist_fail;

  // Shift mode: test_mode and scan_en high, clk and pclk both the shift clock, functional inputs held
  are_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .irq           (irq),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (256'd0),
    .in_tensor     (8'd0),
    .in_offset     (20'd0),
    .in_scale      (8'd0),
    .in_fmt        (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_tensor    (out_tensor),
    .out_offset    (out_offset),
    .out_scale     (out_scale),
    .out_fmt       (out_fmt),
    .amax_tx_valid (amax_tx_valid),
    .amax_tx_ready (1'b0),
    .amax_tx_data  (amax_tx_data),
    .amax_rx_valid (1'b0),
    .amax_rx_ready (amax_rx_ready),
    .amax_rx_data  (40'd0),
    .pclk          (clk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pwr_iso_req   (1'b0),
    .pwr_iso_ack   (pwr_iso_ack),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_algo    (3'd0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // One checker a chain, all shifting together
  for (genvar index = 0; index < 7; index++) begin : g_chain
    scan_chain_check #(.INDEX(index)) u_check (
      .clk                 (clk),
      .expected_length     (length[index]),
      .expected_inversions (inversions[index]),
      .padding             (64),
      .scan_in             (scan_in[index]),
      .scan_out            (scan_out[index]),
      .done                (done[index]),
      .errors              (errors[index])
    );
  end

  // Shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Progress every 2,000 shift cycles
  int cycle;

  initial cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle % 2000 == 0)
      $display("scan top: %0d shift cycles, %0d of 7 chains done", cycle, $countones(done));
  end

  initial begin
    int total;
    int value;
    for (int index = 0; index < 7; index++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", index), value));
      length[index] = value;
      value = 0;
      void'($value$plusargs($sformatf("inversions%0d=%%d", index), value));
      inversions[index] = value;
      $display("scan top: chain %0d of %0d flops expected from the netlist", index, length[index]);
    end
    wait (&done);
    total = 0;
    for (int index = 0; index < 7; index++)
      total += errors[index];
    if (total == 0)
      $display("SCAN PASS top");
    else
      $display("SCAN FAIL top (%0d errors)", total);
    $finish;
  end

endmodule
