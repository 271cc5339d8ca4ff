// Witherite-ARE top level
module are_top (
  input  logic         clk,
  input  logic         rst_n,
  output logic         irq,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_tensor,
  input  logic [19:0]  in_offset,
  input  logic [7:0]   in_scale,
  input  logic         in_fmt,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [7:0]   out_tensor,
  output logic [19:0]  out_offset,
  output logic [7:0]   out_scale,
  output logic         out_fmt,
  output logic         amax_tx_valid,
  input  logic         amax_tx_ready,
  output logic [39:0]  amax_tx_data,
  input  logic         amax_rx_valid,
  output logic         amax_rx_ready,
  input  logic [39:0]  amax_rx_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         pwr_iso_req,
  output logic         pwr_iso_ack,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out,
  input  logic         mbist_en,
  input  logic [2:0]   mbist_algo,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // core reset and power control
  logic core_rst_n;
  logic power_down;
  logic iso;
  logic lane_clock_enable;
  logic lane_rst_n;
  logic credit_reload;
  logic lanes_powered;
  logic clamp;

  // configuration and status
  logic [3:0] peers;
  logic       bist_active;
  logic       lane_mbist_en;
  logic [2:0] lane_mbist_algo;
  logic [7:0] top_mem_raddr;
  logic [7:0] top_mem_waddr;
  logic       top_mem_ren;
  logic       top_mem_wen;
  logic [127:0] top_mem_wdata;
  logic [4:0][127:0] top_mem_rdata;
  logic [5:0] mbist_fail_index;
  logic       status_busy;
  logic       scale_read_request;
  logic [7:0] scale_read_index;
  logic       scale_read_issued;
  logic       scale_read_ack;
  logic [8:0] scale_read_data;

  // ingress and chunk control
  logic        port_beat_valid;
  logic [2:0]  buffer_count;
  logic        head_valid;
  logic [7:0]  head_tensor;
  logic [12:0] head_chunk;
  logic [6:0]  head_beat;
  logic        head_fmt;
  logic        head_take;
  logic        flush;
  logic        command_issue;
  logic        command_set;
  logic [6:0]  command_beat;
  logic        command_first;
  logic        command_last;
  logic        command_clear;
  logic        command_fmt;
  logic [1:0][7:0]  set_tensor;
  logic [1:0][12:0] set_chunk;
  logic [1:0]  set_fmt;
  logic        chunk_complete;
  logic        chunk_complete_set;
  logic        sets_busy;
  logic        beat_pending;
  logic        set_draining;

  // amax and scale
  logic        return_valid;
  logic [7:0]  return_tensor;
  logic [30:0] return_magnitude;
  logic        return_history;
  logic        return_rescale;
  logic        return_drain;
  logic        return_set;
  logic        release_valid;
  logic        release_set;
  logic        queue_busy;
  logic        history_idle;
  logic        clear_done;
  logic        drain_start;
  logic        drain_start_set;
  logic        drain_end;
  logic        drain_end_set;
  logic        credit_available;
  logic        drain_issue;

  // events
  logic        event_scale_error;
  logic        event_amax_special;
  logic        event_proto_error;
  logic        event_orphan;
  logic [1:0]  event_lost_count;
  logic        event_extra;
  logic        event_chunk_done;

  // lane commands from the issuers
  logic             acc_valid;
  logic             acc_set;
  logic [6:0]       acc_beat;
  logic             acc_first;
  logic             acc_last;
  logic             acc_clear;
  logic             acc_fmt;
  logic [7:0]       acc_scale;
  logic [3:0][63:0] acc_data;
  logic             drn_valid;
  logic             drn_set;
  logic [6:0]       drn_beat;
  logic             drn_fmt;
  logic [7:0]       drn_scale;
  logic [7:0]       drn_tensor;
  logic [12:0]      drn_chunk;

  // lane ports after the relays
  logic [3:0]       relay_acc_valid;
  logic [3:0]       relay_acc_set;
  logic [3:0][6:0]  relay_acc_beat;
  logic [3:0]       relay_acc_first;
  logic [3:0]       relay_acc_last;
  logic [3:0]       relay_acc_clear;
  logic [3:0]       relay_acc_fmt;
  logic [3:0][7:0]  relay_acc_scale;
  logic [3:0][63:0] relay_acc_data;
  logic [3:0]       relay_drn_valid;
  logic [3:0]       relay_drn_set;
  logic [3:0][6:0]  relay_drn_beat;
  logic [3:0]       relay_drn_fmt;
  logic [3:0][7:0]  relay_drn_scale;
  logic [3:0]       relay_lane_rst_n;
  logic [3:0]       relay_mbist_en;
  logic [3:0][2:0]  relay_mbist_algo;

  // lane outputs before and after the clamps
  logic [3:0]       lane_clk;
  logic [3:0]       lane_res_valid;
  logic [3:0][63:0] lane_res_data;
  logic [3:0][30:0] lane_lmax_set0;
  logic [3:0][30:0] lane_lmax_set1;
  logic [3:0]       lane_mbist_done;
  logic [3:0][7:0]  lane_mbist_fail;
  logic [3:0]       lane_scan_out;
  logic [3:0]       clamped_res_valid;
  logic [3:0][63:0] clamped_res_data;
  logic [3:0][30:0] clamped_lmax_set0;
  logic [3:0][30:0] clamped_lmax_set1;
  logic [3:0]       clamped_mbist_done;
  logic [3:0][7:0]  clamped_mbist_fail;
  logic [3:0]       clamped_scan_out;

  // reset synchronizer
  are_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // power sequence and isolation
  are_pwr_ctrl u_pwr_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pwr_iso_req       (pwr_iso_req),
    .pwr_iso_ack       (pwr_iso_ack),
    .power_down        (power_down),
    .iso               (iso),
    .lane_clock_enable (lane_clock_enable),
    .lane_rst_n        (lane_rst_n),
    .credit_reload     (credit_reload),
    .lanes_powered     (lanes_powered)
  );

  // Clamps stay open in test so that scan shifts through the lanes whatever the isolation register holds.
  assign clamp = iso && !test_mode;

  // A beat at the decision stage may allocate a set in this cycle, so a PEERS write then is refused too.
  assign status_busy = sets_busy || queue_busy || beat_pending;

  // register interface
  are_apb u_apb (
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
    .status_iso          (pwr_iso_ack),
    .status_busy         (status_busy),
    .status_ready        (clear_done),
    .status_mbist_done   (mbist_done),
    .status_mbist_fail   (mbist_fail),
    .status_lane_powered (lanes_powered),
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

  // memory BIST control
  are_mbist_ctrl u_mbist_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mbist_en         (mbist_en),
    .mbist_algo       (mbist_algo),
    .bist_active      (bist_active),
    .lane_mbist_en    (lane_mbist_en),
    .lane_mbist_algo  (lane_mbist_algo),
    .lane_done        (clamped_mbist_done),
    .lane_fail        (clamped_mbist_fail),
    .top_mem_ren      (top_mem_ren),
    .top_mem_raddr    (top_mem_raddr),
    .top_mem_wen      (top_mem_wen),
    .top_mem_waddr    (top_mem_waddr),
    .top_mem_wdata    (top_mem_wdata),
    .top_mem_rdata    (top_mem_rdata),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_index (mbist_fail_index)
  );

  // ingress
  are_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_tensor         (in_tensor),
    .in_offset         (in_offset),
    .in_scale          (in_scale),
    .in_fmt            (in_fmt),
    .in_ready          (in_ready),
    .port_beat_valid   (port_beat_valid),
    .buffer_count      (buffer_count),
    .head_valid        (head_valid),
    .head_tensor       (head_tensor),
    .head_chunk        (head_chunk),
    .head_beat         (head_beat),
    .head_fmt          (head_fmt),
    .head_take         (head_take),
    .flush             (flush),
    .command_issue     (command_issue),
    .command_set       (command_set),
    .command_beat      (command_beat),
    .command_first     (command_first),
    .command_last      (command_last),
    .command_clear     (command_clear),
    .command_fmt       (command_fmt),
    .acc_valid         (acc_valid),
    .acc_set           (acc_set),
    .acc_beat          (acc_beat),
    .acc_first         (acc_first),
    .acc_last          (acc_last),
    .acc_clear         (acc_clear),
    .acc_fmt           (acc_fmt),
    .acc_scale         (acc_scale),
    .acc_data          (acc_data),
    .event_scale_error (event_scale_error)
  );

  // chunk control
  are_chunk_ctrl u_chunk_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .peers              (peers),
    .lanes_powered      (lanes_powered),
    .power_down         (power_down),
    .bist_active        (bist_active),
    .buffer_count       (buffer_count),
    .port_beat_valid    (port_beat_valid),
    .in_ready           (in_ready),
    .head_valid         (head_valid),
    .head_tensor        (head_tensor),
    .head_chunk         (head_chunk),
    .head_beat          (head_beat),
    .head_fmt           (head_fmt),
    .head_take          (head_take),
    .flush              (flush),
    .command_issue      (command_issue),
    .command_set        (command_set),
    .command_beat       (command_beat),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_clear      (command_clear),
    .command_fmt        (command_fmt),
    .set_tensor         (set_tensor),
    .set_chunk          (set_chunk),
    .set_fmt            (set_fmt),
    .chunk_complete     (chunk_complete),
    .chunk_complete_set (chunk_complete_set),
    .drain_start        (drain_start),
    .drain_start_set    (drain_start_set),
    .drain_end          (drain_end),
    .drain_end_set      (drain_end_set),
    .release_valid      (release_valid),
    .release_set        (release_set),
    .sets_busy          (sets_busy),
    .beat_pending       (beat_pending),
    .set_draining       (set_draining),
    .event_extra        (event_extra),
    .event_lost_count   (event_lost_count)
  );

  // amax exchange
  are_amax u_amax (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .power_down         (power_down),
    .bist_active        (bist_active),
    .chunk_complete     (chunk_complete),
    .chunk_complete_set (chunk_complete_set),
    .set_tensor         (set_tensor),
    .lmax_set0          (clamped_lmax_set0),
    .lmax_set1          (clamped_lmax_set1),
    .amax_tx_valid      (amax_tx_valid),
    .amax_tx_ready      (amax_tx_ready),
    .amax_tx_data       (amax_tx_data),
    .amax_rx_valid      (amax_rx_valid),
    .amax_rx_ready      (amax_rx_ready),
    .amax_rx_data       (amax_rx_data),
    .history_idle       (history_idle),
    .set_draining       (set_draining),
    .clear_done         (clear_done),
    .return_valid       (return_valid),
    .return_tensor      (return_tensor),
    .return_magnitude   (return_magnitude),
    .return_history     (return_history),
    .return_rescale     (return_rescale),
    .return_drain       (return_drain),
    .return_set         (return_set),
    .release_valid      (release_valid),
    .release_set        (release_set),
    .queue_busy         (queue_busy),
    .event_amax_special (event_amax_special),
    .event_proto_error  (event_proto_error),
    .event_orphan       (event_orphan)
  );

  // history, scales and drain
  are_scale u_scale (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .power_down         (power_down),
    .bist_active        (bist_active),
    .return_valid       (return_valid),
    .return_tensor      (return_tensor),
    .return_magnitude   (return_magnitude),
    .return_history     (return_history),
    .return_rescale     (return_rescale),
    .return_drain       (return_drain),
    .return_set         (return_set),
    .set_tensor         (set_tensor),
    .set_chunk          (set_chunk),
    .set_fmt            (set_fmt),
    .drain_start        (drain_start),
    .drain_start_set    (drain_start_set),
    .drain_end          (drain_end),
    .drain_end_set      (drain_end_set),
    .credit_available   (credit_available),
    .drain_issue        (drain_issue),
    .drn_valid          (drn_valid),
    .drn_set            (drn_set),
    .drn_beat           (drn_beat),
    .drn_fmt            (drn_fmt),
    .drn_scale          (drn_scale),
    .drn_tensor         (drn_tensor),
    .drn_chunk          (drn_chunk),
    .history_idle       (history_idle),
    .clear_done         (clear_done),
    .scale_read_request (scale_read_request),
    .scale_read_index   (scale_read_index),
    .scale_read_issued  (scale_read_issued),
    .scale_read_ack     (scale_read_ack),
    .scale_read_data    (scale_read_data),
    .event_chunk_done   (event_chunk_done),
    .top_mem_ren        (top_mem_ren),
    .top_mem_raddr      (top_mem_raddr),
    .top_mem_wen        (top_mem_wen),
    .top_mem_waddr      (top_mem_waddr),
    .top_mem_wdata      (top_mem_wdata),
    .top_mem_rdata      (top_mem_rdata)
  );

  // egress
  are_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .power_down       (power_down),
    .credit_reload    (credit_reload),
    .res_data         (clamped_res_data),
    .drn_valid        (drn_valid),
    .drn_beat         (drn_beat),
    .drn_fmt          (drn_fmt),
    .drn_scale        (drn_scale),
    .drn_tensor       (drn_tensor),
    .drn_chunk        (drn_chunk),
    .drain_issue      (drain_issue),
    .credit_available (credit_available),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_tensor       (out_tensor),
    .out_offset       (out_offset),
    .out_scale        (out_scale),
    .out_fmt          (out_fmt)
  );

  // Every lane has the same relay depth: issuer register and one relay out, lane output register,
  // one relay and the egress register back, so the four lanes run in lockstep.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      relay_acc_valid <= 4'd0;
      relay_drn_valid <= 4'd0;
      relay_lane_rst_n <= 4'd0;
      relay_mbist_en <= 4'd0;
    end else begin
      relay_acc_valid <= {4{acc_valid}};
      relay_drn_valid <= {4{drn_valid}};
      relay_lane_rst_n <= {4{lane_rst_n}};
      relay_mbist_en <= {4{lane_mbist_en}};
    end
  end

  always_ff @(posedge clk) begin
    relay_acc_data <= acc_data;
    for (int lane = 0; lane < 4; lane++) begin
      relay_acc_set[lane] <= acc_set;
      relay_acc_beat[lane] <= acc_beat;
      relay_acc_first[lane] <= acc_first;
      relay_acc_last[lane] <= acc_last;
      relay_acc_clear[lane] <= acc_clear;
      relay_acc_fmt[lane] <= acc_fmt;
      relay_acc_scale[lane] <= acc_scale;
      relay_drn_set[lane] <= drn_set;
      relay_drn_beat[lane] <= drn_beat;
      relay_drn_fmt[lane] <= drn_fmt;
      relay_drn_scale[lane] <= drn_scale;
      relay_mbist_algo[lane] <= lane_mbist_algo;
    end
  end

  // lanes, each with its own clock gate and output clamps
  are_icg u_icg0 (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  are_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (relay_lane_rst_n[0]),
    .acc_valid  (relay_acc_valid[0]),
    .acc_set    (relay_acc_set[0]),
    .acc_beat   (relay_acc_beat[0]),
    .acc_first  (relay_acc_first[0]),
    .acc_last   (relay_acc_last[0]),
    .acc_clear  (relay_acc_clear[0]),
    .acc_fmt    (relay_acc_fmt[0]),
    .acc_scale  (relay_acc_scale[0]),
    .acc_data   (relay_acc_data[0]),
    .drn_valid  (relay_drn_valid[0]),
    .drn_set    (relay_drn_set[0]),
    .drn_beat   (relay_drn_beat[0]),
    .drn_fmt    (relay_drn_fmt[0]),
    .drn_scale  (relay_drn_scale[0]),
    .res_valid  (lane_res_valid[0]),
    .res_data   (lane_res_data[0]),
    .lmax_set0  (lane_lmax_set0[0]),
    .lmax_set1  (lane_lmax_set1[0]),
    .mbist_en   (relay_mbist_en[0]),
    .mbist_algo (relay_mbist_algo[0]),
    .mbist_done (lane_mbist_done[0]),
    .mbist_fail (lane_mbist_fail[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (lane_scan_out[0])
  );

  are_clamp #(.WIDTH(1 + 64 + 31 + 31 + 1 + 8 + 1)) u_clamp0 (
    .d     ({lane_res_valid[0], lane_res_data[0], lane_lmax_set0[0], lane_lmax_set1[0],
             lane_mbist_done[0], lane_mbist_fail[0], lane_scan_out[0]}),
    .clamp (clamp),
    .q     ({clamped_res_valid[0], clamped_res_data[0], clamped_lmax_set0[0], clamped_lmax_set1[0],
             clamped_mbist_done[0], clamped_mbist_fail[0], clamped_scan_out[0]})
  );

  are_icg u_icg1 (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  are_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (relay_lane_rst_n[1]),
    .acc_valid  (relay_acc_valid[1]),
    .acc_set    (relay_acc_set[1]),
    .acc_beat   (relay_acc_beat[1]),
    .acc_first  (relay_acc_first[1]),
    .acc_last   (relay_acc_last[1]),
    .acc_clear  (relay_acc_clear[1]),
    .acc_fmt    (relay_acc_fmt[1]),
    .acc_scale  (relay_acc_scale[1]),
    .acc_data   (relay_acc_data[1]),
    .drn_valid  (relay_drn_valid[1]),
    .drn_set    (relay_drn_set[1]),
    .drn_beat   (relay_drn_beat[1]),
    .drn_fmt    (relay_drn_fmt[1]),
    .drn_scale  (relay_drn_scale[1]),
    .res_valid  (lane_res_valid[1]),
    .res_data   (lane_res_data[1]),
    .lmax_set0  (lane_lmax_set0[1]),
    .lmax_set1  (lane_lmax_set1[1]),
    .mbist_en   (relay_mbist_en[1]),
    .mbist_algo (relay_mbist_algo[1]),
    .mbist_done (lane_mbist_done[1]),
    .mbist_fail (lane_mbist_fail[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4]),
    .scan_out   (lane_scan_out[1])
  );

  are_clamp #(.WIDTH(1 + 64 + 31 + 31 + 1 + 8 + 1)) u_clamp1 (
    .d     ({lane_res_valid[1], lane_res_data[1], lane_lmax_set0[1], lane_lmax_set1[1],
             lane_mbist_done[1], lane_mbist_fail[1], lane_scan_out[1]}),
    .clamp (clamp),
    .q     ({clamped_res_valid[1], clamped_res_data[1], clamped_lmax_set0[1], clamped_lmax_set1[1],
             clamped_mbist_done[1], clamped_mbist_fail[1], clamped_scan_out[1]})
  );

  are_icg u_icg2 (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  are_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (relay_lane_rst_n[2]),
    .acc_valid  (relay_acc_valid[2]),
    .acc_set    (relay_acc_set[2]),
    .acc_beat   (relay_acc_beat[2]),
    .acc_first  (relay_acc_first[2]),
    .acc_last   (relay_acc_last[2]),
    .acc_clear  (relay_acc_clear[2]),
    .acc_fmt    (relay_acc_fmt[2]),
    .acc_scale  (relay_acc_scale[2]),
    .acc_data   (relay_acc_data[2]),
    .drn_valid  (relay_drn_valid[2]),
    .drn_set    (relay_drn_set[2]),
    .drn_beat   (relay_drn_beat[2]),
    .drn_fmt    (relay_drn_fmt[2]),
    .drn_scale  (relay_drn_scale[2]),
    .res_valid  (lane_res_valid[2]),
    .res_data   (lane_res_data[2]),
    .lmax_set0  (lane_lmax_set0[2]),
    .lmax_set1  (lane_lmax_set1[2]),
    .mbist_en   (relay_mbist_en[2]),
    .mbist_algo (relay_mbist_algo[2]),
    .mbist_done (lane_mbist_done[2]),
    .mbist_fail (lane_mbist_fail[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5]),
    .scan_out   (lane_scan_out[2])
  );

  are_clamp #(.WIDTH(1 + 64 + 31 + 31 + 1 + 8 + 1)) u_clamp2 (
    .d     ({lane_res_valid[2], lane_res_data[2], lane_lmax_set0[2], lane_lmax_set1[2],
             lane_mbist_done[2], lane_mbist_fail[2], lane_scan_out[2]}),
    .clamp (clamp),
    .q     ({clamped_res_valid[2], clamped_res_data[2], clamped_lmax_set0[2], clamped_lmax_set1[2],
             clamped_mbist_done[2], clamped_mbist_fail[2], clamped_scan_out[2]})
  );

  are_icg u_icg3 (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  are_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (relay_lane_rst_n[3]),
    .acc_valid  (relay_acc_valid[3]),
    .acc_set    (relay_acc_set[3]),
    .acc_beat   (relay_acc_beat[3]),
    .acc_first  (relay_acc_first[3]),
    .acc_last   (relay_acc_last[3]),
    .acc_clear  (relay_acc_clear[3]),
    .acc_fmt    (relay_acc_fmt[3]),
    .acc_scale  (relay_acc_scale[3]),
    .acc_data   (relay_acc_data[3]),
    .drn_valid  (relay_drn_valid[3]),
    .drn_set    (relay_drn_set[3]),
    .drn_beat   (relay_drn_beat[3]),
    .drn_fmt    (relay_drn_fmt[3]),
    .drn_scale  (relay_drn_scale[3]),
    .res_valid  (lane_res_valid[3]),
    .res_data   (lane_res_data[3]),
    .lmax_set0  (lane_lmax_set0[3]),
    .lmax_set1  (lane_lmax_set1[3]),
    .mbist_en   (relay_mbist_en[3]),
    .mbist_algo (relay_mbist_algo[3]),
    .mbist_done (lane_mbist_done[3]),
    .mbist_fail (lane_mbist_fail[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6]),
    .scan_out   (lane_scan_out[3])
  );

  are_clamp #(.WIDTH(1 + 64 + 31 + 31 + 1 + 8 + 1)) u_clamp3 (
    .d     ({lane_res_valid[3], lane_res_data[3], lane_lmax_set0[3], lane_lmax_set1[3],
             lane_mbist_done[3], lane_mbist_fail[3], lane_scan_out[3]}),
    .clamp (clamp),
    .q     ({clamped_res_valid[3], clamped_res_data[3], clamped_lmax_set0[3], clamped_lmax_set1[3],
             clamped_mbist_done[3], clamped_mbist_fail[3], clamped_scan_out[3]})
  );

  // scan chains: the flow stitches the top's own chains
  assign scan_out = {clamped_scan_out, 3'b000};

endmodule
