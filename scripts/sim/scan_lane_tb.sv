// Scan shift through the lane's chain
`timescale 1ns/1ps
module scan_lane_tb;

  logic        clk;
  logic        scan_in;
  logic        scan_out;
  logic        done;
  int          errors;
  int          length;
  int          inversions;
  logic [63:0] res_data;
  logic [30:0] lmax_set0;
  logic [30:0] lmax_set1;
  logic [7:0]  mbist_fail;
  logic        res_valid;
  logic        mbist_done;

  // Shift mode: scan_en high, every functional input held
  are_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .acc_valid  (1'b0),
    .acc_set    (1'b0),
    .acc_beat   (7'd0),
    .acc_first  (1'b0),
    .acc_last   (1'b0),
    .acc_clear  (1'b0),
    .acc_fmt    (1'b0),
    .acc_scale  (8'd0),
    .acc_data   (64'd0),
    .drn_valid  (1'b0),
    .drn_set    (1'b0),
    .drn_beat   (7'd0),
    .drn_fmt    (1'b0),
    .drn_scale  (8'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .lmax_set0  (lmax_set0),
    .lmax_set1  (lmax_set1),
    .mbist_en   (1'b0),
    .mbist_algo (3'd0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_chain_check #(.INDEX(0)) u_check (
    .clk                 (clk),
    .expected_length     (length),
    .expected_inversions (inversions),
    .padding             (64),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .done                (done),
    .errors              (errors)
  );

  // Shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    length = 0;
    inversions = 0;
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("inversions=%d", inversions));
    $display("scan lane: chain of %0d flops expected from the netlist", length);
    wait (done);
    if (errors == 0)
      $display("SCAN PASS lane");
    else
      $display("SCAN FAIL lane (%0d errors)", errors);
    $finish;
  end

endmodule
