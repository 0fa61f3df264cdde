// ============================================================================
// log_ctrl_miter.sv : log control against its enable-check reference
// ============================================================================

module log_ctrl_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [129:0] in_data,
  input  logic         in_valid,
  input  logic         freeze,
  input  logic         resume,
  input  logic [15:0]  expect_epoch,
  input  logic         win_req,
  input  logic [9:0]   win_slot,
  input  logic         credit
);

  logic [350:0] reference_out;
  logic [350:0] design_out;
  logic         first = 1'b1;

  log_ctrl_marker_enables u_reference (
    .clk, .rst_n, .in_data, .in_valid, .freeze, .resume, .expect_epoch, .win_req, .win_slot, .credit,
    .in_ready       (reference_out[0]),
    .marker_in      (reference_out[1]),
    .port_clear     (reference_out[2]),
    .drop_pulse     (reference_out[3]),
    .stale_pulse    (reference_out[4]),
    .head           (reference_out[15:5]),
    .tail           (reference_out[26:16]),
    .log_start      (reference_out[37:27]),
    .log_end        (reference_out[48:38]),
    .ram_enable     (reference_out[52:49]),
    .ram_write      (reference_out[56:53]),
    .ram_address    (reference_out[88:57]),
    .ram_write_data (reference_out[216:89]),
    .read_bank      (reference_out[220:217]),
    .read_window    (reference_out[221]),
    .bypass_valid   (reference_out[222]),
    .bypass_data    (reference_out[350:223])
  );

  log_ctrl u_design (
    .clk, .rst_n, .in_data, .in_valid, .freeze, .resume, .expect_epoch, .win_req, .win_slot, .credit,
    .in_ready       (design_out[0]),
    .marker_in      (design_out[1]),
    .port_clear     (design_out[2]),
    .drop_pulse     (design_out[3]),
    .stale_pulse    (design_out[4]),
    .head           (design_out[15:5]),
    .tail           (design_out[26:16]),
    .log_start      (design_out[37:27]),
    .log_end        (design_out[48:38]),
    .ram_enable     (design_out[52:49]),
    .ram_write      (design_out[56:53]),
    .ram_address    (design_out[88:57]),
    .ram_write_data (design_out[216:89]),
    .read_bank      (design_out[220:217]),
    .read_window    (design_out[221]),
    .bypass_valid   (design_out[222]),
    .bypass_data    (design_out[350:223])
  );

  // both start in reset
  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (!rst_n);
    else
      assert (design_out == reference_out);
  end

endmodule
