// ============================================================================
// ckpt_model.sv : reference model and scoreboard of the block
// ============================================================================

`timescale 1ns/1fs

module ckpt_model
  import ckpt_pkg::*;
(
  input logic         core_clk,
  input logic         rst_core_n,
  input logic         rst_cfg_n,
  input logic         rx_clk0,
  input logic         rx_clk1,
  input logic         rx_clk2,
  input logic         rx_clk3,
  input logic         rst_rx0_n,
  input logic         rst_rx1_n,
  input logic         rst_rx2_n,
  input logic         rst_rx3_n,

  input logic [127:0] rx0_flit,
  input logic [1:0]   rx0_type,
  input logic [127:0] rx1_flit,
  input logic [1:0]   rx1_type,
  input logic [127:0] rx2_flit,
  input logic [1:0]   rx2_type,
  input logic [127:0] rx3_flit,
  input logic [1:0]   rx3_type,

  input logic [127:0] tx0_flit,
  input logic [1:0]   tx0_type,
  input logic         tx0_ready,
  input logic [127:0] tx1_flit,
  input logic [1:0]   tx1_type,
  input logic         tx1_ready,
  input logic [127:0] tx2_flit,
  input logic [1:0]   tx2_type,
  input logic         tx2_ready,
  input logic [127:0] tx3_flit,
  input logic [1:0]   tx3_type,
  input logic         tx3_ready,

  input logic [129:0] fabric_out0_data,
  input logic         fabric_out0_valid,
  input logic         fabric_out0_ready,
  input logic [129:0] fabric_out1_data,
  input logic         fabric_out1_valid,
  input logic         fabric_out1_ready,
  input logic [129:0] fabric_out2_data,
  input logic         fabric_out2_valid,
  input logic         fabric_out2_ready,
  input logic [129:0] fabric_out3_data,
  input logic         fabric_out3_valid,
  input logic         fabric_out3_ready,

  input logic [129:0] fabric_in0_data,
  input logic         fabric_in0_valid,
  input logic         fabric_in0_ready,
  input logic [129:0] fabric_in1_data,
  input logic         fabric_in1_valid,
  input logic         fabric_in1_ready,
  input logic [129:0] fabric_in2_data,
  input logic         fabric_in2_valid,
  input logic         fabric_in2_ready,
  input logic [129:0] fabric_in3_data,
  input logic         fabric_in3_valid,
  input logic         fabric_in3_ready,

  input logic         ckpt_start,
  input logic [15:0]  ckpt_epoch,
  input logic         ckpt_resume,
  input logic         ckpt_done,
  input logic         ckpt_busy,
  input logic         ckpt_incomplete,
  input logic [7:0]   freeze_req,
  input logic [7:0]   freeze_ack,

  input logic [17:0]  axi_awaddr,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [31:0]  axi_wdata,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [1:0]   axi_bresp,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [17:0]  axi_araddr,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic         cfg_phase
);

  // ==========================================================================
  // Link views as arrays
  // ==========================================================================

  logic [3:0][127:0] tx_flit;
  logic [3:0][1:0]   tx_type;
  logic [3:0]        tx_ready;
  logic [3:0][129:0] out_data;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][129:0] in_data;
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;

  assign tx_flit   = {tx3_flit, tx2_flit, tx1_flit, tx0_flit};
  assign tx_type   = {tx3_type, tx2_type, tx1_type, tx0_type};
  assign tx_ready  = {tx3_ready, tx2_ready, tx1_ready, tx0_ready};
  assign out_data  = {fabric_out3_data, fabric_out2_data, fabric_out1_data, fabric_out0_data};
  assign out_valid = {fabric_out3_valid, fabric_out2_valid, fabric_out1_valid, fabric_out0_valid};
  assign out_ready = {fabric_out3_ready, fabric_out2_ready, fabric_out1_ready, fabric_out0_ready};
  assign in_data   = {fabric_in3_data, fabric_in2_data, fabric_in1_data, fabric_in0_data};
  assign in_valid  = {fabric_in3_valid, fabric_in2_valid, fabric_in1_valid, fabric_in0_valid};
  assign in_ready  = {fabric_in3_ready, fabric_in2_ready, fabric_in1_ready, fabric_in0_ready};

  // ==========================================================================
  // Model state
  // ==========================================================================

  localparam longint MARKER_CYCLES = longint'(MARKER_LIMIT);
  localparam longint INDEX_SPAN    = longint'(INDEX_MOD);
  localparam longint LOG_SPAN      = longint'(LOG_SIZE);

  // entry status of a received data flit
  localparam logic [1:0] ST_MAND      = 2'd0;  // must be delivered
  localparam logic [1:0] ST_OPT_RESET = 2'd1;  // may be lost to a reset
  localparam logic [1:0] ST_OPT_DROP  = 2'd2;  // may be dropped by a full log
  localparam logic [1:0] ST_DROP      = 2'd3;  // dropped by a full log

  typedef struct packed {
    logic [127:0] flit;
    longint       seq;
    longint       index;
    longint       take_fs;
    longint       take_cycle;
    int           hold;
    logic         early;
    logic         latency;
    logic [1:0]   status;
  } rx_entry_t;

  typedef struct packed {
    logic [129:0] data;
    logic         marker;
    logic [15:0]  epoch;
    logic [7:0]   board;
    logic         optional;
    longint       accept_cycle;
  } tx_entry_t;

  typedef struct packed {
    logic [17:0]  addr;
    logic         known;
    logic [31:0]  value;
    logic [1:0]   resp;
    longint       ar_cycle;
    int           ar_cfg_edge;
  } read_expect_t;

  // time base
  longint cycle;
  longint now;
  longint period_fs;
  longint last_edge_fs;
  longint core_rst_edges;
  longint core_up_edges;
  bit     core_was_up;
  longint core_rise_fs;
  bit     core_reset_seen = 1'b1;

  // registers of the model
  logic [7:0]  board_id;
  logic [15:0] quiet;
  logic [15:0] last_epoch;
  logic [15:0] cmd_epoch;
  logic [11:0] missing;
  logic [15:0] ignored;
  bit          suspect;
  bit          suspect_known;
  bit          incomplete;
  bit          last_epoch_known;
  bit          missing_known;
  longint      ignored_cycle;
  int          ignored_slack;

  // checkpoint state
  bit          active;
  int          cp_count;
  int          resumes;
  longint      cmd_cycle;
  longint      cmd_fs;
  longint      resume_cycle;
  longint      quiet_end;
  logic [15:0] active_epoch;
  logic [7:0]  board_at_cmd;
  logic [7:0]  ack_seen;
  logic [7:0]  release_wait;
  logic [3:0]  marker_in;
  logic [3:0]  marker_early;
  logic [3:0]  marker_unknown;
  int          marker_verdict [4];
  bit          epoch_write_pending;
  logic [15:0] epoch_write_value;
  longint      epoch_write_cycle;
  longint      marker_seq   [4];
  longint      marker_fs    [4];
  longint      marker_cycle [4];
  bit          done_cond;
  longint      done_cond_cycle;
  bit          prev_done;
  bit          last_abort;
  longint      state_change_cycle;
  longint      busy_change_cycle;
  bit          prev_busy;

  // receive side
  rx_entry_t   rx_q         [4][$];
  longint      rx_seq       [4];
  longint      tail         [4];
  longint      log_end      [4];
  longint      log_start    [4];
  int          n_mand       [4];
  int          n_opt        [4];
  int          n_optdrop    [4];
  longint      rx_up_edges  [4];
  longint      rx_fall_fs   [4];
  longint      rx_period_fs [4];
  longint      rx_last_fs   [4];
  longint      ready_low_cycle [4];
  longint      disturb_cycle   [4];
  longint      delivered    [4];
  longint      last_deliver_cycle [4];
  longint      offset       [4];
  bit          offset_known [4];
  logic [127:0] lost_rx     [4][$];

  // counters
  int          crc_errors   [4];
  int          type_errors  [4];
  int          stale        [4];
  int          drops        [4];
  bit          counters_exact [4];
  longint      counter_cycle  [4];

  // transmit side
  tx_entry_t   tx_q         [4][$];
  logic [3:0][2:0] tx_ready_hist;
  bit          latency_armed [4];
  longint      tx_data_sent [4];
  longint      markers_sent [4];
  longint      marker_tx_cycle [4];
  int          throttle_errors [4];
  int          latency_checked;
  logic [127:0] lost_tx     [4][$];

  // delivery stream history
  logic [3:0]        prev_valid;
  logic [3:0]        prev_ready;
  logic [3:0][129:0] prev_data;
  bit                prev_cfg_phase;

  // AXI monitor
  logic [17:0]  aw_q [$];
  logic [31:0]  w_q  [$];
  logic [1:0]   b_q  [$];
  read_expect_t r_q  [$];
  int           cfg_edges;
  int           cfg_rst_edges;
  int           axi_reads_checked;
  int           window_reads_checked;

  // ==========================================================================
  // Reset of the model state
  // ==========================================================================

  function automatic void core_state_reset();
    last_epoch       = 16'h0;
    cmd_epoch        = 16'h0;
    missing          = 12'h0;
    ignored          = 16'h0;
    ignored_slack    = 0;
    suspect          = 1'b0;
    suspect_known    = 1'b1;
    incomplete       = 1'b0;
    last_epoch_known = 1'b1;
    missing_known    = 1'b1;
    active           = 1'b0;
    ack_seen         = 8'h0;
    release_wait     = 8'hFF;
    marker_in        = 4'h0;
    marker_early     = 4'h0;
    marker_unknown   = 4'h0;
    done_cond        = 1'b0;
    quiet_end        = 0;
    epoch_write_pending = 1'b0;
    for (int p = 0; p < 4; p++) begin
      crc_errors[p]     = 0;
      type_errors[p]    = 0;
      stale[p]          = 0;
      drops[p]          = 0;
      counters_exact[p] = 1'b1;
      marker_verdict[p] = MARKER_BY_EPOCH;
      offset_known[p]   = 1'b0;
      latency_armed[p]  = 1'b0;
    end
  endfunction

  initial begin
    cycle = 0;
    board_id = 8'h0;
    quiet = 16'(QUIET_RESET);
    cp_count = 0;
    resumes = 0;
    cmd_cycle = -1000;
    resume_cycle = -1000;
    state_change_cycle = 0;
    busy_change_cycle = 0;
    for (int p = 0; p < 4; p++) begin
      rx_seq[p] = 0;
      tail[p] = 0;
      n_mand[p] = 0;
      n_opt[p] = 0;
      n_optdrop[p] = 0;
      rx_up_edges[p] = 0;
      rx_period_fs[p] = 1_000_000;
      ready_low_cycle[p] = 0;
      disturb_cycle[p] = 0;
      delivered[p] = 0;
      tx_data_sent[p] = 0;
      markers_sent[p] = 0;
    end
    core_state_reset();
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int sat16(int value);
    return (value > 'hFFFF) ? 'hFFFF : value;
  endfunction

  function automatic string seq_text(logic [127:0] flit);
    return $sformatf("link %0d seq %0d", flit[33:32], flit[31:0]);
  endfunction

  function automatic bit listed(logic [127:0] list [$], logic [127:0] flit);
    foreach (list[k])
      if (list[k] == flit)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void pop_rx(int p);
    rx_entry_t e;
    e = rx_q[p][0];
    case (e.status)
      ST_MAND:      n_mand[p]--;
      ST_OPT_RESET: n_opt[p]--;
      ST_OPT_DROP: begin
        n_opt[p]--;
        n_optdrop[p]--;
      end
      default: ;
    endcase
    void'(rx_q[p].pop_front());
  endfunction

  function automatic void set_status(int p, int k, logic [1:0] status);
    rx_entry_t e;
    e = rx_q[p][k];
    case (e.status)
      ST_MAND:      n_mand[p]--;
      ST_OPT_RESET: n_opt[p]--;
      ST_OPT_DROP: begin
        n_opt[p]--;
        n_optdrop[p]--;
      end
      default: ;
    endcase
    case (status)
      ST_MAND:      n_mand[p]++;
      ST_OPT_RESET: n_opt[p]++;
      ST_OPT_DROP: begin
        n_opt[p]++;
        n_optdrop[p]++;
      end
      default: ;
    endcase
    e.status = status;
    rx_q[p][k] = e;
  endfunction

  // Flits on their way when a log is held lose the bypass latency bound.
  function automatic void clear_latency(int p);
    rx_entry_t e;
    for (int k = 0; k < rx_q[p].size(); k++) begin
      e = rx_q[p][k];
      e.latency = 1'b0;
      rx_q[p][k] = e;
    end
  endfunction

  // A core reset empties the log, the crossing buffer and every core stage,
  // so no flit received before it may be delivered after its first edge.
  function automatic void lose_link(int p);
    for (int k = 0; k < rx_q[p].size(); k++)
      if (rx_q[p][k].status != ST_DROP)
        lost_rx[p].push_back(rx_q[p][k].flit);
    rx_q[p] = {};
    n_mand[p] = 0;
    n_opt[p] = 0;
    n_optdrop[p] = 0;
    offset_known[p] = 1'b0;
    disturb_cycle[p] = cycle;
  endfunction

  // Flits that may be lost to a reset stop counting as mandatory.
  function automatic void loosen_link(int p, longint since_fs);
    rx_entry_t e;
    for (int k = 0; k < rx_q[p].size(); k++) begin
      e = rx_q[p][k];
      if (e.take_fs >= since_fs && (e.status == ST_MAND || e.status == ST_OPT_DROP || e.status == ST_DROP)) begin
        set_status(p, k, ST_OPT_RESET);
        e = rx_q[p][k];
        e.hold = 0;
        e.latency = 1'b0;
        rx_q[p][k] = e;
      end
    end
    counters_exact[p] = 1'b0;
    offset_known[p] = 1'b0;
    disturb_cycle[p] = cycle;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    // a checkpoint that the reset ends counts as resumed
    resumes = cp_count;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < rx_q[p].size(); k++) begin
        rx_entry_t e;
        e = rx_q[p][k];
        e.hold = 0;
        e.latency = 1'b0;
        rx_q[p][k] = e;
      end
      // words accepted before the reset are never sent
      for (int k = 0; k < tx_q[p].size(); k++)
        if (!tx_q[p][k].marker)
          lost_tx[p].push_back(tx_q[p][k].data[127:0]);
      tx_q[p] = {};
    end
    core_state_reset();
    // counters restart from zero, so they are exact again
    for (int p = 0; p < 4; p++)
      counters_exact[p] = 1'b1;
    state_change_cycle = cycle;
    aw_q.delete();
    w_q.delete();
    b_q.delete();
    r_q.delete();
  end

  always @(posedge rst_core_n)
    core_rise_fs = now_fs();

  always @(negedge rst_cfg_n) begin
    board_id = 8'h0;
    quiet = 16'(QUIET_RESET);
  end

  function automatic void rx_reset_fall(int p);
    // words still in the crossing buffer are lost
    loosen_link(p, now_fs() - 32 * period_fs);
    rx_fall_fs[p] = now_fs();
    if (marker_in[p] && cycle - marker_cycle[p] < 32)
      marker_unknown[p] = 1'b1;
  endfunction

  always @(negedge rst_rx0_n) rx_reset_fall(0);
  always @(negedge rst_rx1_n) rx_reset_fall(1);
  always @(negedge rst_rx2_n) rx_reset_fall(2);
  always @(negedge rst_rx3_n) rx_reset_fall(3);

  // ==========================================================================
  // Receive side
  // ==========================================================================

  function automatic bit stable_hold(int p, longint t);
    return active && t > cmd_fs + 64 * period_fs && ready_low_cycle[p] < cmd_cycle;
  endfunction

  function automatic bit latency_eligible(int p);
    rx_entry_t e;
    if (active || marker_in[p] || !rst_core_n)
      return 1'b0;
    if (cycle - ready_low_cycle[p] < 64 || cycle - disturb_cycle[p] < 64)
      return 1'b0;
    if (cycle - resume_cycle < 64 || core_up_edges < 64)
      return 1'b0;
    for (int k = 0; k < rx_q[p].size(); k++) begin
      e = rx_q[p][k];
      if (e.status != ST_DROP && cycle - e.take_cycle > 32)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void add_data(int p, logic [127:0] flit, bit uncertain);
    rx_entry_t e;
    int pmin;
    int pmax;
    e = '0;
    e.flit = flit;
    e.seq = rx_seq[p];
    e.take_fs = now_fs();
    e.take_cycle = cycle;
    rx_seq[p]++;
    if (marker_in[p] && marker_early[p] && !active) begin
      e.hold = cp_count + 1;
      e.early = 1'b1;
    end else if (active && e.take_fs > cmd_fs) begin
      e.hold = cp_count;
    end
    pmin = n_mand[p];
    pmax = n_mand[p] + n_opt[p];
    if (uncertain)
      e.status = ST_OPT_RESET;
    else if (pmax < LOG_SIZE)
      e.status = ST_MAND;
    else if (pmin >= LOG_SIZE && stable_hold(p, e.take_fs))
      e.status = ST_DROP;
    else
      e.status = ST_OPT_DROP;
    e.latency = (e.status == ST_MAND) && latency_eligible(p);
    case (e.status)
      ST_MAND:      n_mand[p]++;
      ST_OPT_RESET: n_opt[p]++;
      ST_OPT_DROP: begin
        n_opt[p]++;
        n_optdrop[p]++;
      end
      default: ;
    endcase
    if (e.status == ST_DROP) begin
      drops[p] = sat16(drops[p] + 1);
      suspect = 1'b1;
      counter_cycle[p] = cycle;
    end else begin
      e.index = tail[p];
      tail[p]++;
    end
    if (e.status == ST_OPT_DROP)
      suspect_known = 1'b0;
    rx_q[p].push_back(e);
  endfunction

  // A LAST_EPOCH write that meets a marker on its way to the log decides
  // the marker at the log, which the model does not time. The test sets the
  // outcome for the next marker of the link in marker_verdict.
  function automatic void rx_marker(int p, logic [127:0] flit, bit uncertain);
    logic [15:0] epoch;
    bit          accept;
    epoch = flit[15:0];
    if (uncertain) begin
      marker_unknown[p] = 1'b1;
      suspect_known = 1'b0;
      return;
    end
    accept = epoch == 16'(last_epoch + 1);
    if (marker_verdict[p] != MARKER_BY_EPOCH) begin
      accept = marker_verdict[p] == MARKER_IN;
      marker_verdict[p] = MARKER_BY_EPOCH;
    end
    if (accept && !marker_in[p]) begin
      marker_in[p] = 1'b1;
      marker_early[p] = !active;
      marker_seq[p] = rx_seq[p];
      marker_fs[p] = now_fs();
      marker_cycle[p] = cycle;
      log_end[p] = tail[p];
      disturb_cycle[p] = cycle;
      clear_latency(p);
      state_change_cycle = cycle;
    end else begin
      stale[p] = sat16(stale[p] + 1);
      suspect = 1'b1;
      counter_cycle[p] = cycle;
      state_change_cycle = cycle;
    end
  endfunction

  function automatic void rx_take(int p, logic [1:0] kind, logic [127:0] flit, logic rst_rx_n);
    bit uncertain;
    longint t;
    t = now_fs();
    if (rx_last_fs[p] != 0)
      rx_period_fs[p] = t - rx_last_fs[p];
    rx_last_fs[p] = t;
    if (!rst_rx_n || !rst_core_n) begin
      rx_up_edges[p] = 0;
      return;
    end
    rx_up_edges[p]++;
    uncertain = (rx_up_edges[p] <= 4) ||
                (core_reset_seen && t - core_rise_fs <= 4 * rx_period_fs[p] + 6 * period_fs);
    if (uncertain)
      counters_exact[p] = counters_exact[p] & (kind == TYPE_IDLE && crc_good(kind, flit));
    if (uncertain && !(kind == TYPE_IDLE && crc_good(kind, flit)))
      counter_cycle[p] = cycle;
    if (crc_good(kind, flit)) begin
      case (kind)
        TYPE_IDLE:   ;
        TYPE_DATA:   add_data(p, flit, uncertain);
        TYPE_MARKER: rx_marker(p, flit, uncertain);
        default: begin
          type_errors[p] = sat16(type_errors[p] + 1);
          counter_cycle[p] = cycle;
        end
      endcase
    end else if (crc_good(TYPE_MARKER, flit)) begin
      type_errors[p] = sat16(type_errors[p] + 1);
      counter_cycle[p] = cycle;
      if (!uncertain)
        suspect = 1'b1;
      rx_marker(p, flit, uncertain);
    end else begin
      crc_errors[p] = sat16(crc_errors[p] + 1);
      counter_cycle[p] = cycle;
    end
  endfunction

  always @(posedge rx_clk0) rx_take(0, rx0_type, rx0_flit, rst_rx0_n);
  always @(posedge rx_clk1) rx_take(1, rx1_type, rx1_flit, rst_rx1_n);
  always @(posedge rx_clk2) rx_take(2, rx2_type, rx2_flit, rst_rx2_n);
  always @(posedge rx_clk3) rx_take(3, rx3_type, rx3_flit, rst_rx3_n);

  // ==========================================================================
  // Delivery against the expected order
  // ==========================================================================

  function automatic void deliver(int p, logic [129:0] data);
    rx_entry_t e;
    int k;
    int found;
    if (data[129:128] != TYPE_DATA)
      fail($sformatf("fabric_out%0d delivered type %b, expected 01", p, data[129:128]));
    found = -1;
    for (k = 0; k < rx_q[p].size(); k++) begin
      if (rx_q[p][k].flit == data[127:0]) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      if (listed(lost_rx[p], data[127:0]))
        fail($sformatf("fabric_out%0d delivered %s, which was received before the last core reset",
                       p, seq_text(data[127:0])));
      else
        fail($sformatf("fabric_out%0d delivered a flit that was never received or was dropped (%s, flit %h)",
                       p, seq_text(data[127:0]), data[127:0]));
      return;
    end
    for (k = 0; k < found; k++) begin
      e = rx_q[p][0];
      if (e.status == ST_MAND)
        fail($sformatf("fabric_out%0d delivered %s ahead of %s, which was received before it and is lost or late",
                       p, seq_text(data[127:0]), seq_text(e.flit)));
      if (e.status == ST_OPT_DROP) begin
        drops[p] = sat16(drops[p] + 1);
        suspect = 1'b1;
      end
      pop_rx(p);
    end
    e = rx_q[p][0];
    if (e.status == ST_DROP)
      fail($sformatf("fabric_out%0d delivered %s, which arrived at a full held log and must be dropped",
                     p, seq_text(e.flit)));
    if (e.hold > resumes && e.early)
      fail($sformatf("fabric_out%0d delivered %s, which is behind an early marker, before the resume of checkpoint %0d",
                     p, seq_text(e.flit), e.hold));
    else if (e.hold > resumes)
      fail($sformatf("fabric_out%0d delivered %s, which arrived after the command, before the resume of checkpoint %0d",
                     p, seq_text(e.flit), e.hold));
    if (e.latency && cycle - ready_low_cycle[p] > 64 + (cycle - e.take_cycle) &&
        now_fs() - e.take_fs > 32 * period_fs + period_fs / 2)
      fail($sformatf("fabric_out%0d delivered %s %0.1f cycles after its rx edge, limit 32 with an empty log",
                     p, seq_text(e.flit), real'(now_fs() - e.take_fs) / real'(period_fs)));
    pop_rx(p);
    delivered[p]++;
    last_deliver_cycle[p] = cycle;
    pass_check();
  endfunction

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  function automatic void push_tx(int p, logic [129:0] data);
    tx_entry_t t;
    t = '0;
    t.data = data;
    t.accept_cycle = cycle;
    tx_q[p].push_back(t);
    if (data[129:128] != TYPE_DATA)
      fail($sformatf("bench drove fabric_in%0d with type %b", p, data[129:128]));
  endfunction

  function automatic void push_marker_token(int p);
    tx_entry_t t;
    t = '0;
    t.marker = 1'b1;
    t.epoch = active_epoch;
    t.board = board_at_cmd;
    t.accept_cycle = cycle;
    tx_q[p].push_back(t);
  endfunction

  function automatic int pending_tx(int p);
    int n;
    n = 0;
    for (int k = 0; k < tx_q[p].size(); k++)
      if (!tx_q[p][k].optional)
        n++;
    return n;
  endfunction

  function automatic void observe_tx(int p);
    logic [1:0]   kind;
    logic [127:0] flit;
    tx_entry_t    t;
    int           found;
    kind = tx_type[p];
    flit = tx_flit[p];
    // only the first violation of a link is listed, the rest are counted
    if (kind != TYPE_IDLE && core_up_edges > 4 && !tx_ready_hist[p][1]) begin
      throttle_errors[p]++;
      if (throttle_errors[p] == 1)
        fail($sformatf("tx%0d drove type %b although tx%0d_ready was low at the edge before the one that drove it (ready history %b)",
                       p, kind, p, {tx_ready_hist[p], tx_ready[p]}));
    end
    case (kind)
      TYPE_IDLE: begin
        if (flit != idle_flit() && core_up_edges > 2)
          fail($sformatf("tx%0d idle word %h, expected %h", p, flit, idle_flit()));
      end
      TYPE_DATA, TYPE_MARKER: begin
        found = -1;
        for (int k = 0; k < tx_q[p].size(); k++) begin
          t = tx_q[p][k];
          if (kind == TYPE_DATA && !t.marker && t.data[127:0] == flit) begin
            found = k;
            break;
          end
          if (kind == TYPE_MARKER && t.marker) begin
            found = k;
            break;
          end
          if (!t.optional)
            break;
        end
        if (found < 0) begin
          if (kind == TYPE_DATA && listed(lost_tx[p], flit))
            fail($sformatf("tx%0d sent data %h (fabric_in seq %0d), which was accepted before the last core reset",
                           p, flit, flit[31:0]));
          else if (tx_q[p].size() == 0)
            fail($sformatf("tx%0d sent %s word %h with nothing accepted to send", p,
                           kind == TYPE_DATA ? "a data" : "a marker", flit));
          else if (tx_q[p][0].marker)
            fail($sformatf("tx%0d sent data %h (fabric_in seq %0d) where the marker of epoch %0d was due",
                           p, flit, flit[31:0], tx_q[p][0].epoch));
          else
            fail($sformatf("tx%0d sent %s %h, expected data %h (fabric_in seq %0d) accepted at cycle %0d",
                           p, kind == TYPE_DATA ? "data" : "a marker", flit, tx_q[p][0].data[127:0],
                           tx_q[p][0].data[31:0], tx_q[p][0].accept_cycle));
          return;
        end
        for (int k = 0; k < found; k++)
          void'(tx_q[p].pop_front());
        t = tx_q[p].pop_front();
        if (kind == TYPE_MARKER) begin
          check_marker_word(p, flit, t);
          if (latency_armed[p] && cycle - cmd_cycle > MARKER_CYCLES + 1)
            fail($sformatf("tx%0d marker driven %0d cycles after the command, limit %0d",
                           p, cycle - cmd_cycle - 1, MARKER_LIMIT));
          else if (latency_armed[p])
            latency_checked++;
          latency_armed[p] = 1'b0;
          markers_sent[p]++;
          marker_tx_cycle[p] = cycle;
        end else begin
          tx_data_sent[p]++;
        end
        pass_check();
      end
      default:
        fail($sformatf("tx%0d drove the reserved type 11", p));
    endcase
  endfunction

  function automatic void check_marker_word(int p, logic [127:0] flit, tx_entry_t t);
    logic [95:0] expect_payload;
    expect_payload = marker_payload(t.epoch, t.board, 2'(p));
    if (flit[95:0] != expect_payload)
      fail($sformatf("tx%0d marker payload %h, expected %h (epoch %0d, board %0d, port %0d)",
                     p, flit[95:0], expect_payload, t.epoch, t.board, p));
    if (!crc_good(TYPE_MARKER, flit))
      fail($sformatf("tx%0d marker CRC %h, expected %h", p, flit[127:96], crc32(TYPE_MARKER, flit[95:0])));
  endfunction

  // ==========================================================================
  // Command, resume and handshake
  // ==========================================================================

  function automatic string busy_reason();
    int old;
    rx_entry_t e;
    if (core_up_edges <= 2)
      return "the core reset is being released";
    if (active && cycle >= cmd_cycle + 2)
      return "a checkpoint is active";
    if (!active && release_wait != 8'h0)
      return $sformatf("freeze_ack %b has not been seen low since freeze_req fell", release_wait);

    // A marker on the pins at this edge may take busy down with it.
    for (int p = 0; p < 4; p++)
      if (tx_type[p] != TYPE_MARKER)
        for (int k = 0; k < tx_q[p].size(); k++)
          if (tx_q[p][k].marker && tx_q[p][k].accept_cycle < cycle)
            return $sformatf("the marker of epoch %0d still waits on tx%0d", tx_q[p][k].epoch, p);

    for (int p = 0; p < 4; p++) begin
      old = 0;
      for (int k = 0; k < rx_q[p].size(); k++) begin
        e = rx_q[p][k];
        if (cycle - e.take_cycle < 48)
          break;
        if (e.status == ST_MAND && e.hold <= resumes)
          old++;
      end
      if (old > 16)
        return $sformatf("log %0d holds %0d flits that are not behind an early marker", p, old);
    end
    return "";
  endfunction

  function automatic void take_command(logic [15:0] epoch);
    active = 1'b1;
    cp_count++;
    cmd_cycle = cycle;
    cmd_fs = now_fs();
    active_epoch = epoch;
    cmd_epoch = epoch;
    board_at_cmd = board_id;
    incomplete = 1'b0;
    suspect = 1'b0;
    suspect_known = 1'b1;
    ack_seen = 8'h0;
    done_cond = 1'b0;
    state_change_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      latency_armed[p] = pending_tx(p) == 0 && tx_ready_hist[p][1:0] == 2'b11 && tx_ready[p];
      disturb_cycle[p] = cycle;
      clear_latency(p);
      for (int k = 0; k < rx_q[p].size(); k++)
        if (rx_q[p][k].status == ST_OPT_DROP)
          suspect_known = 1'b0;
    end
    $display("MODEL cycle %0d: command taken, epoch %0d", cycle, epoch);
  endfunction

  // A command in the synchronizer delay after the core reset meets logic
  // that is still in reset, so it may go uncounted.
  function automatic void ignore_command(string why);
    ignored = 16'(sat16(int'(ignored) + 1));
    if (core_up_edges <= 3)
      ignored_slack++;
    ignored_cycle = cycle;
    $display("MODEL cycle %0d: command ignored (%s)", cycle, why);
  endfunction

  function automatic void do_resume();
    rx_entry_t e;
    last_abort = !ckpt_done;
    if (last_abort) begin
      missing = {~marker_in, ~ack_seen};
      missing_known = (marker_unknown == 4'h0);
      incomplete = 1'b1;
    end

    // A marker taken on its link shortly before an abort may still be on
    // its way to the log, where the resume makes it stale. Whether it
    // counted for this checkpoint is left to the test.
    for (int p = 0; p < 4; p++)
      if (last_abort && marker_in[p] && cycle - marker_cycle[p] < 32) begin
        missing_known = 1'b0;
        suspect_known = 1'b0;
        counters_exact[p] = 1'b0;
        counter_cycle[p] = cycle;
      end

    last_epoch = active_epoch;
    active = 1'b0;
    resumes++;
    release_wait = 8'hFF;
    resume_cycle = cycle;
    quiet_end = cycle + longint'(quiet < 16'd2 ? 16'd2 : quiet);
    marker_in = 4'h0;
    marker_early = 4'h0;
    marker_unknown = 4'h0;
    done_cond = 1'b0;
    state_change_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      disturb_cycle[p] = cycle;
      latency_armed[p] = 1'b0;
      // a flit that reached the log around the release may have found room
      for (int k = rx_q[p].size() - 1; k >= 0; k--) begin
        e = rx_q[p][k];
        if (cycle - e.take_cycle > 48)
          break;
        if (e.status == ST_DROP) begin
          set_status(p, k, ST_OPT_DROP);
          drops[p] = drops[p] - 1;
        end
      end
    end
    $display("MODEL cycle %0d: %s of epoch %0d", cycle, last_abort ? "abort" : "resume", active_epoch);
  endfunction

  // ==========================================================================
  // Core clock edge
  // ==========================================================================

  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    string range;
    if ($value$plusargs("trace=%s", range))
      void'($sscanf(range, "%d:%d", trace_from, trace_to));
  end

  function automatic void trace_edge();
    string line;
    line = $sformatf("TRACE %0d rst %b busy %b done %b req %h ack %h start %b resume %b cfg %b |",
                     cycle, rst_core_n, ckpt_busy, ckpt_done, freeze_req, freeze_ack, ckpt_start, ckpt_resume, cfg_phase);
    for (int p = 0; p < 4; p++)
      line = {line, $sformatf(" %0d: tx %b/%0d txr %b in %b%b out %b%b pend %0d mk %b%b |", p, tx_type[p],
                              tx_type[p] == TYPE_DATA ? int'(tx_flit[p][31:0]) : -1, tx_ready[p],
                              in_valid[p], in_ready[p], out_valid[p], out_ready[p], n_mand[p],
                              marker_in[p], marker_early[p])};
    $display("%s", line);
  endfunction

  function automatic void dump_state(string what);
    $display("STATE %s: cycle %0d active %b epoch %0d last %0d acks %b release %b markers %b early %b unknown %b busy %b",
             what, cycle, active, active_epoch, last_epoch, ack_seen, release_wait, marker_in, marker_early, marker_unknown,
             ckpt_busy);
    for (int p = 0; p < 4; p++)
      $display("STATE   link %0d: pending %0d mandatory %0d optional, first %s taken at %0d hold %0d, tx pending %0d",
               p, n_mand[p], n_opt[p], rx_q[p].size() > 0 ? seq_text(rx_q[p][0].flit) : "none",
               rx_q[p].size() > 0 ? rx_q[p][0].take_cycle : 0, rx_q[p].size() > 0 ? rx_q[p][0].hold : 0,
               pending_tx(p));
  endfunction

  always @(posedge core_clk) begin
    if (cycle + 1 >= trace_from && cycle + 1 <= trace_to)
      trace_edge();
    now = now_fs();
    if (last_edge_fs != 0)
      period_fs = now - last_edge_fs;
    last_edge_fs = now;
    cycle++;
    ckpt_pkg::cycle = cycle;
    for (int p = 0; p < 4; p++)
      if (!out_ready[p])
        ready_low_cycle[p] = cycle;
    if (ckpt_busy != prev_busy)
      busy_change_cycle = cycle;
    if (!rst_core_n)
      core_reset_edge();
    else
      core_run_edge();
    prev_valid = out_valid;
    prev_ready = out_ready;
    prev_data = out_data;
    prev_cfg_phase = cfg_phase;
    prev_busy = ckpt_busy;
    prev_done = ckpt_done;
    for (int p = 0; p < 4; p++)
      tx_ready_hist[p] = {tx_ready_hist[p][1:0], tx_ready[p]};
  end

  function automatic void core_reset_edge();
    core_rst_edges++;
    core_up_edges = 0;
    // Before the first reset edge after power-up the registers hold no
    // defined state, so nothing there counts as a transfer
    for (int p = 0; p < 4; p++) begin
      if (core_was_up && out_valid[p] && out_ready[p])
        deliver(p, out_data[p]);
      if (core_was_up && in_valid[p] && in_ready[p])
        push_tx(p, in_data[p]);
    end
    // The output registers clear at the first edge of the reset, so a flit
    // can still leave at that edge. Every other flit received before the
    // reset is lost.
    if (core_rst_edges == 1)
      for (int p = 0; p < 4; p++)
        lose_link(p);
    if (core_rst_edges >= 2) begin
      for (int p = 0; p < 4; p++) begin
        if (out_valid[p])
          fail($sformatf("fabric_out%0d_valid high during the core reset", p));
        if (in_ready[p])
          fail($sformatf("fabric_in%0d_ready high during the core reset", p));
        if (tx_type[p] != TYPE_IDLE || tx_flit[p] != idle_flit())
          fail($sformatf("tx%0d drives %b/%h during the core reset, expected the idle word", p, tx_type[p], tx_flit[p]));
      end
      if (!ckpt_busy)
        fail("ckpt_busy low during the core reset");
      if (cfg_phase)
        fail("cfg_phase high during the core reset");
      if (freeze_req != 8'h0)
        fail($sformatf("freeze_req %b during the core reset", freeze_req));
      if (ckpt_done)
        fail("ckpt_done high during the core reset");
    end
    for (int p = 0; p < 4; p++)
      tx_q[p] = {};
    release_wait = 8'hFF;
  endfunction

  function automatic void core_run_edge();
    bit    resume_now;
    string why;
    core_rst_edges = 0;
    core_up_edges++;
    core_was_up = 1'b1;

    // checks of the outputs as sampled at this edge
    why = busy_reason();
    if (why != "" && !ckpt_busy)
      fail($sformatf("ckpt_busy low while %s", why));
    output_checks();

    // A LAST_EPOCH write reaches the command check one cfg_clk cycle after
    // its handshake, so a command at the edge after the handshake still
    // meets the old value. A command taken in between cancels the write.
    if (epoch_write_pending && cycle >= epoch_write_cycle + 2) begin
      if (!active) begin
        last_epoch = epoch_write_value;
        state_change_cycle = cycle;
      end
      epoch_write_pending = 1'b0;
    end

    // resume, then command
    resume_now = ckpt_resume && active;
    if (resume_now)
      do_resume();
    if (ckpt_start) begin
      if (resume_now)
        ignore_command("resume at the same edge");
      else if (active)
        ignore_command("a checkpoint is active");
      else if (ckpt_busy)
        ignore_command("ckpt_busy high");
      else if (ckpt_epoch != 16'(last_epoch + 1))
        ignore_command($sformatf("epoch %0d, LAST_EPOCH %0d", ckpt_epoch, last_epoch));
      else
        take_command(ckpt_epoch);
    end

    // An acknowledge that has not been seen low since freeze_req fell
    // belongs to the request before, and never counts.
    release_wait = release_wait & freeze_ack;

    // acknowledges seen for the active checkpoint
    if (active && cycle >= cmd_cycle + 2) begin
      if ((ack_seen | (freeze_ack & ~release_wait)) != ack_seen)
        state_change_cycle = cycle;
      ack_seen = ack_seen | (freeze_ack & ~release_wait);
    end
    if (active && !done_cond && ack_seen == 8'hFF && marker_in == 4'hF) begin
      done_cond = 1'b1;
      done_cond_cycle = cycle;
    end

    // streams
    for (int p = 0; p < 4; p++) begin
      if (in_valid[p] && in_ready[p]) begin
        push_tx(p, in_data[p]);
        if (active && cycle <= cmd_cycle + 1)
          latency_armed[p] = 1'b0;
      end
      if (active && cycle == cmd_cycle + 1)
        push_marker_token(p);
      observe_tx(p);
      if (latency_armed[p] && cycle <= cmd_cycle + MARKER_CYCLES - 2 && !tx_ready[p])
        latency_armed[p] = 1'b0;
      if (latency_armed[p] && cycle > cmd_cycle + MARKER_CYCLES + 1) begin
        fail($sformatf("tx%0d: no marker within %0d cycles of the command (tx ready, nothing queued)",
                       p, MARKER_LIMIT));
        latency_armed[p] = 1'b0;
      end
      if (out_valid[p] && out_ready[p])
        deliver(p, out_data[p]);
    end

    // AXI on the cfg_clk edges
    if (cfg_phase)
      axi_edge();
  endfunction

  function automatic void output_checks();
    // freeze request
    if (active && cycle == cmd_cycle + 1 && freeze_req != 8'h0)
      fail($sformatf("freeze_req %b at edge 1 of the command, expected to rise after edge 1", freeze_req));
    if (active && cycle >= cmd_cycle + 2 && freeze_req != 8'hFF)
      fail($sformatf("freeze_req %b while the checkpoint is active, expected ff", freeze_req));
    if (!active && cycle >= resume_cycle + 4 && core_up_edges > 2 && freeze_req != 8'h0)
      fail($sformatf("freeze_req %b with no active checkpoint", freeze_req));

    // busy rises after edge 1
    if (active && cycle == cmd_cycle + 1 && ckpt_busy)
      fail("ckpt_busy high at edge 1 of the command, expected to rise after edge 1");

    // done
    if (ckpt_done && core_up_edges > 2) begin
      if (!active && cycle >= resume_cycle + 4)
        fail("ckpt_done high with no active checkpoint");
      else if (active && (ack_seen != 8'hFF || (marker_in | marker_unknown) != 4'hF))
        fail($sformatf("ckpt_done high with acknowledges %b and markers %b", ack_seen, marker_in));
    end
    if (active && done_cond && cycle > done_cond_cycle + 48 && !ckpt_done)
      fail($sformatf("ckpt_done still low %0d cycles after every acknowledge and marker was in",
                     cycle - done_cond_cycle));
    if (active && prev_done && !ckpt_done && core_up_edges > 2)
      fail("ckpt_done fell before the resume");

    // incomplete
    if (core_up_edges > 2) begin
      if (incomplete && cycle >= resume_cycle + 4 && !ckpt_incomplete)
        fail("ckpt_incomplete low after an abort");
      if (!incomplete && cycle >= cmd_cycle + 4 && cycle >= resume_cycle + 4 && ckpt_incomplete)
        fail("ckpt_incomplete high with no abort since the last command");
    end

    // cfg phase
    if (core_up_edges > 4 && cfg_phase == prev_cfg_phase)
      fail("cfg_phase did not alternate");

    for (int p = 0; p < 4; p++) begin
      // quiet time and command cut
      if (in_ready[p] && core_up_edges > 1) begin
        if (active && cycle >= cmd_cycle + 2)
          fail($sformatf("fabric_in%0d_ready high during the checkpoint (command at cycle %0d)", p, cmd_cycle));
        else if (!active && resumes > 0 && cycle <= quiet_end)
          fail($sformatf("fabric_in%0d_ready high %0d cycles after the resume, quiet time %0d",
                         p, cycle - resume_cycle, quiet_end - resume_cycle));
      end
      // valid and data hold until the transfer
      if (core_up_edges > 1 && prev_valid[p] && !prev_ready[p]) begin
        if (!out_valid[p])
          fail($sformatf("fabric_out%0d_valid fell without a transfer", p));
        else if (out_data[p] != prev_data[p])
          fail($sformatf("fabric_out%0d_data changed without a transfer", p));
      end
    end
  endfunction

  // ==========================================================================
  // Register model and AXI monitor
  // ==========================================================================

  function automatic bit port_reg(logic [17:0] addr, output int p, output int offset);
    p = (int'(addr) - 'h100) / 'h20;
    offset = (int'(addr) - 'h100) % 'h20;
    return addr >= 18'h100 && addr < 18'h180;
  endfunction

  function automatic bit mapped(logic [17:0] addr);
    int p;
    int offset;
    if (addr[1:0] != 2'b00)
      return 1'b0;
    if (addr <= ADDR_IGNORED)
      return 1'b1;
    if (port_reg(addr, p, offset))
      return 1'b1;
    return addr >= ADDR_WINDOW && addr < 18'h20000;
  endfunction

  function automatic bit counter_settled(int p);
    return counters_exact[p] && cycle - counter_cycle[p] > 48 && core_up_edges > 48;
  endfunction

  // Expected read value where the model knows it exactly.
  function automatic bit reg_value(logic [17:0] addr, output logic [31:0] value);
    int p;
    int offset;
    value = 32'h0;
    if (!mapped(addr))
      return 1'b1;
    case (addr)
      ADDR_ID:         begin value = ID_VALUE; return 1'b1; end
      ADDR_BOARD_ID:   begin value = {24'h0, board_id}; return 1'b1; end
      ADDR_QUIET:      begin value = {16'h0, quiet}; return 1'b1; end
      ADDR_LAST_EPOCH: begin value = {16'h0, last_epoch}; return last_epoch_known && cycle - state_change_cycle > 4; end
      ADDR_MISSING:    begin value = {20'h0, missing}; return missing_known && cycle - resume_cycle > 4; end
      ADDR_CMD_EPOCH:  begin value = {16'h0, cmd_epoch}; return cycle - cmd_cycle > 4; end
      ADDR_IGNORED:    begin value = {16'h0, ignored}; return cycle - ignored_cycle > 4 && ignored_slack == 0; end
      default: ;
    endcase
    if (port_reg(addr, p, offset)) begin
      case (offset)
        REG_CRC_ERRORS: begin value = crc_errors[p]; return counter_settled(p); end
        REG_TYPE_ERRS:  begin value = type_errors[p]; return counter_settled(p); end
        REG_STALE:      begin value = stale[p]; return counter_settled(p); end
        REG_DROPS:      begin value = drops[p]; return counter_settled(p) && n_optdrop[p] == 0; end
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  function automatic void perform_write(logic [17:0] addr, logic [31:0] data);
    int p;
    int offset;
    case (addr)
      ADDR_BOARD_ID: board_id = data[7:0];
      ADDR_QUIET:    quiet = data[15:0];
      ADDR_LAST_EPOCH: begin
        if (cycle - busy_change_cycle < 4)
          last_epoch_known = 1'b0;
        if (!ckpt_busy) begin
          epoch_write_pending = 1'b1;
          epoch_write_value = data[15:0];
          epoch_write_cycle = cycle;
          state_change_cycle = cycle;
        end
      end
      ADDR_IGNORED: begin
        ignored = 16'h0;
        ignored_slack = 0;
        ignored_cycle = cycle;
      end
      default: ;
    endcase
    if (port_reg(addr, p, offset)) begin
      case (offset)
        REG_CRC_ERRORS: crc_errors[p] = 0;
        REG_TYPE_ERRS:  type_errors[p] = 0;
        REG_STALE:      stale[p] = 0;
        REG_DROPS:      drops[p] = 0;
        default: ;
      endcase
      if (offset >= REG_CRC_ERRORS) begin
        counter_cycle[p] = cycle;
        if (cycle - disturb_cycle[p] > 64)
          counters_exact[p] = 1'b1;
      end
    end
  endfunction

  function automatic void axi_edge();
    read_expect_t r;
    logic [31:0]  value;
    logic [31:0]  pending_value;
    cfg_edges++;
    if (!rst_cfg_n) begin
      cfg_rst_edges++;
      if (cfg_rst_edges >= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI ready or valid high during the cfg reset (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      aw_q.delete();
      w_q.delete();
      b_q.delete();
      r_q.delete();
      return;
    end
    cfg_rst_edges = 0;

    // responses
    if (axi_bvalid && axi_bready) begin
      if (b_q.size() == 0)
        fail("AXI write response with no write outstanding");
      else begin
        logic [1:0] resp;
        resp = b_q.pop_front();
        if (axi_bresp != resp)
          fail($sformatf("AXI bresp %b, expected %b", axi_bresp, resp));
      end
    end
    if (axi_rvalid && axi_rready) begin
      if (r_q.size() == 0)
        fail("AXI read data with no read outstanding");
      else begin
        r = r_q.pop_front();
        if (axi_rresp != r.resp)
          fail($sformatf("AXI read of %h: rresp %b, expected %b", r.addr, axi_rresp, r.resp));
        if (r.addr == ADDR_IGNORED && !r.known && ignored_slack > 0 &&
            (axi_rdata > r.value || int'(axi_rdata) < int'(r.value) - ignored_slack))
          fail($sformatf("AXI read of IGNORED returned %0d, expected %0d to %0d", axi_rdata,
                         int'(r.value) - ignored_slack, r.value));
        if (r.known && axi_rdata != r.value)
          fail($sformatf("AXI read of %h returned %h, expected %h", r.addr, axi_rdata, r.value));
        if (r.known)
          axi_reads_checked++;
        if (r.addr >= ADDR_WINDOW && r.addr < 18'h20000 && cfg_edges - r.ar_cfg_edge > 16)
          fail($sformatf("window read of %h took %0d cfg_clk cycles, limit 16", r.addr, cfg_edges - r.ar_cfg_edge));
      end
    end

    // requests, the write first
    if (axi_awvalid && axi_awready)
      aw_q.push_back(axi_awaddr);
    if (axi_wvalid && axi_wready)
      w_q.push_back(axi_wdata);
    while (aw_q.size() > 0 && w_q.size() > 0) begin
      logic [17:0] a;
      logic [31:0] d;
      a = aw_q.pop_front();
      d = w_q.pop_front();
      b_q.push_back(mapped(a) ? RESP_OKAY : RESP_SLVERR);
      if (mapped(a))
        perform_write(a, d);
    end
    if (axi_arvalid && axi_arready && (axi_awvalid || axi_wvalid))
      fail($sformatf("AXI read of %h taken while a write is valid (awvalid %b wvalid %b)",
                     axi_araddr, axi_awvalid, axi_wvalid));
    if (axi_arvalid && axi_arready) begin
      r = '0;
      r.addr = axi_araddr;
      r.resp = mapped(axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      r.ar_cycle = cycle;
      r.ar_cfg_edge = cfg_edges;
      r.known = reg_value(axi_araddr, value);
      r.value = value;
      // a write still waiting at this edge is performed ahead of the read
      if (axi_awvalid && axi_wvalid && axi_awaddr == axi_araddr && mapped(axi_araddr)) begin
        if (axi_araddr == ADDR_BOARD_ID)
          r.value = {24'h0, axi_wdata[7:0]};
        else if (axi_araddr == ADDR_QUIET)
          r.value = {16'h0, axi_wdata[15:0]};
        else if (axi_araddr == ADDR_IGNORED || (axi_araddr >= 18'h110 && axi_araddr < 18'h180 && axi_araddr[4]))
          r.value = 32'h0;
        else if (axi_araddr == ADDR_LAST_EPOCH)
          r.known = 1'b0;
      end
      r_q.push_back(r);
    end
  endfunction

  // ==========================================================================
  // Checks that the tests call
  // ==========================================================================

  function automatic longint head_index(int p);
    for (int k = 0; k < rx_q[p].size(); k++)
      if (rx_q[p][k].status != ST_DROP)
        return rx_q[p][k].index;
    return tail[p];
  endfunction

  function automatic int pending_data(int p);
    return n_mand[p] + n_opt[p];
  endfunction

  function automatic int pending_before(int p, longint before_cycle);
    int n;
    n = 0;
    for (int k = 0; k < rx_q[p].size(); k++)
      if (rx_q[p][k].status != ST_DROP && rx_q[p][k].take_cycle < before_cycle)
        n++;
    return n;
  endfunction

  // Log registers of a held log, read between cycles first and last.
  function automatic void check_log_regs(int p, logic [31:0] head_reg, logic [31:0] tail_reg,
                                         logic [31:0] start_reg, logic [31:0] end_reg,
                                         longint first, longint last);
    longint head_m;
    int     lo;
    int     hi;
    int     count;
    if (!(active && first > cmd_cycle + 64 && n_opt[p] == 0 && ready_low_cycle[p] < cmd_cycle)) begin
      $display("MODEL cycle %0d: log %0d registers not checked (log not settled)", cycle, p);
      return;
    end
    head_m = head_index(p);
    offset[p] = (longint'(head_reg[10:0]) - head_m) & (INDEX_SPAN - 1);
    offset_known[p] = 1'b1;
    if (start_reg[10:0] != head_reg[10:0])
      fail($sformatf("log %0d: LOG_START %0d differs from LOG_HEAD %0d while the log is held",
                     p, start_reg[10:0], head_reg[10:0]));
    if (end_reg[31] != marker_in[p])
      fail($sformatf("log %0d: LOG_END bit 31 is %b, the model has the marker %s", p, end_reg[31],
                     marker_in[p] ? "in" : "not in"));
    if (marker_in[p] && first > marker_cycle[p] + 48) begin
      count = int'(log_end[p] - head_m);
      if (((end_reg[10:0] - head_reg[10:0]) & 11'h7FF) != 11'(count))
        fail($sformatf("log %0d: LOG_END - LOG_HEAD = %0d, expected %0d flits before the marker",
                       p, (end_reg[10:0] - head_reg[10:0]) & 11'h7FF, count));
    end
    lo = pending_before(p, first - 48);
    hi = pending_data(p);
    count = int'(11'(tail_reg[10:0] - head_reg[10:0]));
    if (count < lo || count > hi)
      fail($sformatf("log %0d: LOG_TAIL - LOG_HEAD = %0d, expected %0d to %0d", p, count, lo, hi));
    if (head_reg[31:11] != 0 || tail_reg[31:11] != 0 || start_reg[31:11] != 0 || end_reg[30:11] != 0)
      fail($sformatf("log %0d: index registers have bits set above bit 10", p));
    pass_check();
  endfunction

  // One word of a window read, checked against the held log.
  function automatic void check_window(int p, int slot, int word, logic [31:0] value, longint first);
    longint head_m;
    longint index;
    int     pos;
    rx_entry_t e;
    if (!offset_known[p] || n_opt[p] != 0)
      return;
    head_m = head_index(p);
    index = head_m + ((longint'(slot) - head_m - offset[p]) & (LOG_SPAN - 1));
    for (int k = 0; k < rx_q[p].size(); k++) begin
      e = rx_q[p][k];
      if (e.status == ST_DROP)
        continue;
      if (e.index == index) begin
        if (e.take_cycle >= first - 48)
          return;
        if (value != e.flit[32*word +: 32])
          fail($sformatf("window port %0d slot %0d word %0d = %h, expected %h (%s, index %0d)",
                         p, slot, word, value, e.flit[32*word +: 32], seq_text(e.flit), index));
        else begin
          window_reads_checked++;
          pass_check();
        end
        return;
      end
    end
  endfunction

  function automatic void check_status(logic [31:0] value, longint first);
    bit settled;
    settled = first - state_change_cycle > 4 && suspect_known && marker_unknown == 4'h0;
    if (!settled) begin
      $display("MODEL cycle %0d: STATUS %h not checked (state changing)", cycle, value);
      return;
    end
    if (value[1] != active || value[2] != done_cond || value[3] != incomplete ||
        value[4] != suspect || value[11:8] != marker_in || value[23:16] != ack_seen)
      fail($sformatf("STATUS %h: active %b done %b incomplete %b suspect %b markers %b acks %b, expected %b %b %b %b %b %b",
                     value, value[1], value[2], value[3], value[4], value[11:8], value[23:16],
                     active, done_cond, incomplete, suspect, marker_in, ack_seen));
    if (first - busy_change_cycle > 4 && value[0] != ckpt_busy)
      fail($sformatf("STATUS busy %b, ckpt_busy %b", value[0], ckpt_busy));
    pass_check();
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void final_check();
    int lost;
    for (int p = 0; p < 4; p++) begin
      if (throttle_errors[p] > 0)
        $display("tx%0d: %0d words driven against tx%0d_ready", p, throttle_errors[p], p);
      lost = 0;
      for (int k = 0; k < rx_q[p].size(); k++)
        if (rx_q[p][k].status == ST_MAND) begin
          if (lost == 0)
            fail($sformatf("fabric_out%0d never delivered %s (received at cycle %0d) and %0d more",
                           p, seq_text(rx_q[p][k].flit), rx_q[p][k].take_cycle, n_mand[p] - 1));
          lost++;
        end
      if (pending_tx(p) != 0)
        fail($sformatf("tx%0d never sent %0d accepted words, first %s", p, pending_tx(p),
                       tx_q[p][0].marker ? "a marker" : $sformatf("fabric_in seq %0d", tx_q[p][0].data[31:0])));
    end
  endfunction

endmodule
