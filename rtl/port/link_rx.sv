// ============================================================================
// link_rx.sv : receive pin registers, one word every rx_clk
// ============================================================================

module link_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] rx_flit,
  input  logic [1:0]   rx_type,

  output logic         word_valid,
  output logic [129:0] word_data
);

  // Pin registers carry no reset so that the pins see only a flop
  always_ff @(posedge clk) begin
    word_data <= {rx_type, rx_flit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
    end
  end

endmodule
