// ============================================================================
// send_stage.sv : fabric_in register stage with marker token
// ============================================================================

module send_stage (
  input  logic         clk,
  input  logic         rst_n,

  // fabric_in stream
  input  logic [129:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  // coordinator
  input  logic         token_req,
  input  logic         send_hold,
  input  logic [15:0]  epoch,

  // partition send stream
  output logic [129:0] send_data,
  output logic         send_marker,
  output logic [15:0]  marker_epoch,
  output logic         send_valid,
  input  logic         send_ready
);

  logic [129:0] skid_data;
  logic         skid_valid;
  logic         token_pending;
  logic         accept;
  logic         out_free;
  logic         load_skid;
  logic         load_input;
  logic         load_token;
  logic         skid_valid_next;
  logic         token_pending_next;

  // ==========================================================================
  // Queue order: output register, skid register, token
  // ==========================================================================

  // in_ready is low whenever the skid register is full, so an accepted word
  // never meets a full skid register. The token always stands behind both
  // registers, and in_ready stays low while it waits, so no word can pass it.
  assign accept     = in_valid & in_ready;
  assign out_free   = ~send_valid | send_ready;
  assign load_skid  = out_free & skid_valid;
  assign load_input = out_free & ~skid_valid & accept;
  assign load_token = out_free & ~skid_valid & ~accept & token_pending;

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_skid) begin
      skid_valid_next = 1'b0;
    end else if (~out_free & accept) begin
      skid_valid_next = 1'b1;
    end
  end

  assign token_pending_next = token_req | (token_pending & ~load_token);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid    <= 1'b0;
      send_marker   <= 1'b0;
      skid_valid    <= 1'b0;
      token_pending <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      skid_valid    <= skid_valid_next;
      token_pending <= token_pending_next;
      in_ready      <= ~skid_valid_next & ~token_pending_next & ~send_hold;
      if (out_free) begin
        send_valid  <= load_skid | load_input | load_token;
        send_marker <= load_token;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      send_data <= skid_data;
    end else if (load_input) begin
      send_data <= in_data;
    end
    if (~out_free & accept) begin
      skid_data <= in_data;
    end
    // The partition reads marker_epoch only with send_marker, so the
    // register follows epoch in every cycle that the output register is
    // free, including the one that loads the token, and holds while a
    // marker waits. Its enable thus leaves out in_valid: with load_token
    // as the enable, fabric_in0_valid missed setup into marker_epoch by
    // 12.9 ps at SS (run top-route-8).
    if (out_free) begin
      marker_epoch <= epoch;
    end
  end

endmodule
