// ============================================================================
// crc_check.sv : receive CRC check, idle and bad word drop
// ============================================================================

module crc_check
  import crc32_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [129:0] in_data,

  output logic         out_valid,
  output logic [129:0] out_data,
  output logic         out_recovered,

  output logic         crc_error,
  output logic         suspect_marker
);

  localparam logic [1:0]  TYPE_IDLE   = 2'b00;
  localparam logic [1:0]  TYPE_MARKER = 2'b10;
  localparam logic [31:0] DELTA_01    = crc32_type_delta(2'b01);
  localparam logic [31:0] DELTA_10    = crc32_type_delta(2'b10);
  localparam logic [31:0] DELTA_11    = crc32_type_delta(2'b11);

  logic         check_valid;
  logic [129:0] check_data;
  logic [31:0]  check_crc;

  logic [1:0]   word_type;
  logic [31:0]  crc_diff;
  logic [31:0]  marker_delta;
  logic         crc_good;
  logic         marker_good;
  logic         keep;
  logic         recovered;

  // Stage 1: CRC of {type, payload}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      check_data <= in_data;
      check_crc  <= crc32_word(in_data[129:128], in_data[95:0]);
    end
  end

  // Stage 2: compare, and retry with type 10
  // The CRC is affine in the message, so the word's CRC with type 10 differs
  // from the computed one by a constant chosen by the received type.
  assign word_type = check_data[129:128];
  assign crc_diff  = check_crc ^ check_data[127:96];

  always_comb begin
    case (word_type)
      2'b00:   marker_delta = DELTA_10;
      2'b01:   marker_delta = DELTA_11;
      2'b11:   marker_delta = DELTA_01;
      default: marker_delta = '0;
    endcase
  end

  assign crc_good    = (crc_diff == '0);
  assign marker_good = (crc_diff == marker_delta);
  assign recovered   = !crc_good && marker_good;
  assign keep        = crc_good ? (word_type != TYPE_IDLE) : marker_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      crc_error      <= 1'b0;
      suspect_marker <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= check_valid && keep;
      end
      crc_error      <= advance && check_valid && !crc_good && !marker_good;
      suspect_marker <= advance && check_valid && recovered;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data      <= {recovered ? TYPE_MARKER : word_type, check_data[127:0]};
      out_recovered <= recovered;
    end
  end

endmodule
