// ============================================================================
// sarod_port.sv : port partition, link side to core side
// ============================================================================

module sarod_port #(
  parameter int FIFO_DEPTH = 12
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

endmodule
