-- Link protocol model

const
  ROUTERS: 3;
  VCS: 2;
  BUFFER: 4;
  PRIVATE: 1;
  SHARED: BUFFER - PRIVATE * VCS;
  QUEUE: PRIVATE + SHARED;
  -- shared entries per credit, in the short window and after it
  SHORT_WEIGHT: 2;
  LONG_WEIGHT: 1;
  -- A channel never holds more than QUEUE, so each count stops where it alone fills the allowance.
  SHORT_LIMIT: (SHARED + SHORT_WEIGHT - 1) / SHORT_WEIGHT;
  AGED_LIMIT: (SHARED + LONG_WEIGHT - 1) / LONG_WEIGHT;
  -- Only link 1 carries two packets on one channel, so only there can a credit let a phit into the shared part.
  COUNTED_LINK: 1;
  LENGTH: 2;
  PACKETS: 1;
  SOURCES: 2;
  DEPTH: 2;
  FAULTS: 2;
  LOSSES: 1;
  -- A core reset keeps the epoch and steps it, as the design does; two resets per end reach the stale-idle case.
  RESETS_PER_END: 2;
  FAULT_FIRST: 1;
  FAULT_LAST: 1;
  EPOCHS: 16;
  DATELINE_RULE: true;

type
  router: 0..ROUTERS-1;
  channel: 0..VCS-1;
  packet: 0..SOURCES*PACKETS-1;
  position: 0..LENGTH-1;
  parity: 0..1;
  epoch: 0..EPOCHS-1;
  totals: array [channel] of parity;
  level: 0..QUEUE;
  levels: array [channel] of level;
  short_counts: array [channel] of 0..SHORT_LIMIT;
  aged_counts: array [channel] of 0..AGED_LIMIT;

  message_kind: enum { DATA, CREDIT, IDLE, TRAIN1, TRAIN2 };
  message: record
    kind: message_kind;
    vc: channel;
    pkt: packet;
    index: position;
    tail: boolean;
    bad: boolean;
    count: totals;
    epoch: epoch;
    echo: epoch;
  end;
  wire: record
    size: 0..DEPTH;
    slot: array [0..DEPTH-1] of message;
  end;

  phase: enum { UP, FLUSH, READY };
  port: record
    state: phase;
    epoch: epoch;
    echo: epoch;
    sent1: boolean;
    sent2: boolean;
    heard2: boolean;
    report: boolean;
    sent: totals;
    received: totals;
  end;

  phit: record
    pkt: packet;
    index: position;
    tail: boolean;
    bad: boolean;
  end;
  queue: record
    size: level;
    slot: array [0..QUEUE-1] of phit;
  end;
  progress: record
    busy: boolean;
    pkt: packet;
    index: position;
  end;

  input: enum { NODE, LINK };
  owner: record
    busy: boolean;
    source: input;
    vc: channel;
    pkt: packet;
    index: position;
    closing: boolean;
  end;

  injector: record
    done: 0..PACKETS;
    index: position;
    dropping: boolean;
  end;

var
  -- link r runs from router r to router r+1
  forward: array [router] of wire;
  backward: array [router] of wire;
  sender: array [router] of port;
  receiver: array [router] of port;
  mirror: array [router] of levels;
  -- credits in the short window, and those that left it but are still in the long one
  short_credits: array [router] of short_counts;
  aged_credits: array [router] of aged_counts;
  buffer: array [router] of array [channel] of queue;
  arriving: array [router] of array [channel] of progress;
  discard: array [router] of array [channel] of boolean;
  output: array [router] of array [channel] of owner;
  node_output: array [router] of owner;
  ejecting: array [router] of progress;
  source: array [router] of injector;
  delivered: array [packet] of boolean;
  cut: array [packet] of boolean;
  lost: array [router] of boolean;
  resets: 0..FAULTS;
  losses: 0..LOSSES;
  sender_resets: array [router] of 0..RESETS_PER_END;
  receiver_resets: array [router] of 0..RESETS_PER_END;

-- Route helpers

-- Keep idle totals only where faults can happen, because elsewhere they never differ
function checked(l: router): boolean;
begin
  return l >= FAULT_FIRST & l <= FAULT_LAST;
end;

-- Count credits only where they can raise an allowance in use
function counted(l: router): boolean;
begin
  return l = COUNTED_LINK;
end;

function input_link(r: router): router;
begin
  return (r + ROUTERS - 1) % ROUTERS;
end;

function destination(p: packet): router;
begin
  return (p / PACKETS + 2) % ROUTERS;
end;

function output_vc(r: router; arrived: channel; from_link: boolean): channel;
begin
  if DATELINE_RULE & (r = ROUTERS - 1 | (from_link & arrived = VCS - 1)) then
    return VCS - 1;
  end;
  return 0;
end;

function shared_room(m: levels; v: channel): boolean;
var extra: 0..BUFFER;
begin
  extra := 0;
  for c: channel do
    if m[c] > PRIVATE then
      extra := extra + m[c] - PRIVATE;
    end;
  end;
  return m[v] < PRIVATE | extra < SHARED;
end;

function allowance(r: router; v: channel): 0..PRIVATE + SHORT_WEIGHT * SHORT_LIMIT + LONG_WEIGHT * AGED_LIMIT;
begin
  return PRIVATE + SHORT_WEIGHT * short_credits[r][v] + LONG_WEIGHT * aged_credits[r][v];
end;

function window_allows(r: router; v: channel): boolean;
begin
  return mirror[r][v] < allowance(r, v);
end;

-- The same credits would allow the phit if none of them had left the short window
function withheld_by_age(r: router; v: channel): boolean;
begin
  return mirror[r][v] >= allowance(r, v) & mirror[r][v] < PRIVATE + SHORT_WEIGHT * (short_credits[r][v] + aged_credits[r][v]);
end;

function fits(p: progress; h: phit): boolean;
begin
  if h.index = 0 & !h.bad then
    return !p.busy;
  end;
  return p.busy & p.pkt = h.pkt & p.index = h.index;
end;

function advance(p: progress; h: phit): progress;
var next: progress;
begin
  if h.tail then
    undefine next;
    next.busy := false;
  else
    next.busy := true;
    next.pkt := h.pkt;
    next.index := h.index + 1;
  end;
  return next;
end;

-- Wire helpers

procedure push(var w: wire; m: message);
begin
  assert w.size < DEPTH "wire overflow";
  w.slot[w.size] := m;
  w.size := w.size + 1;
end;

procedure pop(var w: wire);
begin
  for k := 0 to DEPTH - 2 do
    if k + 1 < w.size then
      w.slot[k] := w.slot[k + 1];
    end;
  end;
  w.size := w.size - 1;
  undefine w.slot[w.size];
end;

function data_message(h: phit; v: channel): message;
var m: message;
begin
  undefine m;
  m.kind := DATA;
  m.vc := v;
  m.pkt := h.pkt;
  m.index := h.index;
  m.tail := h.tail;
  m.bad := h.bad;
  return m;
end;

function control_message(k: message_kind): message;
var m: message;
begin
  undefine m;
  m.kind := k;
  return m;
end;

function credit_message(v: channel): message;
var m: message;
begin
  undefine m;
  m.kind := CREDIT;
  m.vc := v;
  return m;
end;

function idle_message(t: totals): message;
var m: message;
begin
  undefine m;
  m.kind := IDLE;
  m.count := t;
  return m;
end;

function fresh_port(e: epoch; heard: epoch): port;
var p: port;
begin
  p.state := FLUSH;
  p.epoch := e;
  p.echo := heard;
  p.sent1 := false;
  p.sent2 := false;
  p.heard2 := false;
  p.report := false;
  for c: channel do
    p.sent[c] := 0;
    p.received[c] := 0;
  end;
  return p;
end;

function training_message(p: port): message;
var m: message;
begin
  undefine m;
  if p.state = FLUSH then
    m.kind := TRAIN1;
  else
    m.kind := TRAIN2;
  end;
  m.epoch := p.epoch;
  m.echo := p.echo;
  return m;
end;

-- Move on only on an idle that echoes this training
-- A stage-2 idle while up is left over from training, so it neither restarts nor is echoed. The peer sends a
-- phit in every cycle, so a matching stage-2 idle stands until the next message from the peer replaces it.
procedure settle(var p: port);
begin
  if p.state = READY & p.sent2 & p.heard2 then
    p.state := UP;
  end;
end;

procedure hear(var p: port; m: message; var restart: boolean);
begin
  restart := false;
  if p.state = UP then
    cover "stage-2 idle ignored while up" m.kind = TRAIN2;
    restart := m.kind = TRAIN1;
  else
    -- a new echo must go out in a stage-2 idle before the port comes up
    if p.echo != m.epoch then
      p.sent2 := false;
    end;
    p.echo := m.epoch;
    p.heard2 := m.kind = TRAIN2 & m.echo = p.epoch;
    cover "training idle with an old echo ignored" m.echo != p.epoch;
    if p.state = FLUSH & p.sent1 & m.echo = p.epoch then
      p.state := READY;
    end;
    settle(p);
  end;
end;

function next_epoch(e: epoch): epoch;
begin
  return (e + 1) % EPOCHS;
end;

procedure release(var o: owner);
begin
  undefine o;
  o.busy := false;
end;

procedure mark_cut(p: packet);
begin
  cut[p] := true;
end;

-- Training entry

procedure train_sender(l: router; e: epoch; heard: epoch);
begin
  sender[l] := fresh_port(e, heard);
  lost[l] := false;
  for c: channel do
    mirror[l][c] := 0;
    if output[l][c].busy & !output[l][c].closing then
      mark_cut(output[l][c].pkt);
      if output[l][c].source = NODE then
        source[l].dropping := true;
      else
        discard[input_link(l)][output[l][c].vc] := true;
      end;
    end;
    release(output[l][c]);
  end;
end;

procedure train_receiver(l: router; e: epoch; heard: epoch);
var q: router;
begin
  q := (l + 1) % ROUTERS;
  receiver[l] := fresh_port(e, heard);
  lost[l] := false;
  for c: channel do
    for k := 0 to QUEUE - 1 do
      if k < buffer[l][c].size then
        mark_cut(buffer[l][c].slot[k].pkt);
      end;
    end;
    undefine buffer[l][c];
    buffer[l][c].size := 0;
    if arriving[l][c].busy then
      mark_cut(arriving[l][c].pkt);
    end;
    undefine arriving[l][c];
    arriving[l][c].busy := false;
    discard[l][c] := false;
    if output[q][c].busy & output[q][c].source = LINK then
      mark_cut(output[q][c].pkt);
      output[q][c].closing := true;
    end;
  end;

  -- close a partly ejected packet at once
  if node_output[q].busy & node_output[q].source = LINK then
    assert ejecting[q].busy & ejecting[q].pkt = node_output[q].pkt "node close without a packet";
    cover "partly ejected packet closed at the node" true;
    mark_cut(ejecting[q].pkt);
    undefine ejecting[q];
    ejecting[q].busy := false;
    release(node_output[q]);
  end;
end;

-- Message delivery

ruleset l: router do
  rule "receive forward"
    forward[l].size > 0
  ==>
  var m: message;
      h: phit;
      total: 0..BUFFER;
      restart: boolean;
  begin
    m := forward[l].slot[0];
    pop(forward[l]);
    if m.kind != TRAIN1 & m.kind != TRAIN2 then
      receiver[l].heard2 := false;
    end;
    switch m.kind
    case TRAIN1, TRAIN2:
      hear(receiver[l], m, restart);
      if restart then
        train_receiver(l, next_epoch(receiver[l].epoch), m.epoch);
      end;
    case DATA:
      h.pkt := m.pkt;
      h.index := m.index;
      h.tail := m.tail;
      h.bad := m.bad;
      switch receiver[l].state
      case UP:
        total := 0;
        for c: channel do
          total := total + buffer[l][c].size;
        end;
        if total = BUFFER | buffer[l][m.vc].size = QUEUE then
          error "phit arrives for a full buffer";
        end;
        if !fits(arriving[l][m.vc], h) then
          error "phit breaks its packet on arrival";
        end;
        arriving[l][m.vc] := advance(arriving[l][m.vc], h);
        buffer[l][m.vc].slot[buffer[l][m.vc].size] := h;
        buffer[l][m.vc].size := buffer[l][m.vc].size + 1;
        if checked(l) then
          receiver[l].received[m.vc] := 1 - receiver[l].received[m.vc];
        end;
      case FLUSH:
        cover "phit dropped in training" true;
        mark_cut(h.pkt);
      case READY:
        error "phit arrives before training ends";
      end;
    case IDLE:
      if receiver[l].state = UP & m.count != receiver[l].received then
        if losses = 0 then
          error "phit totals differ without a fault";
        end;
        train_receiver(l, next_epoch(receiver[l].epoch), receiver[l].echo);
      end;
    case CREDIT:
      error "credit on the forward wire";
    end;
  end;

  rule "receive backward"
    backward[l].size > 0
  ==>
  var m: message;
      restart: boolean;
  begin
    m := backward[l].slot[0];
    pop(backward[l]);
    if m.kind != TRAIN1 & m.kind != TRAIN2 then
      sender[l].heard2 := false;
    end;
    switch m.kind
    case TRAIN1, TRAIN2:
      hear(sender[l], m, restart);
      if restart then
        train_sender(l, next_epoch(sender[l].epoch), m.epoch);
      end;
    case CREDIT:
      switch sender[l].state
      case UP:
        if mirror[l][m.vc] = 0 then
          error "credit for an empty channel";
        end;
        mirror[l][m.vc] := mirror[l][m.vc] - 1;
        if counted(l) & short_credits[l][m.vc] < SHORT_LIMIT then
          short_credits[l][m.vc] := short_credits[l][m.vc] + 1;
        end;
        if checked(l) then
          sender[l].received[m.vc] := 1 - sender[l].received[m.vc];
        end;
      case FLUSH:
      case READY:
        error "credit arrives before training ends";
      end;
    case IDLE:
      if sender[l].state = UP & m.count != sender[l].received then
        if losses = 0 then
          error "credit totals differ without a fault";
        end;
        cover "credit totals mismatch retrains the link" true;
        train_sender(l, next_epoch(sender[l].epoch), sender[l].echo);
      end;
    case DATA:
      error "phit on the backward wire";
    end;
  end;
end;

-- Training progress

ruleset l: router do
  rule "sender training idle"
    sender[l].state != UP & forward[l].size = 0
  ==>
  begin
    push(forward[l], training_message(sender[l]));
    if sender[l].state = FLUSH then
      sender[l].sent1 := true;
    else
      sender[l].sent2 := true;
    end;
    settle(sender[l]);
  end;

  rule "receiver training idle"
    receiver[l].state != UP & backward[l].size = 0
  ==>
  begin
    push(backward[l], training_message(receiver[l]));
    if receiver[l].state = FLUSH then
      receiver[l].sent1 := true;
    else
      receiver[l].sent2 := true;
    end;
    settle(receiver[l]);
  end;

  -- Idle totals

  rule "sender idle"
    sender[l].state = UP & sender[l].report & forward[l].size = 0
  ==>
  begin
    push(forward[l], idle_message(sender[l].sent));
    sender[l].report := false;
  end;

  rule "receiver idle"
    receiver[l].state = UP & receiver[l].report & backward[l].size = 0
  ==>
  begin
    push(backward[l], idle_message(receiver[l].sent));
    receiver[l].report := false;
  end;
end;

-- Credit windows

-- Age credits at any time, which covers every pair of window lengths and every timing of the credits.
ruleset l: router; c: channel do
  rule "credit leaves the short window"
    short_credits[l][c] > 0
  ==>
  begin
    short_credits[l][c] := short_credits[l][c] - 1;
    if aged_credits[l][c] < AGED_LIMIT then
      aged_credits[l][c] := aged_credits[l][c] + 1;
    end;
  end;

  rule "credit leaves the long window"
    aged_credits[l][c] > 0
  ==>
  begin
    aged_credits[l][c] := aged_credits[l][c] - 1;
  end;
end;

-- Switching

function link_ready(r: router; u: channel): boolean;
begin
  return sender[r].state = UP & forward[r].size < DEPTH & shared_room(mirror[r], u) & window_allows(r, u);
end;

function withheld(r: router; u: channel): boolean;
begin
  return sender[r].state = UP & forward[r].size < DEPTH & shared_room(mirror[r], u) & !window_allows(r, u);
end;

procedure send(r: router; u: channel; h: phit);
begin
  cover "window allows a shared entry" mirror[r][u] >= PRIVATE;
  cover "only a short-window credit allows the entry" mirror[r][u] >= PRIVATE + LONG_WEIGHT * (short_credits[r][u] + aged_credits[r][u]);
  push(forward[r], data_message(h, u));
  mirror[r][u] := mirror[r][u] + 1;
  if checked(r) then
    sender[r].sent[u] := 1 - sender[r].sent[u];
    sender[r].report := true;
  end;
end;

procedure take(var o: owner; s: input; v: channel; h: phit);
begin
  if h.index = 0 then
    assert !o.busy "head granted a busy channel";
    o.busy := true;
    o.source := s;
    o.vc := v;
    o.pkt := h.pkt;
    o.closing := false;
  else
    assert o.busy & o.source = s & o.vc = v & o.pkt = h.pkt & !o.closing "phit follows into a channel it does not own";
  end;
  if h.tail then
    release(o);
  else
    o.index := h.index + 1;
  end;
end;

function may_take(o: owner; s: input; v: channel; h: phit): boolean;
begin
  if h.index = 0 then
    return !o.busy;
  end;
  return o.busy & o.source = s & o.vc = v & !o.closing;
end;

ruleset r: router; v: channel do
  rule "forward from link"
    buffer[input_link(r)][v].size > 0 & backward[input_link(r)].size < DEPTH
  ==>
  var l: router;
      h: phit;
      u: channel;
  begin
    l := input_link(r);
    h := buffer[l][v].slot[0];
    u := output_vc(r, v, true);

    -- pick the action or wait
    if discard[l][v] then
      cover "cut packet discarded at a link input" true;
      if h.tail then
        discard[l][v] := false;
      end;
    elsif destination(h.pkt) = r then
      if !may_take(node_output[r], LINK, v, h) then
        return;
      end;
      if !fits(ejecting[r], h) then
        error "phit breaks its packet at the node";
      end;
      ejecting[r] := advance(ejecting[r], h);
      take(node_output[r], LINK, v, h);
      if h.tail & !h.bad then
        assert !cut[h.pkt] "cut packet leaves as a valid packet";
        assert !delivered[h.pkt] "packet delivered twice";
        delivered[h.pkt] := true;
      end;
    else
      cover "window withholds a forwarded phit" withheld(r, u) & may_take(output[r][u], LINK, v, h);
      cover "forwarded phit withheld after its credits aged" withheld(r, u) & withheld_by_age(r, u) & may_take(output[r][u], LINK, v, h);
      if !link_ready(r, u) | !may_take(output[r][u], LINK, v, h) then
        return;
      end;
      take(output[r][u], LINK, v, h);
      send(r, u, h);
    end;

    -- free the entry and return its credit
    for k := 0 to QUEUE - 2 do
      if k + 1 < buffer[l][v].size then
        buffer[l][v].slot[k] := buffer[l][v].slot[k + 1];
      end;
    end;
    buffer[l][v].size := buffer[l][v].size - 1;
    undefine buffer[l][v].slot[buffer[l][v].size];
    push(backward[l], credit_message(v));
    if checked(l) then
      receiver[l].sent[v] := 1 - receiver[l].sent[v];
      receiver[l].report := true;
    end;
  end;
end;

ruleset r: router do
  rule "inject from node"
    r < SOURCES & source[r].done < PACKETS
  ==>
  var h: phit;
      u: channel;
  begin
    h.pkt := r * PACKETS + source[r].done;
    h.index := source[r].index;
    h.tail := source[r].index = LENGTH - 1;
    h.bad := false;
    u := output_vc(r, 0, false);
    cover "node source drops the rest of a cut packet" source[r].dropping;
    cover "window withholds a phit from the node" !source[r].dropping & withheld(r, u) & may_take(output[r][u], NODE, 0, h);
    if !source[r].dropping then
      if !link_ready(r, u) | !may_take(output[r][u], NODE, 0, h) then
        return;
      end;
      take(output[r][u], NODE, 0, h);
      send(r, u, h);
    end;
    if h.tail then
      source[r].done := source[r].done + 1;
      source[r].index := 0;
      source[r].dropping := false;
    else
      source[r].index := source[r].index + 1;
    end;
  end;
end;

ruleset r: router; u: channel do
  rule "close cut packet"
    output[r][u].busy & output[r][u].closing & link_ready(r, u)
  ==>
  var h: phit;
  begin
    h.pkt := output[r][u].pkt;
    h.index := output[r][u].index;
    h.tail := true;
    h.bad := true;
    cover "partly forwarded packet closed by a bad tail" true;
    send(r, u, h);
    release(output[r][u]);
  end;
end;

-- Faults

ruleset l: FAULT_FIRST..FAULT_LAST do
  rule "reset sender end"
    resets + losses < FAULTS & sender_resets[l] < RESETS_PER_END
  ==>
  begin
    resets := resets + 1;
    sender_resets[l] := sender_resets[l] + 1;
    train_sender(l, next_epoch(sender[l].epoch), 0);
  end;

  rule "reset receiver end"
    resets + losses < FAULTS & receiver_resets[l] < RESETS_PER_END
  ==>
  begin
    resets := resets + 1;
    receiver_resets[l] := receiver_resets[l] + 1;
    train_receiver(l, next_epoch(receiver[l].epoch), 0);
  end;
end;

ruleset l: FAULT_FIRST..FAULT_LAST; k: 0..DEPTH-1 do
  rule "lose credit"
    resets + losses < FAULTS & losses < LOSSES & k < backward[l].size & backward[l].slot[k].kind = CREDIT
  ==>
  begin
    losses := losses + 1;
    lost[l] := true;
    for j := 0 to DEPTH - 2 do
      if j >= k & j + 1 < backward[l].size then
        backward[l].slot[j] := backward[l].slot[j + 1];
      end;
    end;
    backward[l].size := backward[l].size - 1;
    undefine backward[l].slot[backward[l].size];
  end;
end;

-- Start trained and empty

startstate "trained"
begin
  undefine forward;
  undefine backward;
  undefine buffer;
  undefine arriving;
  undefine output;
  undefine node_output;
  undefine ejecting;
  for r: router do
    forward[r].size := 0;
    backward[r].size := 0;
    sender[r] := fresh_port(0, 0);
    sender[r].state := UP;
    receiver[r] := fresh_port(0, 0);
    receiver[r].state := UP;
    lost[r] := false;
    sender_resets[r] := 0;
    receiver_resets[r] := 0;
    node_output[r].busy := false;
    ejecting[r].busy := false;
    source[r].done := (r < SOURCES ? 0 : PACKETS);
    source[r].index := 0;
    source[r].dropping := false;
    for c: channel do
      mirror[r][c] := 0;
      short_credits[r][c] := 0;
      aged_credits[r][c] := 0;
      buffer[r][c].size := 0;
      arriving[r][c].busy := false;
      discard[r][c] := false;
      output[r][c].busy := false;
    end;
  end;
  for p: packet do
    delivered[p] := false;
    cut[p] := false;
  end;
  resets := 0;
  losses := 0;
end;

-- Properties

invariant "sender mirror covers the buffer"
  forall l: router do
    forall c: channel do
      (sender[l].state = UP & receiver[l].state = UP) -> mirror[l][c] >= buffer[l][c].size
    end
  end;

function in_flight(l: router; c: channel): 0..BUFFER + 2 * DEPTH;
var n: 0..BUFFER + 2 * DEPTH;
begin
  n := buffer[l][c].size;
  for k := 0 to DEPTH - 1 do
    if k < forward[l].size & forward[l].slot[k].kind = DATA & forward[l].slot[k].vc = c then
      n := n + 1;
    end;
    if k < backward[l].size & backward[l].slot[k].kind = CREDIT & backward[l].slot[k].vc = c then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "both ends agree on credits after training"
  forall l: router do
    forall c: channel do
      (sender[l].state = UP & receiver[l].state = UP & !lost[l]) -> mirror[l][c] = in_flight(l, c)
    end
  end;

function settled(): boolean;
begin
  for r: router do
    if source[r].done < PACKETS | sender[r].state != UP | receiver[r].state != UP | node_output[r].busy then
      return false;
    end;
    for c: channel do
      if buffer[r][c].size > 0 | output[r][c].busy | discard[r][c] | mirror[r][c] > 0 then
        return false;
      end;
    end;
    for k := 0 to DEPTH - 1 do
      if k < forward[r].size & forward[r].slot[k].kind = DATA then
        return false;
      end;
      if k < backward[r].size & backward[r].slot[k].kind = CREDIT then
        return false;
      end;
    end;
  end;
  if resets = 0 & losses = 0 then
    for p: packet do
      if !delivered[p] then
        return false;
      end;
    end;
  end;
  return true;
end;

liveness "traffic settles with every credit home"
  settled();
