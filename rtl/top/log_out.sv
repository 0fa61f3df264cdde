// ============================================================================
// log_out.sv : log read capture, prefetch buffer and delivery output
// ============================================================================

module log_out #(
  parameter int CREDITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // SRAM read data and its tags from log_ctrl
  input  logic [3:0][127:0]     bank_data,
  input  logic [3:0]            read_bank,
  input  logic                  read_window,
  input  logic                  bypass_valid,
  input  logic [127:0]          bypass_data,
  output logic                  credit,

  // delivery stream to the fabric stage
  output logic [129:0]          out_data,
  output logic                  out_valid,
  input  logic                  out_ready,

  // log window
  input  logic                  win_req,
  output logic                  win_ack,
  output logic [127:0]          win_data
);

  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam int         DEPTH     = CREDITS - 1;
  localparam int         PTR_BITS  = $clog2(DEPTH);
  localparam int         CNT_BITS  = $clog2(DEPTH + 1);

  // bank multiplexer and read capture
  // The capture register loads every cycle without an enable, so rd_out
  // passes only the select gates before it. An idle cycle selects nothing and
  // loads zero. A bypass flit never meets a read in the same cycle.
  logic [127:0] selected;
  logic [127:0] capture;
  logic         capture_valid;
  logic         capture_window;

  always_comb begin
    selected = bypass_data & {128{bypass_valid}};
    for (int bank = 0; bank < 4; bank++)
      selected = selected | (bank_data[bank] & {128{read_bank[bank]}});
  end

  always_ff @(posedge clk) begin
    capture <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_window <= 1'b0;
    end else begin
      capture_valid  <= (read_bank != 4'd0) | bypass_valid;
      capture_window <= read_window;
    end
  end

  // prefetch buffer
  logic [127:0]        fifo [DEPTH];
  logic [PTR_BITS-1:0] fifo_rptr;
  logic [PTR_BITS-1:0] fifo_wptr;
  logic [CNT_BITS-1:0] fifo_count;
  logic [127:0]        out_flit;

  logic push;
  logic out_free;
  logic fifo_empty;
  logic load_fifo;
  logic load_direct;
  logic fifo_push;

  assign push        = capture_valid & ~capture_window;
  assign out_free    = ~out_valid | out_ready;
  assign fifo_empty  = (fifo_count == '0);
  assign load_fifo   = out_free & ~fifo_empty;
  assign load_direct = out_free & fifo_empty & push;
  assign fifo_push   = push & ~load_direct;

  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo[fifo_wptr] <= capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_rptr  <= '0;
      fifo_wptr  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_wptr <= step(fifo_wptr);
      if (load_fifo)
        fifo_rptr <= step(fifo_rptr);
      fifo_count <= fifo_count + CNT_BITS'(fifo_push) - CNT_BITS'(load_fifo);
    end
  end

  // output register
  // The data select uses only registered state, so out_ready reaches the
  // 128 output flip-flops through their enable alone.
  always_ff @(posedge clk) begin
    if (load_fifo | load_direct)
      out_flit <= fifo_empty ? capture : fifo[fifo_rptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= ~out_free | ~fifo_empty | push;
  end

  assign out_data = {TYPE_DATA, out_flit};

  // The credit is one gate after the ready and valid flip-flops and is
  // registered in log_ctrl. That keeps the credit loop, and with it the
  // prefetch buffer, one cycle shorter.
  assign credit = out_valid & out_ready;

  // window data
  logic window_capture;

  assign window_capture = capture_valid & capture_window;

  always_ff @(posedge clk) begin
    if (window_capture)
      win_data <= capture;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      win_ack <= 1'b0;
    else
      win_ack <= win_req & (win_ack | window_capture);
  end

endmodule
