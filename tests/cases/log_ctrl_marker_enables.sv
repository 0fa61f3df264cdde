// ============================================================================
// log_ctrl_marker_enables.sv : log control, epoch check on the enables
// ============================================================================
// Reference for the equivalence proof of tests/log. The marker state is
// updated at the edge that takes the marker, with the epoch comparison in
// its enables.

module log_ctrl_marker_enables #(
  parameter int CREDITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // deliver stream from the partition
  input  logic [129:0]          in_data,
  input  logic                  in_valid,
  output logic                  in_ready,

  // checkpoint control
  input  logic                  freeze,
  input  logic                  resume,
  input  logic [15:0]           expect_epoch,
  output logic                  marker_in,
  output logic                  port_clear,
  output logic                  drop_pulse,
  output logic                  stale_pulse,
  output logic [10:0]           head,
  output logic [10:0]           tail,
  output logic [10:0]           log_start,
  output logic [10:0]           log_end,

  // log window
  input  logic                  win_req,
  input  logic [9:0]            win_slot,

  // SRAM inputs, one set per bank
  output logic [3:0]            ram_enable,
  output logic [3:0]            ram_write,
  output logic [3:0][7:0]       ram_address,
  output logic [127:0]          ram_write_data,

  // to log_out, aligned with the SRAM read data
  output logic [3:0]            read_bank,
  output logic                  read_window,
  output logic                  bypass_valid,
  output logic [127:0]          bypass_data,
  input  logic                  credit
);

  localparam logic [1:0] TYPE_DATA   = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;
  localparam int         CREDIT_BITS = $clog2(CREDITS + 1);

  logic [10:0]  land;
  logic         empty;
  logic         hold_early;
  logic [CREDIT_BITS-1:0] credits;
  logic         win_req_q;
  logic         write_q;

  logic [127:0] buffer_data [2];
  logic [1:0]   buffer_count;
  logic         buffer_wptr;
  logic         buffer_rptr;

  logic         issue_read;
  logic [1:0]   issue_bank;
  logic         issue_window;
  logic         issue_bypass;

  // arriving word
  logic accept;
  logic arrive_data;
  logic arrive_marker;

  assign accept        = in_valid & in_ready;
  assign arrive_data   = accept & (in_data[129:128] == TYPE_DATA);
  assign arrive_marker = accept & (in_data[129:128] == TYPE_MARKER);

  // log state
  logic [10:0] head_step;
  logic        full;
  logic        single;
  logic        landed;
  logic        at_end;
  logic        has_credit;

  assign head_step  = head + 11'd1;
  assign full       = (tail[10] != head[10]) & (tail[9:0] == head[9:0]);
  assign single     = (tail == head_step);
  assign landed     = (head != land);
  assign at_end     = hold_early & (head == log_end);
  assign has_credit = (credits != '0);

  // issue decision
  logic       buffer_used;
  logic       write_first;
  logic       window_go;
  logic       deliver_go;
  logic       bypass_go;
  logic       buffer_bypass;
  logic       spend;
  logic       append;
  logic       drop;
  logic       read_go;
  logic [1:0] read_select;
  logic [7:0] read_row;
  logic       write_go;

  assign buffer_used = (buffer_count != 2'd0);
  assign window_go   = win_req & ~win_req_q;

  // On a conflict for one bank, the side that went in the cycle before goes
  // first: it has just caught up with the other one, which paused, and takes
  // the lead. Each side then runs behind the other at its own rate until the
  // leader pauses. A full write buffer always goes first.
  assign write_first = buffer_count[1] | write_q;
  assign deliver_go  = landed & has_credit & ~freeze & ~at_end & ~window_go
                     & ~(buffer_used & write_first & (head[1:0] == land[1:0]));

  assign bypass_go   = arrive_data & empty & ~freeze & ~hold_early & has_credit & ~window_go;

  // With every landed flit delivered, the flit that is being written also
  // goes out as a bypass. Under a steady receive stream the log then empties
  // at the next cycle without an arrival and returns to bypass.
  assign buffer_bypass = buffer_used & ~landed & ~freeze & ~hold_early & has_credit & ~window_go;
  assign append      = arrive_data & ~bypass_go & ~full;
  assign drop        = arrive_data & full;

  // A window read takes its bank even from a full write buffer. Window reads
  // come at most once per request handshake, so the write waits one cycle.
  assign read_go     = window_go | deliver_go;
  assign read_select = window_go ? win_slot[1:0] : head[1:0];
  assign read_row    = window_go ? win_slot[9:2] : head[9:2];
  assign write_go    = buffer_used & ~(read_go & (read_select == land[1:0]));
  assign spend       = deliver_go | bypass_go | buffer_bypass;

  // write buffer
  logic [1:0] buffer_count_next;

  assign buffer_count_next = buffer_count + {1'b0, append} - {1'b0, write_go};

  always_ff @(posedge clk) begin
    if (accept)
      buffer_data[buffer_wptr] <= in_data[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_wptr  <= 1'b0;
      buffer_rptr  <= 1'b0;
      in_ready     <= 1'b0;
      write_q      <= 1'b0;
    end else begin
      write_q      <= write_go;
      buffer_count <= buffer_count_next;
      if (append)
        buffer_wptr <= ~buffer_wptr;
      if (write_go)
        buffer_rptr <= ~buffer_rptr;
      in_ready <= ~buffer_count_next[1];
    end
  end

  // pointers, empty flag and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= 11'd0;
      tail    <= 11'd0;
      land    <= 11'd0;
      empty   <= 1'b1;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      if (deliver_go | buffer_bypass)
        head <= head_step;
      if (append)
        tail <= tail + 11'd1;
      if (write_go)
        land <= land + 11'd1;
      empty   <= ~append & (empty | (single & (deliver_go | buffer_bypass)));
      credits <= credits - CREDIT_BITS'(spend) + CREDIT_BITS'(credit);
    end
  end

  // markers and hold
  // A marker passed the epoch check in the partition against the expected
  // epoch of two or three cycles before. A resume or a LAST_EPOCH write in
  // between changes the expected epoch, so the marker is checked again here
  // and is stale unless it still matches.
  logic marker_take;
  logic epoch_match;

  assign epoch_match = (in_data[15:0] == expect_epoch);
  assign marker_take = arrive_marker & ~marker_in & ~resume & epoch_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_in   <= 1'b0;
      hold_early  <= 1'b0;
      log_start   <= 11'd0;
      log_end     <= 11'd0;
      stale_pulse <= 1'b0;
      drop_pulse  <= 1'b0;
      port_clear  <= 1'b0;
    end else begin
      if (resume)
        marker_in <= 1'b0;
      else if (marker_take)
        marker_in <= 1'b1;
      if (resume)
        hold_early <= 1'b0;
      else if (marker_take & ~freeze)
        hold_early <= 1'b1;
      if (freeze)
        log_start <= head;
      if (marker_take)
        log_end <= tail;
      stale_pulse <= arrive_marker & ~marker_take;
      drop_pulse  <= drop;
      port_clear  <= ~freeze & (hold_early ? (head == log_end) : empty);
    end
  end

  // SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 4'd0;
      ram_write  <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ram_enable[bank] <= (write_go & (land[1:0] == 2'(bank))) | (read_go & (read_select == 2'(bank)));
        ram_write[bank]  <= write_go & (land[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_go & (land[1:0] == 2'(bank)))
        ram_address[bank] <= land[9:2];
      else if (read_go & (read_select == 2'(bank)))
        ram_address[bank] <= read_row;
    end
  end

  // The write data register also carries a bypass flit. A bypass from the
  // receive stream needs an empty write buffer, and a bypass from the buffer
  // is the flit being written.
  always_ff @(posedge clk) begin
    if (buffer_used)
      ram_write_data <= buffer_data[buffer_rptr];
    else if (accept)
      ram_write_data <= in_data[127:0];
  end

  // window request edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      win_req_q <= 1'b0;
    else
      win_req_q <= win_req;
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read   <= 1'b0;
      issue_window <= 1'b0;
      issue_bypass <= 1'b0;
    end else begin
      issue_read   <= read_go;
      issue_window <= window_go;
      issue_bypass <= bypass_go | buffer_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go)
      issue_bank <= read_select;
  end

  // SRAM access stage, aligned with rd_out
  // The bank select is decoded here so that log_out's bank multiplexer is
  // driven straight from flip-flops, with only buffering on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank    <= 4'd0;
      read_window  <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        read_bank[bank] <= issue_read & (issue_bank == 2'(bank));
      read_window  <= issue_window;
      bypass_valid <= issue_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_bypass)
      bypass_data <= ram_write_data;
  end

endmodule
