-- ============================================================================
-- ckpt_messages.m : checkpoint messages at two boards, two ports each
-- ============================================================================

-- Epochs are kept relative to the epoch that the host is running now (0).
-- LAST_EPOCH is then -1 before a board's resume and 0 after it, and every
-- older epoch on a link is folded into OLD. The host moves to the next epoch
-- only when every board has taken and resumed the current one, so the fold
-- never merges two epochs that a board tells apart.

const
  LINK_LEN : 2;
  SEND_LEN : 1;
  SKEW     : 1;
  LOG_SIZE : 2;
  FREE_LOG : 1;
  OLD      : -2;

  -- fault switch for the expected-failure runs, 0 in normal runs
  --   1  an abort leaves LAST_EPOCH as it was
  --   2  ckpt_busy ignores the logs
  --   3  ckpt_busy ignores the freeze acknowledges after a resume
  --   4  the marker token is placed ahead of the queued send words
  FAULT    : 0;

type
  Board  : scalarset(2);
  Port   : scalarset(2);
  Epoch  : -2..1;
  Last   : -3..0;
  Kind   : enum { DATA, MARK };
  Memory : enum { RUNNING, FROZEN, THAWED };

  -- data words carry the epoch of the next marker on their link
  Word : record
    kind  : Kind;
    epoch : Epoch;
  end;

  LinkQueue : record
    count : 0..LINK_LEN;
    word  : array [0..LINK_LEN-1] of Word;
  end;

  -- entry 0 is at the head, end_offset is LOG_END - head
  Log : record
    count      : 0..LOG_SIZE;
    tag        : array [0..LOG_SIZE-1] of Epoch;
    marker_in  : boolean;
    end_offset : 0..LOG_SIZE;
  end;

  BoardState : record
    active    : boolean;
    send_hold : boolean;
    ack_seen  : boolean;
    ack_wait  : boolean;
    last      : Last;
    memory    : Memory;
    rx        : array [Port] of Log;
  end;

var
  board     : array [Board] of BoardState;
  link      : array [Board] of array [Port] of LinkQueue;
  skew      : array [Board] of array [Port] of 0..SKEW;
  cmd_taken : array [Board] of boolean;

  -- a marker of the current epoch was lost on this link
  lost      : array [Board] of array [Port] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function Peer(b : Board) : Board;
  var other : Board;
begin
  for o : Board do
    if o != b then other := o; endif;
  endfor;
  return other;
end;

function Done(b : Board) : boolean;
begin
  return board[b].active & board[b].ack_seen &
         forall p : Port do board[b].rx[p].marker_in endforall;
end;

-- a log counts for busy unless it is held by an early marker at LOG_END
function LogClear(b : Board; p : Port) : boolean;
begin
  alias lg : board[b].rx[p] do
    return lg.count = 0 |
           (lg.marker_in & !board[b].active & lg.end_offset = 0);
  endalias;
end;

function TokenQueued(b : Board; p : Port) : boolean;
begin
  return exists i : 0..LINK_LEN-1 do
    i < link[b][p].count & link[b][p].word[i].kind = MARK
  endexists;
end;

function Busy(b : Board) : boolean;
begin
  if board[b].active then return true; endif;
  if board[b].ack_wait & FAULT != 3 then return true; endif;

  -- A marker still waiting behind a stalled tx link keeps the block busy,
  -- because the send stream holds one marker token per port.
  if exists p : Port do TokenQueued(b, p) endexists then return true; endif;
  if FAULT = 2 then return false; endif;
  return exists p : Port do !LogClear(b, p) endexists;
end;

-- a sender's peer log is held while the peer is active or has the marker
function PeerHolds(s : Board; p : Port) : boolean;
begin
  return board[Peer(s)].active | board[Peer(s)].rx[p].marker_in;
end;

function Fold(e : Epoch) : Epoch;
begin
  if e = OLD then return OLD; else return e - 1; endif;
end;

-- order key: data of epoch e sits below marker e, marker e below data e + 1
function Key(w : Word) : 0..7;
begin
  if w.kind = DATA then
    return 2 * (w.epoch - OLD);
  else
    return 2 * (w.epoch - OLD) + 1;
  endif;
end;

procedure PopLink(var q : LinkQueue);
begin
  for i : 0..LINK_LEN-1 do
    if i + 1 < q.count then q.word[i] := q.word[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.word[q.count];
end;

procedure PopLog(var lg : Log);
begin
  for i : 0..LOG_SIZE-2 do
    if i + 1 < lg.count then lg.tag[i] := lg.tag[i + 1]; endif;
  endfor;
  lg.count := lg.count - 1;
  undefine lg.tag[lg.count];
  if lg.marker_in then
    assert lg.end_offset > 0 "log delivered past LOG_END";
    lg.end_offset := lg.end_offset - 1;
  endif;
end;

procedure Append(var lg : Log; tag : Epoch);
begin
  if lg.count = LOG_SIZE then
    error "log full, a data flit is lost";
  endif;
  lg.tag[lg.count] := tag;
  lg.count := lg.count + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine board;
  undefine link;
  for b : Board do
    board[b].active    := false;
    board[b].send_hold := false;
    board[b].ack_seen  := false;
    board[b].ack_wait  := false;
    board[b].last      := -1;
    board[b].memory    := RUNNING;
    cmd_taken[b]       := false;
    for p : Port do
      board[b].rx[p].count     := 0;
      board[b].rx[p].marker_in := false;
      link[b][p].count         := 0;
      skew[b][p]               := 0;
      lost[b][p]               := false;
    endfor;
  endfor;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- The host sends the command to each board until that board's CMD_EPOCH
-- shows it taken. An ignored command changes nothing, so only the taken one
-- is a rule.
ruleset b : Board do
  rule "command taken"
    !cmd_taken[b] & !Busy(b) & board[b].last + 1 = 0
  ==>
  begin
    cmd_taken[b]       := true;
    board[b].active    := true;
    board[b].send_hold := true;
    board[b].ack_seen  := false;

    -- marker token behind every accepted word
    for p : Port do
      alias q : link[b][p] do
        if q.count = LINK_LEN then
          error "marker token while the last marker still waits to be sent";
        endif;
        if FAULT = 4 & q.count > 0 then
          for i : 0..LINK_LEN-1 do
            if LINK_LEN-1-i > 0 & LINK_LEN-1-i <= q.count then
              q.word[LINK_LEN-1-i] := q.word[LINK_LEN-2-i];
            endif;
          endfor;
          q.word[0].kind  := MARK;
          q.word[0].epoch := 0;
        else
          q.word[q.count].kind  := MARK;
          q.word[q.count].epoch := 0;
        endif;
        q.count := q.count + 1;
      endalias;
    endfor;
  end;

  rule "resume"
    board[b].active
  ==>
  begin
    if FAULT != 1 | Done(b) then
      board[b].last := 0;
    endif;
    board[b].active   := false;
    board[b].ack_seen := false;
    board[b].ack_wait := true;
    for p : Port do
      board[b].rx[p].marker_in := false;
      undefine board[b].rx[p].end_offset;
      skew[Peer(b)][p] := 0;
    endfor;
  end;
end;

-- the next epoch starts once every board has taken and resumed this one
rule "host next epoch"
  forall b : Board do cmd_taken[b] & !board[b].active endforall
==>
begin
  for b : Board do
    cmd_taken[b]  := false;
    board[b].last := board[b].last - 1;
    for p : Port do
      lost[b][p] := false;
      alias q : link[b][p] do
        for i : 0..LINK_LEN-1 do
          if i < q.count then q.word[i].epoch := Fold(q.word[i].epoch); endif;
        endfor;
      endalias;
      alias lg : board[b].rx[p] do
        for i : 0..LOG_SIZE-1 do
          if i < lg.count then lg.tag[i] := Fold(lg.tag[i]); endif;
        endfor;
      endalias;
    endfor;
  endfor;
end;

-- ============================================================================
-- Memory module and freeze handshake
-- ============================================================================

ruleset b : Board do
  rule "memory freezes"
    board[b].active & board[b].memory = RUNNING
  ==>
  begin
    board[b].memory := FROZEN;
  end;

  rule "memory thaws"
    !board[b].active & board[b].memory = FROZEN
  ==>
  begin
    board[b].memory := THAWED;
  end;

  rule "memory lowers acknowledge"
    board[b].memory = THAWED
  ==>
  begin
    board[b].memory := RUNNING;
  end;

  rule "acknowledge seen high"
    board[b].active & !board[b].ack_seen & board[b].memory != RUNNING
  ==>
  begin
    board[b].ack_seen := true;
  end;

  rule "acknowledge seen low"
    board[b].ack_wait & board[b].memory = RUNNING
  ==>
  begin
    board[b].ack_wait := false;
  end;

  -- The quiet time is taken to cover the host's resume skew and the replay
  -- of every log, so it ends only when no board is active and every log is
  -- clear.
  rule "quiet time ends"
    board[b].send_hold & !board[b].active &
    forall o : Board do
      !board[o].active & forall p : Port do LogClear(o, p) endforall
    endforall
  ==>
  begin
    board[b].send_hold := false;
  end;
end;

-- ============================================================================
-- Send side
-- ============================================================================

ruleset b : Board; p : Port do
  rule "fabric_in word accepted"
    !board[b].send_hold & link[b][p].count < SEND_LEN &
    (!PeerHolds(b, p) | skew[b][p] < SKEW)
  ==>
  begin
    if PeerHolds(b, p) then skew[b][p] := skew[b][p] + 1; endif;
    alias q : link[b][p] do
      q.word[q.count].kind  := DATA;
      q.word[q.count].epoch := board[b].last + 1;
      q.count := q.count + 1;
    endalias;
  end;

  rule "marker lost on the link"
    link[b][p].count > 0 & link[b][p].word[0].kind = MARK
  ==>
  begin
    if link[b][p].word[0].epoch = 0 then lost[b][p] := true; endif;
    PopLink(link[b][p]);
  end;
end;

-- ============================================================================
-- Receive side, link from board s port p into the peer's port p
-- ============================================================================

-- Outside a hold the log keeps at most FREE_LOG flits that a slow fabric
-- left behind, and the link waits beyond that. In a hold a full log is a
-- lost flit.
ruleset s : Board; p : Port do
  rule "rx word"
    link[s][p].count > 0 &
    (link[s][p].word[0].kind = MARK | PeerHolds(s, p) |
     board[Peer(s)].rx[p].count < FREE_LOG)
  ==>
  var w : Word; r : Board;
  begin
    w := link[s][p].word[0];
    r := Peer(s);
    PopLink(link[s][p]);
    alias bd : board[r]; lg : board[r].rx[p] do
      switch w.kind
      case DATA:
        if lg.marker_in then
          if w.epoch != bd.last + 2 then
            error "a flit sent before the marker arrived behind it";
          endif;
        else
          if w.epoch > bd.last + 1 & !lost[s][p] then
            error "a flit sent after the marker arrived ahead of it";
          endif;
        endif;
        Append(lg, w.epoch);

      case MARK:
        if w.epoch = bd.last + 1 then
          if lg.marker_in then
            error "second marker of one epoch on a link";
          endif;
          lg.marker_in  := true;
          lg.end_offset := lg.count;
        elsif w.epoch > bd.last + 1 then
          error "marker of a later epoch than LAST_EPOCH + 1";
        endif;

      else
        error "unknown word type";
      endswitch;
    endalias;
  end;

  -- An empty, free log with a credit passes the flit straight through.
  rule "rx data bypassed"
    link[s][p].count > 0 & link[s][p].word[0].kind = DATA &
    board[Peer(s)].rx[p].count = 0 &
    !board[Peer(s)].active & !board[Peer(s)].rx[p].marker_in
  ==>
  var w : Word;
  begin
    w := link[s][p].word[0];
    if w.epoch > board[Peer(s)].last + 1 & !lost[s][p] then
      error "a flit sent after the marker arrived ahead of it";
    endif;
    PopLink(link[s][p]);
  end;
end;

ruleset b : Board; p : Port do
  rule "fabric_out flit delivered from the log"
    board[b].rx[p].count > 0 & !board[b].active &
    (!board[b].rx[p].marker_in | board[b].rx[p].end_offset > 0)
  ==>
  begin
    PopLog(board[b].rx[p]);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "LOG_END lies within the log"
  forall b : Board do forall p : Port do
    board[b].active & board[b].rx[p].marker_in ->
      board[b].rx[p].end_offset <= board[b].rx[p].count
  endforall endforall;

invariant "checkpoint log holds only flits sent before the marker"
  forall b : Board do forall p : Port do
    board[b].active & !lost[Peer(b)][p] ->
      forall i : 0..LOG_SIZE-1 do
        i < board[b].rx[p].count ->
          ((board[b].rx[p].marker_in & i >= board[b].rx[p].end_offset)
             ? board[b].rx[p].tag[i] = 1
             : board[b].rx[p].tag[i] <= 0)
      endforall
  endforall endforall;

invariant "log, link and send stream keep send order"
  forall s : Board do forall p : Port do
    forall i : 0..LOG_SIZE-2 do
      i + 1 < board[Peer(s)].rx[p].count ->
        board[Peer(s)].rx[p].tag[i] <= board[Peer(s)].rx[p].tag[i + 1]
    endforall &
    forall i : 0..LINK_LEN-1 do
      i + 1 < link[s][p].count ->
        Key(link[s][p].word[i]) <= Key(link[s][p].word[i + 1])
    endforall &
    ((board[Peer(s)].rx[p].count > 0 & link[s][p].count > 0) ->
      2 * (board[Peer(s)].rx[p].tag[board[Peer(s)].rx[p].count - 1] - OLD)
        <= Key(link[s][p].word[0]))
  endforall endforall;

invariant "done only with every memory module frozen"
  forall b : Board do Done(b) -> board[b].memory = FROZEN endforall;

invariant "boards agree on LAST_EPOCH within one checkpoint"
  forall b : Board do board[b].last >= -1 endforall;

liveness "every board can reach done in one epoch"
  forall b : Board do Done(b) endforall;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "one board done"
  exists b : Board do Done(b) endexists;

cover "early marker holds a log with flits ahead of it"
  exists b : Board do exists p : Port do
    !board[b].active & board[b].rx[p].marker_in & board[b].rx[p].end_offset > 0
  endexists endexists;

cover "flits behind an early marker before the command"
  exists b : Board do exists p : Port do
    !board[b].active & board[b].rx[p].marker_in &
    board[b].rx[p].count > board[b].rx[p].end_offset
  endexists endexists;

cover "checkpoint log holds flits at done"
  exists b : Board do exists p : Port do
    Done(b) & board[b].rx[p].end_offset > 0
  endexists endexists;

cover "board active while its peer has resumed"
  exists b : Board do board[b].active & board[Peer(b)].last = 0 endexists;

cover "marker of the current epoch lost"
  exists b : Board do exists p : Port do lost[b][p] endexists endexists;
