// ============================================================================
// sarod_port.sv : port partition, link side to core side
// ============================================================================

module sarod_port #(
  parameter int FIFO_DEPTH = 15
) (
  // link receive, south edge
  input  logic         rx_clk,
  input  logic         rst_rx_n,
  input  logic [127:0] rx_flit,
  input  logic [1:0]   rx_type,

  // link transmit, south edge
  output logic [127:0] tx_flit,
  output logic [1:0]   tx_type,
  input  logic         tx_ready,

  // core side, north edge
  input  logic         core_clk,
  input  logic         rst_core_n,

  output logic [129:0] deliver_data,
  output logic         deliver_valid,
  input  logic         deliver_ready,

  input  logic [129:0] send_data,
  input  logic         send_marker,
  input  logic [15:0]  marker_epoch,
  input  logic         send_valid,
  output logic         send_ready,
  output logic         marker_sent,

  input  logic [15:0]  expect_epoch,
  input  logic [1:0]   port_id,
  input  logic [7:0]   board_id,

  output logic         crc_error,
  output logic         type_error,
  output logic         suspect_marker,
  output logic         stale_marker,
  output logic         fifo_overrun,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         rx_rst_n;
  logic         core_rst_n;

  logic         rx_word_valid;
  logic [129:0] rx_word_data;

  logic         advance;
  logic         read_valid;
  logic [129:0] read_data;
  logic         check_valid;
  logic [129:0] check_data;
  logic         check_recovered;
  logic         detect_valid;
  logic [129:0] detect_data;

  logic         pipe_valid;
  logic [129:0] pipe_data;
  logic         pipe_marker;
  logic [15:0]  pipe_epoch;
  logic         pipe_ready;
  logic         build_valid;
  logic [129:0] build_data;
  logic         build_marker;
  logic         build_ready;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_rx (
    .clk       (rx_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  link_rx u_link_rx (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rx_flit    (rx_flit),
    .rx_type    (rx_type),
    .word_valid (rx_word_valid),
    .word_data  (rx_word_data)
  );

  cdc_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .test_mode  (test_mode),
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_valid   (rx_word_valid),
    .wr_data    (rx_word_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_advance (advance),
    .rd_valid   (read_valid),
    .rd_data    (read_data),
    .overrun    (fifo_overrun)
  );

  crc_check u_crc (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .advance        (advance),
    .in_valid       (read_valid),
    .in_data        (read_data),
    .out_valid      (check_valid),
    .out_data       (check_data),
    .out_recovered  (check_recovered),
    .crc_error      (crc_error),
    .suspect_marker (suspect_marker)
  );

  marker_detect u_marker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .expect_epoch (expect_epoch),
    .in_valid     (check_valid),
    .in_data      (check_data),
    .in_recovered (check_recovered),
    .out_valid    (detect_valid),
    .out_data     (detect_data),
    .type_error   (type_error),
    .stale_marker (stale_marker)
  );

  deliver_pipe u_deliver (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (detect_valid),
    .in_data       (detect_data),
    .in_ready      (advance),
    .deliver_data  (deliver_data),
    .deliver_valid (deliver_valid),
    .deliver_ready (deliver_ready)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  send_pipe u_send (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .send_data    (send_data),
    .send_marker  (send_marker),
    .marker_epoch (marker_epoch),
    .send_valid   (send_valid),
    .send_ready   (send_ready),
    .out_valid    (pipe_valid),
    .out_data     (pipe_data),
    .out_marker   (pipe_marker),
    .out_epoch    (pipe_epoch),
    .out_ready    (pipe_ready)
  );

  marker_insert u_insert (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .board_id   (board_id),
    .port_id    (port_id),
    .in_valid   (pipe_valid),
    .in_data    (pipe_data),
    .in_marker  (pipe_marker),
    .in_epoch   (pipe_epoch),
    .in_ready   (pipe_ready),
    .out_valid  (build_valid),
    .out_data   (build_data),
    .out_marker (build_marker),
    .out_ready  (build_ready)
  );

  link_tx u_link_tx (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_valid    (build_valid),
    .in_data     (build_data),
    .in_marker   (build_marker),
    .in_ready    (build_ready),
    .tx_flit     (tx_flit),
    .tx_type     (tx_type),
    .tx_ready    (tx_ready),
    .marker_sent (marker_sent)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow; scan_enable and scan_in are unused here
  assign scan_out = 2'b00;

endmodule
