// ============================================================================
// deliver_pipe.sv : delivery stream output register and skid buffer
// ============================================================================

module deliver_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [129:0] in_data,
  output logic         in_ready,

  output logic [129:0] deliver_data,
  output logic         deliver_valid,
  input  logic         deliver_ready
);

  logic         skid_valid;
  logic [129:0] skid_data;
  logic         take;
  logic         fill_valid;
  logic [129:0] fill_data;
  logic         stall_valid;
  logic [129:0] stall_data;
  logic         skid_load;

  // Upstream sees only the skid state, so in_ready is a flop
  assign in_ready   = !skid_valid;
  assign take       = in_valid && !skid_valid;

  // Next output if the current one leaves, and if it stays
  assign fill_valid  = skid_valid || take;
  assign fill_data   = skid_valid ? skid_data : in_data;
  assign stall_valid = deliver_valid || fill_valid;
  assign stall_data  = deliver_valid ? deliver_data : fill_data;
  assign skid_load   = deliver_valid && take;

  // deliver_ready only selects between prepared values, one gate from the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      deliver_valid <= deliver_ready ? fill_valid : stall_valid;
      skid_valid    <= deliver_ready ? 1'b0 : (skid_valid || skid_load);
    end
  end

  always_ff @(posedge clk) begin
    deliver_data <= deliver_ready ? fill_data : stall_data;
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
