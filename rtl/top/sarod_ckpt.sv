// ============================================================================
// sarod_ckpt.sv : checkpoint coordinator and channel log, top level
// ============================================================================

module sarod_ckpt (
  // clocks and resets
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,

  // link 0, south edge
  input  logic [127:0] rx0_flit,
  input  logic [1:0]   rx0_type,
  output logic [127:0] tx0_flit,
  output logic [1:0]   tx0_type,
  input  logic         tx0_ready,

  // link 1, south edge
  input  logic [127:0] rx1_flit,
  input  logic [1:0]   rx1_type,
  output logic [127:0] tx1_flit,
  output logic [1:0]   tx1_type,
  input  logic         tx1_ready,

  // link 2, south edge
  input  logic [127:0] rx2_flit,
  input  logic [1:0]   rx2_type,
  output logic [127:0] tx2_flit,
  output logic [1:0]   tx2_type,
  input  logic         tx2_ready,

  // link 3, south edge
  input  logic [127:0] rx3_flit,
  input  logic [1:0]   rx3_type,
  output logic [127:0] tx3_flit,
  output logic [1:0]   tx3_type,
  input  logic         tx3_ready,

  // fabric streams 0, north edge
  output logic [129:0] fabric_out0_data,
  output logic         fabric_out0_valid,
  input  logic         fabric_out0_ready,
  input  logic [129:0] fabric_in0_data,
  input  logic         fabric_in0_valid,
  output logic         fabric_in0_ready,

  // fabric streams 1, north edge
  output logic [129:0] fabric_out1_data,
  output logic         fabric_out1_valid,
  input  logic         fabric_out1_ready,
  input  logic [129:0] fabric_in1_data,
  input  logic         fabric_in1_valid,
  output logic         fabric_in1_ready,

  // fabric streams 2, north edge
  output logic [129:0] fabric_out2_data,
  output logic         fabric_out2_valid,
  input  logic         fabric_out2_ready,
  input  logic [129:0] fabric_in2_data,
  input  logic         fabric_in2_valid,
  output logic         fabric_in2_ready,

  // fabric streams 3, north edge
  output logic [129:0] fabric_out3_data,
  output logic         fabric_out3_valid,
  input  logic         fabric_out3_ready,
  input  logic [129:0] fabric_in3_data,
  input  logic         fabric_in3_valid,
  output logic         fabric_in3_ready,

  // checkpoint command and freeze handshake, west edge
  input  logic         ckpt_start,
  input  logic [15:0]  ckpt_epoch,
  input  logic         ckpt_resume,
  output logic         ckpt_done,
  output logic         ckpt_busy,
  output logic         ckpt_incomplete,
  output logic [7:0]   freeze_req,
  input  logic [7:0]   freeze_ack,

  // AXI4-Lite on cfg_clk, west edge
  input  logic [17:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [17:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         cfg_phase,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================

  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk;
  logic phase;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  clock_divider u_clkdiv (
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase),
    .phase     (phase)
  );

  reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // ==========================================================================
  // Command input registers
  // ==========================================================================

  logic        start_q;
  logic [15:0] epoch_q;
  logic        resume_q;
  logic [7:0]  ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_q  <= 1'b0;
      resume_q <= 1'b0;
      ack_q    <= 8'h00;
    end else begin
      start_q  <= ckpt_start;
      resume_q <= ckpt_resume;
      ack_q    <= freeze_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    epoch_q <= ckpt_epoch;
  end

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  logic [3:0][129:0] deliver_data;
  logic [3:0]        deliver_valid;
  logic [3:0]        deliver_ready;
  logic [3:0][129:0] log_data;
  logic [3:0]        log_valid;
  logic [3:0]        log_ready;
  logic [3:0][129:0] send_data;
  logic [3:0]        send_marker;
  logic [3:0][15:0]  marker_epoch;
  logic [3:0]        send_valid;
  logic [3:0]        send_ready;
  logic [3:0]        marker_sent;
  logic [3:0]        crc_error;
  logic [3:0]        type_error;
  logic [3:0]        suspect_marker;
  logic [3:0]        stale_marker;
  logic [3:0]        fifo_overrun;
  logic [3:0][1:0]   port_scan_out;

  logic [3:0]        marker_in;
  logic [3:0]        port_clear;
  logic [3:0]        drop_pulse;
  logic [3:0]        stale_pulse;
  logic [3:0][10:0]  log_head;
  logic [3:0][10:0]  log_tail;
  logic [3:0][10:0]  log_start;
  logic [3:0][10:0]  log_end;
  logic [3:0]        win_req;
  logic [9:0]        win_slot;
  logic [3:0]        win_ack;
  logic [3:0][127:0] win_data;

  logic              freeze;
  logic              resume_pulse;
  logic              token_req;
  logic              send_hold;
  logic [15:0]       cmd_epoch;
  logic [15:0]       expect_epoch;
  logic [15:0]       last_epoch;
  logic              active;
  logic              suspect;
  logic [7:0]        acks_seen;
  logic [11:0]       missing;
  logic              suspect_event;
  logic              ignored_pulse;

  logic [7:0]        board_id;
  logic [15:0]       quiet;
  logic              epoch_write;
  logic [15:0]       epoch_write_data;
  logic [3:0]        crc_clear;
  logic [3:0]        type_clear;
  logic [3:0]        stale_clear;
  logic [3:0]        drops_clear;
  logic              ignored_clear;

  logic [3:0][15:0]  crc_count;
  logic [3:0][15:0]  type_count;
  logic [3:0][15:0]  stale_count;
  logic [3:0][15:0]  drop_count;
  logic [3:0][15:0]  overrun_count;
  logic [15:0]       ignored_count;

  // ==========================================================================
  // Link 0
  // ==========================================================================

  sarod_port u_port0 (
    .rx_clk         (rx_clk0),
    .rst_rx_n       (rst_rx0_n),
    .rx_flit        (rx0_flit),
    .rx_type        (rx0_type),
    .tx_flit        (tx0_flit),
    .tx_type        (tx0_type),
    .tx_ready       (tx0_ready),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .deliver_data   (deliver_data[0]),
    .deliver_valid  (deliver_valid[0]),
    .deliver_ready  (deliver_ready[0]),
    .send_data      (send_data[0]),
    .send_marker    (send_marker[0]),
    .marker_epoch   (marker_epoch[0]),
    .send_valid     (send_valid[0]),
    .send_ready     (send_ready[0]),
    .marker_sent    (marker_sent[0]),
    .expect_epoch   (expect_epoch),
    .port_id        (2'd0),
    .board_id       (board_id),
    .crc_error      (crc_error[0]),
    .type_error     (type_error[0]),
    .suspect_marker (suspect_marker[0]),
    .stale_marker   (stale_marker[0]),
    .fifo_overrun   (fifo_overrun[0]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (port_scan_out[0])
  );

  log_port u_log0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_data     (deliver_data[0]),
    .in_valid    (deliver_valid[0]),
    .in_ready    (deliver_ready[0]),
    .out_data    (log_data[0]),
    .out_valid   (log_valid[0]),
    .out_ready   (log_ready[0]),
    .freeze      (freeze),
    .resume      (resume_pulse),
    .expect_epoch (expect_epoch),
    .marker_in   (marker_in[0]),
    .port_clear  (port_clear[0]),
    .drop_pulse  (drop_pulse[0]),
    .stale_pulse (stale_pulse[0]),
    .head        (log_head[0]),
    .tail        (log_tail[0]),
    .log_start   (log_start[0]),
    .log_end     (log_end[0]),
    .win_req     (win_req[0]),
    .win_slot    (win_slot),
    .win_ack     (win_ack[0]),
    .win_data    (win_data[0])
  );

  fabric_stage u_fabric_out0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (log_data[0]),
    .in_valid  (log_valid[0]),
    .in_ready  (log_ready[0]),
    .out_data  (fabric_out0_data),
    .out_valid (fabric_out0_valid),
    .out_ready (fabric_out0_ready)
  );

  send_stage u_send0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_data      (fabric_in0_data),
    .in_valid     (fabric_in0_valid),
    .in_ready     (fabric_in0_ready),
    .token_req    (token_req),
    .send_hold    (send_hold),
    .epoch        (cmd_epoch),
    .send_data    (send_data[0]),
    .send_marker  (send_marker[0]),
    .marker_epoch (marker_epoch[0]),
    .send_valid   (send_valid[0]),
    .send_ready   (send_ready[0])
  );

  // ==========================================================================
  // Link 1
  // ==========================================================================

  sarod_port u_port1 (
    .rx_clk         (rx_clk1),
    .rst_rx_n       (rst_rx1_n),
    .rx_flit        (rx1_flit),
    .rx_type        (rx1_type),
    .tx_flit        (tx1_flit),
    .tx_type        (tx1_type),
    .tx_ready       (tx1_ready),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .deliver_data   (deliver_data[1]),
    .deliver_valid  (deliver_valid[1]),
    .deliver_ready  (deliver_ready[1]),
    .send_data      (send_data[1]),
    .send_marker    (send_marker[1]),
    .marker_epoch   (marker_epoch[1]),
    .send_valid     (send_valid[1]),
    .send_ready     (send_ready[1]),
    .marker_sent    (marker_sent[1]),
    .expect_epoch   (expect_epoch),
    .port_id        (2'd1),
    .board_id       (board_id),
    .crc_error      (crc_error[1]),
    .type_error     (type_error[1]),
    .suspect_marker (suspect_marker[1]),
    .stale_marker   (stale_marker[1]),
    .fifo_overrun   (fifo_overrun[1]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (port_scan_out[1])
  );

  log_port u_log1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_data     (deliver_data[1]),
    .in_valid    (deliver_valid[1]),
    .in_ready    (deliver_ready[1]),
    .out_data    (log_data[1]),
    .out_valid   (log_valid[1]),
    .out_ready   (log_ready[1]),
    .freeze      (freeze),
    .resume      (resume_pulse),
    .expect_epoch (expect_epoch),
    .marker_in   (marker_in[1]),
    .port_clear  (port_clear[1]),
    .drop_pulse  (drop_pulse[1]),
    .stale_pulse (stale_pulse[1]),
    .head        (log_head[1]),
    .tail        (log_tail[1]),
    .log_start   (log_start[1]),
    .log_end     (log_end[1]),
    .win_req     (win_req[1]),
    .win_slot    (win_slot),
    .win_ack     (win_ack[1]),
    .win_data    (win_data[1])
  );

  fabric_stage u_fabric_out1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (log_data[1]),
    .in_valid  (log_valid[1]),
    .in_ready  (log_ready[1]),
    .out_data  (fabric_out1_data),
    .out_valid (fabric_out1_valid),
    .out_ready (fabric_out1_ready)
  );

  send_stage u_send1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_data      (fabric_in1_data),
    .in_valid     (fabric_in1_valid),
    .in_ready     (fabric_in1_ready),
    .token_req    (token_req),
    .send_hold    (send_hold),
    .epoch        (cmd_epoch),
    .send_data    (send_data[1]),
    .send_marker  (send_marker[1]),
    .marker_epoch (marker_epoch[1]),
    .send_valid   (send_valid[1]),
    .send_ready   (send_ready[1])
  );

  // ==========================================================================
  // Link 2
  // ==========================================================================

  sarod_port u_port2 (
    .rx_clk         (rx_clk2),
    .rst_rx_n       (rst_rx2_n),
    .rx_flit        (rx2_flit),
    .rx_type        (rx2_type),
    .tx_flit        (tx2_flit),
    .tx_type        (tx2_type),
    .tx_ready       (tx2_ready),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .deliver_data   (deliver_data[2]),
    .deliver_valid  (deliver_valid[2]),
    .deliver_ready  (deliver_ready[2]),
    .send_data      (send_data[2]),
    .send_marker    (send_marker[2]),
    .marker_epoch   (marker_epoch[2]),
    .send_valid     (send_valid[2]),
    .send_ready     (send_ready[2]),
    .marker_sent    (marker_sent[2]),
    .expect_epoch   (expect_epoch),
    .port_id        (2'd2),
    .board_id       (board_id),
    .crc_error      (crc_error[2]),
    .type_error     (type_error[2]),
    .suspect_marker (suspect_marker[2]),
    .stale_marker   (stale_marker[2]),
    .fifo_overrun   (fifo_overrun[2]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (port_scan_out[2])
  );

  log_port u_log2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_data     (deliver_data[2]),
    .in_valid    (deliver_valid[2]),
    .in_ready    (deliver_ready[2]),
    .out_data    (log_data[2]),
    .out_valid   (log_valid[2]),
    .out_ready   (log_ready[2]),
    .freeze      (freeze),
    .resume      (resume_pulse),
    .expect_epoch (expect_epoch),
    .marker_in   (marker_in[2]),
    .port_clear  (port_clear[2]),
    .drop_pulse  (drop_pulse[2]),
    .stale_pulse (stale_pulse[2]),
    .head        (log_head[2]),
    .tail        (log_tail[2]),
    .log_start   (log_start[2]),
    .log_end     (log_end[2]),
    .win_req     (win_req[2]),
    .win_slot    (win_slot),
    .win_ack     (win_ack[2]),
    .win_data    (win_data[2])
  );

  fabric_stage u_fabric_out2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (log_data[2]),
    .in_valid  (log_valid[2]),
    .in_ready  (log_ready[2]),
    .out_data  (fabric_out2_data),
    .out_valid (fabric_out2_valid),
    .out_ready (fabric_out2_ready)
  );

  send_stage u_send2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_data      (fabric_in2_data),
    .in_valid     (fabric_in2_valid),
    .in_ready     (fabric_in2_ready),
    .token_req    (token_req),
    .send_hold    (send_hold),
    .epoch        (cmd_epoch),
    .send_data    (send_data[2]),
    .send_marker  (send_marker[2]),
    .marker_epoch (marker_epoch[2]),
    .send_valid   (send_valid[2]),
    .send_ready   (send_ready[2])
  );

  // ==========================================================================
  // Link 3
  // ==========================================================================

  sarod_port u_port3 (
    .rx_clk         (rx_clk3),
    .rst_rx_n       (rst_rx3_n),
    .rx_flit        (rx3_flit),
    .rx_type        (rx3_type),
    .tx_flit        (tx3_flit),
    .tx_type        (tx3_type),
    .tx_ready       (tx3_ready),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .deliver_data   (deliver_data[3]),
    .deliver_valid  (deliver_valid[3]),
    .deliver_ready  (deliver_ready[3]),
    .send_data      (send_data[3]),
    .send_marker    (send_marker[3]),
    .marker_epoch   (marker_epoch[3]),
    .send_valid     (send_valid[3]),
    .send_ready     (send_ready[3]),
    .marker_sent    (marker_sent[3]),
    .expect_epoch   (expect_epoch),
    .port_id        (2'd3),
    .board_id       (board_id),
    .crc_error      (crc_error[3]),
    .type_error     (type_error[3]),
    .suspect_marker (suspect_marker[3]),
    .stale_marker   (stale_marker[3]),
    .fifo_overrun   (fifo_overrun[3]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (port_scan_out[3])
  );

  log_port u_log3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_data     (deliver_data[3]),
    .in_valid    (deliver_valid[3]),
    .in_ready    (deliver_ready[3]),
    .out_data    (log_data[3]),
    .out_valid   (log_valid[3]),
    .out_ready   (log_ready[3]),
    .freeze      (freeze),
    .resume      (resume_pulse),
    .expect_epoch (expect_epoch),
    .marker_in   (marker_in[3]),
    .port_clear  (port_clear[3]),
    .drop_pulse  (drop_pulse[3]),
    .stale_pulse (stale_pulse[3]),
    .head        (log_head[3]),
    .tail        (log_tail[3]),
    .log_start   (log_start[3]),
    .log_end     (log_end[3]),
    .win_req     (win_req[3]),
    .win_slot    (win_slot),
    .win_ack     (win_ack[3]),
    .win_data    (win_data[3])
  );

  fabric_stage u_fabric_out3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_data   (log_data[3]),
    .in_valid  (log_valid[3]),
    .in_ready  (log_ready[3]),
    .out_data  (fabric_out3_data),
    .out_valid (fabric_out3_valid),
    .out_ready (fabric_out3_ready)
  );

  send_stage u_send3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_data      (fabric_in3_data),
    .in_valid     (fabric_in3_valid),
    .in_ready     (fabric_in3_ready),
    .token_req    (token_req),
    .send_hold    (send_hold),
    .epoch        (cmd_epoch),
    .send_data    (send_data[3]),
    .send_marker  (send_marker[3]),
    .marker_epoch (marker_epoch[3]),
    .send_valid   (send_valid[3]),
    .send_ready   (send_ready[3])
  );

  // ==========================================================================
  // Checkpoint control
  // ==========================================================================

  coordinator u_coord (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .start            (start_q),
    .epoch            (epoch_q),
    .resume           (resume_q),
    .ack              (ack_q),
    .ckpt_done        (ckpt_done),
    .ckpt_busy        (ckpt_busy),
    .ckpt_incomplete  (ckpt_incomplete),
    .freeze_req       (freeze_req),
    .marker_in        (marker_in),
    .port_clear       (port_clear),
    .marker_sent      (marker_sent),
    .freeze           (freeze),
    .resume_pulse     (resume_pulse),
    .token_req        (token_req),
    .send_hold        (send_hold),
    .cmd_epoch        (cmd_epoch),
    .expect_epoch     (expect_epoch),
    .suspect_event    (suspect_event),
    .ignored_pulse    (ignored_pulse),
    .phase            (phase),
    .quiet            (quiet),
    .epoch_write      (epoch_write),
    .epoch_write_data (epoch_write_data),
    .last_epoch       (last_epoch),
    .active           (active),
    .suspect          (suspect),
    .acks_seen        (acks_seen),
    .missing          (missing)
  );

  event_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .crc_error      (crc_error),
    .type_error     (type_error),
    .suspect_marker (suspect_marker),
    .stale_marker   (stale_marker),
    .stale_pulse    (stale_pulse),
    .drop_pulse     (drop_pulse),
    .fifo_overrun   (fifo_overrun),
    .ignored_pulse  (ignored_pulse),
    .crc_clear      (crc_clear),
    .type_clear     (type_clear),
    .stale_clear    (stale_clear),
    .drops_clear    (drops_clear),
    .ignored_clear  (ignored_clear),
    .crc_count      (crc_count),
    .type_count     (type_count),
    .stale_count    (stale_count),
    .drop_count     (drop_count),
    .overrun_count  (overrun_count),
    .ignored_count  (ignored_count),
    .suspect_event  (suspect_event)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  regfile u_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .board_id         (board_id),
    .quiet            (quiet),
    .epoch_write      (epoch_write),
    .epoch_write_data (epoch_write_data),
    .crc_clear        (crc_clear),
    .type_clear       (type_clear),
    .stale_clear      (stale_clear),
    .drops_clear      (drops_clear),
    .ignored_clear    (ignored_clear),
    .last_epoch       (last_epoch),
    .busy             (ckpt_busy),
    .active           (active),
    .done             (ckpt_done),
    .incomplete       (ckpt_incomplete),
    .suspect          (suspect),
    .marker_in        (marker_in),
    .acks_seen        (acks_seen),
    .missing          (missing),
    .cmd_epoch        (cmd_epoch),
    .ignored_count    (ignored_count),
    .log_head         (log_head),
    .log_tail         (log_tail),
    .log_start        (log_start),
    .log_end          (log_end),
    .crc_count        (crc_count),
    .type_count       (type_count),
    .stale_count      (stale_count),
    .drop_count       (drop_count),
    .overrun_count    (overrun_count),
    .win_req          (win_req),
    .win_slot         (win_slot),
    .win_ack          (win_ack),
    .win_data         (win_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the eleven chains and drives scan_out from them.
  assign scan_out = 11'h000;

endmodule
