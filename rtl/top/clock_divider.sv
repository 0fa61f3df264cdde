// ============================================================================
// clock_divider.sv : cfg_clk gate and cfg_phase
// ============================================================================

module clock_divider (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic phase
);

  logic enable;

  // Gate enable and the two phase copies share one next state. The enable
  // stays beside the gate, cfg_phase drives the pin and phase feeds the
  // core logic that takes pulses from the cfg_clk domain.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      cfg_phase <= 1'b0;
      phase     <= 1'b0;
    end else begin
      enable    <= ~enable;
      cfg_phase <= ~enable;
      phase     <= ~enable;
    end
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
