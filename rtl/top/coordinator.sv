// ============================================================================
// coordinator.sv : checkpoint state machine and freeze handshake
// ============================================================================

module coordinator (
  input  logic        clk,
  input  logic        rst_n,

  // registered command pins
  input  logic        start,
  input  logic [15:0] epoch,
  input  logic        resume,
  input  logic [7:0]  ack,

  // command pins, output registers
  output logic        ckpt_done,
  output logic        ckpt_busy,
  output logic        ckpt_incomplete,
  output logic [7:0]  freeze_req,

  // logs
  input  logic [3:0]  marker_in,
  input  logic [3:0]  port_clear,
  input  logic [3:0]  marker_sent,
  output logic        freeze,
  output logic        resume_pulse,

  // send stages and partitions
  output logic        token_req,
  output logic        send_hold,
  output logic [15:0] cmd_epoch,
  output logic [15:0] expect_epoch,

  // events
  input  logic        suspect_event,
  output logic        ignored_pulse,

  // registers
  input  logic        phase,
  input  logic [15:0] quiet,
  input  logic        epoch_write,
  input  logic [15:0] epoch_write_data,
  output logic [15:0] last_epoch,
  output logic        active,
  output logic        suspect,
  output logic [7:0]  acks_seen,
  output logic [11:0] missing
);

  // ==========================================================================
  // Command decision
  // ==========================================================================

  logic        busy_seen;
  logic [3:0]  markers_seen;
  logic        done_seen;
  logic        armed;
  logic        release_armed;
  logic [7:0]  release_wait;
  logic [7:0]  release_wait_next;
  logic [3:0]  clear_q;
  logic [3:0]  marker_wait;
  logic [3:0]  marker_wait_next;
  logic [11:0] missing_now;
  logic [11:0] missing_q;
  logic [11:0] missing_seen;
  logic [15:0] quiet_count;
  logic        take;
  logic        resume_now;
  logic        abort;
  logic        active_next;

  // A command is judged against the busy and done levels that the pins
  // showed at the edge that sampled it, one cycle before this decision.
  assign take         = start & ~busy_seen & ~active & (epoch == expect_epoch);
  assign resume_now   = resume & active;
  assign abort        = resume_now & ~done_seen;
  assign active_next  = take | (active & ~resume_now);

  assign token_req    = take;
  assign resume_pulse = resume_now;
  assign freeze       = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      freeze_req    <= 8'h00;
      cmd_epoch     <= 16'h0000;
      ignored_pulse <= 1'b0;
    end else begin
      active        <= active_next;
      freeze_req    <= {8{active_next}};
      ignored_pulse <= start & ~take;
      if (take) begin
        cmd_epoch <= epoch;
      end
    end
  end

  // ==========================================================================
  // Acknowledges and markers
  // ==========================================================================

  // An acknowledge sampled at the pin before freeze_req rose must not count,
  // so acknowledges are taken from the second cycle of the checkpoint on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      acks_seen    <= 8'h00;
      markers_seen <= 4'h0;
      clear_q      <= 4'h0;
    end else begin
      armed        <= active;
      markers_seen <= marker_in;
      clear_q      <= port_clear;
      if (take) begin
        acks_seen <= 8'h00;
      end else if (armed) begin
        acks_seen <= acks_seen | ack;
      end
    end
  end

  // ==========================================================================
  // Done, abort and missing mask
  // ==========================================================================

  // Before the checkpoint's own acknowledges are collected, every one of
  // them counts as missing.
  assign missing_now = {~markers_seen, active ? ~acks_seen : 8'hFF};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ckpt_done       <= 1'b0;
      done_seen       <= 1'b0;
      missing_q       <= 12'h000;
      missing_seen    <= 12'h000;
      ckpt_incomplete <= 1'b0;
      missing         <= 12'h000;
    end else begin
      ckpt_done    <= active & ~resume_now & (missing_now == 12'h000);
      done_seen    <= ckpt_done;
      missing_q    <= missing_now;
      missing_seen <= missing_q;
      if (take) begin
        ckpt_incomplete <= 1'b0;
      end else if (abort) begin
        ckpt_incomplete <= 1'b1;
      end
      if (abort) begin
        missing <= missing_seen;
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  // Acknowledges must be seen low after freeze_req fell, so the first pin
  // sample that counts is the one after the resume edge. freeze_req also
  // falls with a core reset, and the modules may still be frozen, so the
  // reset value waits for every acknowledge too; the first sample that counts
  // is the one after the first edge out of reset.
  always_comb begin
    release_wait_next = release_wait;
    if (resume_now) begin
      release_wait_next = 8'hFF;
    end else if (release_armed) begin
      release_wait_next = release_wait & ack;
    end
  end

  // A marker held back by a low tx_ready keeps the block busy, so that a
  // later command cannot meet a marker of the last one still in the stream.
  assign marker_wait_next = (marker_wait & ~marker_sent) | {4{take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_wait   <= 4'h0;
      release_armed <= 1'b0;
      release_wait  <= 8'hFF;
      ckpt_busy     <= 1'b1;
      busy_seen     <= 1'b1;
    end else begin
      marker_wait   <= marker_wait_next;
      release_armed <= ~active;
      release_wait  <= release_wait_next;
      ckpt_busy     <= active_next | (|release_wait_next) | ~(&clear_q) | (|marker_wait_next);
      busy_seen     <= ckpt_busy;
    end
  end

  // ==========================================================================
  // Epochs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_epoch   <= 16'h0000;
      expect_epoch <= 16'h0001;
    end else if (resume_now) begin
      last_epoch   <= cmd_epoch;
      expect_epoch <= cmd_epoch + 16'h0001;
    end else if (epoch_write & phase & ~ckpt_busy & ~take) begin
      last_epoch   <= epoch_write_data;
      expect_epoch <= epoch_write_data + 16'h0001;
    end
  end

  // ==========================================================================
  // Suspect
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspect <= 1'b0;
    end else begin
      suspect <= (suspect & ~take) | suspect_event;
    end
  end

  // ==========================================================================
  // Send hold and quiet time
  // ==========================================================================

  // The send stage raises its ready one edge after the hold falls, and the
  // resume is seen here one edge after the pin, so the count is QUIET - 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_hold   <= 1'b0;
      quiet_count <= 16'h0000;
    end else if (take) begin
      send_hold   <= 1'b1;
      quiet_count <= 16'h0000;
    end else if (resume_now) begin
      if (quiet <= 16'd2) begin
        send_hold <= 1'b0;
      end else begin
        quiet_count <= quiet - 16'd2;
      end
    end else if (quiet_count != 16'h0000) begin
      quiet_count <= quiet_count - 16'h0001;
      if (quiet_count == 16'h0001) begin
        send_hold <= 1'b0;
      end
    end
  end

endmodule
