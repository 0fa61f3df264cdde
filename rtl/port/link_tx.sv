// ============================================================================
// link_tx.sv : transmit output registers, idle fill, tx_ready throttle
// ============================================================================

module link_tx
  import crc32_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [129:0] in_data,
  input  logic         in_marker,
  output logic         in_ready,

  output logic [127:0] tx_flit,
  output logic [1:0]   tx_type,
  input  logic         tx_ready,
  output logic         marker_sent
);

  logic tx_allowed;
  logic send;

  // A word driven after edge N needs tx_ready high at edge N-1
  always_ff @(posedge clk) begin
    tx_allowed <= tx_ready;
  end

  assign in_ready = rst_n && tx_allowed;
  assign send     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (send) begin
      {tx_type, tx_flit} <= in_data;
    end else begin
      {tx_type, tx_flit} <= IDLE_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
    end else begin
      marker_sent <= send && in_marker;
    end
  end

endmodule
