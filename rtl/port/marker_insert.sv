// ============================================================================
// marker_insert.sv : marker word build and CRC in the send stream
// ============================================================================

module marker_insert
  import crc32_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   board_id,
  input  logic [1:0]   port_id,

  input  logic         in_valid,
  input  logic [129:0] in_data,
  input  logic         in_marker,
  input  logic [15:0]  in_epoch,
  output logic         in_ready,

  output logic         out_valid,
  output logic [129:0] out_data,
  output logic         out_marker,
  input  logic         out_ready
);

  localparam logic [1:0] TYPE_MARKER = 2'b10;

  logic [7:0]   board_number;
  logic [1:0]   source_port;
  logic [95:0]  marker_payload;
  logic [129:0] marker_word;

  // Boundary registers
  always_ff @(posedge clk) begin
    board_number <= board_id;
    source_port  <= port_id;
  end

  // Marker word
  assign marker_payload = {70'h0, source_port, board_number, in_epoch};
  assign marker_word    = {TYPE_MARKER, crc32_word(TYPE_MARKER, marker_payload), marker_payload};

  assign in_ready = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data   <= in_marker ? marker_word : in_data;
      out_marker <= in_marker;
    end
  end

endmodule
