// ============================================================================
// send_pipe.sv : transmit stream input register and skid buffer
// ============================================================================

module send_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [129:0] send_data,
  input  logic         send_marker,
  input  logic [15:0]  marker_epoch,
  input  logic         send_valid,
  output logic         send_ready,

  output logic         out_valid,
  output logic [129:0] out_data,
  output logic         out_marker,
  output logic [15:0]  out_epoch,
  input  logic         out_ready
);

  logic         skid_valid;
  logic [129:0] skid_data;
  logic         skid_marker;
  logic [15:0]  skid_epoch;
  logic         pipe_load;
  logic         pipe_from_input;
  logic         skid_capture;
  logic         valid_if_send;
  logic         valid_if_idle;
  logic         skid_if_send;
  logic         skid_if_idle;

  assign pipe_load       = out_ready || !out_valid;
  assign pipe_from_input = pipe_load && !skid_valid;
  assign skid_capture    = !pipe_load && !skid_valid;

  // Next valid states, prepared so that send_valid only selects
  assign valid_if_send = pipe_load ? (skid_valid || send_ready) : out_valid;
  assign valid_if_idle = pipe_load ? skid_valid : out_valid;
  assign skid_if_send  = !pipe_load && (skid_valid || send_ready);
  assign skid_if_idle  = !pipe_load && skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      send_ready <= 1'b0;
    end else begin
      out_valid  <= send_valid ? valid_if_send : valid_if_idle;
      skid_valid <= send_valid ? skid_if_send : skid_if_idle;
      send_ready <= send_valid ? !skid_if_send : !skid_if_idle;
    end
  end

  // Pipe register
  always_ff @(posedge clk) begin
    if (pipe_from_input) begin
      out_data   <= send_data;
      out_marker <= send_marker;
      out_epoch  <= marker_epoch;
    end else if (pipe_load) begin
      out_data   <= skid_data;
      out_marker <= skid_marker;
      out_epoch  <= skid_epoch;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (skid_capture) begin
      skid_data   <= send_data;
      skid_marker <= send_marker;
      skid_epoch  <= marker_epoch;
    end
  end

endmodule
