// ============================================================================
// event_counters.sv : saturating error and event counters
// ============================================================================

module event_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             phase,

  // events, one-cycle pulses
  input  logic [3:0]       crc_error,
  input  logic [3:0]       type_error,
  input  logic [3:0]       suspect_marker,
  input  logic [3:0]       stale_marker,
  input  logic [3:0]       stale_pulse,
  input  logic [3:0]       drop_pulse,
  input  logic [3:0]       fifo_overrun,
  input  logic             ignored_pulse,

  // clears, held for one cfg_clk cycle
  input  logic [3:0]       crc_clear,
  input  logic [3:0]       type_clear,
  input  logic [3:0]       stale_clear,
  input  logic [3:0]       drops_clear,
  input  logic             ignored_clear,

  output logic [3:0][15:0] crc_count,
  output logic [3:0][15:0] type_count,
  output logic [3:0][15:0] stale_count,
  output logic [3:0][15:0] drop_count,
  output logic [3:0][15:0] overrun_count,
  output logic [15:0]      ignored_count,
  output logic             suspect_event
);

  logic [3:0] crc_q;
  logic [3:0] type_q;
  logic [3:0] stale_marker_q;
  logic [3:0] stale_pulse_q;
  logic [3:0] drop_q;
  logic [3:0] overrun_q;
  logic       ignored_q;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The pulses come from the partition row and the log channel, so they are
  // registered here before the adders. A recovered marker raises
  // suspect_marker and, a cycle later, type_error, so only type_error counts
  // and suspect_marker feeds the suspect bit alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_q          <= 4'h0;
      type_q         <= 4'h0;
      stale_marker_q <= 4'h0;
      stale_pulse_q  <= 4'h0;
      drop_q         <= 4'h0;
      overrun_q      <= 4'h0;
      ignored_q      <= 1'b0;
      suspect_event  <= 1'b0;
    end else begin
      crc_q          <= crc_error;
      type_q         <= type_error;
      stale_marker_q <= stale_marker;
      stale_pulse_q  <= stale_pulse;
      drop_q         <= drop_pulse;
      overrun_q      <= fifo_overrun;
      ignored_q      <= ignored_pulse;
      suspect_event  <= |(suspect_marker | stale_marker | stale_pulse | drop_pulse);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear is held for two core cycles, and acts only in the cycle that
  // ends on the next cfg_clk edge, so each write clears exactly once.
  for (genvar port = 0; port < 4; port++) begin : g_port
    saturating_counter u_crc (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (crc_clear[port] & phase),
      .increment ({1'b0, crc_q[port]}),
      .count     (crc_count[port])
    );

    saturating_counter u_type (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (type_clear[port] & phase),
      .increment ({1'b0, type_q[port]}),
      .count     (type_count[port])
    );

    // Both sources can report a stale marker in one cycle.
    saturating_counter u_stale (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (stale_clear[port] & phase),
      .increment ({1'b0, stale_marker_q[port]} + {1'b0, stale_pulse_q[port]}),
      .count     (stale_count[port])
    );

    saturating_counter u_drop (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (drops_clear[port] & phase),
      .increment ({1'b0, drop_q[port]}),
      .count     (drop_count[port])
    );

    saturating_counter u_overrun (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (drops_clear[port] & phase),
      .increment ({1'b0, overrun_q[port]}),
      .count     (overrun_count[port])
    );
  end

  saturating_counter u_ignored (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (ignored_clear & phase),
    .increment ({1'b0, ignored_q}),
    .count     (ignored_count)
  );

endmodule
