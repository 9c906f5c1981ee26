-- ===========================================================================
-- messages.m - segment, carrier and context protocol of lag
-- ===========================================================================

-- Only the slow carrier changes its code, which is the case that matters:
-- a late carrier that stretches, leaves and returns.
-- A tick stands for about one segment time on the air. The resequencer runs
-- many core cycles in a tick, so it must be quiet before time moves on.

const
  SEQ_SPACE     : 32;
  HALF          : 16;
  GHOST_SPACE   : 64;
  CARRIERS      : 2;
  FAST          : 0;
  SLOW          : 1;
  SLOW_DELAY    : 1;
  TIMEOUT       : 2;
  STRETCH_MAX   : 2;
  CHANNEL_DEPTH : 3;
  POOL          : 5;
  FLOWS         : 2;
  ENTRIES       : 1;
  GENS          : 2;
  EPOCHS        : 1;
  LOSSES        : 1;
  NEAR_RESETS   : 0;
  STRETCH       : true;
  STRETCH_EPOCH : 0;
  STRETCH_UNTIL : EPOCHS;
  SWEEP         : true;
  RESTART_CASE  : 2;

  -- rules of the specification
  KEEPALIVE     : true;
  WARMUP        : true;
  OVERDUE_PAUSE : true;
  RESTART_HOLD  : true;
  HOLD_ACTIVE   : true;
  DROP_OLD      : true;
  DROP_BEHIND   : true;
  FULL_WAIT     : true;
  WINDOW_UP     : true;
  HOLD_EXTEND   : true;
  COUNT_STOP    : true;

  -- proposed rules, see results.rst
  BACKSTOP_FLUSH: false;
  FETCH_WAIT    : true;
  RESTART_ORDER : false;
  QUEUED_RENEW  : false;
  DROP_WAIT     : false;

  -- environment
  KEEP_UP       : false;
  ORDER_SENT    : false;
  RESET_SWEEP   : false;

type
  seq_t      : 0..SEQ_SPACE-1;
  ghost_t    : 0..GHOST_SPACE-1;
  carrier_t  : 0..CARRIERS-1;
  flow_t     : 0..FLOWS-1;
  index_t    : 0..ENTRIES-1;
  gen_t      : 0..GENS-1;
  epoch_t    : 0..EPOCHS;
  tick_t     : 0..3*TIMEOUT;
  kind_t     : enum { COMPRESSED, INSTALL, IDLE };
  word_t     : enum { WHOLE, HEADER, TAIL, GARBLED };
  state_t    : enum { DOWN, WARM, RUN };
  outcome_t  : enum { INTACT, LOST, CUT, STRETCHED };

  segment_t : record
    seq       : seq_t;
    kind      : kind_t;
    restart   : boolean;
    truncated : boolean;
    flow      : flow_t;
    index     : index_t;
    gen       : gen_t;
    ghost     : ghost_t;
    epoch     : epoch_t;
  end;

  message_t : record
    word      : word_t;
    segment   : segment_t;
    truncated : boolean;
    age       : 0..SLOW_DELAY;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    slot  : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  entry_t : record
    segment  : segment_t;
    complete : boolean;
  end;

  stream_t : record
    count : 0..POOL;
    entry : array [0..POOL-1] of entry_t;
    open  : boolean;
    orphan: boolean;
    silence : 0..TIMEOUT+1;
  end;

  tx_entry_t : record
    valid : boolean;
    gen   : gen_t;
    flow  : flow_t;
  end;

  rx_entry_t : record
    valid : boolean;
    gen   : gen_t;
    flow  : flow_t;
    epoch : epoch_t;
  end;

  tx_carrier_t : record
    state : state_t;
    warm  : 0..TIMEOUT;
    busy  : boolean;
    air   : 0..STRETCH_MAX;
    sent  : boolean;
    order : 0..2;
  end;

  tx_t : record
    next    : ghost_t;
    epoch   : epoch_t;
    sweep   : boolean;
    window  : 0..2*TIMEOUT;
    losses  : 0..LOSSES;
    table   : array [index_t] of tx_entry_t;
    carrier : array [carrier_t] of tx_carrier_t;
  end;

  rx_t : record
    acquiring : boolean;
    expected  : seq_t;
    timer     : 0..TIMEOUT;
    behind    : 0..TIMEOUT;
    hold      : tick_t;
    flag_seen : array [carrier_t] of boolean;
    plain_seen: array [carrier_t] of boolean;
    dropped   : boolean;
    released  : boolean;
    resets    : 0..NEAR_RESETS;
    stream    : array [carrier_t] of stream_t;
    table     : array [index_t] of rx_entry_t;
    any       : boolean;
    ghost     : ghost_t;
    epoch     : epoch_t;
    last_epoch: epoch_t;
    seen      : epoch_t;
  end;

var
  stopped : boolean;
  tx      : tx_t;
  channel : array [carrier_t] of channel_t;
  rx      : rx_t;

-- ---------------------------------------------------------------------------
-- Number comparison
-- ---------------------------------------------------------------------------

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function later(n : seq_t; e : seq_t) : boolean;
begin
  return distance(n, e) >= 1 & distance(n, e) < HALF;
end;

function behind(n : seq_t; e : seq_t) : boolean;
begin
  return distance(n, e) >= HALF;
end;

function max_delay(c : carrier_t) : 0..SLOW_DELAY;
begin
  if c = SLOW then return SLOW_DELAY; else return 0; endif;
end;

function index_of(f : flow_t) : index_t;
begin
  return f % ENTRIES;
end;

-- ---------------------------------------------------------------------------
-- Transmit side
-- ---------------------------------------------------------------------------

procedure send(c : carrier_t; m : message_t);
begin
  assert channel[c].count < CHANNEL_DEPTH "channel overflow";
  channel[c].slot[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

function tail_message(truncated : boolean) : message_t;
var m : message_t;
begin
  undefine m;
  m.word := TAIL;
  m.truncated := truncated;
  m.age := 0;
  return m;
end;

function any_overdue() : boolean;
begin
  for c : carrier_t do
    if tx.carrier[c].busy & tx.carrier[c].air >= 1 then return true; endif;
  endfor;
  return false;
end;

procedure abandon(c : carrier_t);
begin
  if tx.carrier[c].busy then
    send(c, tail_message(true));
    tx.carrier[c].busy := false;
    tx.carrier[c].air := 0;
  endif;
end;

-- flagged segments of a window, then unflagged ones
procedure note_order(c : carrier_t; restart : boolean);
begin
  if ORDER_SENT then
    if restart then
      tx.carrier[c].order := 1;
    elsif tx.carrier[c].order = 1 then
      tx.carrier[c].order := 2;
    endif;
  endif;
end;

procedure enter_warmup(c : carrier_t);
begin
  if WARMUP then
    tx.carrier[c].state := WARM;
    tx.carrier[c].warm := TIMEOUT;
  else
    tx.carrier[c].state := RUN;
    tx.carrier[c].warm := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Receive side
-- ---------------------------------------------------------------------------

-- Idle segments are left out of the page count. A carrier stores at most
-- about five idle words in a timeout, against 512 words in the buffer.
function used(r : rx_t) : 0..2*POOL;
var n : 0..2*POOL;
begin
  n := 0;
  for c : carrier_t do
    for i : 0..POOL-1 do
      if i < r.stream[c].count then
        if r.stream[c].entry[i].segment.kind != IDLE then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function has_head(r : rx_t; c : carrier_t) : boolean;
begin
  return r.stream[c].count > 0 & r.stream[c].entry[0].complete;
end;

function receiving(r : rx_t; c : carrier_t; n : seq_t) : boolean;
begin
  return r.stream[c].open
       & r.stream[c].entry[r.stream[c].count - 1].segment.seq = n;
end;

function active(r : rx_t; c : carrier_t) : boolean;
begin
  return r.stream[c].silence <= TIMEOUT;
end;

procedure pop(var r : rx_t; c : carrier_t);
begin
  for i : 0..POOL-2 do
    if i + 1 < r.stream[c].count then
      r.stream[c].entry[i] := r.stream[c].entry[i + 1];
    endif;
  endfor;
  undefine r.stream[c].entry[r.stream[c].count - 1];
  r.stream[c].count := r.stream[c].count - 1;
end;

procedure pop_last(var r : rx_t; c : carrier_t);
begin
  undefine r.stream[c].entry[r.stream[c].count - 1];
  r.stream[c].count := r.stream[c].count - 1;
end;

procedure invalidate_table(var r : rx_t);
begin
  for i : index_t do
    r.table[i].valid := false;
    undefine r.table[i].gen;
    undefine r.table[i].flow;
    undefine r.table[i].epoch;
  endfor;
end;

-- decompressor and the order, data and ownership checks
procedure deliver(var r : rx_t; s : segment_t);
begin
  if r.any then
    assert s.epoch >= r.last_epoch "order: old epoch released after a new one";
  endif;
  assert s.ghost = r.ghost "order: released segment is not the one numbered E";
  r.any := true;
  r.last_epoch := s.epoch;

  switch s.kind
  case INSTALL:
    r.table[s.index].valid := true;
    r.table[s.index].gen := s.gen;
    r.table[s.index].flow := s.flow;
    r.table[s.index].epoch := s.epoch;
  case COMPRESSED:
    if r.table[s.index].valid & r.table[s.index].gen = s.gen then
      assert r.table[s.index].epoch = s.epoch "ownership: entry installed before the far-end restart";
      assert r.table[s.index].flow = s.flow "data: header restored from another flow";
    endif;
  else
    error "idle segment released";
  endswitch;
end;

function oldest_head(r : rx_t; restart_only : boolean) : seq_t;
var found : boolean;
var best : seq_t;
begin
  found := false;
  undefine best;
  for c : carrier_t do
    if has_head(r, c) & (!restart_only | r.stream[c].entry[0].segment.restart) then
      if !found then
        best := r.stream[c].entry[0].segment.seq;
        found := true;
      elsif behind(r.stream[c].entry[0].segment.seq, best) then
        best := r.stream[c].entry[0].segment.seq;
      endif;
    endif;
  endfor;
  return best;
end;

function epoch_of(r : rx_t; n : seq_t; restart_only : boolean) : epoch_t;
begin
  for c : carrier_t do
    if has_head(r, c) & (!restart_only | r.stream[c].entry[0].segment.restart) then
      if r.stream[c].entry[0].segment.seq = n then return r.stream[c].entry[0].segment.epoch; endif;
    endif;
  endfor;
  error "no head with that number";
end;

function ghost_of(r : rx_t; n : seq_t; restart_only : boolean) : ghost_t;
begin
  for c : carrier_t do
    if has_head(r, c) & (!restart_only | r.stream[c].entry[0].segment.restart) then
      if r.stream[c].entry[0].segment.seq = n then return r.stream[c].entry[0].segment.ghost; endif;
    endif;
  endfor;
  error "no head with that number";
end;

procedure advance(var r : rx_t);
begin
  r.expected := (r.expected + 1) % SEQ_SPACE;
  r.ghost := (r.ghost + 1) % GHOST_SPACE;
end;

function any_head(r : rx_t; restart_only : boolean) : boolean;
begin
  for c : carrier_t do
    if has_head(r, c) & (!restart_only | r.stream[c].entry[0].segment.restart) then
      return true;
    endif;
  endfor;
  return false;
end;

function flagged_arriving(r : rx_t) : boolean;
begin
  for c : carrier_t do
    if r.stream[c].open then
      if r.stream[c].entry[r.stream[c].count - 1].segment.restart then return true; endif;
    endif;
  endfor;
  return false;
end;

function flagged_queued(r : rx_t) : boolean;
begin
  for c : carrier_t do
    for i : 1..POOL-1 do
      if i < r.stream[c].count then
        if r.stream[c].entry[i].complete & r.stream[c].entry[i].segment.restart then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- A flagged head starts a restart outside the hold, and inside it on a
-- carrier that has shown a flagged head and then an unflagged one.
function restart_due(r : rx_t) : boolean;
begin
  for c : carrier_t do
    if has_head(r, c) then
      if r.stream[c].entry[0].segment.restart
         & (r.hold = 0 | (RESTART_ORDER & r.plain_seen[c])) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_order(var r : rx_t);
begin
  for c : carrier_t do
    r.flag_seen[c] := false;
    r.plain_seen[c] := false;
  endfor;
end;

function later_head(r : rx_t; c : carrier_t) : boolean;
begin
  return has_head(r, c) & later(r.stream[c].entry[0].segment.seq, r.expected);
end;

-- an intact segment of the current numbering that can still be released
function doomed(c : carrier_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel[c].count then
      if channel[c].slot[i].word = TAIL then return channel[c].slot[i].truncated; endif;
    endif;
  endfor;
  return false;
end;

function alive(n : seq_t) : boolean;
begin
  for c : carrier_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[c].count then
        if channel[c].slot[i].word = WHOLE | channel[c].slot[i].word = HEADER then
          if channel[c].slot[i].segment.seq = n & channel[c].slot[i].segment.kind != IDLE
             & channel[c].slot[i].segment.epoch = tx.epoch
             & !channel[c].slot[i].segment.truncated
             & (channel[c].slot[i].word = WHOLE | !doomed(c)) then
            return true;
          endif;
        endif;
      endif;
    endfor;
    for i : 0..POOL-1 do
      if i < rx.stream[c].count then
        if rx.stream[c].entry[i].segment.seq = n & rx.stream[c].entry[i].segment.kind != IDLE
           & rx.stream[c].entry[i].segment.epoch = tx.epoch
           & !rx.stream[c].entry[i].segment.truncated
           & (rx.stream[c].entry[i].complete | !doomed(c)) then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- one core cycle of the resequencer: restart detect, drop, release or skip
procedure cycle(var r : rx_t);
var head : array [carrier_t] of boolean;
var s : segment_t;
var done : boolean;
var passed : boolean;
var some_active : boolean;
var cleared : boolean;
var dropped_here : array [carrier_t] of boolean;
var fetching : boolean;
begin
  -- A head with RESTART after the first TIMEOUT starts the last two parts
  -- again, so the hold ends 2 x TIMEOUT after the last flagged head. With
  -- the count stop a flagged segment that is still arriving does the same,
  -- and with QUEUED_RENEW one that waits behind another segment.
  -- The renewal also acts while acquiring, as in the RTL, because a
  -- backstop acquisition can fall inside the hold and wait there for the
  -- flagged segment to complete.
  if HOLD_EXTEND & r.hold > 0 & r.hold < 2 * TIMEOUT
     & (any_head(r, true) | (COUNT_STOP & flagged_arriving(r))
        | (QUEUED_RENEW & flagged_queued(r))) then
    r.hold := 2 * TIMEOUT;
  endif;

  -- Restart order by carrier. With one far-end restart no flagged head can
  -- follow an unflagged one on a carrier, so plain_seen, and the flags past
  -- the hold's first part, are kept only with two. This saves states.
  if RESTART_ORDER & r.hold > 0 & (EPOCHS > 1 | r.hold > 2 * TIMEOUT) then
    for c : carrier_t do
      if has_head(r, c) then
        if r.stream[c].entry[0].segment.restart then
          r.flag_seen[c] := true;
        elsif r.flag_seen[c] & EPOCHS > 1 then
          r.plain_seen[c] := true;
        endif;
      endif;
    endfor;
  endif;

  if r.acquiring then
    if any_head(r, false) then
      r.expected := oldest_head(r, false);
      r.ghost := ghost_of(r, r.expected, false);
      r.epoch := epoch_of(r, r.expected, false);
      r.acquiring := false;
      r.timer := 0;
      r.behind := 0;
    endif;
    return;
  endif;

  if restart_due(r) then
    r.expected := oldest_head(r, true);
    r.ghost := ghost_of(r, r.expected, true);
    r.epoch := epoch_of(r, r.expected, true);
    assert r.epoch > r.seen "restart: one far-end restart detected twice";
    r.seen := r.epoch;
    invalidate_table(r);
    clear_order(r);
    r.timer := 0;
    r.behind := 0;
    if RESTART_HOLD then r.hold := 3 * TIMEOUT; endif;
    return;
  endif;

  -- rule 1, drop
  cleared := false;
  for c : carrier_t do
    head[c] := has_head(r, c);
    dropped_here[c] := false;
    if head[c] then
      s := r.stream[c].entry[0].segment;
      if DROP_OLD & r.hold > 2 * TIMEOUT & !s.restart & !r.flag_seen[c] then
        assert s.kind = IDLE | s.truncated | s.epoch != tx.epoch
          "restart: hold drops a segment numbered after the restart";
        pop(r, c);
        head[c] := false;
        dropped_here[c] := true;
        cleared := true;
        if s.kind != IDLE then r.dropped := true; endif;
      elsif s.kind = IDLE then
        if !later(s.seq, r.expected) then
          pop(r, c);
          head[c] := false;
          dropped_here[c] := true;
          cleared := true;
        endif;
      elsif DROP_BEHIND & behind(s.seq, r.expected) then
        pop(r, c);
        head[c] := false;
        dropped_here[c] := true;
        cleared := true;
        r.dropped := true;
      endif;
    endif;
  endfor;

  -- rule 2, release
  done := false;
  for c : carrier_t do
    if !done & head[c] then
      s := r.stream[c].entry[0].segment;
      if s.kind != IDLE & s.seq = r.expected then
        if !s.truncated then
          deliver(r, s);
          r.released := true;
        endif;
        pop(r, c);
        advance(r);
        r.timer := 0;
        done := true;
      endif;
    endif;
  endfor;
  if done then return; endif;

  -- rule 3, skip
  passed := true;
  some_active := false;
  for c : carrier_t do
    if active(r, c) then
      some_active := true;
      if !(head[c] & later(r.stream[c].entry[0].segment.seq, r.expected)) then
        passed := false;
      endif;
    endif;
  endfor;
  -- Rule 3a waits while a carrier whose head was dropped in this cycle
  -- still holds segments, since its next head may be E even when that
  -- carrier has fallen silent.
  fetching := false;
  for c : carrier_t do
    if FETCH_WAIT & dropped_here[c] & r.stream[c].count > 0 then fetching := true; endif;
  endfor;

  -- no skip in a drop cycle
  if !(DROP_WAIT & cleared)
     & ((passed & some_active & !fetching) | r.timer = TIMEOUT
        | (used(r) >= POOL & (!FULL_WAIT | !cleared))) then
    -- Before the far end's restart is seen, E is an old number, and the
    -- restart loads E again from the flagged heads, so a new segment that
    -- happens to carry the same number is not lost by this skip.
    assert r.epoch != tx.epoch | !alive(r.expected)
      "loss: a number is skipped while its segment is on its way";
    advance(r);
    r.timer := 0;
  endif;
end;

function quiet() : boolean;
var r : rx_t;
begin
  r := rx;
  cycle(r);
  return r = rx;
end;

-- ---------------------------------------------------------------------------
-- Number shift
-- ---------------------------------------------------------------------------

-- Only differences of numbers matter, so after every step all numbers are
-- shifted to keep E at 0. This divides the state count by the number space.
procedure shift_segment(var s : segment_t; d : ghost_t);
begin
  s.ghost := (s.ghost + GHOST_SPACE - d) % GHOST_SPACE;
  s.seq := s.ghost % SEQ_SPACE;
end;

procedure normalize();
var d : ghost_t;
begin
  if !rx.acquiring & rx.ghost != 0 then
    d := rx.ghost;
    for c : carrier_t do
      for i : 0..CHANNEL_DEPTH-1 do
        if i < channel[c].count & channel[c].slot[i].word != TAIL then
          shift_segment(channel[c].slot[i].segment, d);
        endif;
      endfor;
      for i : 0..POOL-1 do
        if i < rx.stream[c].count then
          shift_segment(rx.stream[c].entry[i].segment, d);
        endif;
      endfor;
    endfor;
    tx.next := (tx.next + GHOST_SPACE - d) % GHOST_SPACE;
    rx.expected := 0;
    rx.ghost := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "both ends up"
begin
  stopped := false;
  undefine tx;
  tx.next := 0;
  tx.epoch := 0;
  tx.sweep := false;
  tx.window := 0;
  tx.losses := 0;
  for i : index_t do
    tx.table[i].valid := false;
    tx.table[i].gen := 0;
  endfor;
  for c : carrier_t do
    tx.carrier[c].state := RUN;
    tx.carrier[c].warm := 0;
    tx.carrier[c].busy := false;
    tx.carrier[c].air := 0;
    tx.carrier[c].sent := false;
    tx.carrier[c].order := 0;
  endfor;

  undefine channel;
  for c : carrier_t do channel[c].count := 0; endfor;

  undefine rx;
  rx.acquiring := false;
  rx.expected := 0;
  rx.ghost := 0;
  rx.epoch := 0;
  rx.timer := 0;
  rx.behind := 0;
  rx.hold := 0;
  clear_order(rx);
  rx.dropped := false;
  rx.released := false;
  rx.resets := 0;
  rx.any := false;
  rx.last_epoch := 0;
  rx.seen := 0;
  for c : carrier_t do
    rx.stream[c].count := 0;
    rx.stream[c].open := false;
    rx.stream[c].orphan := false;
    rx.stream[c].silence := 0;
  endfor;
  invalidate_table(rx);
end;

-- ---------------------------------------------------------------------------
-- Sender rules
-- ---------------------------------------------------------------------------

ruleset c : carrier_t; f : flow_t; o : outcome_t do
  rule "cut segment"
    !stopped & tx.carrier[c].state = RUN & !tx.carrier[c].busy & !tx.carrier[c].sent
    & channel[c].count < CHANNEL_DEPTH - 1
    & (!OVERDUE_PAUSE | !any_overdue())
    & ((o != LOST & o != CUT) | tx.losses < LOSSES)
    & (o != STRETCHED | STRETCH & c = SLOW & tx.epoch >= STRETCH_EPOCH & tx.epoch <= STRETCH_UNTIL)
  ==>
  var s : segment_t;
  var m : message_t;
  var i : index_t;
  begin
    i := index_of(f);
    s.seq := tx.next % SEQ_SPACE;
    s.ghost := tx.next;
    s.epoch := tx.epoch;
    s.restart := tx.window > 0 & !tx.sweep;
    s.truncated := false;
    s.flow := f;
    s.index := i;
    if tx.table[i].valid & tx.table[i].flow = f then
      s.kind := COMPRESSED;
    else
      tx.table[i].valid := true;
      tx.table[i].flow := f;
      tx.table[i].gen := (tx.table[i].gen + 1) % GENS;
      s.kind := INSTALL;
    endif;
    s.gen := tx.table[i].gen;
    tx.next := (tx.next + 1) % GHOST_SPACE;
    tx.carrier[c].sent := true;
    note_order(c, s.restart);

    m.segment := s;
    m.truncated := false;
    m.age := 0;
    switch o
    case INTACT:
      m.word := WHOLE;
      send(c, m);
    case LOST:
      tx.losses := tx.losses + 1;
      m.word := GARBLED;
      send(c, m);
    case CUT:
      tx.losses := tx.losses + 1;
      m.word := WHOLE;
      m.segment.truncated := true;
      send(c, m);
    case STRETCHED:
      m.word := HEADER;
      send(c, m);
      tx.carrier[c].busy := true;
      tx.carrier[c].air := 0;
    endswitch;
  endrule;
endruleset;

ruleset c : carrier_t do
  rule "keep-alive idle segment"
    KEEPALIVE & tx.carrier[c].state != DOWN & !tx.carrier[c].busy & !tx.carrier[c].sent
    & channel[c].count < CHANNEL_DEPTH
  ==>
  var m : message_t;
  begin
    undefine m;
    m.word := WHOLE;
    m.age := 0;
    m.truncated := false;
    m.segment.seq := tx.next % SEQ_SPACE;
    m.segment.ghost := tx.next;
    m.segment.epoch := tx.epoch;
    m.segment.kind := IDLE;
    m.segment.restart := tx.window > 0 & !tx.sweep;
    m.segment.truncated := false;
    send(c, m);
    tx.carrier[c].sent := true;
    note_order(c, m.segment.restart);
  endrule;

  rule "stretched segment ends"
    tx.carrier[c].busy & channel[c].count < CHANNEL_DEPTH
  ==>
  begin
    send(c, tail_message(false));
    tx.carrier[c].busy := false;
    tx.carrier[c].air := 0;
  endrule;

  rule "code falls to 0"
    c = SLOW & tx.carrier[c].busy & channel[c].count < CHANNEL_DEPTH
  ==>
  begin
    abandon(c);
    tx.carrier[c].state := DOWN;
  endrule;

  rule "code falls below MIN_CODE"
    (c = SLOW | stopped) & tx.carrier[c].state != DOWN
    & (!KEEP_UP | c = SLOW | tx.window = 0)
  ==>
  begin
    tx.carrier[c].state := DOWN;
    tx.carrier[c].warm := 0;
  endrule;

  rule "code rises to MIN_CODE"
    !stopped & tx.carrier[c].state = DOWN & !tx.carrier[c].busy
  ==>
  begin
    enter_warmup(c);
  endrule;
endruleset;

ruleset i : index_t do
  rule "refresh sweep clears entry"
    SWEEP & tx.table[i].valid
  ==>
  begin
    tx.table[i].valid := false;
    undefine tx.table[i].flow;
  endrule;
endruleset;

-- The first number after the restart is relative to E here, because of the
-- shift. Two cases stand for the rest: at E, where old and new numbers meet,
-- and just behind it, where every new number looks behind. RESTART_CASE 0
-- or 1 keeps one of them, 2 both.
-- A further reset comes only once the window of the last one has closed,
-- and with ORDER_SENT only once every carrier has sent a flagged segment in
-- it and an unflagged one after it. With RESET_SWEEP the first tick after a
-- reset is the context table sweep, whose idle segments carry RESTART clear,
-- and the window counts from its end.
ruleset choice : 0..1 do
rule "far-end core reset"
  !stopped & tx.epoch < EPOCHS & tx.window = 0
  & (RESTART_CASE = 2 | choice = RESTART_CASE)
  & (!ORDER_SENT | tx.epoch = 0 | forall c : carrier_t do tx.carrier[c].order = 2 endforall)
  & (!KEEP_UP | tx.carrier[FAST].state != DOWN) & channel[FAST].count < CHANNEL_DEPTH & channel[SLOW].count < CHANNEL_DEPTH
==>
begin
  tx.epoch := tx.epoch + 1;
  if choice = 0 then tx.next := 0; else tx.next := GHOST_SPACE - 2; endif;
  tx.sweep := RESET_SWEEP;
  tx.window := 2 * TIMEOUT;
  for i : index_t do
    tx.table[i].valid := false;
    tx.table[i].gen := 0;
    undefine tx.table[i].flow;
  endfor;
  for c : carrier_t do
    abandon(c);
    if tx.carrier[c].state != DOWN then enter_warmup(c); endif;
    tx.carrier[c].order := 0;
  endfor;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Receiver rules
-- ---------------------------------------------------------------------------

ruleset c : carrier_t do
  rule "deframer takes a word"
    channel[c].count > 0
  ==>
  var m : message_t;
  begin
    m := channel[c].slot[0];
    for i : 0..CHANNEL_DEPTH-2 do
      if i + 1 < channel[c].count then channel[c].slot[i] := channel[c].slot[i + 1]; endif;
    endfor;
    undefine channel[c].slot[channel[c].count - 1];
    channel[c].count := channel[c].count - 1;
    rx.stream[c].silence := 0;

    switch m.word
    case WHOLE, HEADER:
      rx.stream[c].orphan := false;
      if rx.stream[c].open then
        rx.stream[c].entry[rx.stream[c].count - 1].complete := true;
        rx.stream[c].entry[rx.stream[c].count - 1].segment.truncated := true;
        rx.stream[c].open := false;
      endif;
      -- A newer idle replaces a trailing idle, which says less. With the
      -- restart order it must also match its RESTART, since the RTL stores
      -- every idle and the flagged one would otherwise never be a head.
      if m.segment.kind = IDLE & rx.stream[c].count > 0 then
        if rx.stream[c].entry[rx.stream[c].count - 1].segment.kind = IDLE
           & (!RESTART_ORDER
              | rx.stream[c].entry[rx.stream[c].count - 1].segment.restart = m.segment.restart) then
          pop_last(rx, c);
        endif;
      endif;
      if rx.stream[c].count < POOL & (m.segment.kind = IDLE | used(rx) < POOL) then
        rx.stream[c].entry[rx.stream[c].count].segment := m.segment;
        rx.stream[c].entry[rx.stream[c].count].complete := m.word = WHOLE;
        rx.stream[c].count := rx.stream[c].count + 1;
        rx.stream[c].open := m.word = HEADER;
      else
        rx.stream[c].orphan := m.word = HEADER;
      endif;
    case GARBLED:
      if rx.stream[c].open then
        rx.stream[c].entry[rx.stream[c].count - 1].complete := true;
        rx.stream[c].entry[rx.stream[c].count - 1].segment.truncated := true;
        rx.stream[c].open := false;
      endif;
      rx.stream[c].orphan := false;
    case TAIL:
      if rx.stream[c].open then
        rx.stream[c].entry[rx.stream[c].count - 1].complete := true;
        if m.truncated then
          rx.stream[c].entry[rx.stream[c].count - 1].segment.truncated := true;
        endif;
        rx.stream[c].open := false;
      elsif rx.stream[c].orphan then
        rx.stream[c].orphan := false;
      else
        error "deframer: segment end without a header";
      endif;
    endswitch;
  endrule;
endruleset;

rule "resequencer cycle"
  !quiet()
==>
begin
  cycle(rx);
  normalize();
end;

rule "near-end core reset"
  rx.resets < NEAR_RESETS
==>
begin
  rx.resets := rx.resets + 1;
  rx.acquiring := true;
  undefine rx.expected;
  rx.timer := 0;
  rx.behind := 0;
  rx.hold := 0;
  clear_order(rx);
  rx.dropped := false;
  rx.released := false;
  rx.seen := 0;
  for c : carrier_t do
    while rx.stream[c].count > 0 do pop(rx, c); endwhile;
    rx.stream[c].orphan := rx.stream[c].open;
    rx.stream[c].open := false;
    rx.stream[c].silence := TIMEOUT + 1;
  endfor;
  invalidate_table(rx);
end;

-- ---------------------------------------------------------------------------
-- Time
-- ---------------------------------------------------------------------------

function time_blocked() : boolean;
begin
  for c : carrier_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[c].count then
        if channel[c].slot[i].age >= max_delay(c) then return true; endif;
      endif;
    endfor;
    if tx.carrier[c].busy & tx.carrier[c].air >= STRETCH_MAX - 1 then return true; endif;
    if KEEPALIVE & tx.carrier[c].state != DOWN & !tx.carrier[c].busy & !tx.carrier[c].sent then
      return true;
    endif;
  endfor;
  return !quiet();
end;

rule "tick"
  !time_blocked()
==>
var missing : boolean;
var waiting : boolean;
begin
  for c : carrier_t do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[c].count then channel[c].slot[i].age := channel[c].slot[i].age + 1; endif;
    endfor;
    tx.carrier[c].sent := false;
    if tx.carrier[c].busy then tx.carrier[c].air := tx.carrier[c].air + 1; endif;
    if tx.carrier[c].state = WARM then
      if tx.carrier[c].warm > 1 then
        tx.carrier[c].warm := tx.carrier[c].warm - 1;
      else
        tx.carrier[c].state := RUN;
        tx.carrier[c].warm := 0;
      endif;
    endif;
  endfor;
  if tx.sweep then
    tx.sweep := false;
  elsif tx.window > 0 & (!WINDOW_UP | exists c : carrier_t do tx.carrier[c].state != DOWN endexists) then
    tx.window := tx.window - 1;
  endif;

  -- receiver timers
  -- A stretched segment brings words between its header and its end, and
  -- words of a segment discarded for want of a page count as heard too.
  for c : carrier_t do
    if rx.stream[c].open | rx.stream[c].orphan then
      rx.stream[c].silence := 0;
    elsif rx.stream[c].silence <= TIMEOUT then
      rx.stream[c].silence := rx.stream[c].silence + 1;
    endif;
  endfor;

  -- A tick counts for the hold when a carrier is still active at its end,
  -- which gives exactly TIMEOUT ticks after a carrier's last word.
  if rx.hold > 0
     & (!HOLD_ACTIVE | exists c : carrier_t do active(rx, c) endexists) then
    rx.hold := rx.hold - 1;
    if rx.hold = 0 | (EPOCHS = 1 & rx.hold = 2 * TIMEOUT) then clear_order(rx); endif;
  endif;

  if !rx.acquiring then
    missing := true;
    waiting := false;
    for c : carrier_t do
      if later_head(rx, c) then waiting := true; endif;
      if receiving(rx, c, rx.expected) then missing := false; endif;
    endfor;
    if missing & waiting & rx.timer < TIMEOUT then rx.timer := rx.timer + 1; endif;

    if rx.dropped & !rx.released then
      if rx.behind + 1 >= TIMEOUT then
        rx.acquiring := true;
        undefine rx.expected;
        rx.timer := 0;
        rx.behind := 0;
        if BACKSTOP_FLUSH then invalidate_table(rx); endif;
      else
        rx.behind := rx.behind + 1;
      endif;
    else
      rx.behind := 0;
    endif;
  endif;
  rx.dropped := false;
  rx.released := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- After the shift E is number 0 of its lap, so a number that the receiver
-- still holds must lie within half the number space on either side of it.
function near(g : ghost_t) : boolean;
begin
  return (!rx.acquiring & rx.epoch = tx.epoch) -> (g < HALF | g >= GHOST_SPACE - HALF);
end;

invariant "live numbers stay within half the number space of E"
  forall c : carrier_t do
    (forall i : 0..POOL-1 do
      i >= rx.stream[c].count
      | rx.stream[c].entry[i].segment.epoch != tx.epoch
      | near(rx.stream[c].entry[i].segment.ghost)
    endforall)
    &
    (forall i : 0..CHANNEL_DEPTH-1 do
      i >= channel[c].count | channel[c].slot[i].word = TAIL
      | channel[c].slot[i].segment.epoch != tx.epoch
      | near(channel[c].slot[i].segment.ghost)
    endforall)
  endforall;

-- Progress. The far end may stop for good, its carriers fall below MIN_CODE
-- and the receiver must then release or drop everything it holds. A state in
-- which nothing changes while a segment is held is reported as a deadlock.
function empty() : boolean;
begin
  return channel[FAST].count = 0 & channel[SLOW].count = 0
       & rx.stream[FAST].count = 0 & rx.stream[SLOW].count = 0;
end;

-- With KEEP_UP the fast carrier stays up through the restart window. The
-- restart window cases are run with it cleared.
rule "traffic stops"
  !stopped & (!KEEP_UP | tx.window = 0)
==>
begin
  stopped := true;
end;

rule "receiver empty, traffic resumes"
  stopped & empty()
==>
begin
  stopped := false;
end;
