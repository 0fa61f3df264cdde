// ============================================================================
// fabric_stage.sv : registered valid/ready stage with skid buffer
// ============================================================================

module fabric_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [129:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [129:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [129:0] skid_data;
  logic         skid_valid;
  logic         accept;
  logic         out_free;
  logic         skid_valid_next;

  assign accept   = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
      if (out_free) begin
        out_valid <= skid_valid | accept;
      end
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end
    if (~out_free & accept) begin
      skid_data <= in_data;
    end
  end

endmodule
