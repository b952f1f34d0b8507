-- ============================================================================
-- txll_pipe.m  Context and retry pipeline of one transmitter
-- ============================================================================
-- Leaves out: links 1 to 3 (their frame positions are idle cycles), the mode
-- x8 plus 2 x4, slot data (a slot is its 2-bit tag, and the slots of a link
-- carry consecutive tags), the CRC, credit counts and thresholds (one event
-- says a credit flit is due), the ring, resets and mode change. RD and SL
-- hold no state here, so the peer takes each flit as it leaves RB; the peer
-- may answer in any later cycle, which covers the two cycles more. Sizes are
-- 4 retry entries, sequence numbers modulo 10, beats of 0, 1 or 4 slots and
-- the modes x16, 2 x8 and 4 x4. The peer is reduced to its expected sequence
-- number: it asks for a replay from that number in any cycle, keeps one
-- request outstanding, and acknowledges only flits that it has accepted.

const
  HELD_SLOTS     : 4;
  PACKED         : 3;
  REGION         : 4;
  SEQ_MOD        : 10;

  -- variants for the counterexamples, as given in the checked model
  PK_BYPASS      : true;
  READY_BY_ROOM  : false;
  RETRY_DECODE_LATE : false;
  ROOM_IN_FLIGHT : true;

type
  Mode     : enum { X16, X8, X4 };
  Position : 0..3;
  Seq      : 0..SEQ_MOD-1;
  Tag      : 0..3;
  Slots    : 0..PACKED+HELD_SLOTS+4;
  Take     : 0..4;
  Used     : 0..REGION;
  BeatSize : enum { NO_BEAT, ONE_SLOT, FULL_BEAT };
  Event    : enum { NO_EVENT, ACK, RETRY, RETRY_STALE, RETRY_TO_SEND, CREDIT_DUE };
  Kind     : enum { IDLE, NO_FLIT, EMPTY, PROTOCOL, CREDIT_ACK, RETRY_FLIT,
                    REPLAY, REPLAY_START };

  -- protocol flit payload
  Content : record
    head     : Tag;
    count    : Take;
  end;

  Context : record
    slots     : Slots;
    head      : Tag;
    write     : Seq;
    ack       : Seq;
    replaying : boolean;
    replay    : Seq;
  end;

  -- one link-cycle on its way from IN to the port
  LinkCycle : record
    kind      : Kind;
    beat      : Take;
    first     : Tag;
    take      : Take;
    acks      : Used;
    restart   : boolean;
    start     : Seq;
    mark      : boolean;
    bypass    : boolean;
    context   : Context;
    seq       : Seq;
    content   : Content;
    expect_slots : Slots;
    expect_write : Seq;
  end;

  -- scheduler state at IN, projected over the link-cycles in flight
  Schedule : record
    slots      : Slots;
    write      : Seq;
    ack        : Seq;
    replaying  : boolean;
    replay     : Seq;
    mark       : boolean;
    retry_set  : boolean;
    retry      : Seq;
    acks       : Used;
    retry_send : boolean;
    credit_due : boolean;
  end;

  Peer : record
    expect    : Seq;
    waiting   : boolean;
    acked     : Seq;
    next_new  : Seq;
    next_tag  : Tag;
  end;

var
  mode        : Mode;
  position    : Position;
  slot_ready  : boolean;
  flit_ready  : boolean;
  next_tag    : Tag;
  schedule    : Schedule;
  context     : Context;
  stored      : array [Seq] of boolean;
  cx          : LinkCycle;
  pk          : LinkCycle;
  rb          : LinkCycle;
  peer        : Peer;

-- ----------------------------------------------------------------------------
-- Frame and region
-- ----------------------------------------------------------------------------

-- frame positions of link 0: every one in x16, 0 and 2 in 2 x8, 0 in 4 x4
function owns(p : Position) : boolean;
begin
  switch mode
  case X16:
    return true;
  case X8:
    return p % 2 = 0;
  else
    return p = 0;
  end;
end;

function next_position() : Position;
begin
  return (position + 1) % 4;
end;

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function room(acks_returned : boolean) : boolean;
var
  used : Seq;
begin
  if ROOM_IN_FLIGHT then
    used := distance(schedule.ack, schedule.write);
  else
    used := distance(context.ack, context.write);
  end;
  if acks_returned then
    return used + 1 <= REGION;
  else
    return used + 2 <= REGION;
  end;
end;

function in_window(s : Seq) : boolean;
begin
  return distance(schedule.ack, s) <= distance(schedule.ack, schedule.write);
end;

procedure idle(var cycle : LinkCycle);
begin
  undefine cycle;
  cycle.kind := IDLE;
end;

-- ----------------------------------------------------------------------------
-- IN: grant, flit kind and projected counts
-- ----------------------------------------------------------------------------

procedure start_replay(s : Seq);
begin
  schedule.replaying := true;
  schedule.replay := s;
  schedule.mark := true;
end;

procedure issue(size : BeatSize; event : Event; var cycle : LinkCycle;
                var retried : boolean; var cancelled : Take);
var
  beat : Take;
  own_retry : boolean;
  stale : Seq;
begin
  undefine cycle;
  cycle.restart := false;
  cycle.mark := false;

  beat := 0;
  if slot_ready & size = ONE_SLOT then beat := 1; end;
  if slot_ready & size = FULL_BEAT then beat := 4; end;
  cycle.beat := beat;
  if beat > 0 then
    cycle.first := next_tag;
    next_tag := (next_tag + beat) % 4;
  end;

  -- events held since the last link-cycle: acknowledgments, then a retry
  cycle.acks := schedule.acks;
  schedule.ack := (schedule.ack + schedule.acks) % SEQ_MOD;
  schedule.acks := 0;
  if schedule.retry_set then
    if in_window(schedule.retry) then
      start_replay(schedule.retry);
      cycle.restart := true;
      cycle.start := schedule.retry;
    end;
    schedule.retry_set := false;
    undefine schedule.retry;
  end;

  -- kind, decided ahead of this cycle's event
  cycle.take := 0;
  if !flit_ready then
    cycle.kind := NO_FLIT;
  elsif schedule.replaying & schedule.mark then
    cycle.kind := REPLAY;
  elsif schedule.retry_send then
    cycle.kind := RETRY_FLIT;
  elsif schedule.replaying then
    cycle.kind := REPLAY;
  elsif schedule.credit_due & room(true) then
    cycle.kind := CREDIT_ACK;
  elsif schedule.slots + beat >= 4 & room(false) then
    cycle.kind := PROTOCOL;
    cycle.take := 4;
  elsif beat = 0 & schedule.slots > 0 & schedule.slots < 4 & room(false) then
    cycle.kind := PROTOCOL;
    cycle.take := schedule.slots;
  else
    cycle.kind := EMPTY;
  end;

  -- a retry request in the link's own cycle turns this link-cycle into a
  -- replay after the grant; the granted beat stays in the context
  own_retry := false;
  if event = RETRY then
    own_retry := in_window(peer.expect);
    if own_retry then
      cover "retry request for a flit still in the pipeline"
        peer.expect = peer.next_new & peer.expect != schedule.write;
      start_replay(peer.expect);
    end;
  elsif event = RETRY_STALE then
    stale := (schedule.ack + SEQ_MOD - 1) % SEQ_MOD;
    assert !in_window(stale) "stale retry request inside the window";
  end;
  retried := own_retry;
  cancelled := 0;
  if own_retry then
    cancelled := cycle.take;
    cycle.restart := true;
    cycle.start := schedule.replay;
    cycle.take := 0;
    if cycle.kind != NO_FLIT then
      cycle.kind := REPLAY;
    end;
  end;

  if cycle.kind = REPLAY & schedule.replay = schedule.write then
    cycle.kind := REPLAY_START;
  end;

  -- projected state after this link-cycle
  schedule.slots := schedule.slots + beat - cycle.take;
  switch cycle.kind
  case PROTOCOL:
    schedule.write := (schedule.write + 1) % SEQ_MOD;
  case CREDIT_ACK:
    schedule.write := (schedule.write + 1) % SEQ_MOD;
    schedule.credit_due := false;
  case RETRY_FLIT:
    schedule.retry_send := false;
  case REPLAY:
    cycle.mark := schedule.mark;
    schedule.mark := false;
    schedule.replay := (schedule.replay + 1) % SEQ_MOD;
    if schedule.replay = schedule.write then
      schedule.replaying := false;
      undefine schedule.replay;
      undefine schedule.mark;
    end;
  case REPLAY_START:
    cycle.mark := true;
    schedule.replaying := false;
    undefine schedule.replay;
    undefine schedule.mark;
  else
  end;
  if !cycle.restart then
    undefine cycle.start;
  end;
  cycle.expect_slots := schedule.slots;
  cycle.expect_write := schedule.write;
end;

-- Events that arrive outside the link's own cycle, and every event but a
-- retry request received in it, wait for the link's next link-cycle.
procedure hold_event(event : Event; own : boolean);
begin
  switch event
  case ACK:
    schedule.acks := schedule.acks + 1;
  case RETRY:
    if !own then
      schedule.retry_set := true;
      schedule.retry := peer.expect;
    end;
  case RETRY_STALE:
    if !own then
      schedule.retry_set := true;
      schedule.retry := (schedule.ack + schedule.acks + SEQ_MOD - 1) % SEQ_MOD;
    end;
  case RETRY_TO_SEND:
    schedule.retry_send := true;
  case CREDIT_DUE:
    schedule.credit_due := true;
  else
  end;
end;

-- slot_ready for the next cycle: every known cause of a link-cycle without a
-- protocol flit is decoded here, and the beat must fit in the context
function ready_next(flit_ready_now : boolean; retried : boolean; cancelled : Take) : boolean;
var
  forms : boolean;
  ack : Seq;
  used : Seq;
  slots : Slots;
  late : boolean;
begin
  if !owns(next_position()) then
    return false;
  end;
  ack := (schedule.ack + schedule.acks) % SEQ_MOD;
  used := distance(ack, schedule.write);
  slots := schedule.slots;
  late := RETRY_DECODE_LATE & retried;
  if late then
    slots := slots - cancelled;
  end;
  forms := flit_ready_now
         & (!schedule.replaying | late)
         & !(schedule.retry_set & distance(ack, schedule.retry) <= used)
         & !schedule.retry_send
         & !(schedule.credit_due & used + 1 <= REGION)
         & used + 2 <= REGION;
  if READY_BY_ROOM then
    return forms & slots <= PACKED + HELD_SLOTS;
  else
    return forms & slots <= PACKED;
  end;
end;

-- ----------------------------------------------------------------------------
-- PK: context loop, header and retry buffer command
-- ----------------------------------------------------------------------------

procedure pack(var cycle : LinkCycle);
var
  c : Context;
begin
  if PK_BYPASS & cycle.bypass then
    c := context;
  else
    c := cycle.context;
  end;

  for k := 1 to REGION do
    if k <= cycle.acks then
      stored[c.ack] := false;
      c.ack := (c.ack + 1) % SEQ_MOD;
    end;
  end;

  if cycle.beat > 0 then
    if c.slots = 0 then
      c.head := cycle.first;
    elsif (c.head + c.slots) % 4 != cycle.first then
      error "beat does not follow the slots held";
    end;
    c.slots := c.slots + cycle.beat;
  end;

  if cycle.restart then
    c.replaying := true;
    c.replay := cycle.start;
  end;

  switch cycle.kind
  case PROTOCOL, CREDIT_ACK:
    if distance(c.ack, c.write) >= REGION then
      error "numbered flit with no free entry";
    end;
    cycle.seq := c.write;
    c.write := (c.write + 1) % SEQ_MOD;
    if cycle.kind = PROTOCOL then
      if c.slots < cycle.take then
        error "protocol flit formed from fewer slots than chosen";
      end;
      cycle.content.head := c.head;
      cycle.content.count := cycle.take;
      c.slots := c.slots - cycle.take;
      c.head := (c.head + cycle.take) % 4;
    end;
  case REPLAY:
    if !c.replaying | c.replay = c.write then
      error "replay flit with nothing to replay";
    end;
    cycle.seq := c.replay;
    c.replay := (c.replay + 1) % SEQ_MOD;
    if c.replay = c.write then
      c.replaying := false;
      undefine c.replay;
    end;
  case REPLAY_START:
    if c.replaying & c.replay != c.write then
      error "replay-start flit with flits left to replay";
    end;
    c.replaying := false;
    undefine c.replay;
  else
  end;

  if c.slots > PACKED + HELD_SLOTS then
    error "slot dropped: context full";
  end;
  if c.slots = 0 then
    undefine c.head;
  end;
  if c.slots != cycle.expect_slots | c.write != cycle.expect_write then
    error "context differs from the projected counts";
  end;
  context := c;
  undefine cycle.context;
  undefine cycle.bypass;
  undefine cycle.beat;
  undefine cycle.first;
  undefine cycle.take;
  undefine cycle.acks;
  undefine cycle.restart;
  undefine cycle.start;
  undefine cycle.expect_slots;
  undefine cycle.expect_write;
end;

-- ----------------------------------------------------------------------------
-- RB: one retry buffer access per cycle
-- ----------------------------------------------------------------------------

procedure access(cycle : LinkCycle);
begin
  switch cycle.kind
  case PROTOCOL, CREDIT_ACK:
    if stored[cycle.seq] then
      error "write over an unacknowledged entry";
    end;
    stored[cycle.seq] := true;
  case REPLAY:
    if !stored[cycle.seq] then
      error "replay reads an entry not in use";
    end;
  else
  end;
end;

-- ----------------------------------------------------------------------------
-- Port: the peer checks every flit
-- ----------------------------------------------------------------------------

procedure accept(cycle : LinkCycle);
begin
  if cycle.seq != peer.expect then
    error "flit out of order";
  end;
  peer.expect := (peer.expect + 1) % SEQ_MOD;
end;

procedure check_port(cycle : LinkCycle);
begin
  switch cycle.kind
  case PROTOCOL, CREDIT_ACK:
    if cycle.seq != peer.next_new then
      error "new flit with a sequence number out of order";
    end;
    if cycle.kind = PROTOCOL then
      if cycle.content.head != peer.next_tag then
        error "slot lost, duplicated or reordered";
      end;
      peer.next_tag := (peer.next_tag + cycle.content.count) % 4;
    end;
    peer.next_new := (peer.next_new + 1) % SEQ_MOD;
    if !peer.waiting then
      accept(cycle);
    end;
  case REPLAY:
    if cycle.mark then
      if !peer.waiting then
        error "replay with no retry request outstanding";
      end;
      peer.waiting := false;
      accept(cycle);
    elsif !peer.waiting then
      accept(cycle);
    end;
  case REPLAY_START:
    if !peer.waiting then
      error "replay-start flit with no retry request outstanding";
    end;
    if peer.expect != peer.next_new then
      error "replay-start flit while flits remain to replay";
    end;
    peer.waiting := false;
  else
  end;
end;

-- ----------------------------------------------------------------------------
-- Rotation
-- ----------------------------------------------------------------------------

-- Sequence numbers and slot tags are only compared for equality or by their
-- difference, so after each cycle they are moved down to make the peer's
-- acknowledgment pointer and its next expected tag zero. This keeps one
-- state per rotation.
procedure rotate_cycle(var cycle : LinkCycle; s : Seq; t : Tag);
begin
  if cycle.kind != IDLE then
    if !isundefined(cycle.first) then
      cycle.first := (cycle.first + 4 - t) % 4;
    end;
    if !isundefined(cycle.start) then
      cycle.start := (cycle.start + SEQ_MOD - s) % SEQ_MOD;
    end;
    if !isundefined(cycle.seq) then
      cycle.seq := (cycle.seq + SEQ_MOD - s) % SEQ_MOD;
    end;
    if !isundefined(cycle.content.head) then
      cycle.content.head := (cycle.content.head + 4 - t) % 4;
    end;
    if !isundefined(cycle.expect_write) then
      cycle.expect_write := (cycle.expect_write + SEQ_MOD - s) % SEQ_MOD;
    end;
    if !isundefined(cycle.context.write) then
      cycle.context.write := (cycle.context.write + SEQ_MOD - s) % SEQ_MOD;
      cycle.context.ack := (cycle.context.ack + SEQ_MOD - s) % SEQ_MOD;
      if !isundefined(cycle.context.replay) then
        cycle.context.replay := (cycle.context.replay + SEQ_MOD - s) % SEQ_MOD;
      end;
      if !isundefined(cycle.context.head) then
        cycle.context.head := (cycle.context.head + 4 - t) % 4;
      end;
    end;
  end;
end;

procedure rotate();
var
  s : Seq;
  t : Tag;
  flags : array [Seq] of boolean;
begin
  s := peer.acked;
  t := peer.next_tag;

  flags := stored;
  for k : Seq do
    stored[k] := flags[(k + s) % SEQ_MOD];
  end;

  next_tag := (next_tag + 4 - t) % 4;
  peer.next_tag := 0;
  peer.acked := 0;
  peer.expect := (peer.expect + SEQ_MOD - s) % SEQ_MOD;
  peer.next_new := (peer.next_new + SEQ_MOD - s) % SEQ_MOD;

  schedule.write := (schedule.write + SEQ_MOD - s) % SEQ_MOD;
  schedule.ack := (schedule.ack + SEQ_MOD - s) % SEQ_MOD;
  if schedule.replaying then
    schedule.replay := (schedule.replay + SEQ_MOD - s) % SEQ_MOD;
  end;
  if schedule.retry_set then
    schedule.retry := (schedule.retry + SEQ_MOD - s) % SEQ_MOD;
  end;

  context.write := (context.write + SEQ_MOD - s) % SEQ_MOD;
  context.ack := (context.ack + SEQ_MOD - s) % SEQ_MOD;
  if context.replaying then
    context.replay := (context.replay + SEQ_MOD - s) % SEQ_MOD;
  end;
  if context.slots > 0 then
    context.head := (context.head + 4 - t) % 4;
  end;

  rotate_cycle(cx, s, t);
  rotate_cycle(pk, s, t);
  rotate_cycle(rb, s, t);
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset size : BeatSize; ready_now : boolean; event : Event do
  rule "core_clk"
    (size = NO_BEAT | (slot_ready & owns(position)))
    & (ready_now | owns(next_position()))
    & (event != ACK | peer.acked != peer.expect)
    & (event != RETRY | !peer.waiting)
    & (event != RETRY_STALE | !peer.waiting)
  ==>
  var
    next_cx : LinkCycle;
    next_pk : LinkCycle;
    next_rb : LinkCycle;
    own : boolean;
    retried : boolean;
    cancelled : Take;
  begin
    -- RB access and the port
    if rb.kind != IDLE then
      access(rb);
      check_port(rb);
    end;

    -- CX reads the context before PK writes it back
    next_pk := cx;
    if next_pk.kind != IDLE then
      next_pk.bypass := pk.kind != IDLE;
      if !(PK_BYPASS & next_pk.bypass) then
        next_pk.context := context;
      end;
    end;

    next_rb := pk;
    if next_rb.kind != IDLE then
      pack(next_rb);
    end;

    -- IN
    own := owns(position);
    retried := false;
    cancelled := 0;
    if own then
      issue(size, event, next_cx, retried, cancelled);
    else
      idle(next_cx);
    end;

    -- peer events
    switch event
    case ACK:
      peer.acked := (peer.acked + 1) % SEQ_MOD;
    case RETRY:
      peer.waiting := true;
    else
    end;
    hold_event(event, own);

    rb := next_rb;
    pk := next_pk;
    cx := next_cx;

    slot_ready := ready_next(ready_now, retried, cancelled);
    flit_ready := ready_now;
    if mode != X16 then
      position := next_position();
    end;
    rotate();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset m : Mode do
  startstate
  begin
    mode := m;
    position := 0;
    slot_ready := false;
    flit_ready := false;
    next_tag := 0;

    undefine schedule;
    schedule.slots := 0;
    schedule.write := 0;
    schedule.ack := 0;
    schedule.replaying := false;
    schedule.retry_set := false;
    schedule.acks := 0;
    schedule.retry_send := false;
    schedule.credit_due := false;

    undefine context;
    context.slots := 0;
    context.write := 0;
    context.ack := 0;
    context.replaying := false;

    for k : Seq do
      stored[k] := false;
    end;
    idle(cx);
    idle(pk);
    idle(rb);

    undefine peer;
    peer.expect := 0;
    peer.waiting := false;
    peer.acked := 0;
    peer.next_new := 0;
    peer.next_tag := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "every slot sent and acknowledged"
  schedule.slots = 0 & !schedule.replaying & !peer.waiting
  & peer.acked = schedule.write & peer.next_new = schedule.write;

liveness "slot_ready rises again"
  slot_ready;

cover "beat stranded by a retry request in its own cycle"
  pk.kind = REPLAY & pk.restart & pk.beat = 4;

cover "three packed slots and a stranded beat"
  context.slots = PACKED + 4;

cover "replay restarted during a replay"
  pk.kind = REPLAY & pk.restart & rb.kind = REPLAY & !rb.mark;

cover "retry request answered by a replay-start flit"
  rb.kind = REPLAY_START;

cover "replay started with flit_ready low"
  pk.kind = NO_FLIT & pk.restart;

cover "replay paused for a retry-request flit"
  cx.kind = RETRY_FLIT & schedule.replaying;

cover "region full"
  distance(context.ack, context.write) = REGION;
