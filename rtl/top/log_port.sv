// ============================================================================
// log_port.sv : one port's log, control, banks and output
// ============================================================================

module log_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [129:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [129:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         freeze,
  input  logic         resume,
  input  logic [15:0]  expect_epoch,
  output logic         marker_in,
  output logic         port_clear,
  output logic         drop_pulse,
  output logic         stale_pulse,
  output logic [10:0]  head,
  output logic [10:0]  tail,
  output logic [10:0]  log_start,
  output logic [10:0]  log_end,

  input  logic         win_req,
  input  logic [9:0]   win_slot,
  output logic         win_ack,
  output logic [127:0] win_data
);

  localparam int CREDITS = 5;

  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [127:0]      ram_write_data;
  logic [3:0][127:0] bank_data;

  logic [3:0]        read_bank;
  logic              read_window;
  logic              bypass_valid;
  logic [127:0]      bypass_data;
  logic              credit;

  log_ctrl #(
    .CREDITS (CREDITS)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .freeze         (freeze),
    .resume         (resume),
    .expect_epoch   (expect_epoch),
    .marker_in      (marker_in),
    .port_clear     (port_clear),
    .drop_pulse     (drop_pulse),
    .stale_pulse    (stale_pulse),
    .head           (head),
    .tail           (tail),
    .log_start      (log_start),
    .log_end        (log_end),
    .win_req        (win_req),
    .win_slot       (win_slot),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .read_bank      (read_bank),
    .read_window    (read_window),
    .bypass_valid   (bypass_valid),
    .bypass_data    (bypass_data),
    .credit         (credit)
  );

  sram_bank u_bank0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .read_data  (bank_data[0])
  );

  sram_bank u_bank1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .read_data  (bank_data[1])
  );

  sram_bank u_bank2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data),
    .read_data  (bank_data[2])
  );

  sram_bank u_bank3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data),
    .read_data  (bank_data[3])
  );

  log_out #(
    .CREDITS (CREDITS)
  ) u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_data    (bank_data),
    .read_bank    (read_bank),
    .read_window  (read_window),
    .bypass_valid (bypass_valid),
    .bypass_data  (bypass_data),
    .credit       (credit),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .win_req      (win_req),
    .win_ack      (win_ack),
    .win_data     (win_data)
  );

endmodule
