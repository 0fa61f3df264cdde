-- ============================================================================
-- log_pipeline.m : log control and log output of one port, per cycle
-- ============================================================================

-- One rule is one core_clk cycle. Its parameters are the inputs sampled at
-- the edge that ends the cycle: the word from the receive pipe, fabric_out
-- ready, a log window read and the checkpoint event.

const
  LOG_SIZE : 8;
  BANKS    : 4;
  WB_SIZE  : 2;
  PREFETCH : 3;
  WINDOW_GAP : 3;

  -- fault switch for the expected-failure runs, 0 in normal runs
  --   1  delivery read goes first even with a full write buffer
  --   2  the hold takes effect one edge after the command
  --   3  the empty flag leaves out the write buffer
  --   4  the prefetch buffer is one entry short
  FAULT    : 0;

type
  Index   : 0..2*LOG_SIZE-1;
  Slot    : 0..LOG_SIZE-1;
  Bank    : 0..BANKS-1;
  Seq     : 0..3;
  Arrival : enum { NOTHING, DATA, MARKER };
  Event   : enum { QUIET, COMMAND, RESUME };
  Mode    : enum { FREE, EARLY, ACTIVE };
  Env     : enum { ANY, HALF_RATE };

  Entry : record
    index : Index;
    seq   : Seq;
  end;

var
  env        : Env;
  phase      : 0..17;

  -- log control
  head       : Index;
  tail       : Index;
  mode       : Mode;
  marker_in  : boolean;
  log_start  : Index;
  log_end    : Index;
  wb_count   : 0..WB_SIZE;
  wb         : array [0..WB_SIZE-1] of Entry;
  sram       : array [Slot] of Seq;
  credit     : 0..PREFETCH;
  window_bank : 0..BANKS;
  window_wait : 0..WINDOW_GAP;
  write_before : boolean;

  -- log output
  inflight   : boolean;
  inflight_seq : Seq;
  buf_count  : 0..PREFETCH;
  buf        : array [0..PREFETCH-1] of Seq;

  -- checks
  next_arrival : Seq;
  next_issue   : Seq;
  next_out     : Seq;
  ready_before : boolean;
  checkpoint   : boolean;
  hold_next    : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function Dist(from : Index; upto : Index) : 0..2*LOG_SIZE-1;
begin
  return (upto + 2 * LOG_SIZE - from) % (2 * LOG_SIZE);
end;

function Inc(i : Index) : Index;
begin
  return (i + 1) % (2 * LOG_SIZE);
end;

function BankOf(i : Index) : Bank;
begin
  return i % BANKS;
end;

-- entries written to the SRAM so far
function Landed() : Index;
begin
  return (tail + 2 * LOG_SIZE - wb_count) % (2 * LOG_SIZE);
end;

function Empty() : boolean;
begin
  if FAULT = 3 then return head = Landed(); endif;
  return head = tail;
end;

-- ckpt_busy seen from this port
function LogClear() : boolean;
begin
  return head = tail | (mode = EARLY & head = log_end);
end;

function OutputCap() : 0..PREFETCH;
begin
  if FAULT = 4 then return PREFETCH - 1; endif;
  return PREFETCH;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

procedure Cycle(arrival : Arrival; ready : boolean; window : 0..BANKS;
                event : Event);
var
  read_go     : boolean;
  read_bank   : Bank;
  window_go   : boolean;
  deliver_go  : boolean;
  write_go    : boolean;
  bypass_go   : boolean;
  buffer_go   : boolean;
  write_first : boolean;
  was_empty   : boolean;
  returned    : boolean;
  capture     : boolean;
  capture_seq : Seq;
  busy_before : boolean;
  hold_late   : boolean;
begin
  hold_late   := hold_next;
  busy_before := !LogClear() | mode = ACTIVE;

  -- last cycle's read or bypass reaches log_out at the end of this one
  capture := inflight;
  if inflight then capture_seq := inflight_seq; endif;
  inflight := false;
  undefine inflight_seq;

  was_empty   := Empty();
  returned    := false;
  window_go   := false;
  deliver_go  := false;
  write_go    := false;
  bypass_go   := false;
  buffer_go   := false;

  if window != BANKS then
    assert window_bank = BANKS "second window read while one waits";
    window_bank := window;
  endif;

  -- read slot: a window read first, then delivery
  if window_bank != BANKS then
    read_go   := true;
    window_go := true;
    read_bank := window_bank;
  elsif mode != ACTIVE & head != Landed() & credit > 0 &
        !(mode = EARLY & head = log_end) then
    read_go    := true;
    deliver_go := true;
    read_bank  := BankOf(head);
  else
    read_go := false;
  endif;

  -- With every landed flit delivered, the flit written in this cycle also
  -- goes out as a bypass, and the head moves with the write.
  if window_bank = BANKS & mode = FREE & wb_count > 0 & head = Landed() &
     credit > 0 then
    buffer_go := true;
  endif;
  cover "log drains by a buffer bypass while a data flit arrives"
    buffer_go & arrival = DATA;
  cover "half-rate buffer bypass"
    buffer_go & env = HALF_RATE;

  -- bank arbitration
  -- A delivery read yields to a write that went in the cycle before or to a
  -- full write buffer. A window read yields to a full write buffer only.
  write_first := write_before | (wb_count = WB_SIZE & FAULT != 1);
  if wb_count > 0 then
    if read_go & BankOf(wb[0].index) = read_bank then
      cover "delivery read waits behind the write that went before"
        deliver_go & write_before & wb_count < WB_SIZE;
      if (deliver_go & write_first) |
         (window_go & wb_count = WB_SIZE) then
        write_go   := true;
        read_go    := false;
        window_go  := false;
        deliver_go := false;
      endif;
    else
      write_go := true;
    endif;
  endif;

  -- SRAM write
  if write_go then
    alias e : wb[0] do
      if !isundefined(sram[e.index % LOG_SIZE]) then
        error "log slot overwritten before it was read";
      endif;
      -- The RTL writes the bypassed flit too. The slot is behind the head,
      -- so it is left free here.
      if buffer_go then
        if e.seq != next_issue then
          error "buffer bypass out of order";
        endif;
        if checkpoint then
          error "a flit bypassed the log after the command was taken";
        endif;
        inflight     := true;
        inflight_seq := e.seq;
        next_issue   := (next_issue + 1) % 4;
        head   := Inc(head);
        credit := credit - 1;
      else
        sram[e.index % LOG_SIZE] := e.seq;
      endif;
    endalias;
    for i : 0..WB_SIZE-1 do
      if i + 1 < wb_count then wb[i] := wb[i + 1]; endif;
    endfor;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
  endif;

  -- SRAM read
  if window_go then
    window_bank := BANKS;
  endif;
  if deliver_go then
    if isundefined(sram[head % LOG_SIZE]) then
      error "delivery read of a slot that holds no flit";
    endif;
    if sram[head % LOG_SIZE] != next_issue then
      error "delivery read returned the wrong flit";
    endif;
    if checkpoint then
      error "a flit left the log after the command was taken";
    endif;
    inflight     := true;
    inflight_seq := next_issue;
    next_issue   := (next_issue + 1) % 4;
    undefine sram[head % LOG_SIZE];
    head   := Inc(head);
    credit := credit - 1;
  endif;

  -- receive word
  switch arrival
  case DATA:
    if was_empty & mode = FREE & credit > 0 & !deliver_go then
      if next_arrival != next_issue then
        error "bypass ahead of a logged flit";
      endif;
      if checkpoint then
        error "a flit bypassed the log after the command was taken";
      endif;
      bypass_go    := true;
      inflight     := true;
      inflight_seq := next_arrival;
      next_issue   := (next_issue + 1) % 4;
      credit       := credit - 1;
    elsif Dist(head, tail) = LOG_SIZE then
      -- dropped and counted in DROPS, so it takes no sequence number
      next_arrival := (next_arrival + 4 - 1) % 4;
    else
      if wb_count = WB_SIZE then
        error "write buffer overflow, a flit is lost with the log not full";
      endif;
      wb[wb_count].index := tail;
      wb[wb_count].seq   := next_arrival;
      wb_count := wb_count + 1;
      tail := Inc(tail);
    endif;
    next_arrival := (next_arrival + 1) % 4;

  case MARKER:
    assert !marker_in "second marker in one hold";
    marker_in := true;
    log_end   := tail;
    if mode = FREE then mode := EARLY; endif;

  case NOTHING:

  endswitch;

  -- checkpoint events
  switch event
  case COMMAND:
    assert !busy_before "command taken while busy";
    checkpoint := true;
    log_start  := head;
    if FAULT = 2 then
      hold_next := true;
    else
      mode := ACTIVE;
    endif;

  case RESUME:
    assert mode = ACTIVE "resume without a checkpoint";
    checkpoint := false;
    mode       := FREE;
    marker_in := false;
    undefine log_start;
    undefine log_end;

  case QUIET:

  endswitch;

  -- log output: fabric_out transfer, then capture of the read or bypass
  if ready & buf_count > 0 then
    if buf[0] != next_out then
      error "fabric_out flit out of order";
    endif;
    next_out := (next_out + 1) % 4;
    for i : 0..PREFETCH-1 do
      if i + 1 < buf_count then buf[i] := buf[i + 1]; endif;
    endfor;
    buf_count := buf_count - 1;
    undefine buf[buf_count];
    returned := true;
  endif;

  if capture then
    buf[buf_count] := capture_seq;
    buf_count := buf_count + 1;
  endif;

  if returned then credit := credit + 1; endif;

  if hold_late then
    mode      := ACTIVE;
    hold_next := false;
  endif;

  write_before := write_go;
  if window_wait > 0 then window_wait := window_wait - 1; endif;
  if window != BANKS then window_wait := WINDOW_GAP; endif;
  ready_before := ready;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset e : Env do
  startstate
  begin
    undefine wb;
    undefine sram;
    undefine buf;
    undefine log_start;
    undefine log_end;
    undefine inflight_seq;
    env          := e;
    phase        := 0;
    head         := 0;
    tail         := 0;
    mode         := FREE;
    marker_in    := false;
    wb_count     := 0;
    credit       := OutputCap();
    window_bank  := BANKS;
    window_wait  := 0;
    write_before := false;
    inflight     := false;
    buf_count    := 0;
    next_arrival := 0;
    next_issue   := 0;
    next_out     := 0;
    ready_before := false;
    checkpoint   := false;
    hold_next    := false;
  end;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- Window reads come at most once in WINDOW_GAP + 1 cycles, because each AXI
-- transfer takes at least two cfg_clk cycles. A command is only offered with
-- ckpt_busy low, and a marker only once in a hold.
ruleset arrival : Arrival; ready : boolean; window : 0..BANKS; event : Event do
  rule "cycle"
    env = ANY &
    (window = BANKS | (window_wait = 0 & window_bank = BANKS)) &
    (arrival != MARKER | !marker_in) &
    (event != COMMAND | (!checkpoint & LogClear())) &
    (event != RESUME | (checkpoint & !hold_next))
  ==>
  begin
    Cycle(arrival, ready, window, event);
  end;
end;

-- fabric_out ready every other cycle, a flit in 8 of 9 cycles
rule "half-rate cycle"
  env = HALF_RATE
==>
var arrival : Arrival;
begin
  if phase % 9 = 8 then arrival := NOTHING; else arrival := DATA; endif;
  Cycle(arrival, phase % 2 = 0, BANKS, QUIET);
  phase := (phase + 1) % 18;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointers stay within one log"
  Dist(head, tail) <= LOG_SIZE & wb_count <= Dist(head, tail);

invariant "credits match the flits in the output path"
  credit + buf_count + (inflight ? 1 : 0) = OutputCap();

invariant "held log keeps LOG_START at its head"
  mode = ACTIVE -> head = log_start;

invariant "early marker stops delivery at LOG_END"
  marker_in -> Dist(head, log_end) <= Dist(head, tail);

-- Every landed entry that is not held must leave at one flit a cycle while
-- fabric_out stays ready and no window read takes the slot.
invariant "no credit bubble while fabric_out is ready"
  (ready_before & mode = FREE & window_bank = BANKS &
   Dist(head, Landed()) > 0) -> credit > 0;

-- the half-rate environment never stops arriving, so it is left out here
liveness "log drains to empty"
  env = HALF_RATE |
  (head = tail & wb_count = 0 & buf_count = 0 & !inflight);

liveness "write buffer leaves the full state"
  wb_count < WB_SIZE;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "write goes first on a full write buffer"
  wb_count = WB_SIZE & window_bank = BANKS & mode = FREE &
  Dist(head, Landed()) > 0 & BankOf(wb[0].index) = BankOf(head);

cover "log full"
  Dist(head, tail) = LOG_SIZE;

cover "half-rate log full"
  env = HALF_RATE & Dist(head, tail) = LOG_SIZE;

cover "held by an early marker with flits ahead of it"
  mode = EARLY & head != log_end;

cover "window read waits behind a full write buffer"
  window_bank != BANKS & wb_count = WB_SIZE;
