// ============================================================================
// sarod_ckpt_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1fs

// The sequences below drive the design from tasks, with nonblocking
// assignments so that every input changes after the sampling edge.
// verilator lint_off INITIALDLY
// verilator lint_off ZERODLY

module sarod_ckpt_tb;
  import ckpt_pkg::*;

  // ==========================================================================
  // Clocks and run control
  // ==========================================================================

  real    core_period = 0.888;
  real    rx_period   = 0.9997;
  real    rx_phase [4];
  bit     running     = 1'b1;
  bit     finished    = 1'b0;
  string  test_name   = "workload";
  int     seed        = 1;
  longint watchdog_cycles = 200_000;

  logic core_clk = 1'b0;
  logic rx_clk0  = 1'b0;
  logic rx_clk1  = 1'b0;
  logic rx_clk2  = 1'b0;
  logic rx_clk3  = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    while (running) begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    rx_phase[0] = 0.113;
    rx_phase[1] = 0.377;
    rx_phase[2] = 0.591;
    rx_phase[3] = 0.829;
  end

  initial begin
    #(0.113);
    while (running) begin
      #(rx_period / 2.0);
      rx_clk0 = ~rx_clk0;
    end
  end

  initial begin
    #(0.377);
    while (running) begin
      #(rx_period / 2.0);
      rx_clk1 = ~rx_clk1;
    end
  end

  initial begin
    #(0.591);
    while (running) begin
      #(rx_period / 2.0);
      rx_clk2 = ~rx_clk2;
    end
  end

  // A test can move the next rising edge of rx_clk3 to rx3_rise_at. The low
  // phase before it is stretched, so the clock never runs faster than its
  // period.
  real rx3_rise_at = 0.0;

  initial begin
    #(0.829);
    while (running) begin
      #(rx_period / 2.0);
      rx_clk3 = ~rx_clk3;
      if (!rx_clk3 && rx3_rise_at > $realtime + rx_period / 2.0) begin
        #(rx3_rise_at - $realtime - rx_period / 2.0);
        rx3_rise_at = 0.0;
      end
    end
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n  = 1'b1;
  logic         rst_rx0_n  = 1'b1;
  logic         rst_rx1_n  = 1'b1;
  logic         rst_rx2_n  = 1'b1;
  logic         rst_rx3_n  = 1'b1;

  logic [127:0] rx0_flit;
  logic [1:0]   rx0_type;
  logic [127:0] rx1_flit;
  logic [1:0]   rx1_type;
  logic [127:0] rx2_flit;
  logic [1:0]   rx2_type;
  logic [127:0] rx3_flit;
  logic [1:0]   rx3_type;

  logic [127:0] tx0_flit;
  logic [1:0]   tx0_type;
  logic         tx0_ready;
  logic [127:0] tx1_flit;
  logic [1:0]   tx1_type;
  logic         tx1_ready;
  logic [127:0] tx2_flit;
  logic [1:0]   tx2_type;
  logic         tx2_ready;
  logic [127:0] tx3_flit;
  logic [1:0]   tx3_type;
  logic         tx3_ready;

  logic [129:0] fabric_out0_data;
  logic         fabric_out0_valid;
  logic         fabric_out0_ready;
  logic [129:0] fabric_out1_data;
  logic         fabric_out1_valid;
  logic         fabric_out1_ready;
  logic [129:0] fabric_out2_data;
  logic         fabric_out2_valid;
  logic         fabric_out2_ready;
  logic [129:0] fabric_out3_data;
  logic         fabric_out3_valid;
  logic         fabric_out3_ready;

  logic [129:0] fabric_in0_data;
  logic         fabric_in0_valid;
  logic         fabric_in0_ready;
  logic [129:0] fabric_in1_data;
  logic         fabric_in1_valid;
  logic         fabric_in1_ready;
  logic [129:0] fabric_in2_data;
  logic         fabric_in2_valid;
  logic         fabric_in2_ready;
  logic [129:0] fabric_in3_data;
  logic         fabric_in3_valid;
  logic         fabric_in3_ready;

  logic         ckpt_start  = 1'b0;
  logic [15:0]  ckpt_epoch  = 16'h0;
  logic         ckpt_resume = 1'b0;
  logic         ckpt_done;
  logic         ckpt_busy;
  logic         ckpt_incomplete;
  logic [7:0]   freeze_req;
  logic [7:0]   freeze_ack  = 8'h0;

  logic [17:0]  axi_awaddr  = 18'h0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = 32'h0;
  logic [3:0]   axi_wstrb   = 4'hF;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [17:0]  axi_araddr  = 18'h0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic         cfg_phase;

  logic         scan_enable = 1'b0;
  logic         test_mode   = 1'b0;
  logic [10:0]  scan_in     = 11'h0;
  logic [10:0]  scan_out;

  // stimulus arrays behind the per-link ports
  logic [129:0]      rx_word0;
  logic [129:0]      rx_word1;
  logic [129:0]      rx_word2;
  logic [129:0]      rx_word3;
  logic [3:0][129:0] fin_data;
  logic [3:0]        fin_valid;
  logic [3:0]        out_ready;
  logic [3:0]        txr;

  assign {rx0_type, rx0_flit} = rx_word0;
  assign {rx1_type, rx1_flit} = rx_word1;
  assign {rx2_type, rx2_flit} = rx_word2;
  assign {rx3_type, rx3_flit} = rx_word3;

  assign fabric_in0_data  = fin_data[0];
  assign fabric_in1_data  = fin_data[1];
  assign fabric_in2_data  = fin_data[2];
  assign fabric_in3_data  = fin_data[3];
  assign fabric_in0_valid = fin_valid[0];
  assign fabric_in1_valid = fin_valid[1];
  assign fabric_in2_valid = fin_valid[2];
  assign fabric_in3_valid = fin_valid[3];

  assign fabric_out0_ready = out_ready[0];
  assign fabric_out1_ready = out_ready[1];
  assign fabric_out2_ready = out_ready[2];
  assign fabric_out3_ready = out_ready[3];

  assign tx0_ready = txr[0];
  assign tx1_ready = txr[1];
  assign tx2_ready = txr[2];
  assign tx3_ready = txr[3];

  // ==========================================================================
  // Design and reference model
  // ==========================================================================

  sarod_ckpt dut (.*);

  ckpt_model model (.*);

  // ==========================================================================
  // Sampling at each core_clk edge
  // ==========================================================================

  event   tick;
  event   cfg_tick;
  longint tcyc;

  logic         s_cfg_edge;
  logic [3:0]   s_in_ready;
  logic [3:0]   s_out_valid;
  logic [3:0]   s_out_ready;
  logic         s_busy;
  logic         s_done;
  logic         s_incomplete;
  logic [7:0]   s_freeze_req;
  logic         s_awready;
  logic         s_wready;
  logic         s_bvalid;
  logic [1:0]   s_bresp;
  logic         s_arready;
  logic         s_rvalid;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;

  // last marker driven on each txN
  logic [3:0][1:0]   tx_kind;
  logic [3:0][127:0] tx_word;
  logic [15:0]       tx_marker_epoch [4];
  longint            tx_marker_count [4];

  assign tx_kind = {tx3_type, tx2_type, tx1_type, tx0_type};
  assign tx_word = {tx3_flit, tx2_flit, tx1_flit, tx0_flit};

  // replay measurement
  bit     replay_armed [4];
  longint replay_first [4];
  longint replay_last  [4];
  int     replay_count [4];
  int     replay_expect [4];
  longint deliveries   [4];

  always @(posedge core_clk) begin
    tcyc++;
    s_cfg_edge   = cfg_phase && rst_core_n;
    s_in_ready   = {fabric_in3_ready, fabric_in2_ready, fabric_in1_ready, fabric_in0_ready};
    s_out_valid  = {fabric_out3_valid, fabric_out2_valid, fabric_out1_valid, fabric_out0_valid};
    s_out_ready  = out_ready;
    s_busy       = ckpt_busy;
    s_done       = ckpt_done;
    s_incomplete = ckpt_incomplete;
    s_freeze_req = freeze_req;
    s_awready    = axi_awready;
    s_wready     = axi_wready;
    s_bvalid     = axi_bvalid;
    s_bresp      = axi_bresp;
    s_arready    = axi_arready;
    s_rvalid     = axi_rvalid;
    s_rdata      = axi_rdata;
    s_rresp      = axi_rresp;
    for (int p = 0; p < 4; p++) begin
      if (rst_core_n && tx_kind[p] == TYPE_MARKER) begin
        tx_marker_epoch[p] = tx_word[p][15:0];
        tx_marker_count[p]++;
      end
      if (s_out_valid[p] && s_out_ready[p]) begin
        deliveries[p]++;
        if (replay_armed[p]) begin
          if (replay_count[p] == 0)
            replay_first[p] = tcyc;
          replay_count[p]++;
          if (replay_count[p] == replay_expect[p]) begin
            replay_last[p] = tcyc;
            replay_armed[p] = 1'b0;
          end
        end
      end
    end
    if (tcyc > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors > 40 && !finished)
      finish_run();
    -> tick;
    if (s_cfg_edge)
      -> cfg_tick;
  end

  // ==========================================================================
  // Receive link drivers
  // ==========================================================================

  bit           rx_on     [4];
  int           rx_rate   [4];
  int           rx_errors [4];
  longint       rx_seq    [4];
  longint       rx_sent   [4];
  logic [129:0] rx_inject [4][$];

  function automatic logic [129:0] corrupt(logic [129:0] word);
    int choice;
    int bit_index;
    logic [1:0] flip;
    choice = $urandom_range(2);
    bit_index = (choice == 0) ? $urandom_range(95) : 96 + $urandom_range(31);
    flip = 2'($urandom_range(1, 3));
    if (choice == 2)
      word[129:128] = word[129:128] ^ flip;
    else
      word[bit_index] = ~word[bit_index];
    return word;
  endfunction

  function automatic logic [129:0] data_word(int link, int direction, longint seq);
    logic [95:0] payload;
    payload = data_payload(link, direction, seq, 60'({$urandom, $urandom}));
    return {TYPE_DATA, make_flit(TYPE_DATA, payload)};
  endfunction

  function automatic logic [129:0] next_rx_word(int p);
    logic [129:0] word;
    if (rx_inject[p].size() > 0)
      return rx_inject[p].pop_front();
    if (rx_on[p] && $urandom_range(99) < rx_rate[p]) begin
      word = data_word(p, 1, rx_seq[p]);
      rx_seq[p]++;
      rx_sent[p]++;
    end else
      word = {TYPE_IDLE, idle_flit()};
    if (rx_errors[p] > 0 && $urandom_range(999) < rx_errors[p])
      word = corrupt(word);
    return word;
  endfunction

  always @(posedge rx_clk0) rx_word0 <= next_rx_word(0);
  always @(posedge rx_clk1) rx_word1 <= next_rx_word(1);
  always @(posedge rx_clk2) rx_word2 <= next_rx_word(2);
  always @(posedge rx_clk3) rx_word3 <= next_rx_word(3);

  function automatic logic [129:0] marker_word(logic [15:0] epoch);
    return {TYPE_MARKER, make_flit(TYPE_MARKER, marker_payload(epoch, 8'($urandom), 2'($urandom)))};
  endfunction

  function automatic void send_markers(logic [3:0] links, logic [15:0] epoch);
    for (int p = 0; p < 4; p++)
      if (links[p])
        rx_inject[p].push_back(marker_word(epoch));
  endfunction

  // ==========================================================================
  // Fabric, transmit-ready and freeze drivers
  // ==========================================================================

  localparam int READY_ON   = 0;
  localparam int READY_RAND = 1;
  localparam int READY_HALF = 2;
  localparam int READY_OFF  = 3;

  bit     fin_on       [4];
  int     fin_rate     [4];
  longint fin_seq      [4];
  longint fin_accepted [4];
  int     out_mode     [4];
  int     out_pct      [4];
  int     txr_mode     [4];
  int     txr_pct      [4];
  longint txr_low_from [4];
  longint txr_low_to   [4];

  int     ack_rise     [8];
  int     ack_fall     [8];
  bit     ack_never    [8];
  int     ack_count    [8];

  function automatic logic ready_pattern(int mode, int pct, logic current);
    case (mode)
      READY_ON:   return 1'b1;
      READY_RAND: return $urandom_range(99) < pct;
      READY_HALF: return ~current;
      default:    return 1'b0;
    endcase
  endfunction

  always @(tick) begin
    for (int p = 0; p < 4; p++) begin
      if (fin_valid[p] && s_in_ready[p]) begin
        fin_accepted[p]++;
        if (fin_on[p] && $urandom_range(99) < fin_rate[p]) begin
          fin_data[p] <= data_word(p, 2, fin_seq[p]);
          fin_seq[p]++;
        end else
          fin_valid[p] <= 1'b0;
      end else if (!fin_valid[p] && fin_on[p] && $urandom_range(99) < fin_rate[p]) begin
        fin_data[p] <= data_word(p, 2, fin_seq[p]);
        fin_seq[p]++;
        fin_valid[p] <= 1'b1;
      end
      out_ready[p] <= ready_pattern(out_mode[p], out_pct[p], out_ready[p]);
      // a set window of edges overrides the pattern
      if (tcyc + 1 >= txr_low_from[p] && tcyc + 1 < txr_low_to[p])
        txr[p] <= 1'b0;
      else
        txr[p] <= ready_pattern(txr_mode[p], txr_pct[p], txr[p]);
    end
    for (int m = 0; m < 8; m++) begin
      if (s_freeze_req[m] && !freeze_ack[m] && !ack_never[m]) begin
        ack_count[m]++;
        if (ack_count[m] >= ack_rise[m]) begin
          freeze_ack[m] <= 1'b1;
          ack_count[m] = 0;
        end
      end else if (!s_freeze_req[m] && freeze_ack[m]) begin
        ack_count[m]++;
        if (ack_count[m] >= ack_fall[m]) begin
          freeze_ack[m] <= 1'b0;
          ack_count[m] = 0;
        end
      end else
        ack_count[m] = 0;
    end
  end

  initial begin
    rx_word0 = {TYPE_IDLE, idle_flit()};
    rx_word1 = {TYPE_IDLE, idle_flit()};
    rx_word2 = {TYPE_IDLE, idle_flit()};
    rx_word3 = {TYPE_IDLE, idle_flit()};
    for (int p = 0; p < 4; p++) begin
      fin_data[p] = '0;
      fin_valid[p] = 1'b0;
      out_ready[p] = 1'b1;
      txr[p] = 1'b1;
      out_mode[p] = READY_ON;
      txr_mode[p] = READY_ON;
      out_pct[p] = 100;
      txr_pct[p] = 100;
      txr_low_from[p] = 0;
      txr_low_to[p] = 0;
    end
    for (int m = 0; m < 8; m++) begin
      ack_rise[m] = 3 + m;
      ack_fall[m] = 2 + m;
    end
  end

  // ==========================================================================
  // Run end
  // ==========================================================================

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d cycles of %0d fs, %0d checks, %0d errors", test_name, seed, tcyc, model.period_fs, checks, errors);
    $display("SUMMARY delivered %0d %0d %0d %0d, sent on tx %0d %0d %0d %0d, window words checked %0d, register reads checked %0d, marker latencies checked %0d",
             model.delivered[0], model.delivered[1], model.delivered[2], model.delivered[3],
             model.tx_data_sent[0], model.tx_data_sent[1], model.tx_data_sent[2], model.tx_data_sent[3],
             model.window_reads_checked, model.axi_reads_checked, model.latency_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    running = 1'b0;
  endfunction

  // ==========================================================================
  // Basic sequences
  // ==========================================================================

  // A sequence that cannot go on ends the run, so that its later steps do
  // not report failures that only follow from the first.
  function automatic void stop_run(string message);
    fail(message);
    finish_run();
  endfunction

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic dump_logs();
    logic [31:0] value [4];
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++)
        reg_read(port_addr(p, 4 * r), value[r]);
      $display("STATE   log %0d: LOG_HEAD %0d LOG_TAIL %0d LOG_START %0d LOG_END %h", p, value[0], value[1],
               value[2], value[3]);
    end
  endtask

  task automatic wait_not_busy(int limit, string what);
    int n;
    n = 0;
    @(tick);
    while (s_busy) begin
      @(tick);
      n++;
      if (n > limit) begin
        model.dump_state(what);
        dump_logs();
        stop_run($sformatf("ckpt_busy still high %0d cycles after %s", limit, what));
        return;
      end
    end
  endtask

  // Lower the traffic so that held logs drain, then wait for ckpt_busy low.
  task automatic settle(string what);
    traffic(30, 30);
    wait_not_busy(8000, what);
  endtask

  task automatic wait_done(int limit);
    int n;
    n = 0;
    while (!s_done) begin
      @(tick);
      n++;
      if (n > limit) begin
        stop_run($sformatf("ckpt_done still low after %0d cycles (acks %b, markers %b)", limit,
                           model.ack_seen, model.marker_in));
        return;
      end
    end
  endtask

  task automatic pulse_start(logic [15:0] epoch);
    @(tick);
    ckpt_start <= 1'b1;
    ckpt_epoch <= epoch;
    @(tick);
    ckpt_start <= 1'b0;
    ckpt_epoch <= 16'($urandom);
  endtask

  // The command edge is the one after the pulse is set up, so the model's
  // verdict is ready two edges later.
  task automatic command(logic [15:0] epoch, bit expect_taken, string what);
    int taken;
    taken = model.cp_count;
    pulse_start(epoch);
    cycles(2);
    if (expect_taken && model.cp_count == taken)
      stop_run($sformatf("%s: command of epoch %0d was not taken (ckpt_busy %b, LAST_EPOCH %0d)",
                     what, epoch, s_busy, model.last_epoch));
    if (!expect_taken && model.cp_count != taken)
      fail($sformatf("%s: command of epoch %0d was taken, expected it to be ignored", what, epoch));
  endtask

  task automatic resume();
    @(tick);
    ckpt_resume <= 1'b1;
    @(tick);
    ckpt_resume <= 1'b0;
    cycles(2);
  endtask

  // Resume, then check that fabric_inN_ready is low for exactly QUIET cycles
  // after the resume edge, so it is first sampled high at edge QUIET + 1.
  // txN_ready must be high and the transmit path empty.
  task automatic resume_quiet(int quiet);
    longint resume_edge;
    longint rise [4];
    bit     waiting;
    @(tick);
    ckpt_resume <= 1'b1;
    @(tick);
    ckpt_resume <= 1'b0;
    resume_edge = tcyc;
    for (int p = 0; p < 4; p++)
      rise[p] = -1;
    do begin
      @(tick);
      waiting = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (rise[p] < 0 && s_in_ready[p])
          rise[p] = tcyc;
        if (rise[p] < 0)
          waiting = 1'b1;
      end
    end while (waiting && tcyc - resume_edge <= longint'(quiet) + 64);
    for (int p = 0; p < 4; p++) begin
      if (rise[p] < 0)
        fail($sformatf("fabric_in%0d_ready still low %0d cycles after the resume edge, quiet time %0d",
                       p, tcyc - resume_edge, quiet));
      else if (rise[p] - resume_edge != longint'(quiet) + 1)
        fail($sformatf("fabric_in%0d_ready low for %0d cycles after the resume edge, quiet time %0d",
                       p, rise[p] - resume_edge - 1, quiet));
      else
        pass_check();
    end
  endtask

  task automatic wait_markers(logic [3:0] links, int limit);
    int n;
    n = 0;
    while ((model.marker_in & links) != links) begin
      @(tick);
      n++;
      if (n > limit) begin
        fail($sformatf("markers %b not taken after %0d cycles", links, limit));
        return;
      end
    end
  endtask

  // Wait for one more marker on each of the given links than counted in sent.
  task automatic wait_tx_markers(longint sent [4], logic [3:0] links, int limit, string what);
    int  n;
    bit  waiting;
    n = 0;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < 4; p++)
        if (links[p] && tx_marker_count[p] == sent[p])
          waiting = 1'b1;
      if (waiting) begin
        @(tick);
        n++;
      end
    end while (waiting && n < limit);
    for (int p = 0; p < 4; p++)
      if (links[p] && tx_marker_count[p] == sent[p])
        fail($sformatf("%s: no marker on tx%0d within %0d cycles", what, p, limit));
      else if (links[p] && tx_marker_count[p] != sent[p] + 1)
        fail($sformatf("%s: %0d markers on tx%0d, expected 1", what, tx_marker_count[p] - sent[p], p));
  endtask

  task automatic traffic(int rx_pct, int fin_pct);
    for (int p = 0; p < 4; p++) begin
      rx_on[p] = rx_pct > 0;
      rx_rate[p] = rx_pct;
      fin_on[p] = fin_pct > 0;
      fin_rate[p] = fin_pct;
    end
  endtask

  task automatic drain(int limit, string what);
    int n;
    bit busy_links;
    n = 0;
    do begin
      @(tick);
      n++;
      busy_links = 1'b0;
      for (int p = 0; p < 4; p++)
        if (model.n_mand[p] != 0 || model.pending_tx(p) != 0 || fin_valid[p] || rx_inject[p].size() != 0)
          busy_links = 1'b1;
      if (n > limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles (pending rx %0d %0d %0d %0d, tx %0d %0d %0d %0d)",
                       what, limit, model.n_mand[0], model.n_mand[1], model.n_mand[2], model.n_mand[3],
                       model.pending_tx(0), model.pending_tx(1), model.pending_tx(2), model.pending_tx(3)));
        return;
      end
    end while (busy_links);
  endtask

  task automatic stop_traffic_and_drain(int limit, string what);
    traffic(0, 0);
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_ON;
      txr_mode[p] = READY_ON;
    end
    drain(limit, what);
  endtask

  task automatic acks_normal();
    for (int m = 0; m < 8; m++) begin
      ack_rise[m] = 2 + $urandom_range(20);
      ack_fall[m] = 1 + $urandom_range(10);
      ack_never[m] = 1'b0;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master on the cfg_clk edges
  // ==========================================================================

  int cfg_resets;

  task automatic axi_write(logic [17:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int guard;
    int resets_seen;
    @(cfg_tick);
    axi_awaddr <= addr;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'($urandom);
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    resets_seen = cfg_resets;
    resp = 2'bxx;
    forever begin
      @(cfg_tick);
      guard++;
      if (cfg_resets != resets_seen) begin
        // abandoned by a cfg reset: hold valid and retry
        resets_seen = cfg_resets;
        aw_done = 1'b0;
        w_done = 1'b0;
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        continue;
      end
      if (!aw_done && s_awready) begin
        aw_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (!w_done && s_wready) begin
        w_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (s_bvalid) begin
        resp = s_bresp;
        axi_bready <= 1'b0;
        break;
      end
      if (guard > 400) begin
        stop_run($sformatf("AXI write of %h timed out", addr));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(logic [17:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint first);
    bit ar_done;
    int guard;
    int resets_seen;
    @(cfg_tick);
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    ar_done = 1'b0;
    guard = 0;
    first = tcyc;
    resets_seen = cfg_resets;
    data = 32'hx;
    resp = 2'bxx;
    forever begin
      @(cfg_tick);
      guard++;
      if (cfg_resets != resets_seen) begin
        resets_seen = cfg_resets;
        ar_done = 1'b0;
        axi_arvalid <= 1'b1;
        continue;
      end
      if (!ar_done && s_arready) begin
        ar_done = 1'b1;
        axi_arvalid <= 1'b0;
        first = tcyc;
      end
      if (s_rvalid) begin
        data = s_rdata;
        resp = s_rresp;
        axi_rready <= 1'b0;
        break;
      end
      if (guard > 400) begin
        stop_run($sformatf("AXI read of %h timed out", addr));
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_write_read(logic [17:0] addr, logic [31:0] data, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int guard;
    @(cfg_tick);
    axi_awaddr <= addr;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    guard = 0;
    rdata = 32'hx;
    while (!(b_done && r_done)) begin
      @(cfg_tick);
      guard++;
      if (!aw_done && s_awready) begin
        aw_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (!w_done && s_wready) begin
        w_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (!ar_done && s_arready) begin
        ar_done = 1'b1;
        axi_arvalid <= 1'b0;
      end
      if (!b_done && s_bvalid) begin
        b_done = 1'b1;
        axi_bready <= 1'b0;
        if (s_bresp != RESP_OKAY)
          fail($sformatf("AXI write of %h with a read at once: bresp %b", addr, s_bresp));
      end
      if (!r_done && s_rvalid) begin
        r_done = 1'b1;
        rdata = s_rdata;
        axi_rready <= 1'b0;
      end
      if (guard > 400) begin
        stop_run($sformatf("AXI write and read of %h timed out", addr));
        {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} <= '0;
        break;
      end
    end
  endtask

  task automatic reg_write(logic [17:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
  endtask

  task automatic reg_read(logic [17:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    longint first;
    axi_read(addr, data, resp, first);
  endtask

  task automatic read_status();
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;
    axi_read(ADDR_STATUS, value, resp, first);
    model.check_status(value, first);
  endtask

  task automatic read_counters();
    logic [31:0] value;
    reg_read(ADDR_LAST_EPOCH, value);
    reg_read(ADDR_MISSING, value);
    reg_read(ADDR_CMD_EPOCH, value);
    reg_read(ADDR_IGNORED, value);
    for (int p = 0; p < 4; p++)
      for (int offset = REG_CRC_ERRORS; offset <= REG_DROPS; offset += 4)
        reg_read(port_addr(p, offset), value);
  endtask

  task automatic clear_counters();
    reg_write(ADDR_IGNORED, 32'h0);
    for (int p = 0; p < 4; p++)
      for (int offset = REG_CRC_ERRORS; offset <= REG_DROPS; offset += 4)
        reg_write(port_addr(p, offset), 32'($urandom));
  endtask

  task automatic check_held_log(int p, int slots);
    logic [31:0] head;
    logic [31:0] tail;
    logic [31:0] start;
    logic [31:0] finish;
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;
    longint      unused;
    int          slot;
    axi_read(port_addr(p, REG_LOG_HEAD), head, resp, first);
    axi_read(port_addr(p, REG_LOG_TAIL), tail, resp, unused);
    axi_read(port_addr(p, REG_LOG_START), start, resp, unused);
    axi_read(port_addr(p, REG_LOG_END), finish, resp, unused);
    model.check_log_regs(p, head, tail, start, finish, first, tcyc);
    for (int k = 0; k < slots; k++) begin
      // first slots of the log and the last ones before LOG_END
      if (k < slots / 2)
        slot = (int'(start[10:0]) + k) % LOG_SIZE;
      else
        slot = (int'(finish[10:0]) - (slots - k) + 2 * LOG_SIZE) % LOG_SIZE;
      for (int word = 0; word < 4; word++) begin
        axi_read(window_addr(p, slot, word), value, resp, first);
        if (resp != RESP_OKAY)
          fail($sformatf("window read of port %0d slot %0d: rresp %b", p, slot, resp));
        model.check_window(p, slot, word, value, first);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The resets fall 10 ps after time zero, ahead of the first clock edge, so
  // that the synchronizers' asynchronous clear sees an edge, as power-up
  // gives one in silicon. Held low from time zero, the clear would wait for a
  // clock edge, from whatever state the registers start in.
  task automatic start_up();
    #(0.01);
    {rst_core_n, rst_cfg_n, rst_rx0_n, rst_rx1_n, rst_rx2_n, rst_rx3_n} = 6'b000000;
    traffic(0, 0);
    acks_normal();
    #(20 * core_period + 0.3);
    rst_rx0_n = 1'b1;
    #(0.21);
    rst_rx1_n = 1'b1;
    #(0.17);
    rst_rx2_n = 1'b1;
    #(0.33);
    rst_rx3_n = 1'b1;
    #(0.29);
    rst_core_n = 1'b1;
    #(40 * core_period + 0.13);
    rst_cfg_n = 1'b1;
    wait_not_busy(300, "the start-up reset");
  endtask

  task automatic pulse_reset(int which, real length);
    case (which)
      0: rst_core_n = 1'b0;
      1: begin rst_cfg_n = 1'b0; cfg_resets++; end
      2: rst_rx0_n = 1'b0;
      3: rst_rx1_n = 1'b0;
      4: rst_rx2_n = 1'b0;
      default: rst_rx3_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_cfg_n = 1'b1;
      2: rst_rx0_n = 1'b1;
      3: rst_rx1_n = 1'b1;
      4: rst_rx2_n = 1'b1;
      default: rst_rx3_n = 1'b1;
    endcase
  endtask

  function automatic real min_length(int which);
    case (which)
      0:       return 16 * core_period;
      1:       return 32 * core_period;
      default: return 16 * rx_period;
    endcase
  endfunction

  // ==========================================================================
  // Checkpoint sequences
  // ==========================================================================

  function automatic logic [15:0] next_epoch();
    return 16'(model.last_epoch + 1);
  endfunction

  // A full checkpoint with peer markers after a delay, then resume.
  task automatic checkpoint(string what, int marker_delay, bit check_logs);
    logic [15:0] epoch;
    settle(what);
    epoch = next_epoch();
    command(epoch, 1'b1, what);
    cycles(marker_delay);
    send_markers(4'hF & ~model.marker_in, epoch);
    wait_markers(4'hF, 200);
    wait_done(300);
    cycles(64);
    if (check_logs) begin
      read_status();
      for (int p = 0; p < 4; p++)
        check_held_log(p, 4);
    end
    resume();
  endtask

  // ==========================================================================
  // Test: workload, full logs, window reads and replay
  // ==========================================================================

  task automatic test_workload();
    logic [15:0] epoch;
    int          span;
    bit          full;
    int          n;

    start_up();
    reg_write(ADDR_BOARD_ID, 32'h3C);

    // normal traffic
    traffic(90, 60);
    cycles(1500);

    // checkpoint with late peer markers fills every log
    epoch = next_epoch();
    wait_not_busy(2000, "normal traffic");
    command(epoch, 1'b1, "workload checkpoint");
    traffic(100, 60);
    n = 0;
    do begin
      @(tick);
      n++;
      full = 1'b1;
      for (int p = 0; p < 4; p++)
        if (model.drops[p] < 6)
          full = 1'b0;
    end while (!full && n < 4000);
    if (!full)
      fail("workload: logs did not fill");
    traffic(0, 60);
    send_markers(4'hF, epoch);
    wait_markers(4'hF, 200);
    wait_done(300);
    cycles(64);
    read_status();
    for (int p = 0; p < 4; p++)
      check_held_log(p, 8);
    read_counters();

    // replay with the fabric ready and no new data flits
    for (int p = 0; p < 4; p++) begin
      if (model.pending_data(p) != LOG_SIZE)
        fail($sformatf("workload: log %0d holds %0d flits before the resume, expected %0d",
                       p, model.pending_data(p), LOG_SIZE));
      replay_expect[p] = model.pending_data(p);
      replay_count[p] = 0;
      replay_armed[p] = 1'b1;
    end
    resume();
    n = 0;
    while ((replay_armed[0] || replay_armed[1] || replay_armed[2] || replay_armed[3]) && n < 3000) begin
      @(tick);
      n++;
    end
    for (int p = 0; p < 4; p++) begin
      span = int'(replay_last[p] - replay_first[p] + 1);
      if (replay_armed[p])
        fail($sformatf("workload: replay of log %0d not finished", p));
      else if (span > replay_expect[p])
        fail($sformatf("workload: log %0d replayed %0d flits in %0d cycles, expected %0d",
                       p, replay_expect[p], span, replay_expect[p]));
      if (p == 0)
        $display("FIGURE replay_cycles %0d", span);
      else
        $display("replay of log %0d: %0d flits in %0d cycles", p, replay_expect[p], span);
    end

    // traffic again, then a second checkpoint over the same slots with an
    // early marker on link 3
    traffic(90, 60);
    cycles(1500);
    epoch = next_epoch();
    send_markers(4'h8, epoch);
    wait_markers(4'h8, 200);
    cycles(100);
    wait_not_busy(3000, "the early marker");
    command(epoch, 1'b1, "second workload checkpoint");
    cycles(700);
    send_markers(4'h7, epoch);
    wait_markers(4'hF, 200);
    wait_done(300);
    cycles(64);
    read_status();
    for (int p = 0; p < 4; p++)
      check_held_log(p, 16);
    resume();
    traffic(50, 50);
    cycles(2500);
    traffic(90, 60);
    cycles(1000);
    stop_traffic_and_drain(4000, "workload end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic, and an access right after it
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;
    logic [15:0] epoch;
    bit          full;
    int          n;

    start_up();
    reg_write(ADDR_QUIET, 32'd64);
    reg_write(ADDR_BOARD_ID, 32'h11);
    traffic(50, 50);
    for (int p = 0; p < 4; p++)
      rx_errors[p] = 20;
    cycles(300);
    checkpoint("resets warm-up", 100, 1'b0);
    for (int p = 0; p < 4; p++)
      rx_errors[p] = 0;
    cycles(300);

    // cfg reset with a write held across it
    fork
      reg_write(ADDR_BOARD_ID, 32'h5A);
      begin
        #(3.3 * core_period);
        pulse_reset(1, 40 * core_period + 0.37);
      end
    join
    reg_read(ADDR_QUIET, value);
    reg_write(ADDR_QUIET, 32'd64);
    // a read issued at the first cfg_clk edge after the reset ends
    @(cfg_tick);
    #(0.2);
    rst_cfg_n = 1'b0;
    cfg_resets++;
    #(32 * core_period);
    rst_cfg_n = 1'b1;
    axi_read(ADDR_BOARD_ID, value, resp, first);
    reg_write(ADDR_QUIET, 32'd64);
    read_counters();
    checkpoint("after the cfg reset", 50, 1'b1);

    // each receive reset alone during a checkpoint
    for (int link = 0; link < 4; link++) begin
      settle("receive reset setup");
      traffic(50, 50);
      epoch = next_epoch();
      command(epoch, 1'b1, "receive reset");
      send_markers(4'hF & ~(4'h1 << link), epoch);
      cycles(100 + $urandom_range(50));
      rx_rate[link] = 100;
      #(0.05 + 0.1 * $urandom_range(9));
      pulse_reset(2 + link, min_length(2 + link) + 0.1 * rx_period * $urandom_range(40));
      cycles(100);
      send_markers(4'h1 << link, epoch);
      wait_markers(4'hF, 200);
      wait_done(300);
      cycles(64);
      read_status();
      resume();
      cycles(200);
    end
    read_counters();

    // core reset during a checkpoint with held logs and a fabric_in word
    // held across it
    settle("core reset setup");
    traffic(50, 50);
    epoch = next_epoch();
    command(epoch, 1'b1, "core reset");
    send_markers(4'h3, epoch);
    cycles(300);
    @(tick);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    #(24 * core_period);
    @(tick);
    #(0.4 * core_period);
    rst_core_n = 1'b1;
    // a command in the first cycle after the reset ends must be ignored
    ckpt_start = 1'b1;
    ckpt_epoch = 16'h1;
    @(tick);
    ckpt_start <= 1'b0;
    cycles(4);
    wait_not_busy(500, "the core reset");
    read_counters();
    read_status();
    checkpoint("after the core reset", 80, 1'b1);
    cycles(300);

    // core reset with every link backed up: full logs, stalled delivery
    // streams and fabric_in words queued behind txN_ready low
    settle("backed-up reset setup");
    traffic(90, 90);
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_OFF;
      txr_mode[p] = READY_OFF;
    end
    n = 0;
    do begin
      @(tick);
      n++;
      full = 1'b1;
      for (int p = 0; p < 4; p++)
        if (model.pending_data(p) < LOG_SIZE + 16)
          full = 1'b0;
    end while (!full && n < 3000);
    cycles(100);
    if (!full || s_in_ready != 4'h0 || s_out_valid != 4'hF || fin_valid != 4'hF)
      stop_run($sformatf("backed-up state not reached (logs full %b, fabric_in valid %b ready %b, fabric_out valid %b)",
                         full, fin_valid, s_in_ready, s_out_valid));
    $display("backed-up core reset at cycle %0d: accepted on fabric_in %0d %0d %0d %0d, sent on tx %0d %0d %0d %0d",
             tcyc, fin_accepted[0], fin_accepted[1], fin_accepted[2], fin_accepted[3],
             model.tx_data_sent[0], model.tx_data_sent[1], model.tx_data_sent[2], model.tx_data_sent[3]);
    @(tick);
    #((0.2 + 0.1 * $urandom_range(6)) * core_period);
    rst_core_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_ON;
      txr_mode[p] = READY_ON;
    end
    #(min_length(0) + 0.1 * core_period * $urandom_range(40));
    rst_core_n = 1'b1;
    cycles(200);
    wait_not_busy(500, "the backed-up core reset");
    read_counters();
    checkpoint("after the backed-up core reset", 60, 1'b1);
    cycles(300);
    stop_traffic_and_drain(4000, "resets end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: resets at their minimum length from random states
  // ==========================================================================

  task automatic test_reset_min(int iterations);
    int          kind;
    int          state;
    int          offset;
    int          link;
    logic [5:0]  set;
    logic [15:0] epoch;
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;
    bit          core_hit;

    start_up();
    reg_write(ADDR_QUIET, 32'd32);
    for (int i = 0; i < iterations; i++) begin
      kind = i % 8;
      state = $urandom_range(2);
      offset = (i / 8 + i) % 8;
      link = i % 4;
      case (kind)
        0: set = 6'b000001;
        1: set = 6'b000010;
        2, 3, 4, 5: set = 6'b000100 << (kind - 2);
        6: set = 6'b111111;
        default: set = 6'($urandom_range(3, 63));
      endcase

      // random start state
      traffic(40 + $urandom_range(60), 20 + $urandom_range(80));
      for (int p = 0; p < 4; p++) begin
        out_mode[p] = ($urandom_range(1) == 1) ? READY_ON : READY_RAND;
        out_pct[p] = 50 + $urandom_range(50);
        txr_mode[p] = ($urandom_range(1) == 1) ? READY_ON : READY_RAND;
        txr_pct[p] = 60 + $urandom_range(40);
      end
      acks_normal();
      cycles(50 + $urandom_range(100));
      if (state == 1 && !s_busy) begin
        epoch = next_epoch();
        command(epoch, 1'b1, "reset start state");
        send_markers(4'($urandom), epoch);
        cycles(40 + $urandom_range(80));
      end else if (state == 2 && !model.active && model.marker_in == 4'h0) begin
        send_markers(4'h1 << link, next_epoch());
        cycles(60);
      end

      // reset start in cycle 'offset' of a transfer between clocks
      $display("reset iteration %0d: resets %b, state %0d, cycle %0d of the transfer", i, set, state, offset);
      if (i % 2 == 0) begin
        rx_rate[link] = 100;
        case (link)
          0: @(posedge rx_clk0);
          1: @(posedge rx_clk1);
          2: @(posedge rx_clk2);
          default: @(posedge rx_clk3);
        endcase
        #(offset * core_period + 0.05);
        fork
          for (int r = 0; r < 6; r++)
            if (set[r])
              fork
                automatic int which = r;
                pulse_reset(which, min_length(which));
              join_none
          axi_read(ADDR_LAST_EPOCH, value, resp, first);
        join
      end else begin
        fork
          axi_read(port_addr(link, REG_LOG_TAIL), value, resp, first);
          begin
            @(cfg_tick);
            #(offset * core_period + 0.05);
            for (int r = 0; r < 6; r++)
              if (set[r])
                fork
                  automatic int which = r;
                  pulse_reset(which, min_length(which));
                join_none
          end
        join
      end
      #(40 * core_period);
      core_hit = set[0];
      if (set[1])
        reg_write(ADDR_QUIET, 32'd32);

      // recover: finish or abort a checkpoint that survived
      if (model.active) begin
        epoch = model.active_epoch;
        cycles(60);
        send_markers(4'hF & ~model.marker_in & ~model.marker_unknown, epoch);
        cycles(150);
        resume();
      end
      for (int p = 0; p < 4; p++) begin
        out_mode[p] = READY_ON;
        txr_mode[p] = READY_ON;
      end
      checkpoint($sformatf("reset iteration %0d", i), 20 + $urandom_range(100), 1'b0);
      cycles(50);
    end
    stop_traffic_and_drain(4000, "reset iterations end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: design-review cases R1, R2, R4, R5, R9, M1 and held-log commands
  // ==========================================================================

  task automatic test_review();
    logic [15:0] epoch;
    logic [31:0] value;
    logic [31:0] ignored_before;
    longint      target [4];
    longint      sent [4];
    longint      marker_edge;
    bit          wait_more;
    int          latency;
    int          n;

    start_up();
    reg_write(ADDR_QUIET, 32'd100);
    reg_write(ADDR_BOARD_ID, 32'hA7);
    traffic(70, 0);
    cycles(200);

    // R1: send flits queued behind tx_ready low leave before the marker
    for (int p = 0; p < 4; p++) begin
      txr_mode[p] = READY_OFF;
      target[p] = fin_accepted[p] + 5;
      fin_on[p] = 1'b1;
      fin_rate[p] = 100;
    end
    do begin
      @(tick);
      wait_more = 1'b0;
      for (int p = 0; p < 4; p++)
        if (fin_accepted[p] < target[p])
          wait_more = 1'b1;
        else
          fin_on[p] = 1'b0;
    end while (wait_more);
    cycles(4);
    epoch = next_epoch();
    command(epoch, 1'b1, "R1");
    cycles(10);
    for (int p = 0; p < 4; p++)
      txr_mode[p] = READY_ON;
    cycles(40);
    for (int p = 0; p < 4; p++)
      if (model.markers_sent[p] == 0)
        fail($sformatf("R1: no marker on tx%0d", p));
    send_markers(4'hF, epoch);
    wait_done(300);
    cycles(20);
    resume();

    // R9 with a second board number
    cycles(150);
    reg_write(ADDR_BOARD_ID, 32'h01);
    checkpoint("R9", 30, 1'b1);

    // marker latency with nothing queued and tx_ready high
    settle("marker latency setup");
    traffic(50, 0);
    cycles(50);
    latency = model.latency_checked;
    epoch = next_epoch();
    command(epoch, 1'b1, "marker latency");
    cycles(12);
    if (model.latency_checked != latency + 4)
      fail($sformatf("marker latency checked on %0d of 4 links", model.latency_checked - latency));
    send_markers(4'hF, epoch);
    wait_done(300);
    resume();

    // R2: remote markers before the local command
    settle("R2 setup");
    traffic(50, 40);
    cycles(200);
    epoch = next_epoch();
    send_markers(4'hF, epoch);
    wait_markers(4'hF, 200);
    cycles(300);
    wait_not_busy(2000, "R2 early markers");
    command(epoch, 1'b1, "R2");
    wait_done(300);
    cycles(64);
    read_status();
    for (int p = 0; p < 4; p++)
      check_held_log(p, 4);
    resume();

    // R4: a command during the drain is ignored and counted
    settle("R4 setup");
    traffic(90, 40);
    epoch = next_epoch();
    command(epoch, 1'b1, "R4 fill");
    cycles(600);
    send_markers(4'hF, epoch);
    wait_done(300);
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_RAND;
      out_pct[p] = 40;
    end
    resume();
    traffic(30, 40);
    cycles(150);
    command(next_epoch(), 1'b0, "R4 command during drain");
    reg_read(ADDR_IGNORED, value);
    for (int p = 0; p < 4; p++)
      out_mode[p] = READY_ON;
    wait_not_busy(4000, "R4 drain");
    command(next_epoch(), 1'b1, "R4 command after drain");
    send_markers(4'hF, model.active_epoch);
    wait_done(300);
    resume();

    // R5: a slow acknowledge release keeps ckpt_busy high
    ack_fall[2] = 300;
    checkpoint("R5", 40, 1'b0);
    command(next_epoch(), 1'b0, "R5 command right after resume");
    cycles(150);
    command(next_epoch(), 1'b0, "R5 command while freeze_ack[2] is high");
    wait_not_busy(400, "R5 acknowledge release");
    command(next_epoch(), 1'b1, "R5 command after the release");
    send_markers(4'hF, model.active_epoch);
    wait_done(300);
    resume();
    acks_normal();

    // (5) stalled traffic in a log keeps the block busy
    settle("stall setup");
    traffic(90, 30);
    out_mode[0] = READY_OFF;
    cycles(300);
    command(next_epoch(), 1'b0, "command with stalled traffic in log 0");
    cycles(100);
    out_mode[0] = READY_ON;

    // (6) early marker behind stalled traffic, then a retried command
    settle("stall release");
    traffic(60, 30);
    out_mode[1] = READY_OFF;
    cycles(200);
    epoch = next_epoch();
    send_markers(4'h2, epoch);
    wait_markers(4'h2, 200);
    cycles(100);
    command(epoch, 1'b0, "command with flits ahead of an early marker");
    out_mode[1] = READY_ON;
    wait_not_busy(1000, "delivery of the flits ahead of the early marker");
    command(epoch, 1'b1, "retried command after the early marker");
    send_markers(4'hD, epoch);
    wait_done(300);
    cycles(64);
    read_status();
    check_held_log(1, 4);
    resume();

    // M1: a marker held back by tx2_ready low outlives an abort
    settle("M1 setup");
    traffic(50, 20);
    txr_mode[2] = READY_OFF;
    cycles(8);
    epoch = next_epoch();
    sent = tx_marker_count;
    command(epoch, 1'b1, "M1");
    wait_tx_markers(sent, 4'hB, 200, "M1");

    // Abort only once every acknowledge is in. MISSING then holds the
    // markers alone and does not depend on when a late acknowledge counts.
    n = 0;
    while (freeze_ack != 8'hFF && n < 200) begin
      @(tick);
      n++;
    end
    cycles(10);
    if (tx_marker_count[2] != sent[2])
      stop_run("M1: marker driven on tx2 with tx2_ready low");
    if (s_done)
      fail("M1: ckpt_done high with no peer marker in");
    resume();

    // acknowledges fall and logs drain, while the marker still waits
    traffic(30, 20);
    n = 0;
    while (n < 300 && s_busy) begin
      @(tick);
      n++;
    end
    if (!s_busy)
      fail($sformatf("M1: ckpt_busy low %0d cycles after the abort with the marker of epoch %0d still waiting on tx2 (freeze_ack %b)",
                     n, epoch, freeze_ack));
    if (freeze_ack != 8'h0)
      fail($sformatf("M1: freeze_ack %b still high 300 cycles after the abort", freeze_ack));
    reg_read(ADDR_MISSING, value);
    if (value[11:0] != 12'hF00)
      fail($sformatf("M1: MISSING %h after the abort, expected f00 (every marker, no acknowledge)", value[11:0]));
    reg_read(ADDR_IGNORED, ignored_before);
    command(16'(epoch + 1), 1'b0, "M1 command while the aborted marker waits on tx2");
    cycles(8);
    reg_read(ADDR_IGNORED, value);
    if (value[15:0] != 16'(ignored_before[15:0] + 1))
      fail($sformatf("M1: IGNORED %0d after the command, expected %0d", value[15:0], ignored_before[15:0] + 1));
    if (tx_marker_count[2] != sent[2])
      fail("M1: marker driven on tx2 with tx2_ready low");

    // release tx2: the old marker leaves with the aborted epoch
    txr_mode[2] = READY_ON;
    wait_tx_markers(sent, 4'hF, 200, "M1 release of tx2");
    marker_edge = tcyc;
    if (tx_marker_epoch[2] != epoch)
      fail($sformatf("M1: tx2 marker of epoch %0d, expected the aborted epoch %0d", tx_marker_epoch[2], epoch));
    wait_not_busy(400, "M1 marker on tx2");
    $display("M1: ckpt_busy low %0d cycles after the marker on tx2", tcyc - marker_edge);

    // the retried command is taken and sends the new epoch
    if (next_epoch() != 16'(epoch + 1))
      fail($sformatf("M1: LAST_EPOCH %0d after the abort of epoch %0d", model.last_epoch, epoch));
    epoch = next_epoch();
    sent = tx_marker_count;
    command(epoch, 1'b1, "M1 retried command");
    wait_tx_markers(sent, 4'hF, 200, "M1 retried command");
    for (int p = 0; p < 4; p++)
      if (tx_marker_epoch[p] != epoch)
        fail($sformatf("M1: tx%0d marker of epoch %0d after the retried command, expected %0d", p, tx_marker_epoch[p], epoch));
    send_markers(4'hF, epoch);
    wait_done(300);
    resume();
    cycles(300);
    stop_traffic_and_drain(4000, "review end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: aborts, stale markers after an abort, quiet time
  // ==========================================================================

  task automatic test_abort();
    logic [15:0] epoch;
    logic [31:0] value;
    logic [127:0] flit;
    logic [129:0] word;

    start_up();
    reg_write(ADDR_QUIET, 32'd300);
    traffic(60, 100);
    cycles(200);

    // R3: a missing acknowledge
    ack_never[5] = 1'b1;
    epoch = next_epoch();
    command(epoch, 1'b1, "R3 missing acknowledge");
    send_markers(4'hF, epoch);
    cycles(400);
    if (s_done)
      fail("R3: ckpt_done high with freeze_ack[5] never raised");
    read_status();
    resume();
    cycles(10);
    reg_read(ADDR_MISSING, value);
    read_status();
    ack_never[5] = 1'b0;

    // R3: a lost marker, corrupted on link 3
    epoch = next_epoch();
    wait_not_busy(3000, "R3 second setup");
    command(epoch, 1'b1, "R3 lost marker");
    if (model.incomplete)
      fail("R3: the model kept incomplete after a new command");
    send_markers(4'h7, epoch);
    word = marker_word(epoch);
    word[5] ^= 1'b1;
    rx_inject[3].push_back(word);
    cycles(400);
    if (s_done)
      fail("R3: ckpt_done high with the marker of link 3 lost");
    resume();
    cycles(10);
    reg_read(ADDR_MISSING, value);
    read_status();

    // (2) a late marker of the aborted epoch is stale
    send_markers(4'h8, epoch);
    cycles(100);
    read_status();
    read_counters();

    // the next epoch works, and the command clears incomplete
    checkpoint("after the abort", 60, 1'b1);
    reg_read(ADDR_MISSING, value);

    // R7 and (4): quiet time with fabric_in valid held high
    epoch = next_epoch();
    wait_not_busy(3000, "quiet setup");
    command(epoch, 1'b1, "quiet time");
    send_markers(4'hF, epoch);
    wait_done(300);
    cycles(50);
    resume_quiet(300);

    // the reset value of QUIET
    reg_write(ADDR_QUIET, 32'd1125);
    checkpoint("quiet time at its reset value", 40, 1'b0);
    cycles(1200);

    // a quiet time longer than 2,048 cycles
    reg_write(ADDR_QUIET, 32'd2500);
    settle("long quiet time setup");
    epoch = next_epoch();
    command(epoch, 1'b1, "long quiet time");
    send_markers(4'hF, epoch);
    wait_done(300);
    cycles(20);
    resume_quiet(2500);
    reg_write(ADDR_QUIET, 32'd300);

    // a resume with no checkpoint, a wrong epoch, and command with resume
    resume();
    command(16'(model.last_epoch + 2), 1'b0, "wrong epoch");
    epoch = next_epoch();
    command(epoch, 1'b1, "command before the resume race");
    send_markers(4'hF, epoch);
    wait_done(300);
    @(tick);
    ckpt_start <= 1'b1;
    ckpt_resume <= 1'b1;
    ckpt_epoch <= 16'(epoch + 1);
    @(tick);
    ckpt_start <= 1'b0;
    ckpt_resume <= 1'b0;
    cycles(10);
    reg_read(ADDR_IGNORED, value);
    reg_read(ADDR_LAST_EPOCH, value);
    cycles(300);
    stop_traffic_and_drain(4000, "abort end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: CRC and type errors on data, idle and marker words (R6)
  // ==========================================================================

  task automatic inject_errors(int p, logic [15:0] epoch);
    logic [129:0] word;
    // data: payload, CRC and each wrong type
    word = data_word(p, 3, 1000 + longint'(p));
    word[7] ^= 1'b1;
    rx_inject[p].push_back(word);
    word = data_word(p, 3, 1010 + longint'(p));
    word[100] ^= 1'b1;
    rx_inject[p].push_back(word);
    for (int t = 0; t < 4; t++) begin
      word = data_word(p, 3, longint'(1020 + 4 * p) + longint'(t));
      if (2'(t) != TYPE_DATA) begin
        word[129:128] = 2'(t);
        rx_inject[p].push_back(word);
      end
    end
    // idle: payload and each wrong type
    word = {TYPE_IDLE, idle_flit()};
    word[50] ^= 1'b1;
    rx_inject[p].push_back(word);
    for (int t = 1; t < 4; t++)
      rx_inject[p].push_back({2'(t), idle_flit()});
    // reserved type with a good CRC
    rx_inject[p].push_back({TYPE_RSVD, make_flit(TYPE_RSVD, 96'(32'h1234 + p))});
    // a stale marker and a marker with a payload error
    rx_inject[p].push_back(marker_word(16'(epoch + 7)));
    word = marker_word(epoch);
    word[30] ^= 1'b1;
    rx_inject[p].push_back(word);
  endtask

  task automatic test_errors();
    logic [15:0] epoch;
    logic [129:0] word;
    logic [31:0] value;

    start_up();
    reg_write(ADDR_QUIET, 32'd80);
    traffic(70, 50);
    cycles(200);

    // errors outside a checkpoint
    epoch = next_epoch();
    for (int p = 0; p < 4; p++)
      inject_errors(p, epoch);
    cycles(200);
    read_counters();
    read_status();

    // random errors on data and idle words
    for (int p = 0; p < 4; p++)
      rx_errors[p] = 30;
    cycles(1500);
    for (int p = 0; p < 4; p++)
      rx_errors[p] = 0;
    cycles(100);
    read_counters();

    // markers with a wrong type are recovered as suspect markers
    epoch = next_epoch();
    wait_not_busy(2000, "error checkpoint setup");
    command(epoch, 1'b1, "recovered markers");
    for (int p = 0; p < 4; p++) begin
      word = marker_word(epoch);
      word[129:128] = 2'(p == 3 ? 1 : p);
      if (p == 2)
        word[129:128] = TYPE_RSVD;
      rx_inject[p].push_back(word);
    end
    wait_markers(4'hF, 200);
    wait_done(300);
    cycles(100);
    read_status();
    read_counters();
    for (int p = 0; p < 4; p++)
      inject_errors(p, epoch);
    cycles(100);
    read_status();
    read_counters();
    for (int p = 0; p < 4; p++)
      check_held_log(p, 4);
    resume();

    // an early marker with a type error
    cycles(200);
    epoch = next_epoch();
    word = marker_word(epoch);
    word[129:128] = TYPE_IDLE;
    rx_inject[1].push_back(word);
    send_markers(4'hD, epoch);
    wait_markers(4'hF, 200);
    cycles(100);
    wait_not_busy(1000, "early recovered marker");
    command(epoch, 1'b1, "early recovered marker");
    wait_done(300);
    cycles(64);
    read_status();
    resume();

    // read-clear counters
    clear_counters();
    read_counters();
    cycles(200);
    stop_traffic_and_drain(4000, "errors end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: fabric back-pressure, half-rate output and LOG_END
  // ==========================================================================

  task automatic test_fabric();
    logic [15:0] epoch;
    logic [31:0] value;

    start_up();
    reg_write(ADDR_QUIET, 32'd100);

    // (1) half-rate output behind a log of 8 flits, arrivals every rx cycle
    traffic(0, 0);
    rx_on[0] = 1'b1;
    rx_rate[0] = 100;
    out_mode[0] = READY_OFF;
    @(tick);
    while (model.pending_data(0) < 8)
      @(tick);
    out_mode[0] = READY_HALF;
    cycles(1500);
    out_mode[0] = READY_ON;
    rx_on[0] = 1'b0;
    drain(3000, "half-rate output");
    check_no_drops(0, "half-rate output");
    read_counters();

    // random back-pressure on every stream
    traffic(80, 80);
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_RAND;
      out_pct[p] = 30 + 20 * p;
      txr_mode[p] = READY_RAND;
      txr_pct[p] = 50 + 15 * p;
    end
    cycles(2500);
    for (int p = 0; p < 4; p++)
      txr_mode[p] = READY_ON;
    traffic(40, 40);
    for (int p = 0; p < 4; p++)
      out_mode[p] = READY_ON;
    cycles(600);

    // (3) LOG_END: flits after the marker are outside the checkpoint log
    settle("back-pressure");
    traffic(90, 50);
    epoch = next_epoch();
    command(epoch, 1'b1, "LOG_END");
    cycles(200);
    send_markers(4'h1, epoch);
    cycles(300);
    send_markers(4'h2, epoch);
    cycles(200);
    send_markers(4'hC, epoch);
    wait_done(300);
    cycles(64);
    read_status();
    for (int p = 0; p < 4; p++)
      check_held_log(p, 12);

    // replay under back-pressure
    for (int p = 0; p < 4; p++) begin
      out_mode[p] = READY_RAND;
      out_pct[p] = 60;
    end
    resume();
    cycles(1500);
    for (int p = 0; p < 4; p++)
      out_mode[p] = READY_ON;
    stop_traffic_and_drain(5000, "fabric end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: register map, AXI rules and window reads
  // ==========================================================================

  task automatic expect_read(logic [17:0] addr, logic [1:0] resp_expect);
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first;
    axi_read(addr, value, resp, first);
    if (resp != resp_expect)
      fail($sformatf("read of %h: rresp %b, expected %b", addr, resp, resp_expect));
  endtask

  task automatic expect_write(logic [17:0] addr, logic [31:0] data, logic [1:0] resp_expect);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp != resp_expect)
      fail($sformatf("write of %h: bresp %b, expected %b", addr, resp, resp_expect));
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [15:0] epoch;
    logic [17:0] unmapped [6];
    logic [17:0] read_only [5];

    start_up();

    // reset values
    for (int a = 0; a <= 'h1C; a += 4)
      expect_read(18'(a), RESP_OKAY);
    read_status();
    for (int p = 0; p < 4; p++)
      for (int offset = 0; offset < 'h20; offset += 4) begin
        reg_read(port_addr(p, offset), value);
        if (value != 32'h0)
          fail($sformatf("port %0d register %h reads %h after reset, expected 0", p, offset, value));
      end

    // unmapped addresses
    unmapped = '{18'h00020, 18'h000FC, 18'h00180, 18'h0FFFC, 18'h20000, 18'h3FFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], RESP_SLVERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end

    // read-write registers with any wstrb, read-only writes ignored
    expect_write(ADDR_BOARD_ID, 32'hFFFF_FF96, RESP_OKAY);
    expect_read(ADDR_BOARD_ID, RESP_OKAY);
    expect_write(ADDR_QUIET, 32'hABCD_0040, RESP_OKAY);
    expect_read(ADDR_QUIET, RESP_OKAY);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_MISSING, ADDR_CMD_EPOCH, port_addr(2, REG_LOG_TAIL)};
    foreach (read_only[i]) begin
      expect_write(read_only[i], 32'h5555_AAAA, RESP_OKAY);
      expect_read(read_only[i], RESP_OKAY);
    end
    expect_write(window_addr(1, 5, 2), 32'h1234_5678, RESP_OKAY);

    // a write and a read of one register at once
    axi_write_read(ADDR_BOARD_ID, 32'h0000_00C3, value);
    if (value != 32'hC3)
      fail($sformatf("write and read of BOARD_ID at once returned %h, expected c3", value));
    axi_write_read(ADDR_QUIET, 32'h0000_0050, value);
    if (value != 32'h50)
      fail($sformatf("write and read of QUIET at once returned %h, expected 50", value));
    command(16'h7, 1'b0, "wrong epoch for IGNORED");
    cycles(4);
    axi_write_read(ADDR_IGNORED, 32'h0, value);
    if (value != 32'h0)
      fail($sformatf("write and read of IGNORED at once returned %h, expected 0", value));

    // LAST_EPOCH written while idle moves the expected epoch, and wraps
    reg_write(ADDR_LAST_EPOCH, 32'hFFFF);
    expect_read(ADDR_LAST_EPOCH, RESP_OKAY);
    traffic(70, 50);
    checkpoint("epoch wrap", 50, 1'b1);
    reg_read(ADDR_CMD_EPOCH, value);
    if (value != 32'h0)
      fail($sformatf("CMD_EPOCH %h after the command of epoch 0", value));

    // window reads during a checkpoint, and LAST_EPOCH writes while busy
    epoch = next_epoch();
    wait_not_busy(3000, "window setup");
    command(epoch, 1'b1, "window reads");
    reg_write(ADDR_LAST_EPOCH, 32'h4444);
    expect_read(ADDR_LAST_EPOCH, RESP_OKAY);
    for (int k = 0; k < 6; k++) begin
      cycles(100);
      for (int p = 0; p < 4; p++)
        check_held_log(p, 2);
    end
    send_markers(4'hF, epoch);
    wait_done(300);
    cycles(64);
    for (int p = 0; p < 4; p++)
      check_held_log(p, 8);
    // each read of a held log leaves it unchanged
    for (int p = 0; p < 4; p++)
      check_held_log(p, 8);
    resume();
    cycles(20);
    for (int p = 0; p < 4; p++)
      check_held_log(p, 2);
    cycles(500);
    stop_traffic_and_drain(4000, "axi end");
    read_counters();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] head;
      logic [31:0] tail;
      reg_read(port_addr(p, REG_LOG_HEAD), head);
      reg_read(port_addr(p, REG_LOG_TAIL), tail);
      if (head != tail)
        fail($sformatf("log %0d: LOG_HEAD %0d and LOG_TAIL %0d differ with the log drained", p, head, tail));
      reg_read(port_addr(p, REG_LOG_END), value);
      if (value[31])
        fail($sformatf("log %0d: LOG_END bit 31 still set after the resume", p));
    end
  endtask

  // ==========================================================================
  // Test: released logs against a full-rate receive stream
  // ==========================================================================

  // With rx0 still at its full rate, log 0 must deliver one flit a cycle and
  // drain at the difference of the two rates. A log that does not drain is
  // emptied by stopping rx0, so that the next case still runs.
  task automatic wait_log_drained(int limit, string what);
    logic [31:0] head;
    logic [31:0] tail;
    longint      start;
    start = tcyc;
    while (s_busy && tcyc - start < limit)
      @(tick);
    if (s_busy) begin
      model.dump_state(what);
      dump_logs();
      fail($sformatf("%s: ckpt_busy still high %0d cycles later with rx0 at its full rate (log 0 holds %0d flits)",
                     what, limit, model.pending_data(0)));
      rx_on[0] = 1'b0;
      wait_not_busy(4000, {what, " with rx0 stopped"});
      return;
    end
    $display("%s: ckpt_busy low after %0d cycles", what, tcyc - start);

    // the log must be back in bypass, so its indices stay equal
    for (int k = 0; k < 2; k++) begin
      reg_read(port_addr(0, REG_LOG_HEAD), head);
      reg_read(port_addr(0, REG_LOG_TAIL), tail);
      if (head != tail)
        fail($sformatf("%s: LOG_HEAD %0d and LOG_TAIL %0d differ after ckpt_busy fell", what, head, tail));
      else
        pass_check();
      cycles(50);
    end
  endtask

  task automatic check_no_drops(int p, string what);
    logic [31:0] value;
    reg_read(port_addr(p, REG_DROPS), value);
    if (value[31:16] != 16'h0)
      fail($sformatf("%s: %0d crossing buffer overruns on link %0d", what, value[31:16], p));
    if (value[15:0] != 16'h0)
      fail($sformatf("%s: %0d flits dropped by log %0d", what, value[15:0], p));
    pass_check();
  endtask

  task automatic test_drain();
    logic [15:0] epoch;
    int          n;

    start_up();
    reg_write(ADDR_QUIET, 32'd100);
    traffic(0, 0);
    cycles(100);

    // a checkpoint that logs 300 flits of rx0
    epoch = next_epoch();
    command(epoch, 1'b1, "drain checkpoint");
    for (int k = 0; k < 300; k++) begin
      rx_inject[0].push_back(data_word(0, 1, rx_seq[0]));
      rx_seq[0]++;
    end
    send_markers(4'hF, epoch);
    wait_markers(4'hF, 600);
    wait_done(300);
    cycles(20);
    if (model.pending_data(0) != 300)
      fail($sformatf("drain: log 0 holds %0d flits before the resume, expected 300", model.pending_data(0)));

    // resume, with a data word on every rx_clk0 edge from then on
    @(tick);
    ckpt_resume <= 1'b1;
    rx_on[0] = 1'b1;
    rx_rate[0] = 100;
    @(tick);
    ckpt_resume <= 1'b0;
    wait_log_drained(4000, "released log");
    rx_on[0] = 1'b0;
    drain(2000, "released log");
    check_no_drops(0, "released log");

    // no checkpoint: a stall fills part of log 0, then full-rate traffic
    wait_not_busy(1000, "stall setup");
    out_mode[0] = READY_OFF;
    rx_on[0] = 1'b1;
    rx_rate[0] = 100;
    n = 0;
    while (model.pending_data(0) < 300 && n < 1000) begin
      @(tick);
      n++;
    end
    out_mode[0] = READY_ON;
    wait_log_drained(4000, "stalled log");
    rx_on[0] = 1'b0;
    stop_traffic_and_drain(2000, "drain end");
    check_no_drops(0, "stalled log");
    read_counters();
  endtask

  // ==========================================================================
  // Test: a marker of the active epoch close to an abort
  // ==========================================================================

  // Link 3's marker is taken on rx3 a set number of cycles ahead of the
  // resume edge. Either it is in at the resume and ends with it, or the
  // resume makes it stale. An abort must show link 3 in MISSING, since
  // ckpt_done was still waiting for its marker at the resume edge, even for a
  // marker accepted at the resume edge or at one of the two edges before it.
  task automatic late_marker_case(int position, inout int late_cases, inout int early_cases,
                                  inout int last_stale);
    logic [15:0] epoch;
    logic [31:0] missing;
    logic [31:0] stale_count;
    logic [31:0] status;
    logic [31:0] log_end;
    logic [31:0] value;
    longint      delivered;
    bit          done_at_resume;
    bit          late;
    int          n;
    string       what;

    what = $sformatf("marker %0d cycles ahead of the resume", position);
    wait_not_busy(2000, what);
    reg_write(port_addr(3, REG_STALE), 32'h0);
    epoch = next_epoch();
    command(epoch, 1'b1, what);
    send_markers(4'h7, epoch);
    wait_markers(4'h7, 200);
    n = 0;
    while (model.ack_seen != 8'hFF && n < 200) begin
      @(tick);
      n++;
    end
    cycles(40);

    // the marker is driven at one rx_clk3 edge and taken at the next
    @(posedge rx_clk3);
    #(0.01);
    rx_inject[3].push_back(marker_word(epoch));
    @(posedge rx_clk3);
    @(posedge rx_clk3);
    repeat (position - 1)
      @(tick);
    ckpt_resume <= 1'b1;
    @(tick);
    ckpt_resume <= 1'b0;
    done_at_resume = s_done;
    cycles(40);

    // later flits of link 3 must pass
    delivered = model.delivered[3];
    for (int k = 0; k < 8; k++) begin
      rx_inject[3].push_back(data_word(3, 1, rx_seq[3]));
      rx_seq[3]++;
    end
    cycles(100);
    if (model.delivered[3] < delivered + 8)
      fail($sformatf("%s: link 3 held after the resume, %0d of 8 flits delivered", what,
                     model.delivered[3] - delivered));

    reg_read(ADDR_MISSING, missing);
    reg_read(port_addr(3, REG_STALE), stale_count);
    reg_read(ADDR_STATUS, status);
    reg_read(port_addr(3, REG_LOG_END), log_end);
    late = stale_count[15:0] != 16'd0;
    if (late)
      late_cases++;
    else
      early_cases++;
    $display("%s: %s, done %b, MISSING %h, STALE %0d, STATUS %h, LOG_END %h", what,
             late ? "stale" : "in at the resume", done_at_resume, missing[11:0], stale_count[15:0], status,
             log_end);
    if (status[11])
      fail($sformatf("%s: STATUS bit 11 set after the resume", what));
    if (log_end[31])
      fail($sformatf("%s: LOG_END3 bit 31 set after the resume", what));
    if (stale_count[15:0] > 16'd1)
      fail($sformatf("%s: STALE %0d for one marker", what, stale_count[15:0]));
    if (status[4] != late)
      fail($sformatf("%s: suspect %b with STALE %0d", what, status[4], stale_count[15:0]));
    if (last_stale >= 0 && !late)
      fail($sformatf("%s: not stale, but stale %0d cycles ahead of the resume", what, last_stale));
    if (late && last_stale < 0)
      last_stale = position;
    if (!done_at_resume && !missing[11])
      fail($sformatf("%s: abort with MISSING bit 11 clear, STALE %0d", what, stale_count[15:0]));
    pass_check();

    // the next checkpoint waits for link 3's own marker
    wait_not_busy(2000, {what, ", next checkpoint"});
    epoch = next_epoch();
    command(epoch, 1'b1, {what, ", next checkpoint"});
    send_markers(4'h7, epoch);
    n = 0;
    while (!s_done && n < 200) begin
      @(tick);
      n++;
    end
    if (s_done)
      fail($sformatf("%s: ckpt_done of epoch %0d %0d cycles after the command, without link 3's marker",
                     what, epoch, n));
    send_markers(4'h8, epoch);
    wait_done(300);
    cycles(20);
    reg_read(port_addr(3, REG_STALE), value);
    if (value[15:0] != stale_count[15:0])
      fail($sformatf("%s: link 3's marker of epoch %0d counted as stale", what, epoch));
    resume();
  endtask

  task automatic test_late_marker();
    int late_cases;
    int early_cases;
    int last_stale;

    start_up();
    reg_write(ADDR_QUIET, 32'd3);
    for (int m = 0; m < 8; m++) begin
      ack_rise[m] = 4;
      ack_fall[m] = 2;
    end
    traffic(0, 0);
    late_cases = 0;
    early_cases = 0;
    last_stale = -1;
    for (int position = 16; position >= 4; position--)
      late_marker_case(position, late_cases, early_cases, last_stale);
    $display("late marker: %0d positions in at the resume, %0d stale", early_cases, late_cases);
    if (late_cases == 0 || early_cases == 0)
      fail("late marker: the positions did not cross the resume edge");
    stop_traffic_and_drain(2000, "late marker end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: marker epoch check at the log
  // ==========================================================================

  // Link 3's marker is taken on rx3 at a set fraction of a core cycle after
  // a core edge. The edge at which it is accepted at the log follows from a
  // checkpoint that completes at the same phase, since ckpt_done rises after
  // the second edge after it.
  localparam int LOG_PHASES = 4;

  int log_latency [LOG_PHASES];
  int epoch_write_lag;

  function automatic string edge_name(string base, int offset);
    return $sformatf("%s%s%0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic real phase_fraction(int phase);
    return (real'(phase) + 0.5) / real'(LOG_PHASES);
  endfunction

  // Called at a core edge. The word is driven at the rx_clk3 edge one period
  // ahead of the take, which the clock moves into place.
  task automatic take_marker3(longint edge_index, int phase, logic [129:0] word);
    real take;
    real drive;
    take = $realtime + real'(edge_index - tcyc) * core_period + phase_fraction(phase) * core_period;
    drive = take - rx_period;
    if (drive < $realtime + 2.0 * rx_period) begin
      stop_run($sformatf("marker take at edge %0d is too close to edge %0d", edge_index, tcyc));
      return;
    end
    rx3_rise_at = drive;
    #(drive - $realtime - 0.05);
    rx_inject[3].push_back(word);
    @(posedge rx_clk3);
    if ($realtime - drive > 0.000002 || drive - $realtime > 0.000002)
      stop_run($sformatf("rx_clk3 edge at %0.6f ns, placed at %0.6f ns", $realtime, drive));
    @(posedge rx_clk3);
  endtask

  // The write is valid from the cfg_clk edge issue on.
  task automatic epoch_write_at(longint issue, logic [15:0] value);
    bit aw_done;
    bit w_done;
    int guard;
    while (tcyc < issue - 2)
      @(cfg_tick);
    if (tcyc != issue - 2) begin
      stop_run($sformatf("LAST_EPOCH write at edge %0d, which is not a cfg_clk edge", issue));
      return;
    end
    axi_awaddr <= ADDR_LAST_EPOCH;
    axi_awvalid <= 1'b1;
    axi_wdata <= {16'($urandom), value};
    axi_wstrb <= 4'($urandom);
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    forever begin
      @(cfg_tick);
      guard++;
      if (!aw_done && s_awready) begin
        aw_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (!w_done && s_wready) begin
        w_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (s_bvalid) begin
        axi_bready <= 1'b0;
        if (s_bresp != RESP_OKAY)
          fail($sformatf("LAST_EPOCH write: bresp %b", s_bresp));
        break;
      end
      if (guard > 100) begin
        stop_run("LAST_EPOCH write timed out");
        {axi_awvalid, axi_wvalid, axi_bready} <= '0;
        break;
      end
    end
  endtask

  task automatic wait_acks(int limit);
    int n;
    n = 0;
    while (model.ack_seen != 8'hFF && n < limit) begin
      @(tick);
      n++;
    end
  endtask

  // A checkpoint that link 3's marker completes at the given phase. With
  // write set, the command is held on ckpt_start across a LAST_EPOCH write
  // with the epoch that only the written value allows, so the first command
  // taken is the first one judged against the write.
  task automatic log_calibrate(int phase, bit write, output int latency, output int lag);
    logic [15:0] epoch;
    logic [15:0] written;
    longint      issue;
    longint      busy_edge;
    longint      take_edge;
    int          n;
    string       what;
    string       note;

    what = $sformatf("calibration at phase %0d", phase);
    latency = -1;
    lag = -1;
    wait_not_busy(2000, what);
    epoch = next_epoch();
    if (write) begin
      written = 16'(epoch + 4);
      epoch = 16'(written + 1);
      @(cfg_tick);
      issue = tcyc + 8;
      ckpt_epoch <= epoch;
      ckpt_start <= 1'b1;
      busy_edge = -1;
      fork
        epoch_write_at(issue, written);
        begin
          n = 0;
          do begin
            @(tick);
            n++;
          end while (!s_busy && n < 100);
          ckpt_start <= 1'b0;
          if (s_busy)
            busy_edge = tcyc;
        end
      join
      if (busy_edge < 0) begin
        stop_run($sformatf("%s: command of epoch %0d held across the LAST_EPOCH write was never taken",
                           what, epoch));
        return;
      end
      lag = int'(busy_edge - 2 - issue);
    end else
      command(epoch, 1'b1, what);

    send_markers(4'h7, epoch);
    wait_markers(4'h7, 200);
    wait_acks(200);
    cycles(20);
    if (s_done) begin
      stop_run($sformatf("%s: ckpt_done high before link 3's marker", what));
      return;
    end
    @(tick);
    take_edge = tcyc + 8;
    take_marker3(take_edge, phase, marker_word(epoch));
    n = 0;
    while (!s_done && n < 100) begin
      @(tick);
      n++;
    end
    if (!s_done) begin
      stop_run($sformatf("%s: ckpt_done still low 100 cycles after link 3's marker", what));
      return;
    end
    latency = int'(tcyc - 3 - take_edge);
    note = "";
    if (write)
      note = $sformatf(", commands judged against the LAST_EPOCH write from %0d edges after it is valid", lag);
    $display("%s: marker taken %0.3f cycles after edge %0d, accepted at +%0d%s", what, phase_fraction(phase),
             take_edge, latency, note);
    cycles(10);
    resume();
  endtask

  // The marker of the active epoch is accepted at edge r + 1 + position,
  // where r is the resume edge. Up to r it is in and the resume is an abort
  // that still shows link 3 in MISSING. From r + 1 on it is stale.
  task automatic resume_epoch_case(int phase, longint offset, int position, inout int in_cases,
                                   inout int stale_cases);
    logic [15:0] epoch;
    logic [31:0] missing;
    logic [31:0] stale_count;
    logic [31:0] status;
    logic [31:0] log_end;
    logic [31:0] log_tail;
    longint      resume_edge;
    longint      take_edge;
    longint      delivered;
    bit          done_at_resume;
    bit          incomplete;
    bit          expect_in;
    string       what;
    string       outcome;

    expect_in = position <= -1;
    what = $sformatf("marker at phase %0d accepted at %s", phase, edge_name("r", position + 1));
    wait_not_busy(2000, what);
    reg_write(port_addr(3, REG_STALE), 32'h0);
    epoch = next_epoch();
    command(epoch, 1'b1, what);

    // two flits in link 3's log ahead of its marker
    for (int k = 0; k < 2; k++) begin
      rx_inject[3].push_back(data_word(3, 1, rx_seq[3]));
      rx_seq[3]++;
    end
    send_markers(4'h7, epoch);
    wait_markers(4'h7, 200);
    wait_acks(200);
    cycles(20);

    @(tick);
    resume_edge = tcyc + 24;
    take_edge = resume_edge + offset;
    fork
      take_marker3(take_edge, phase, marker_word(epoch));
      begin
        while (tcyc < resume_edge - 1)
          @(tick);
        ckpt_resume <= 1'b1;
        @(tick);
        ckpt_resume <= 1'b0;
        done_at_resume = s_done;
      end
    join
    cycles(40);
    incomplete = s_incomplete;

    reg_read(port_addr(3, REG_LOG_TAIL), log_tail);
    reg_read(port_addr(3, REG_LOG_END), log_end);
    reg_read(port_addr(3, REG_STALE), stale_count);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_MISSING, missing);

    // later flits of link 3 must pass
    delivered = model.delivered[3];
    for (int k = 0; k < 8; k++) begin
      rx_inject[3].push_back(data_word(3, 1, rx_seq[3]));
      rx_seq[3]++;
    end
    cycles(100);

    outcome = stale_count[15:0] != 16'd0 ? "stale" : "in";
    $display("%s: taken %0.3f cycles from the resume edge, %s, done %b, MISSING %h, STALE %0d, STATUS %h, LOG_END %h, LOG_TAIL %0d",
             what, real'(offset) + phase_fraction(phase), outcome,
             done_at_resume, missing[11:0], stale_count[15:0], status, log_end, log_tail[10:0]);
    if (expect_in)
      in_cases++;
    else
      stale_cases++;

    if (done_at_resume || !incomplete || !missing[11])
      fail($sformatf("%s: not an abort with link 3 missing (done %b, ckpt_incomplete %b, MISSING %h)", what,
                     done_at_resume, incomplete, missing[11:0]));
    if (log_end[31] || status[11])
      fail($sformatf("%s: marker still in after the resume (LOG_END3 %h, STATUS %h)", what, log_end, status));
    if (model.delivered[3] < delivered + 8)
      fail($sformatf("%s: link 3 held after the resume, %0d of 8 flits delivered", what,
                     model.delivered[3] - delivered));
    if (expect_in) begin
      if (stale_count[15:0] != 16'd0 || status[4])
        fail($sformatf("%s: expected in, STALE %0d, suspect %b", what, stale_count[15:0], status[4]));
      if (log_end[10:0] != log_tail[10:0])
        fail($sformatf("%s: LOG_END3 %0d, expected the tail %0d", what, log_end[10:0], log_tail[10:0]));
    end else if (stale_count[15:0] != 16'd1 || !status[4])
      fail($sformatf("%s: expected stale, STALE %0d, suspect %b", what, stale_count[15:0], status[4]));
    pass_check();
  endtask

  // A LAST_EPOCH write while link 3's early marker is on its way to the log.
  // The write is valid from edge w and reaches the log at edge
  // w + epoch_write_lag + 1, and the marker is accepted at that edge plus
  // position. Writes are ignored while ckpt_busy is high, so the marker
  // comes ahead of the command. Every write is valid before the marker is
  // accepted, since LAST_EPOCH must not be written with LOG_END bit 31 set.
  task automatic write_epoch_case(int phase, int position, inout int in_cases, inout int stale_cases);
    logic [15:0] epoch;
    logic [15:0] written;
    logic [31:0] stale_count;
    logic [31:0] status;
    logic [31:0] log_end;
    longint      issue;
    longint      take_edge;
    longint      delivered;
    bit          expect_in;
    int          n;
    string       what;
    string       outcome;

    expect_in = position < 0;
    what = $sformatf("LAST_EPOCH write in force from %s, marker at phase %0d", edge_name("a", -position), phase);
    wait_not_busy(2000, what);
    reg_write(port_addr(3, REG_STALE), 32'h0);
    epoch = next_epoch();
    written = epoch;
    model.marker_verdict[3] = expect_in ? MARKER_IN : MARKER_STALE;

    @(cfg_tick);
    issue = tcyc + 24;
    take_edge = issue + longint'(epoch_write_lag + 1 + position - log_latency[phase]);
    if (take_edge + log_latency[phase] <= issue) begin
      stop_run($sformatf("%s: marker accepted before the write is valid", what));
      return;
    end
    fork
      epoch_write_at(issue, written);
      take_marker3(take_edge, phase, marker_word(epoch));
    join
    cycles(40);
    reg_read(port_addr(3, REG_STALE), stale_count);
    reg_read(ADDR_STATUS, status);
    reg_read(port_addr(3, REG_LOG_END), log_end);

    delivered = model.delivered[3];
    for (int k = 0; k < 8; k++) begin
      rx_inject[3].push_back(data_word(3, 1, rx_seq[3]));
      rx_seq[3]++;
    end
    cycles(100);
    outcome = stale_count[15:0] != 16'd0 ? "stale" : "in";
    $display("%s: accepted at %s, %s, STALE %0d, STATUS %h, LOG_END %h, %0d of 8 later flits delivered",
             what, edge_name("w", epoch_write_lag + 1 + position), outcome, stale_count[15:0],
             status, log_end, model.delivered[3] - delivered);
    if (expect_in) begin
      in_cases++;
      if (stale_count[15:0] != 16'd0 || status[4] || !log_end[31])
        fail($sformatf("%s: expected in, STALE %0d, suspect %b, LOG_END3 %h", what, stale_count[15:0],
                       status[4], log_end));
      if (model.delivered[3] != delivered)
        fail($sformatf("%s: %0d flits behind the early marker delivered", what, model.delivered[3] - delivered));
    end else begin
      stale_cases++;
      if (stale_count[15:0] != 16'd1 || !status[4] || log_end[31])
        fail($sformatf("%s: expected stale, STALE %0d, suspect %b, LOG_END3 %h", what, stale_count[15:0],
                       status[4], log_end));
      if (model.delivered[3] < delivered + 8)
        fail($sformatf("%s: link 3 held by a stale marker, %0d of 8 flits delivered", what,
                       model.delivered[3] - delivered));
    end

    // the next checkpoint is done by link 3's early marker, or waits for a new one
    wait_not_busy(2000, {what, ", next checkpoint"});
    epoch = next_epoch();
    command(epoch, 1'b1, {what, ", next checkpoint"});
    send_markers(4'h7, epoch);
    n = 0;
    while (!s_done && n < 200) begin
      @(tick);
      n++;
    end
    if (expect_in && !s_done)
      fail($sformatf("%s: ckpt_done of epoch %0d low 200 cycles after the command, with link 3 closed early",
                     what, epoch));
    if (!expect_in && s_done)
      fail($sformatf("%s: ckpt_done of epoch %0d %0d cycles after the command, without link 3's marker",
                     what, epoch, n));
    if (!s_done) begin
      send_markers(4'h8, epoch);
      wait_done(300);
    end
    cycles(10);
    resume();
    cycles(60);
    if (model.delivered[3] < delivered + 8)
      fail($sformatf("%s: %0d of 8 flits of link 3 delivered after the next resume", what,
                     model.delivered[3] - delivered));
    pass_check();
  endtask

  task automatic test_log_epoch();
    int  latency;
    int  lag;
    int  in_cases;
    int  stale_cases;
    int  low;
    int  high;
    int  position;
    bit  reached [7];
    string seen;

    start_up();
    reg_write(ADDR_QUIET, 32'd3);
    for (int m = 0; m < 8; m++) begin
      ack_rise[m] = 4;
      ack_fall[m] = 2;
    end
    traffic(0, 0);

    // acceptance edge at each phase, and the edge of a LAST_EPOCH write
    for (int phase = 0; phase < LOG_PHASES; phase++) begin
      log_calibrate(phase, phase == 0, log_latency[phase], lag);
      if (phase == 0)
        epoch_write_lag = lag;
      if (finished)
        return;
    end
    low = log_latency[0];
    high = log_latency[0];
    for (int phase = 1; phase < LOG_PHASES; phase++) begin
      low = log_latency[phase] < low ? log_latency[phase] : low;
      high = log_latency[phase] > high ? log_latency[phase] : high;
    end

    // take times a quarter cycle apart, accepted from r - 2 to r + 4
    in_cases = 0;
    stale_cases = 0;
    for (longint step = 4 * longint'(-3 - high); step <= 4 * longint'(5 - low) + 3; step++) begin
      int     phase;
      longint offset;
      phase = int'(step - 4 * ((step + 4096) / 4 - 1024));
      offset = (step + 4096) / 4 - 1024;
      position = int'(offset) + log_latency[phase] - 1;
      if (position < -3 || position > 3)
        continue;
      resume_epoch_case(phase, offset, position, in_cases, stale_cases);
      reached[position + 3] = 1'b1;
    end
    seen = "";
    for (int k = 0; k < 7; k++)
      if (!reached[k])
        seen = {seen, " ", edge_name("r", k - 2)};
    $display("resume sweep: %0d cases in, %0d stale", in_cases, stale_cases);
    if (seen != "")
      fail($sformatf("resume sweep: no marker accepted at%s", seen));

    // the calibration still holds
    for (int phase = 0; phase < LOG_PHASES; phase++) begin
      log_calibrate(phase, phase == 0, latency, lag);
      if (latency != log_latency[phase] || (phase == 0 && lag != epoch_write_lag))
        fail($sformatf("calibration at phase %0d moved: acceptance +%0d, was +%0d, write %0d, was %0d", phase,
                       latency, log_latency[phase], lag, epoch_write_lag));
    end

    // LAST_EPOCH write around the acceptance edge
    in_cases = 0;
    stale_cases = 0;
    for (position = -2; position <= 2; position++)
      for (int phase = 0; phase < LOG_PHASES; phase++)
        write_epoch_case(phase, position, in_cases, stale_cases);
    $display("LAST_EPOCH write sweep: %0d cases in, %0d stale", in_cases, stale_cases);

    stop_traffic_and_drain(2000, "log epoch end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: core reset while the memory modules are frozen
  // ==========================================================================

  // The modules release 300 to 400 cycles after freeze_req falls. A command
  // is held on ckpt_start from the release of the core reset, so that it is
  // taken at the first edge with ckpt_busy low.
  task automatic test_reset_acks();
    logic [15:0] epoch;
    logic [7:0]  seen_low;
    logic [7:0]  raised;
    longint      release_edge;
    longint      command_edge;
    bit          taken;
    bit          reported;
    int          n;

    start_up();
    reg_write(ADDR_QUIET, 32'd40);
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int m = 0; m < 8; m++) begin
        ack_rise[m] = 2 + $urandom_range(8);
        ack_fall[m] = 300 + $urandom_range(100);
      end

      // a done checkpoint in light traffic
      settle("reset acknowledge setup");
      traffic(30, 30);
      epoch = next_epoch();
      command(epoch, 1'b1, "checkpoint before the core reset");
      send_markers(4'hF, epoch);
      wait_done(300);
      n = 0;
      while (freeze_ack != 8'hFF && n < 100) begin
        @(tick);
        n++;
      end
      cycles(10 + 7 * attempt);

      // core reset alone, 16 to 20 cycles
      @(tick);
      #(0.3 * core_period);
      rst_core_n = 1'b0;
      #((16.0 + 1.3 * attempt) * core_period);
      rst_core_n = 1'b1;
      ckpt_start = 1'b1;
      ckpt_epoch = 16'h1;
      release_edge = tcyc;

      // ckpt_busy stays high until every acknowledge has been seen low
      seen_low = 8'h0;
      taken = 1'b0;
      reported = 1'b0;
      do begin
        @(tick);
        if (!s_busy) begin
          if (seen_low != 8'hFF && !reported) begin
            fail($sformatf("core reset %0d: ckpt_busy low %0d edges after the release with freeze_ack %b not yet seen low",
                           attempt, tcyc - release_edge, ~seen_low));
            reported = 1'b1;
          end
          taken = 1'b1;
          ckpt_start <= 1'b0;
        end
        seen_low = seen_low | ~freeze_ack;
      end while (!taken && tcyc - release_edge < 1500);
      if (!taken) begin
        ckpt_start <= 1'b0;
        stop_run($sformatf("core reset %0d: ckpt_busy still high %0d edges after the release", attempt,
                           tcyc - release_edge));
        return;
      end
      command_edge = tcyc;
      $display("core reset %0d: ckpt_busy low %0d edges after the release", attempt, command_edge - release_edge);
      cycles(2);
      if (model.cp_count == 0 || model.active_epoch != 16'h1 || !model.active)
        stop_run($sformatf("core reset %0d: command of epoch 1 not taken at the first edge with ckpt_busy low",
                           attempt));

      // done only once every module has acknowledged the new request
      send_markers(4'hF, 16'h1);
      raised = 8'h0;
      reported = 1'b0;
      n = 0;
      while (!s_done && n < 600) begin
        @(tick);
        n++;
        if (s_done && raised != 8'hFF && !reported) begin
          fail($sformatf("core reset %0d: ckpt_done %0d edges after the command with freeze_ack %b not raised for it",
                         attempt, tcyc - command_edge, ~raised));
          reported = 1'b1;
        end
        raised = raised | (freeze_ack & seen_low);
        seen_low = seen_low | ~freeze_ack;
      end
      wait_done(300);
      cycles(20);
      read_status();
      resume();
      wait_not_busy(1000, "the resume after the core reset");
      traffic(0, 0);
    end
    stop_traffic_and_drain(4000, "reset acknowledge end");
    read_counters();
  endtask

  // ==========================================================================
  // Test: txN_ready low around the command edge
  // ==========================================================================

  // fabric_in runs at the full rate, so every stage of the send path is full
  // when txN_ready falls. At one offset of each width the first stalled cycle
  // of the partition's send pipe meets the marker token, and the marker then
  // waits in the pipe's skid register.
  task automatic marker_skid_case(int offset, int width, inout int markers_checked);
    logic [15:0] epoch;
    longint      command_edge;
    longint      sent [4];
    longint      model_sent [4];
    string       what;

    what = $sformatf("txN_ready low for %0d edges at offset %0d", width, offset);
    wait_not_busy(2000, what);
    cycles(30);
    epoch = next_epoch();
    for (int p = 0; p < 4; p++) begin
      sent[p] = tx_marker_count[p];
      model_sent[p] = model.markers_sent[p];
    end

    // the window is set ahead of its first edge, the command follows at edge T + 10
    @(tick);
    command_edge = tcyc + 10;
    for (int p = 0; p < 4; p++) begin
      txr_low_from[p] = command_edge + longint'(offset);
      txr_low_to[p] = command_edge + longint'(offset) + longint'(width);
    end
    cycles(8);
    command(epoch, 1'b1, what);
    if (model.cmd_cycle != command_edge)
      fail($sformatf("%s: command taken at edge %0d, expected %0d", what, model.cmd_cycle, command_edge));

    // one marker on each link, with the command's epoch
    wait_tx_markers(sent, 4'hF, 100, what);
    for (int p = 0; p < 4; p++) begin
      if (tx_marker_epoch[p] != epoch)
        fail($sformatf("%s: tx%0d marker epoch %0d, expected %0d", what, p, tx_marker_epoch[p], epoch));
      else if (model.markers_sent[p] != model_sent[p] + 1)
        fail($sformatf("%s: tx%0d marker not checked by the model", what, p));
      else
        markers_checked++;
    end

    send_markers(4'hF, epoch);
    wait_markers(4'hF, 200);
    wait_done(300);
    resume();
  endtask

  task automatic test_marker_skid();
    longint accepted [4];
    longint driven [4];
    int     markers_checked;
    int     runs;

    start_up();
    reg_write(ADDR_QUIET, 32'd3);
    for (int m = 0; m < 8; m++) begin
      ack_rise[m] = 4;
      ack_fall[m] = 2;
    end
    for (int p = 0; p < 4; p++) begin
      accepted[p] = fin_accepted[p];
      driven[p] = model.tx_data_sent[p];
    end
    traffic(0, 100);
    cycles(50);

    markers_checked = 0;
    runs = 0;
    for (int width = 1; width <= 3; width++)
      for (int offset = -6; offset <= 10; offset++) begin
        marker_skid_case(offset, width, markers_checked);
        runs++;
      end

    // every word accepted on fabric_in in the sweep is driven on txN
    stop_traffic_and_drain(2000, "marker skid end");
    for (int p = 0; p < 4; p++)
      if (fin_accepted[p] - accepted[p] != model.tx_data_sent[p] - driven[p])
        fail($sformatf("marker skid: %0d words accepted on fabric_in%0d, %0d driven on tx%0d",
                       fin_accepted[p] - accepted[p], p, model.tx_data_sent[p] - driven[p], p));
      else
        pass_check();
    $display("marker skid: %0d checkpoints, %0d markers checked, %0d %0d %0d %0d words sent", runs,
             markers_checked, model.tx_data_sent[0] - driven[0], model.tx_data_sent[1] - driven[1],
             model.tx_data_sent[2] - driven[2], model.tx_data_sent[3] - driven[3]);
    if (markers_checked != 4 * runs)
      fail($sformatf("marker skid: %0d of %0d markers checked", markers_checked, 4 * runs));
    read_counters();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    #(0.001);
    $display("test %s seed %0d core_clk %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload":    test_workload();
      "resets":      test_resets();
      "reset_min":   test_reset_min(16);
      "review":      test_review();
      "abort":       test_abort();
      "errors":      test_errors();
      "fabric":      test_fabric();
      "axi":         test_axi();
      "drain":       test_drain();
      "late_marker": test_late_marker();
      "reset_acks":  test_reset_acks();
      "marker_skid": test_marker_skid();
      "log_epoch":   test_log_epoch();
      "edges": begin
        test_log_epoch();
        test_late_marker();
        test_reset_acks();
        test_marker_skid();
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    model.final_check();
    finish_run();
  end

endmodule
