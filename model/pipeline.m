-- ===========================================================================
-- pipeline.m - resequencer and reorder buffer, cycle by cycle
-- ===========================================================================

-- One rule firing is one core cycle. The rule's parameters are that cycle's
-- write into the reorder buffer. The resequencer decides on the registers as
-- they stood at the start of the cycle, so a write is seen one cycle later.

const
  SEQ_SPACE    : 8;
  HALF         : 4;
  CARRIERS     : 2;
  PAGES        : 4;
  SEGMENT_MAX  : 2;
  TIMEOUT      : 1;
  HOLD_DROP    : TIMEOUT;
  HOLD         : 3 * TIMEOUT;

  -- rule switches, all true for the design as specified
  DROP_BEHIND  : true;
  TIMER_HOLD   : true;
  FULL_SKIP    : true;
  RESTART_HOLD : true;
  FREE_DROPPED : true;

  -- proposed rule
  DROP_WAIT    : false;

  -- arrivals offered to the buffer
  WITH_IDLE    : false;
  WITH_RESTART : false;

type
  seq_t     : 0..SEQ_SPACE-1;
  carrier_t : 0..CARRIERS-1;
  count_t   : 0..PAGES;
  size_t    : 0..SEGMENT_MAX;
  action_t  : enum { NONE, DATA, IDLE_HEADER, FLAGGED, PAYLOAD, FINISH, TRUNCATE, LOSE };

  segment_t : record
    seq       : seq_t;
    idle      : boolean;
    restart   : boolean;
    truncated : boolean;
    complete  : boolean;
    pages     : size_t;
  end;

  stream_t : record
    pages     : count_t;
    segment   : array [0..PAGES-1] of segment_t;
    segments  : count_t;
    open      : boolean;
    discard   : boolean;
    silence   : 0..TIMEOUT;
    head      : segment_t;
    has_head  : boolean;
    unread    : size_t;
  end;

var
  free      : count_t;
  stream    : array [carrier_t] of stream_t;
  acquiring : boolean;
  expected  : seq_t;
  timer     : 0..TIMEOUT;
  hold      : 0..HOLD;
  next      : seq_t;
  stopped   : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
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

function free_pages() : count_t;
begin
  return free;
end;

procedure allocate(c : carrier_t);
begin
  assert free > 0 "allocation from an empty pool";
  free := free - 1;
  stream[c].pages := stream[c].pages + 1;
end;

procedure release_page(c : carrier_t);
begin
  assert stream[c].pages > 0 "page freed from an empty chain";
  assert free < PAGES "page freed twice";
  free := free + 1;
  stream[c].pages := stream[c].pages - 1;
end;

procedure push(c : carrier_t; s : segment_t);
begin
  stream[c].segment[stream[c].segments] := s;
  stream[c].segments := stream[c].segments + 1;
end;

procedure pop(c : carrier_t);
begin
  for i : 0..PAGES-2 do
    if i + 1 < stream[c].segments then stream[c].segment[i] := stream[c].segment[i + 1]; endif;
  endfor;
  undefine stream[c].segment[stream[c].segments - 1];
  stream[c].segments := stream[c].segments - 1;
end;

procedure close(c : carrier_t; truncated : boolean);
var last : 0..PAGES-1;
begin
  last := stream[c].segments - 1;
  stream[c].segment[last].complete := true;
  if truncated then stream[c].segment[last].truncated := true; endif;
  stream[c].open := false;
end;

procedure consume(c : carrier_t; dropped : boolean);
begin
  if dropped & !FREE_DROPPED then
    stream[c].unread := 0;
  else
    stream[c].unread := stream[c].head.pages;
  endif;
  undefine stream[c].head;
  stream[c].has_head := false;
end;

function oldest(restart_only : boolean) : seq_t;
var found : boolean;
var best : seq_t;
begin
  found := false;
  undefine best;
  for c : carrier_t do
    if stream[c].has_head & (!restart_only | stream[c].head.restart) then
      if !found | behind(stream[c].head.seq, best) then
        best := stream[c].head.seq;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function any_head(restart_only : boolean) : boolean;
begin
  return exists c : carrier_t do
    stream[c].has_head & (!restart_only | stream[c].head.restart)
  endexists;
end;

-- Only differences of numbers matter, so every number is shifted to keep E
-- (or, while acquiring, the next number) at 0. This divides the state count
-- by the number space.
procedure normalize();
var base : seq_t;
begin
  if acquiring then base := next; else base := expected; endif;
  if base != 0 then
    for c : carrier_t do
      for i : 0..PAGES-1 do
        if i < stream[c].segments then
          stream[c].segment[i].seq := distance(stream[c].segment[i].seq, base);
        endif;
      endfor;
      if stream[c].has_head then
        stream[c].head.seq := distance(stream[c].head.seq, base);
      endif;
    endfor;
    next := distance(next, base);
    if !acquiring then expected := 0; endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start after a core reset
-- ---------------------------------------------------------------------------

startstate "after core reset"
begin
  free := PAGES;
  undefine stream;
  for c : carrier_t do
    stream[c].pages := 0;
    stream[c].segments := 0;
    stream[c].open := false;
    stream[c].discard := false;
    stream[c].silence := TIMEOUT;
    stream[c].has_head := false;
    stream[c].unread := 0;
  endfor;
  acquiring := true;
  undefine expected;
  timer := 0;
  hold := 0;
  next := 0;
  stopped := false;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

ruleset w : carrier_t; a : action_t do
  rule "core cycle"
    (a != NONE | w = 0)
    & (!stopped | a = NONE | a = TRUNCATE)
    & (a != IDLE_HEADER | WITH_IDLE)
    & (a != FLAGGED | WITH_RESTART)
    & (a != DATA & a != FLAGGED & a != LOSE
       | acquiring | distance(next, expected) < HALF - 1)
    & (a != LOSE | w = 0)
    & ((a != PAYLOAD & a != FINISH & a != TRUNCATE)
       | stream[w].open | stream[w].discard)
    & (a != PAYLOAD | stream[w].discard
       | stream[w].segment[stream[w].segments - 1].pages < SEGMENT_MAX)
  ==>
  var start_free : count_t;
  var start_expected : seq_t;
  var start_acquiring : boolean;
  var receiving_expected : boolean;
  var waiting : boolean;
  var moved : boolean;
  var stale : array [carrier_t] of boolean;
  var loaded : boolean;
  var cleared : boolean;
  var passed : boolean;
  var some_active : boolean;
  var port_busy : boolean;
  var s : segment_t;
  begin
    -- registered state seen by this cycle's rules
    start_free := free_pages();
    start_acquiring := acquiring;
    if !acquiring then start_expected := expected; endif;
    receiving_expected := false;
    waiting := false;
    for c : carrier_t do
      stale[c] := !acquiring & stream[c].has_head;
      if stale[c] then
        stale[c] := !stream[c].head.idle & behind(stream[c].head.seq, expected);
      endif;
      if !acquiring & stream[c].open then
        if stream[c].segment[stream[c].segments - 1].seq = expected then
          receiving_expected := true;
        endif;
      endif;
      if !acquiring & stream[c].has_head then
        if later(stream[c].head.seq, expected) then waiting := true; endif;
      endif;
    endfor;
    moved := false;
    loaded := false;

    -- acquisition
    if acquiring then
      if any_head(false) then
        expected := oldest(false);
        acquiring := false;
        timer := 0;
        moved := true;
        loaded := true;
      endif;

    -- far-end restart
    elsif hold = 0 & any_head(true) then
      expected := oldest(true);
      timer := 0;
      if RESTART_HOLD then hold := HOLD; endif;
      moved := true;
      loaded := true;

    else
      -- rule 1, drop
      cleared := false;
      for c : carrier_t do
        if stream[c].has_head then
          s := stream[c].head;
          if hold > HOLD - HOLD_DROP & !s.restart then
            consume(c, true);
            cleared := true;
          elsif s.idle & !later(s.seq, expected) then
            consume(c, true);
            cleared := true;
          elsif !s.idle & DROP_BEHIND & behind(s.seq, expected) then
            consume(c, true);
            cleared := true;
          endif;
        endif;
      endfor;

      -- rule 2, release
      for c : carrier_t do
        if !moved & stream[c].has_head then
          if !stream[c].head.idle & stream[c].head.seq = expected then
            consume(c, false);
            expected := (expected + 1) % SEQ_SPACE;
            moved := true;
          endif;
        endif;
      endfor;

      -- rule 3, skip
      if !moved & !(DROP_WAIT & cleared) then
        passed := true;
        some_active := false;
        for c : carrier_t do
          if stream[c].silence < TIMEOUT then
            some_active := true;
            if !(stream[c].has_head & later(stream[c].head.seq, expected)) then
              passed := false;
            endif;
          endif;
        endfor;
        if (passed & some_active) | timer = TIMEOUT
           | (FULL_SKIP & start_free < SEGMENT_MAX) then
          expected := (expected + 1) % SEQ_SPACE;
          moved := true;
        endif;
      endif;
    endif;

    -- missing-number timer
    if moved then
      timer := 0;
    elsif !start_acquiring & waiting & (!TIMER_HOLD | !receiving_expected) & timer < TIMEOUT then
      timer := timer + 1;
    endif;
    if hold > 0 then hold := hold - 1; endif;

    -- read port: page walk first, then head fetch, lower carrier first
    port_busy := false;
    for k : carrier_t do
      if !port_busy & stream[k].unread > 0 then
        release_page(k);
        stream[k].unread := stream[k].unread - 1;
        port_busy := true;
      endif;
    endfor;
    for k : carrier_t do
      if !port_busy & !stream[k].has_head & stream[k].unread = 0 & stream[k].segments > 0 then
        if stream[k].segment[0].complete then
          stream[k].head := stream[k].segment[0];
          stream[k].has_head := true;
          pop(k);
          port_busy := true;
        endif;
      endif;
    endfor;

    -- write port: this cycle's deframer word
    switch a
    case DATA, FLAGGED, IDLE_HEADER:
      stream[w].silence := 0;
      if stream[w].open then close(w, true); endif;
      stream[w].discard := false;
      undefine s;
      s.seq := next;
      s.idle := a = IDLE_HEADER;
      s.restart := a = FLAGGED;
      s.truncated := false;
      s.complete := a = IDLE_HEADER;
      s.pages := 1;
      if a != IDLE_HEADER then next := (next + 1) % SEQ_SPACE; endif;
      if free_pages() > 0 then
        allocate(w);
        push(w, s);
        stream[w].open := a != IDLE_HEADER;
      else
        stream[w].discard := a != IDLE_HEADER;
      endif;
    case PAYLOAD:
      stream[w].silence := 0;
      if stream[w].open then
        if free_pages() > 0 then
          allocate(w);
          stream[w].segment[stream[w].segments - 1].pages :=
            stream[w].segment[stream[w].segments - 1].pages + 1;
        else
          close(w, true);
          stream[w].discard := true;
        endif;
      endif;
    case FINISH, TRUNCATE:
      stream[w].silence := 0;
      if stream[w].open then close(w, a = TRUNCATE); endif;
      stream[w].discard := false;
    case LOSE:
      next := (next + 1) % SEQ_SPACE;
    case NONE:
    endswitch;

    -- carrier activity
    for c : carrier_t do
      if !(a != NONE & a != LOSE & c = w) & stream[c].silence < TIMEOUT then
        stream[c].silence := stream[c].silence + 1;
      endif;
    endfor;

    -- a head behind E must not survive a cycle that compared it
    if !loaded then
      for c : carrier_t do
        assert !(stale[c] & stream[c].has_head) "a head stays behind E";
      endfor;
    endif;

    normalize();
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every page is free or in one chain"
  free + stream[0].pages + stream[1].pages = PAGES;

invariant "chain pages match the segments that hold them"
  forall c : carrier_t do
    stream[c].pages =
      stream[c].unread
      + (stream[c].has_head ? stream[c].head.pages : 0)
      + (stream[c].segments > 0 ? stream[c].segment[0].pages : 0)
      + (stream[c].segments > 1 ? stream[c].segment[1].pages : 0)
      + (stream[c].segments > 2 ? stream[c].segment[2].pages : 0)
      + (stream[c].segments > 3 ? stream[c].segment[3].pages : 0)
      + (stream[c].segments > 4 ? stream[c].segment[4].pages : 0)
      + (stream[c].segments > 5 ? stream[c].segment[5].pages : 0)
  endforall;

-- Progress. Traffic may stop for good, after which the deframers truncate
-- open segments and the resequencer must empty the buffer. A state in which
-- nothing changes while the buffer holds data is reported as a deadlock.
function empty() : boolean;
begin
  return forall c : carrier_t do
    stream[c].pages = 0 & !stream[c].has_head & !stream[c].open & !stream[c].discard
  endforall;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "buffer empty, traffic resumes"
  stopped & empty()
==>
begin
  stopped := false;
end;
