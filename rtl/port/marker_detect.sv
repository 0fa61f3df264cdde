// ============================================================================
// marker_detect.sv : marker epoch check, reserved type drop
// ============================================================================

module marker_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic [15:0]  expect_epoch,

  input  logic         in_valid,
  input  logic [129:0] in_data,
  input  logic         in_recovered,

  output logic         out_valid,
  output logic [129:0] out_data,

  output logic         type_error,
  output logic         stale_marker
);

  localparam logic [1:0] TYPE_DATA     = 2'b01;
  localparam logic [1:0] TYPE_MARKER   = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  logic [15:0] epoch_expected;
  logic [1:0]  word_type;
  logic        is_marker;
  logic        epoch_match;
  logic        pass;

  // Boundary register
  always_ff @(posedge clk) begin
    epoch_expected <= expect_epoch;
  end

  assign word_type   = in_data[129:128];
  assign is_marker   = (word_type == TYPE_MARKER);
  assign epoch_match = (in_data[15:0] == epoch_expected);
  assign pass        = (word_type == TYPE_DATA) || (is_marker && epoch_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      type_error   <= 1'b0;
      stale_marker <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= in_valid && pass;
      end
      type_error   <= advance && in_valid && (in_recovered || word_type == TYPE_RESERVED);
      stale_marker <= advance && in_valid && is_marker && !epoch_match;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= in_data;
    end
  end

endmodule
