// ============================================================================
// tb_log_port.sv : unit testbench for one port's log
// ============================================================================

`timescale 1ns/100ps

module tb_log_port;

  localparam logic [1:0] TYPE_DATA   = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;
  localparam int         LOG_SIZE    = 1024;
  localparam int         CROSSING    = 12;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic [129:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic [129:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         freeze;
  logic         resume;
  logic [15:0]  expect_epoch = 16'h0000;
  logic         marker_in;
  logic         port_clear;
  logic         drop_pulse;
  logic         stale_pulse;
  logic [10:0]  head;
  logic [10:0]  tail;
  logic [10:0]  log_start;
  logic [10:0]  log_end;
  logic         win_req;
  logic [9:0]   win_slot;
  logic         win_ack;
  logic [127:0] win_data;

  log_port dut (.*);

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int unsigned cycle;
  int unsigned errors;
  int unsigned sequence_number;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] make_flit();
    logic [127:0] flit;
    sequence_number++;
    flit = {$urandom, $urandom, $urandom, sequence_number};
    return flit;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Source: a queue of words, or a model of the crossing buffer
  // --------------------------------------------------------------------------

  localparam int SOURCE_QUEUE    = 0;
  localparam int SOURCE_CROSSING = 1;
  localparam int SOURCE_STREAM   = 2;

  logic [129:0] send_queue [$];
  int           source_mode = SOURCE_QUEUE;
  int           source_rate = 100;
  int           crossing_phase;
  int           crossing_peak;
  int unsigned  overruns;
  logic         taken;

  always @(negedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      if (in_valid && taken)
        void'(send_queue.pop_front());

      // crossing buffer fill, eight words in nine cycles
      if (source_mode == SOURCE_CROSSING) begin
        crossing_phase = (crossing_phase + 1) % 9;
        if (crossing_phase != 0) begin
          send_queue.push_back({TYPE_DATA, make_flit()});
          if (send_queue.size() > CROSSING) begin
            overruns++;
            void'(send_queue.pop_back());
          end
        end
        if (send_queue.size() > crossing_peak)
          crossing_peak = send_queue.size();
      end

      // endless stream, so a marker goes in at once
      if (source_mode == SOURCE_STREAM && send_queue.size() == 0)
        send_queue.push_back({TYPE_DATA, make_flit()});

      if (!in_valid || taken) begin
        if (send_queue.size() != 0 &&
            (source_mode == SOURCE_CROSSING || $urandom_range(99) < source_rate)) begin
          in_valid <= 1'b1;
          in_data  <= send_queue[0];
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  task automatic send_data(input int count);
    repeat (count)
      send_queue.push_back({TYPE_DATA, make_flit()});
  endtask

  task automatic send_marker();
    send_queue.push_back({TYPE_MARKER, 128'h0});
  endtask

  // The word at the front may already be on in_data, so it stays
  task automatic stop_source();
    while (send_queue.size() > 1)
      void'(send_queue.pop_back());
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sink
  // --------------------------------------------------------------------------

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HALF   = 2;
  localparam int SINK_STOP   = 3;

  int sink_mode = SINK_READY;
  int sink_rate = 100;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY:  out_ready <= 1'b1;
      SINK_RANDOM: out_ready <= ($urandom_range(99) < sink_rate);
      SINK_HALF:   out_ready <= ~out_ready;
      default:     out_ready <= 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Checkpoint control, as the coordinator drives it
  // --------------------------------------------------------------------------

  task automatic command();
    @(negedge clk);
    freeze <= 1'b1;
  endtask

  task automatic do_resume();
    @(negedge clk);
    resume <= 1'b1;
    @(negedge clk);
    resume <= 1'b0;
    freeze <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reference model and checks
  // --------------------------------------------------------------------------

  logic [127:0] expected [$];
  logic [127:0] slot_now  [LOG_SIZE];
  logic [127:0] slot_old  [LOG_SIZE];
  int unsigned  slot_time [LOG_SIZE];
  logic         slot_used [LOG_SIZE];

  logic         hold_model;
  int unsigned  delivered;
  int unsigned  bypassed;
  int unsigned  appended;
  int unsigned  dropped;
  int unsigned  stale;
  int unsigned  markers;
  int unsigned  window_checks;
  int unsigned  ready_low_run;
  int unsigned  ready_low_worst;
  int unsigned  last_delivery;
  int unsigned  first_delivery;

  // values of the previous edge
  logic         prev_data;
  logic         prev_marker;
  logic [127:0] prev_flit;
  logic [10:0]  prev_head;
  logic [10:0]  prev_tail;
  logic [10:0]  prev_log_end;
  logic         prev_freeze;
  logic         prev_resume;
  logic         prev_marker_in;
  logic         prev_hold;
  logic         prev_win_ack;
  logic         first_edge;

  always @(posedge clk) begin
    taken = in_valid && in_ready;

    if (!rst_n) begin
      expected.delete();
      hold_model   = 1'b0;
      prev_data    = 1'b0;
      prev_marker  = 1'b0;
      prev_win_ack = 1'b0;
      prev_freeze  = 1'b0;
      prev_resume  = 1'b0;
      first_edge   = 1'b1;
      for (int slot = 0; slot < LOG_SIZE; slot++)
        slot_used[slot] = 1'b0;
    end else begin

      // outcome of the previous data flit
      if (prev_data) begin
        if (drop_pulse) begin
          dropped++;
          void'(expected.pop_back());
          if (11'(prev_tail - prev_head) != 11'd1024)
            fail("drop while the log was not full");
          if (tail != prev_tail)
            fail("tail moved on a drop");
        end else if (tail == 11'(prev_tail + 1)) begin
          appended++;
          slot_old[prev_tail[9:0]]  = slot_now[prev_tail[9:0]];
          slot_now[prev_tail[9:0]]  = prev_flit;
          slot_time[prev_tail[9:0]] = cycle;
          slot_used[prev_tail[9:0]] = 1'b1;
        end else if (tail == prev_tail) begin
          bypassed++;
          if (prev_head != prev_tail)
            fail("bypass with a non-empty log");
          if (prev_freeze)
            fail("bypass while frozen");
          if (prev_hold)
            fail("bypass while held by an early marker");
        end else begin
          fail("tail moved by more than one");
        end
      end else begin
        if (drop_pulse)
          fail("drop pulse without a data flit");
        if (tail != prev_tail)
          fail("tail moved without a data flit");
      end

      // outcome of the previous marker
      if (prev_marker) begin
        if (prev_marker_in || prev_resume) begin
          stale++;
          if (!stale_pulse)
            fail("stale marker not reported");
          if (log_end != prev_log_end)
            fail("stale marker moved log_end");
        end else begin
          markers++;
          if (stale_pulse)
            fail("accepted marker reported stale");
          if (!marker_in)
            fail("marker_in not set by a marker");
          if (log_end != prev_tail)
            fail($sformatf("log_end %0d, tail at the marker %0d", log_end, prev_tail));
          if (!prev_freeze)
            hold_model = 1'b1;
        end
      end else if (stale_pulse) begin
        fail("stale pulse without a marker");
      end

      // resume
      if (prev_resume) begin
        hold_model = 1'b0;
        if (marker_in)
          fail("marker_in still set after resume");
      end

      // hold
      if (head != prev_head && head != 11'(prev_head + 1))
        fail("head moved by more than one");
      if (prev_freeze && head != prev_head)
        fail("head moved while frozen");
      if (prev_freeze && log_start != prev_head)
        fail("log_start is not the head while frozen");
      if (prev_hold && prev_head == prev_log_end && head != prev_head)
        fail("head passed log_end under an early marker");
      if (11'(tail - head) > 11'd1024)
        fail("log holds more than 1,024 flits");

      // delivery
      if (out_valid && out_ready) begin
        delivered++;
        if (first_delivery == 0)
          first_delivery = cycle;
        last_delivery = cycle;
        if (out_data[129:128] != TYPE_DATA)
          fail("delivered word is not of type data");
        if (expected.size() == 0)
          fail("delivery with nothing expected");
        else if (out_data[127:0] !== expected.pop_front())
          fail($sformatf("delivered flit %0d out of order", out_data[31:0]));
      end

      // port_clear follows the state of the previous edge
      if (!first_edge && port_clear !== (!prev_freeze && (prev_hold ? prev_head == prev_log_end : prev_head == prev_tail)))
        fail("port_clear does not follow the log state");

      // log window
      if (win_ack && !prev_win_ack) begin
        window_checks++;
        if (slot_used[win_slot]) begin
          if (cycle - slot_time[win_slot] > 16) begin
            if (win_data !== slot_now[win_slot])
              fail($sformatf("window slot %0d returned a wrong flit", win_slot));
          end else if (win_data !== slot_now[win_slot] && win_data !== slot_old[win_slot]) begin
            fail($sformatf("window slot %0d returned neither flit", win_slot));
          end
        end
      end

      // receive stalls
      if (!in_ready) begin
        ready_low_run++;
        if (ready_low_run > ready_low_worst)
          ready_low_worst = ready_low_run;
      end else begin
        ready_low_run = 0;
      end

      // this edge
      prev_data   = taken && in_data[129:128] == TYPE_DATA;
      prev_marker = taken && in_data[129:128] == TYPE_MARKER;
      prev_flit   = in_data[127:0];
      if (prev_data)
        expected.push_back(in_data[127:0]);
    end

    if (rst_n)
      first_edge = 1'b0;
    prev_head      = head;
    prev_tail      = tail;
    prev_log_end   = log_end;
    prev_freeze    = freeze;
    prev_resume    = resume;
    prev_marker_in = marker_in;
    prev_hold      = hold_model;
    prev_win_ack   = win_ack;
  end

  // --------------------------------------------------------------------------
  // Log window reads
  // --------------------------------------------------------------------------

  logic window_random;

  task automatic window_read(input logic [9:0] slot, output logic [127:0] data);
    @(negedge clk);
    win_req  <= 1'b1;
    win_slot <= slot;
    do
      @(posedge clk);
    while (!win_ack);
    data = win_data;
    @(negedge clk);
    win_req <= 1'b0;
    do
      @(posedge clk);
    while (win_ack);
  endtask

  initial begin
    logic [127:0] data;
    forever begin
      @(posedge clk);
      if (window_random && $urandom_range(15) == 0)
        window_read(10'($urandom), data);
    end
  end

  // --------------------------------------------------------------------------
  // Directed tests
  // --------------------------------------------------------------------------

  task automatic drain();
    int unsigned idle;
    idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      idle = (expected.size() == 0 && send_queue.size() == 0 && !out_valid) ? idle + 1 : 0;
    end
  endtask

  task automatic test_bypass();
    int unsigned appended_before;
    int unsigned start;
    $display("test: bypass");
    sink_mode = SINK_READY;
    source_rate = 100;
    send_data(1);
    start = cycle;
    while (!out_valid)
      @(posedge clk);
    $display("  bypass latency, queue to out_valid: %0d cycles", cycle - start);
    drain();
    appended_before = appended;
    send_data(500);
    drain();
    if (appended != appended_before)
      fail($sformatf("%0d flits appended in a full-rate stream with the fabric ready",
                     appended - appended_before));
  endtask

  task automatic test_order();
    $display("test: order under random back-pressure");
    source_rate = 70;
    sink_mode = SINK_RANDOM;
    sink_rate = 50;
    send_data(3000);
    wait_sent();
    sink_mode = SINK_READY;
    drain();
  endtask

  task automatic test_hold();
    $display("test: hold by a command, marker while frozen");
    source_rate = 80;
    sink_mode = SINK_RANDOM;
    sink_rate = 90;
    send_data(300);
    repeat (100)
      @(posedge clk);
    command();
    wait_sent();
    send_marker();
    send_data(50);
    wait_sent();
    repeat (20)
      @(posedge clk);
    if (!marker_in)
      fail("marker not in before resume");
    do_resume();
    wait_sent();
    sink_mode = SINK_READY;
    drain();
    if (head != tail)
      fail("log not empty after the drain");
  endtask

  task automatic test_early_marker();
    int unsigned base;
    $display("test: early marker");
    source_rate = 100;
    sink_mode = SINK_STOP;
    send_data(20);
    send_marker();
    send_data(10);
    wait_sent();
    base = delivered;
    sink_mode = SINK_READY;
    repeat (50)
      @(posedge clk);
    if (delivered - base != 20)
      fail($sformatf("%0d flits delivered ahead of the early marker, 20 expected", delivered - base));
    if (head != log_end)
      fail("head did not stop at log_end");
    if (!port_clear)
      fail("port_clear low with the head at log_end");
    send_marker();
    wait_sent();
    command();
    repeat (20)
      @(posedge clk);
    if (log_start != head)
      fail("log_start is not the head at the command");
    do_resume();
    drain();
    if (delivered - base != 30)
      fail("flits behind the early marker not delivered after resume");

    // early marker into an empty log
    send_marker();
    wait_sent();
    base = appended;
    send_data(8);
    wait_sent();
    repeat (20)
      @(posedge clk);
    if (appended - base != 8)
      fail("flits behind an early marker in an empty log were not held");
    if (!port_clear)
      fail("port_clear low with an empty log held at log_end");
    command();
    repeat (10)
      @(posedge clk);
    do_resume();
    drain();

    // a marker at the resume edge of an aborted checkpoint is stale
    command();
    repeat (10)
      @(posedge clk);
    base = stale;
    @(posedge clk);
    send_marker();
    do_resume();
    drain();
    if (stale - base != 1 || marker_in)
      fail("marker at the resume edge was not dropped as stale");
  endtask

  task automatic test_full_and_replay();
    logic [127:0] data;
    int unsigned  base;
    int unsigned  replay;
    $display("test: full log, window reads, replay");
    sink_mode = SINK_READY;
    source_rate = 100;
    command();
    base = dropped;
    send_data(LOG_SIZE + 6);
    wait_sent();
    repeat (4)
      @(posedge clk);
    if (dropped - base != 6)
      fail($sformatf("%0d drops, 6 expected", dropped - base));
    if (11'(tail - head) != 11'd1024)
      fail("log not full");
    send_marker();
    wait_sent();
    repeat (2)
      @(posedge clk);
    if (!marker_in || log_end != tail)
      fail("marker into a full log not accepted at the tail");

    for (int read = 0; read < 64; read++)
      window_read(10'($urandom), data);

    first_delivery = 0;
    base = delivered;
    do_resume();
    drain();
    replay = last_delivery - first_delivery + 1;
    $display("  replay_cycles %0d for %0d flits", replay, delivered - base);
    if (delivered - base != LOG_SIZE || replay != LOG_SIZE)
      fail("full log did not replay in 1,024 consecutive cycles");
  endtask

  // A released log must deliver one flit a cycle while the receive stream
  // runs at its full rate of eight words in nine cycles, so it drains at
  // one ninth of a flit a cycle: 300 flits in about 2,700 cycles.
  task automatic drain_against_stream(input string what);
    int unsigned start;
    start = cycle;
    while (head != tail && cycle - start < 4000)
      @(posedge clk);
    $display("  %s: log empty after %0d cycles, overruns %0d", what, cycle - start, overruns);
    if (head != tail)
      fail($sformatf("%s: log of %0d flits not drained in 4,000 cycles", what, tail - head));
    if (overruns != 0)
      fail($sformatf("%s: crossing buffer overrun", what));
    source_mode = SOURCE_QUEUE;
    stop_source();
    wait_sent();
    drain();
  endtask

  task automatic test_drain();
    $display("test: released log against a full-rate receive stream");
    sink_mode = SINK_READY;
    command();
    send_data(300);
    wait_sent();
    overruns = 0;
    do_resume();
    source_mode = SOURCE_CROSSING;
    drain_against_stream("after a resume");

    $display("test: fabric stall, then a full-rate receive stream");
    overruns = 0;
    sink_mode = SINK_STOP;
    source_mode = SOURCE_CROSSING;
    repeat (340)
      @(posedge clk);
    sink_mode = SINK_READY;
    drain_against_stream("after a stall");
  endtask

  task automatic test_lockstep();
    $display("test: half-rate fabric against a full-rate receive stream");
    sink_mode = SINK_READY;
    command();
    send_data(64);
    wait_sent();
    ready_low_worst = 0;
    overruns = 0;
    crossing_peak = 0;
    sink_mode = SINK_HALF;
    do_resume();
    source_mode = SOURCE_CROSSING;
    repeat (1500)
      @(posedge clk);
    source_mode = SOURCE_QUEUE;
    $display("  crossing buffer peak %0d of %0d, longest in_ready low %0d cycles, overruns %0d",
             crossing_peak, CROSSING, ready_low_worst, overruns);
    if (overruns != 0)
      fail("crossing buffer overrun");
    wait_sent();
    sink_mode = SINK_READY;
    drain();
  endtask

  task automatic test_random();
    $display("test: random checkpoints, markers and window reads");
    window_random = 1'b1;
    for (int round = 0; round < 12; round++) begin
      source_mode = SOURCE_STREAM;
      source_rate = $urandom_range(40, 95);
      sink_mode = SINK_RANDOM;
      sink_rate = $urandom_range(50, 100);
      repeat ($urandom_range(200, 1200))
        @(posedge clk);
      if ($urandom_range(1)) begin
        send_marker();
        repeat ($urandom_range(0, 300))
          @(posedge clk);
        command();
      end else begin
        command();
        repeat ($urandom_range(0, 300))
          @(posedge clk);
        send_marker();
      end
      if ($urandom_range(4) == 0)
        send_marker();
      repeat ($urandom_range(100, 600))
        @(posedge clk);
      do_resume();
    end
    source_mode = SOURCE_QUEUE;
    stop_source();
    window_random = 1'b0;
    sink_mode = SINK_READY;
    drain();
  endtask

  task automatic test_reset();
    $display("test: reset in mid-traffic");
    source_rate = 90;
    sink_mode = SINK_RANDOM;
    sink_rate = 60;
    send_data(400);
    repeat (150)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) begin
      @(posedge clk);
      #0.1;
      if (in_ready || out_valid)
        fail("transfer offered during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (head != 11'd0 || tail != 11'd0 || marker_in || win_ack)
      fail("log state not cleared by reset");
    sink_mode = SINK_READY;
    wait_sent();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n         = 1'b0;
    freeze        = 1'b0;
    resume        = 1'b0;
    win_req       = 1'b0;
    win_slot      = '0;
    out_ready     = 1'b0;
    window_random = 1'b0;
    repeat (16)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if ($isunknown({in_ready, out_valid, marker_in, port_clear, drop_pulse, stale_pulse,
                    head, tail, log_start, log_end, win_ack}))
      fail("control output unknown after reset");

    test_bypass();
    test_order();
    test_hold();
    test_early_marker();
    test_full_and_replay();
    test_lockstep();
    test_drain();
    test_random();
    test_reset();

    if (expected.size() != 0)
      fail($sformatf("%0d flits never delivered", expected.size()));
    $display("delivered %0d, bypassed %0d, appended %0d, dropped %0d, markers %0d, stale %0d, window reads %0d",
             delivered, bypassed, appended, dropped, markers, stale, window_checks);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
