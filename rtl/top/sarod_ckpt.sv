// ============================================================================
// sarod_ckpt.sv : checkpoint coordinator and channel log, top level
// ============================================================================

module sarod_ckpt (
  // clocks and resets
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,

  // link 0, south edge
  input  logic [127:0] rx0_flit,
  input  logic [1:0]   rx0_type,
  output logic [127:0] tx0_flit,
  output logic [1:0]   tx0_type,
  input  logic         tx0_ready,

  // link 1, south edge
  input  logic [127:0] rx1_flit,
  input  logic [1:0]   rx1_type,
  output logic [127:0] tx1_flit,
  output logic [1:0]   tx1_type,
  input  logic         tx1_ready,

  // link 2, south edge
  input  logic [127:0] rx2_flit,
  input  logic [1:0]   rx2_type,
  output logic [127:0] tx2_flit,
  output logic [1:0]   tx2_type,
  input  logic         tx2_ready,

  // link 3, south edge
  input  logic [127:0] rx3_flit,
  input  logic [1:0]   rx3_type,
  output logic [127:0] tx3_flit,
  output logic [1:0]   tx3_type,
  input  logic         tx3_ready,

  // fabric streams 0, north edge
  output logic [129:0] fabric_out0_data,
  output logic         fabric_out0_valid,
  input  logic         fabric_out0_ready,
  input  logic [129:0] fabric_in0_data,
  input  logic         fabric_in0_valid,
  output logic         fabric_in0_ready,

  // fabric streams 1, north edge
  output logic [129:0] fabric_out1_data,
  output logic         fabric_out1_valid,
  input  logic         fabric_out1_ready,
  input  logic [129:0] fabric_in1_data,
  input  logic         fabric_in1_valid,
  output logic         fabric_in1_ready,

  // fabric streams 2, north edge
  output logic [129:0] fabric_out2_data,
  output logic         fabric_out2_valid,
  input  logic         fabric_out2_ready,
  input  logic [129:0] fabric_in2_data,
  input  logic         fabric_in2_valid,
  output logic         fabric_in2_ready,

  // fabric streams 3, north edge
  output logic [129:0] fabric_out3_data,
  output logic         fabric_out3_valid,
  input  logic         fabric_out3_ready,
  input  logic [129:0] fabric_in3_data,
  input  logic         fabric_in3_valid,
  output logic         fabric_in3_ready,

  // checkpoint command and freeze handshake, west edge
  input  logic         ckpt_start,
  input  logic [15:0]  ckpt_epoch,
  input  logic         ckpt_resume,
  output logic         ckpt_done,
  output logic         ckpt_busy,
  output logic         ckpt_incomplete,
  output logic [7:0]   freeze_req,
  input  logic [7:0]   freeze_ack,

  // AXI4-Lite on cfg_clk, west edge
  input  logic [17:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [17:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         cfg_phase,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

endmodule
