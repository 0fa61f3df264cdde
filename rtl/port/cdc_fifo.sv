// ============================================================================
// cdc_fifo.sv : rx_clk to core_clk crossing buffer, Gray pointers
// ============================================================================

module cdc_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         test_mode,

  // write side, rx_clk
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  input  logic [129:0] wr_data,

  // read side, core_clk
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_advance,
  output logic         rd_valid,
  output logic [129:0] rd_data,
  output logic         overrun
);

  // Pointer code
  // Each pointer counts over 2 x DEPTH states centred in a power-of-two range,
  // so its Gray code also steps by one bit on the wrap. The code is XORed with
  // the code of the first state, so both synchronizers reset to zero.
  localparam int                       PTR_BITS  = $clog2(2 * DEPTH);
  localparam int                       FIRST     = 2 ** (PTR_BITS - 1) - DEPTH;
  localparam int                       LAST      = FIRST + 2 * DEPTH - 1;
  localparam logic [PTR_BITS-1:0]      PTR_FIRST = FIRST[PTR_BITS-1:0];
  localparam logic [PTR_BITS-1:0]      PTR_LAST  = LAST[PTR_BITS-1:0];
  localparam logic [PTR_BITS-1:0]      CODE_BASE = PTR_FIRST ^ (PTR_FIRST >> 1);
  localparam logic signed [PTR_BITS:0] FILL_FULL = (PTR_BITS + 1)'(DEPTH);

  // An rx reset zeroes the write pointer only after this many low samples.
  // By then the read side has seen the reset through its own synchronizer and
  // stopped reading, so it never acts on a pointer caught in mid-jump.
  localparam int                       ZERO_DELAY = 4;

  if (DEPTH < 8 || DEPTH > 15) begin : g_depth_check
    $error("cdc_fifo: DEPTH %0d outside 8 to 15", DEPTH);
  end

  function automatic logic [PTR_BITS-1:0] ptr_step(input logic [PTR_BITS-1:0] value);
    return (value == PTR_LAST) ? PTR_FIRST : value + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] ptr_code(input logic [PTR_BITS-1:0] value);
    return (value ^ (value >> 1)) ^ CODE_BASE;
  endfunction

  function automatic logic [PTR_BITS-1:0] ptr_decode(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] gray;
    logic [PTR_BITS-1:0] value;
    gray = code ^ CODE_BASE;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Write side state
  logic                     core_alive;
  logic [ZERO_DELAY-1:0]    reset_history;
  logic                     write_zero;
  logic [PTR_BITS-1:0]      write_ptr;
  logic [PTR_BITS-1:0]      write_code;
  logic [DEPTH-1:0]         write_select;
  logic [PTR_BITS-1:0]      read_code_sync;
  logic [PTR_BITS-1:0]      read_ptr_seen;
  logic signed [PTR_BITS:0] fill;
  logic                     full;
  logic                     write_go;
  logic                     write_drop;
  logic                     overrun_toggle;
  logic [1:0]               overrun_gap;
  logic [DEPTH-1:0][129:0]  entry_masked;

  // Read side state
  logic                     rx_alive;
  logic [PTR_BITS-1:0]      write_code_sync;
  logic [PTR_BITS-1:0]      read_ptr;
  logic [PTR_BITS-1:0]      read_code;
  logic [DEPTH-1:0]         read_select;
  logic                     read_zero;
  logic                     empty;
  logic                     read_go;
  logic [129:0]             read_word;
  logic                     overrun_sync;
  logic                     overrun_seen;

  // ==========================================================================
  // Write side
  // ==========================================================================

  sync_bit u_core_alive (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (core_alive)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_code[b]),
      .q     (read_code_sync[b])
    );
  end

  // Reset history
  always_ff @(posedge wr_clk) begin
    reset_history <= {reset_history[ZERO_DELAY-2:0], wr_rst_n};
  end

  assign write_zero = wr_rst_n ? !core_alive : !(|reset_history);

  // Full check
  // The decoded read pointer is registered, which only makes full early.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      read_ptr_seen <= PTR_FIRST;
    end else begin
      read_ptr_seen <= ptr_decode(read_code_sync);
    end
  end

  assign fill       = $signed({1'b0, write_ptr}) - $signed({1'b0, read_ptr_seen});
  assign full       = (fill == FILL_FULL) || (fill == -FILL_FULL);
  assign write_go   = wr_valid && core_alive && !full;
  assign write_drop = wr_valid && core_alive && full;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (write_zero) begin
      write_ptr    <= PTR_FIRST;
      write_code   <= '0;
      write_select <= DEPTH'(1);
    end else if (write_go) begin
      write_ptr    <= ptr_step(write_ptr);
      write_code   <= ptr_code(ptr_step(write_ptr));
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [129:0] entry_word;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write_go && write_select[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wr_data;
    end

    // Read select, one-hot AND-OR
    assign entry_masked[e] = entry_word & {130{read_select[e]}};
  end

  // Overrun flag
  // Toggles at most once in four rx_clk cycles, so every toggle is seen by
  // the faster core_clk side.
  always_ff @(posedge wr_clk) begin
    if (write_zero) begin
      overrun_toggle <= 1'b0;
      overrun_gap    <= 2'd0;
    end else if (write_drop && overrun_gap == 2'd0) begin
      overrun_toggle <= !overrun_toggle;
      overrun_gap    <= 2'd3;
    end else if (overrun_gap != 2'd0) begin
      overrun_gap    <= overrun_gap - 2'd1;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sync_bit u_rx_alive (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (rx_alive)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_code[b]),
      .q     (write_code_sync[b])
    );
  end

  sync_bit u_overrun_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overrun_toggle),
    .q     (overrun_sync)
  );

  assign read_zero = !rd_rst_n || !rx_alive;
  assign empty     = (read_code == write_code_sync);
  assign read_go   = rd_advance && rx_alive && !empty;

  // Read pointer
  always_ff @(posedge rd_clk) begin
    if (read_zero) begin
      read_ptr    <= PTR_FIRST;
      read_code   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_go) begin
      read_ptr    <= ptr_step(read_ptr);
      read_code   <= ptr_code(ptr_step(read_ptr));
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Read multiplexer
  always_comb begin
    read_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_word = read_word | entry_masked[e];
    end
  end

  // Read register
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_advance) begin
      rd_valid <= read_go;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_advance) begin
      rd_data <= read_word;
    end
  end

  // Overrun pulse
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      overrun_seen <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      overrun_seen <= overrun_sync;
      overrun      <= rx_alive && (overrun_sync != overrun_seen);
    end
  end

endmodule
