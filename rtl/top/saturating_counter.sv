// ============================================================================
// saturating_counter.sv : 16-bit event counter, saturating, clear
// ============================================================================

module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  // An event in the cycle of a clear is counted after it.
  assign sum = {1'b0, count} + {15'h0000, increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'h0000;
    end else if (clear) begin
      count <= {14'h0000, increment};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
