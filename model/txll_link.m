-- ============================================================================
-- txll_link.m  Retry protocol between two link layers
-- ============================================================================
-- Leaves out: slots, CRC bits and the pipeline (a link-cycle is one atomic
-- step), bifurcation, mode change, disabled links, resets and saturation. Sizes
-- are 3 retry entries per end, sequence numbers modulo 8, 2 protocol flits
-- each way with 2 credits, 2-entry channels, 2 CRC errors in all and 2-bit
-- slot tags. The retry region is one entry per sequence number, defined only
-- while in use, which equals base plus sequence modulo size when the size
-- divides 1024. A receiver times out once its request and the first flit of
-- the replay answering it are no longer in flight, or once its transmitter has
-- held the request past the bound of the retry rules. The two ends are a
-- scalarset and sequence numbers are moved down to the acknowledgment pointer
-- after each link-cycle; both only merge states that differ by a rotation or by
-- swapping the ends.

const
  REGION            : 3;
  SEQ_MOD           : 8;
  FLITS             : 2;
  CREDITS           : 2;
  QUEUE             : 2;
  ERRORS            : 2;
  ACK_THRESHOLD     : 2;
  CREDIT_THRESHOLD  : 2;

  -- variants for the counterexamples, true in the checked model
  FULL_REGION_RULE  : true;
  SINGLE_REQUEST    : true;
  RECEIVER_TIMEOUT  : true;
  PAUSE_REPLAY      : true;

type
  EndId   : scalarset(2);
  Seq     : 0..SEQ_MOD-1;
  Tag     : 0..3;
  Used    : 0..REGION;
  Credit  : 0..CREDITS;
  Total   : 0..FLITS;
  Depth   : 0..QUEUE;
  Kind    : enum { PROTOCOL, CREDIT_ACK, RETRY_REQUEST, REPLAY_START };

  Flit : record
    kind     : Kind;
    replay   : boolean;
    tag      : Tag;
    acks     : Used;
    credits  : Credit;
    seq      : Seq;
  end;

  Channel : record
    count    : Depth;
    flits    : array [0..QUEUE-1] of Flit;
  end;

  LinkLayer : record
    -- transaction layer
    injected      : Total;
    credits       : Credit;
    received      : Total;
    buffered      : Credit;
    held          : boolean;
    held_tag      : Tag;

    -- transmitter
    write         : Seq;
    ack           : Seq;
    region        : array [Seq] of Flit;
    replaying     : boolean;
    replay_ptr    : Seq;
    replay_mark   : boolean;
    ack_in        : Used;
    retry_in_set  : boolean;
    retry_in      : Seq;
    retry_out_set : boolean;
    retry_out     : Seq;
    ack_out       : Used;
    credit_out    : Credit;

    -- receiver
    expect        : Seq;
    waiting       : boolean;
    overdue       : boolean;
  end;

var
  link    : array [EndId] of LinkLayer;
  wire    : array [EndId] of Channel;  -- wire[i] carries flits from end i
  errors  : 0..ERRORS;

-- ----------------------------------------------------------------------------
-- Common procedures
-- ----------------------------------------------------------------------------

function peer(i : EndId) : EndId;
begin
  for j : EndId do
    if j != i then
      return j;
    end;
  end;
  error "one end only";
end;

function in_use(i : EndId) : Used;
begin
  return (link[i].write + SEQ_MOD - link[i].ack) % SEQ_MOD;
end;

function room(i : EndId; acks : Used) : boolean;
begin
  if !FULL_REGION_RULE then
    return in_use(i) < REGION;
  elsif acks > 0 then
    return in_use(i) < REGION;
  else
    return in_use(i) + 2 <= REGION;
  end;
end;

procedure push(i : EndId; flit : Flit);
begin
  assert wire[i].count < QUEUE "flit sent while flit_ready is low";
  wire[i].flits[wire[i].count] := flit;
  wire[i].count := wire[i].count + 1;
end;

procedure pop(i : EndId);
begin
  for k := 0 to QUEUE - 1 do
    if k + 1 < QUEUE then
      wire[i].flits[k] := wire[i].flits[k + 1];
    end;
  end;
  undefine wire[i].flits[QUEUE - 1];
  wire[i].count := wire[i].count - 1;
end;

function wire_holds_replay_mark(i : EndId) : boolean;
begin
  for k := 0 to QUEUE - 1 do
    if k < wire[i].count & wire[i].flits[k].replay then
      return true;
    end;
  end;
  return false;
end;

function wire_holds_request(i : EndId) : boolean;
begin
  for k := 0 to QUEUE - 1 do
    if k < wire[i].count & wire[i].flits[k].kind = RETRY_REQUEST then
      return true;
    end;
  end;
  return false;
end;

-- A request of end i is in flight while it is queued at either end or on the
-- wire, and its answer while the peer still has to send the first flit of the
-- replay or that flit is on the wire back.
function request_open(i : EndId) : boolean;
begin
  return link[i].retry_out_set
       | wire_holds_request(i)
       | link[peer(i)].retry_in_set
       | (link[peer(i)].replaying & link[peer(i)].replay_mark)
       | wire_holds_replay_mark(peer(i));
end;

-- ----------------------------------------------------------------------------
-- Transmitter link-cycle
-- ----------------------------------------------------------------------------

procedure apply_events(i : EndId);
var
  start : Seq;
begin
  alias tx : link[i] do

    if tx.ack_in > 0 then
      if tx.ack_in > in_use(i) then
        error "acknowledgment of more flits than are outstanding";
      end;
      for k := 1 to REGION do
        if k <= tx.ack_in then
          undefine tx.region[tx.ack];
          tx.ack := (tx.ack + 1) % SEQ_MOD;
        end;
      end;
      tx.ack_in := 0;
    end;

    if tx.retry_in_set then
      start := tx.retry_in;
      tx.retry_in_set := false;
      undefine tx.retry_in;
      if (start + SEQ_MOD - tx.ack) % SEQ_MOD <= in_use(i) then
        tx.replaying := true;
        tx.replay_ptr := start;
        tx.replay_mark := true;
      end;
    end;

  end;
end;

procedure store_and_send(i : EndId; flit : Flit);
begin
  alias tx : link[i] do
    if in_use(i) >= REGION then
      error "numbered flit written over an unacknowledged entry";
    end;
    tx.region[tx.write] := flit;
    tx.write := (tx.write + 1) % SEQ_MOD;
    push(i, flit);
  end;
end;

procedure send_credit_ack(i : EndId);
var
  flit : Flit;
begin
  undefine flit;
  flit.kind := CREDIT_ACK;
  flit.replay := false;
  flit.acks := link[i].ack_out;
  flit.credits := link[i].credit_out;
  link[i].ack_out := 0;
  link[i].credit_out := 0;
  store_and_send(i, flit);
end;

procedure send_replay(i : EndId);
var
  flit : Flit;
begin
  alias tx : link[i] do
    if tx.replay_ptr = tx.write then
      undefine flit;
      flit.kind := REPLAY_START;
      flit.replay := true;
      push(i, flit);
    else
      if isundefined(tx.region[tx.replay_ptr].kind) then
        error "replay reads an entry that is not in use";
      end;
      flit := tx.region[tx.replay_ptr];
      flit.replay := tx.replay_mark;
      push(i, flit);
      tx.replay_ptr := (tx.replay_ptr + 1) % SEQ_MOD;
    end;
    tx.replay_mark := false;
    if tx.replay_ptr = tx.write then
      tx.replaying := false;
      undefine tx.replay_ptr;
      undefine tx.replay_mark;
    end;
  end;
end;

function credit_ack_due(i : EndId) : boolean;
begin
  return (link[i].ack_out >= ACK_THRESHOLD | link[i].credit_out >= CREDIT_THRESHOLD)
       & room(i, link[i].ack_out);
end;

function credit_ack_any(i : EndId) : boolean;
begin
  return (link[i].ack_out > 0 | link[i].credit_out > 0) & room(i, link[i].ack_out);
end;

function protocol_due(i : EndId) : boolean;
begin
  return link[i].held & room(i, 0);
end;

function events_pending(i : EndId) : boolean;
begin
  return link[i].ack_in > 0 | link[i].retry_in_set;
end;

function flit_due(i : EndId) : boolean;
begin
  return link[i].replaying | link[i].retry_out_set | credit_ack_due(i)
       | protocol_due(i) | credit_ack_any(i);
end;

-- Only differences of sequence numbers matter, so every number of one
-- direction is moved down by its acknowledgment pointer after each link-cycle.
-- This keeps one state per rotation, a reduction by up to SEQ_MOD squared.
procedure rebase(i : EndId);
var
  shift  : Seq;
  region : array [Seq] of Flit;
begin
  shift := link[i].ack;
  if shift != 0 then
    alias tx : link[i] do
      region := tx.region;
      for k : Seq do
        tx.region[k] := region[(k + shift) % SEQ_MOD];
      end;
      tx.write := (tx.write + SEQ_MOD - shift) % SEQ_MOD;
      tx.ack := 0;
      if tx.replaying then
        tx.replay_ptr := (tx.replay_ptr + SEQ_MOD - shift) % SEQ_MOD;
      end;
      if tx.retry_in_set then
        tx.retry_in := (tx.retry_in + SEQ_MOD - shift) % SEQ_MOD;
      end;
    end;
    alias rx : link[peer(i)] do
      rx.expect := (rx.expect + SEQ_MOD - shift) % SEQ_MOD;
      if rx.retry_out_set then
        rx.retry_out := (rx.retry_out + SEQ_MOD - shift) % SEQ_MOD;
      end;
    end;
    for k := 0 to QUEUE - 1 do
      if k < wire[peer(i)].count & wire[peer(i)].flits[k].kind = RETRY_REQUEST then
        wire[peer(i)].flits[k].seq := (wire[peer(i)].flits[k].seq + SEQ_MOD - shift) % SEQ_MOD;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

procedure start_wait(i : EndId);
begin
  link[i].waiting := true;
  link[i].overdue := false;
  link[i].retry_out_set := true;
  link[i].retry_out := link[i].expect;
end;

procedure accept_numbered(i : EndId; flit : Flit);
begin
  alias rx : link[i] do
    if flit.kind = PROTOCOL then
      if rx.received >= link[peer(i)].injected then
        error "protocol flit delivered twice";
      end;
      if flit.tag != rx.received % 4 then
        error "protocol flit delivered out of order or with other slots";
      end;
      rx.received := rx.received + 1;
      if rx.buffered + rx.credit_out >= CREDITS then
        error "more flits received than credits given";
      end;
      rx.buffered := rx.buffered + 1;
    else
      if rx.ack_in + flit.acks > REGION then
        error "acknowledgments exceed the region";
      end;
      rx.ack_in := rx.ack_in + flit.acks;
      if rx.credits + flit.credits > CREDITS then
        error "credits received twice";
      end;
      rx.credits := rx.credits + flit.credits;
    end;
    if rx.ack_out >= REGION then
      error "acknowledgments to return exceed the peer region";
    end;
    rx.ack_out := rx.ack_out + 1;
    rx.expect := (rx.expect + 1) % SEQ_MOD;
  end;
end;

procedure receive_good(i : EndId; flit : Flit);
begin
  alias rx : link[i] do
    if flit.kind = RETRY_REQUEST then
      -- never replayed, so taken in every receiver state
      rx.retry_in_set := true;
      rx.retry_in := flit.seq;
    elsif rx.waiting then
      if flit.replay then
        rx.waiting := false;
        rx.overdue := false;
        if flit.kind != REPLAY_START then
          accept_numbered(i, flit);
        end;
      end;
    else
      if flit.replay then
        error "replay mark with no retry request outstanding";
      end;
      accept_numbered(i, flit);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset i : EndId do

  rule "transaction layer offers a flit"
    !link[i].held & link[i].injected < FLITS & link[i].credits > 0
  ==>
  begin
    link[i].held := true;
    link[i].held_tag := link[i].injected % 4;
    link[i].injected := link[i].injected + 1;
    link[i].credits := link[i].credits - 1;
  end;

  rule "transaction layer frees a receive buffer"
    link[i].buffered > 0
  ==>
  begin
    link[i].buffered := link[i].buffered - 1;
    link[i].credit_out := link[i].credit_out + 1;
  end;

  rule "link-cycle with flit_ready high"
    wire[i].count < QUEUE & (events_pending(i) | flit_due(i))
  ==>
  var
    flit : Flit;
    replay_start : boolean;
    request_held : boolean;
  begin
    apply_events(i);
    alias tx : link[i] do
      undefine flit;
      replay_start := tx.replaying & tx.replay_mark;
      request_held := tx.retry_out_set;
      if tx.replaying & (replay_start | !tx.retry_out_set | !PAUSE_REPLAY) then
        send_replay(i);
      elsif tx.retry_out_set then
        flit.kind := RETRY_REQUEST;
        flit.replay := false;
        flit.seq := tx.retry_out;
        tx.retry_out_set := false;
        undefine tx.retry_out;
        push(i, flit);
      elsif credit_ack_due(i) then
        send_credit_ack(i);
      elsif protocol_due(i) then
        flit.kind := PROTOCOL;
        flit.replay := false;
        flit.tag := tx.held_tag;
        tx.held := false;
        undefine tx.held_tag;
        store_and_send(i, flit);
      elsif credit_ack_any(i) then
        send_credit_ack(i);
      end;

      -- A request to send may wait only for the first flit of a replay. Past
      -- that its delay has no bound, so the receiver's timer may run out.
      if request_held & tx.retry_out_set & !replay_start then
        tx.overdue := true;
      end;
    end;
    rebase(i);
  end;

  rule "link-cycle with flit_ready low"
    wire[i].count = QUEUE & events_pending(i)
  ==>
  begin
    apply_events(i);
    rebase(i);
  end;

  rule "flit received"
    wire[peer(i)].count > 0
  ==>
  var
    flit : Flit;
  begin
    flit := wire[peer(i)].flits[0];
    pop(peer(i));
    receive_good(i, flit);
  end;

  rule "flit received with a CRC error"
    wire[peer(i)].count > 0 & errors > 0
  ==>
  begin
    pop(peer(i));
    errors := errors - 1;
    if !link[i].waiting then
      start_wait(i);
    elsif !SINGLE_REQUEST then
      start_wait(i);
    end;
  end;

  rule "receiver timeout"
    RECEIVER_TIMEOUT & link[i].waiting & (link[i].overdue | !request_open(i))
  ==>
  begin
    start_wait(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for i : EndId do
    undefine link[i];
    link[i].injected := 0;
    link[i].credits := CREDITS;
    link[i].received := 0;
    link[i].buffered := 0;
    link[i].held := false;
    link[i].write := 0;
    link[i].ack := 0;
    link[i].replaying := false;
    link[i].ack_in := 0;
    link[i].retry_in_set := false;
    link[i].retry_out_set := false;
    link[i].ack_out := 0;
    link[i].credit_out := 0;
    link[i].expect := 0;
    link[i].waiting := false;
    link[i].overdue := false;
    undefine wire[i];
    wire[i].count := 0;
  end;
  errors := ERRORS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "region never holds more than its entries"
  forall i : EndId do in_use(i) <= REGION end;

invariant "receiver never ahead of its peer transmitter"
  forall i : EndId do
    (link[i].expect + SEQ_MOD - link[peer(i)].ack) % SEQ_MOD <= in_use(peer(i))
  end;

liveness "every protocol flit delivered"
  forall i : EndId do link[i].received = FLITS end;

cover "replay restarted by a retry request during a replay"
  exists i : EndId do link[i].replaying & link[i].retry_in_set end;

cover "retry request answered by a replay-start flit"
  exists i : EndId do
    exists k : 0..QUEUE-1 do
      k < wire[i].count & wire[i].flits[k].kind = REPLAY_START
    end
  end;

cover "acknowledgment and retry request in one link-cycle"
  exists i : EndId do link[i].ack_in > 0 & link[i].retry_in_set end;

cover "last entry taken by a credit and acknowledgment flit"
  exists i : EndId do
    in_use(i) = REGION & link[i].region[(link[i].write + SEQ_MOD - 1) % SEQ_MOD].kind = CREDIT_ACK
  end;

cover "credit flit without acknowledgments"
  exists i : EndId do
    exists k : 0..QUEUE-1 do
      k < wire[i].count & wire[i].flits[k].kind = CREDIT_ACK & wire[i].flits[k].acks = 0
    end
  end;

cover "both regions full"
  forall i : EndId do in_use(i) = REGION end;

cover "replay paused for a retry-request flit"
  exists i : EndId do
    link[i].replaying & !link[i].replay_mark
    & exists k : 0..QUEUE-1 do
        k + 1 = wire[i].count & wire[i].flits[k].kind = RETRY_REQUEST
      end
  end;

cover "receiver timeout while a replay goes on"
  exists i : EndId do
    link[i].waiting & !request_open(i) & link[peer(i)].replaying
  end;
