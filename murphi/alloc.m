-- Switch allocation pipeline model

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  LENGTH: 2;
  MOST_PACKETS: 3;
  MOST_PHITS: MOST_PACKETS * LENGTH;
  BUFFER: 4;
  PRIVATE: 1;
  SHARED: BUFFER - PRIVATE * VCS;
  QUEUE: PRIVATE + SHARED;
  LONG_QUEUE: 4;
  SHORT_QUEUE: 2;
  -- tails granted in the last cycles that the registered presentation cannot show yet
  WINDOW: 3;
  ROUTES: OUTPUTS * VCS;
  -- credit windows in cycles, and shared entries per credit in the short window and after it
  SHORT_WINDOW: 3;
  LONG_WINDOW: 4;
  SHORT_WEIGHT: 2;
  LONG_WEIGHT: 1;
  MOST_CREDITS: INPUTS * VCS * MOST_PHITS;

type
  input: 0..INPUTS-1;
  output: 0..OUTPUTS-1;
  channel: 0..VCS-1;
  sequence: 0..MOST_PHITS;
  packet: 0..MOST_PACKETS-1;
  position: 0..LENGTH-1;
  level: 0..QUEUE;
  offset: 0..WINDOW-1;

  scenario: enum { ONE_CHANNEL, CONTENTION };

  route: record
    port: output;
    vc: channel;
  end;

  offer: record
    valid: boolean;
    port: output;
    vc: channel;
  end;

  grant: record
    valid: boolean;
    vc: channel;
    port: output;
    ovc: channel;
    tail: boolean;
  end;

  report: record
    valid: boolean;
    vc: channel;
  end;

  owner: record
    busy: boolean;
    source: input;
    vc: channel;
  end;

  progress: record
    busy: boolean;
    source: input;
    vc: channel;
    pkt: packet;
    index: position;
  end;

var
  traffic: scenario;

  -- partition
  arrived: array [input] of array [channel] of sequence;
  applied: array [input] of array [channel] of sequence;
  routes: array [input] of array [channel] of array [packet] of route;
  edge_grant: array [input] of grant;
  presented: array [input] of array [channel] of array [offset] of offer;
  arrival_report: array [input] of report;

  -- spine input registers
  spine_presented: array [input] of array [channel] of array [offset] of offer;
  spine_report: array [input] of report;
  spine_credit: 0..ROUTES;

  -- credits applied to the mirror in the last cycles, newest first
  credit_history: array [1..LONG_WINDOW] of 0..ROUTES;

  -- allocator
  count: array [input] of array [channel] of sequence;
  granted: array [input] of array [channel] of position;
  held_route: array [input] of array [channel] of route;
  recent_tails: array [input] of array [channel] of array [1..WINDOW] of boolean;
  started: array [input] of array [channel] of 0..MOST_PACKETS;
  channel_turn: array [input] of boolean;
  input_turn: array [output] of boolean;
  owners: array [output] of array [channel] of owner;
  mirror: array [output] of array [channel] of level;
  spine_grant: array [input] of grant;

  -- downstream
  held: array [output] of array [channel] of level;
  receiving: array [output] of array [channel] of progress;

-- Send three packets on one channel, or two there, one on the other channel and one from input 1

function packets(a: input; v: channel): 0..MOST_PACKETS;
begin
  if traffic = ONE_CHANNEL then
    return (a = 0 & v = 0 ? MOST_PACKETS : 0);
  end;
  if a = 0 & v = 0 then
    return 2;
  end;
  if a = 0 | v = 0 then
    return 1;
  end;
  return 0;
end;

-- Hold enough phits for three back-to-back packets only where they are sent
function queue_limit(): 0..LONG_QUEUE;
begin
  return (traffic = ONE_CHANNEL ? LONG_QUEUE : SHORT_QUEUE);
end;

function shared_room(o: output; v: channel): boolean;
var extra: 0..BUFFER;
begin
  extra := 0;
  for c: channel do
    if mirror[o][c] > PRIVATE then
      extra := extra + mirror[o][c] - PRIVATE;
    end;
  end;
  return mirror[o][v] < PRIVATE | extra < SHARED;
end;

function credits_within(o: output; v: channel; span: 1..LONG_WINDOW): 0..LONG_WINDOW;
var n: 0..LONG_WINDOW;
begin
  n := 0;
  for s := 1 to LONG_WINDOW do
    if s <= span & credit_history[s] = o * VCS + v + 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Weigh recent credits at the short weight and aged ones at the long weight
function window_allows(o: output; v: channel; recent: 0..MOST_CREDITS; aged: 0..MOST_CREDITS): boolean;
begin
  return mirror[o][v] < PRIVATE + SHORT_WEIGHT * recent + LONG_WEIGHT * aged;
end;

function charged(g: grant; o: output; u: channel): 0..1;
begin
  return (g.valid & g.port = o & g.ovc = u ? 1 : 0);
end;

-- Phits granted to one output channel, read or still in G and the grant register
function granted_to(o: output; u: channel): 0..MOST_CREDITS;
var n: 0..MOST_CREDITS;
    done: 0..MOST_PHITS;
begin
  n := 0;
  for a: input do
    for v: channel do
      for k: packet do
        if k < packets(a, v) & routes[a][v][k].port = o & routes[a][v][k].vc = u & applied[a][v] > k * LENGTH then
          done := applied[a][v] - k * LENGTH;
          n := n + (done > LENGTH ? LENGTH : done);
        end;
      end;
    end;
    n := n + charged(edge_grant[a], o, u) + charged(spine_grant[a], o, u);
  end;
  return n;
end;

-- Phits of all packets routed to one output channel
function routed_to(o: output; u: channel): 0..MOST_CREDITS;
var n: 0..MOST_CREDITS;
begin
  n := 0;
  for a: input do
    for v: channel do
      for k: packet do
        if k < packets(a, v) & routes[a][v][k].port = o & routes[a][v][k].vc = u then
          n := n + LENGTH;
        end;
      end;
    end;
  end;
  return n;
end;

function credits_home(o: output; u: channel): 0..MOST_CREDITS;
begin
  return granted_to(o, u) - mirror[o][u];
end;

-- Partition presentation after this cycle's read and arrival

function window_of(a: input; v: channel): array [offset] of offer;
var w: array [offset] of offer;
    k: 0..MOST_PACKETS + WINDOW;
begin
  undefine w;
  for j: offset do
    w[j].valid := false;
    k := applied[a][v] / LENGTH + j;
    if k < packets(a, v) then
      if arrived[a][v] > k * LENGTH then
        w[j].valid := true;
        w[j].port := routes[a][v][k].port;
        w[j].vc := routes[a][v][k].vc;
      end;
    end;
  end;
  return w;
end;

-- Tails granted in the last three cycles

function skip_of(a: input; v: channel): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for s := 1 to WINDOW do
    if recent_tails[a][v][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Request of one input channel from the registered state

function request(a: input; v: channel; mask: 0..1): grant;
var g: grant;
    o: offer;
    skip: 0..WINDOW;
    target: route;
    head: boolean;
    short: 0..LONG_WINDOW;
    long: 0..LONG_WINDOW;
begin
  undefine g;
  g.valid := false;
  if count[a][v] = 0 then
    return g;
  end;
  head := granted[a][v] = 0;
  if head then
    skip := skip_of(a, v);
    if skip = WINDOW then
      error "three tails in three cycles";
    end;
    o := spine_presented[a][v][skip];
    cover "head taken from the packet after next" skip = 2;
    if !o.valid then
      error "phit counted but its packet is not presented";
    end;
    if started[a][v] >= packets(a, v) then
      error "head requested after the last packet";
    end;
    if routes[a][v][started[a][v]].port != o.port | routes[a][v][started[a][v]].vc != o.vc then
      error "allocator takes the wrong presented packet";
    end;
    target.port := o.port;
    target.vc := o.vc;
    if owners[target.port][target.vc].busy then
      cover "head waits for an owned output channel" true;
      return g;
    end;
  else
    target := held_route[a][v];
    if !owners[target.port][target.vc].busy | owners[target.port][target.vc].source != a | owners[target.port][target.vc].vc != v then
      error "body phit requests a channel it does not own";
    end;
  end;
  if mask = 1 & target.port = 0 then
    cover "reserved slot masks the output" true;
    return g;
  end;
  if !shared_room(target.port, target.vc) then
    cover "phit waits for a downstream credit" true;
    return g;
  end;

  -- a withheld phit is not grantable, so the stall check below does not count it
  if mirror[target.port][target.vc] >= PRIVATE then
    short := credits_within(target.port, target.vc, SHORT_WINDOW);
    long := credits_within(target.port, target.vc, LONG_WINDOW);
    if !window_allows(target.port, target.vc, short, long - short) then
      cover "window withholds a shared entry" true;
      cover "shared entry withheld after its credits left the short window" window_allows(target.port, target.vc, long, 0);
      if !window_allows(target.port, target.vc, long, 0) then
        cover "shared entry withheld after its credits left both windows" window_allows(target.port, target.vc, short, credits_home(target.port, target.vc) - short);
      end;
      return g;
    end;
    cover "window allows a shared entry" true;
    cover "only a short-window credit allows the entry" !window_allows(target.port, target.vc, 0, long);
  end;

  g.valid := true;
  g.vc := v;
  g.port := target.port;
  g.ovc := target.vc;
  g.tail := granted[a][v] + 1 = LENGTH;
  return g;
end;

function route_of(r: 0..ROUTES-1): route;
var t: route;
begin
  t.port := r / VCS;
  t.vc := r % VCS;
  return t;
end;

-- One clock cycle

ruleset arrival0: 0..VCS; arrival1: 0..1; credit: 0..1; mask: 0..1 do
  rule "cycle"
    -- an arrival needs a phit left to send and room in the partition's queue, and only the
    -- contention traffic sees the reserved-slot mask
    (arrival0 = 0 | (arrived[0][arrival0 - 1] < packets(0, arrival0 - 1) * LENGTH & arrived[0][arrival0 - 1] - applied[0][arrival0 - 1] < queue_limit()))
    & (arrival1 = 0 | (arrived[1][arrival1 - 1] < packets(1, arrival1 - 1) * LENGTH & arrived[1][arrival1 - 1] - applied[1][arrival1 - 1] < queue_limit()))
    & (credit = 0 | held[0][0] + held[0][1] + held[1][0] + held[1][1] > 0)
    & (mask = 0 | traffic = CONTENTION)
  ==>
  var want: array [input] of array [channel] of grant;
      pick: array [input] of grant;
      winner: array [output] of 0..INPUTS;
      next_grant: array [input] of grant;
      next_report: array [input] of report;
      any_request: boolean;
      any_grant: boolean;
      v: channel;
      a: input;
      k: packet;
      index: position;
      g: grant;
      arrival: 0..VCS;
      o: output;
      u: channel;
  begin
    -- build requests and pick one channel per input
    any_request := false;
    for i: input do
      undefine pick[i];
      pick[i].valid := false;
      for c: channel do
        want[i][c] := request(i, c, mask);
        if want[i][c].valid then
          any_request := true;
        end;
      end;
      if want[i][0].valid & want[i][1].valid then
        if channel_turn[i] then
          pick[i] := want[i][1];
        else
          pick[i] := want[i][0];
        end;
      elsif want[i][0].valid then
        pick[i] := want[i][0];
      elsif want[i][1].valid then
        pick[i] := want[i][1];
      end;
    end;

    cover "both channels of one input request" want[0][0].valid & want[0][1].valid;

    -- arbitrate each output among the inputs' picks
    for p: output do
      winner[p] := INPUTS;
      if pick[0].valid & pick[0].port = p & pick[1].valid & pick[1].port = p then
        winner[p] := (input_turn[p] ? 1 : 0);
      elsif pick[0].valid & pick[0].port = p then
        winner[p] := 0;
      elsif pick[1].valid & pick[1].port = p then
        winner[p] := 1;
      end;
      if pick[0].valid & pick[0].port = p | pick[1].valid & pick[1].port = p then
        input_turn[p] := winner[p] = 0;
      end;
    end;

    cover "two inputs request one output" pick[0].valid & pick[1].valid & pick[0].port = pick[1].port;

    any_grant := false;
    for i: input do
      undefine next_grant[i];
      next_grant[i].valid := false;
      if pick[i].valid then
        if winner[pick[i].port] = i then
          next_grant[i] := pick[i];
          any_grant := true;
          channel_turn[i] := pick[i].vc = 0;
        end;
      end;
    end;

    -- stall only for a reason
    if any_request & !any_grant then
      error "allocator stalls with a grantable phit";
    end;

    -- read the phit granted two cycles ago at the partition
    for i: input do
      g := edge_grant[i];
      if g.valid then
        if applied[i][g.vc] >= arrived[i][g.vc] then
          error "grant reads a phit that has not arrived";
        end;
        k := applied[i][g.vc] / LENGTH;
        index := applied[i][g.vc] % LENGTH;
        if routes[i][g.vc][k].port != g.port | routes[i][g.vc][k].vc != g.ovc then
          error "phit sent to the wrong output";
        end;
        if (index = LENGTH - 1) != g.tail then
          error "tail marking differs from the packet";
        end;
        applied[i][g.vc] := applied[i][g.vc] + 1;

        -- deliver downstream
        if held[g.port][g.ovc] = QUEUE then
          error "downstream channel overflows";
        end;
        held[g.port][g.ovc] := held[g.port][g.ovc] + 1;
        if index = 0 then
          if receiving[g.port][g.ovc].busy then
            error "two packets merge on one output channel";
          end;
          receiving[g.port][g.ovc].busy := true;
          receiving[g.port][g.ovc].source := i;
          receiving[g.port][g.ovc].vc := g.vc;
          receiving[g.port][g.ovc].pkt := k;
        else
          if !receiving[g.port][g.ovc].busy | receiving[g.port][g.ovc].source != i | receiving[g.port][g.ovc].vc != g.vc | receiving[g.port][g.ovc].pkt != k | receiving[g.port][g.ovc].index + 1 != index then
            error "phit out of order on an output channel";
          end;
        end;
        if g.tail then
          undefine receiving[g.port][g.ovc];
          receiving[g.port][g.ovc].busy := false;
        else
          receiving[g.port][g.ovc].index := index;
        end;
      end;
    end;
    if held[0][0] + held[0][1] > BUFFER | held[1][0] + held[1][1] > BUFFER then
      error "downstream buffer overflows";
    end;

    -- accept arrivals at the partition
    for i: input do
      arrival := (i = 0 ? arrival0 : arrival1);
      undefine next_report[i];
      next_report[i].valid := false;
      if arrival > 0 then
        v := arrival - 1;
        arrived[i][v] := arrived[i][v] + 1;
        next_report[i].valid := true;
        next_report[i].vc := v;
      end;
    end;

    -- count last cycle's registered arrivals and this cycle's grants
    for i: input do
      if spine_report[i].valid then
        count[i][spine_report[i].vc] := count[i][spine_report[i].vc] + 1;
      end;
      if next_grant[i].valid then
        g := next_grant[i];
        count[i][g.vc] := count[i][g.vc] - 1;
        if granted[i][g.vc] = 0 then
          started[i][g.vc] := started[i][g.vc] + 1;
          held_route[i][g.vc].port := g.port;
          held_route[i][g.vc].vc := g.ovc;
          owners[g.port][g.ovc].busy := true;
          owners[g.port][g.ovc].source := i;
          owners[g.port][g.ovc].vc := g.vc;
        end;
        if g.tail then
          granted[i][g.vc] := 0;
          undefine held_route[i][g.vc];
          undefine owners[g.port][g.ovc];
          owners[g.port][g.ovc].busy := false;
        else
          granted[i][g.vc] := granted[i][g.vc] + 1;
        end;
      end;
      for c: channel do
        for s := WINDOW to 2 by -1 do
          recent_tails[i][c][s] := recent_tails[i][c][s - 1];
        end;
        recent_tails[i][c][1] := next_grant[i].valid & next_grant[i].vc = c & next_grant[i].tail;
      end;
    end;

    -- return last cycle's registered credit and charge this cycle's grants
    if spine_credit > 0 then
      o := (spine_credit - 1) / VCS;
      u := (spine_credit - 1) % VCS;
      if mirror[o][u] = 0 then
        error "credit for an empty channel";
      end;
      mirror[o][u] := mirror[o][u] - 1;
    end;
    for s := LONG_WINDOW to 2 by -1 do
      credit_history[s] := credit_history[s - 1];
    end;

    -- Record a credit only if its channel's occupancy and the phits left for it can still reach a grant beyond the
    -- private entry, the only grant that reads the windows. Other credits would only multiply the states.
    credit_history[1] := 0;
    if spine_credit > 0 then
      if mirror[o][u] + routed_to(o, u) - granted_to(o, u) > PRIVATE then
        credit_history[1] := spine_credit;
      end;
    end;
    for i: input do
      if next_grant[i].valid then
        mirror[next_grant[i].port][next_grant[i].ovc] := mirror[next_grant[i].port][next_grant[i].ovc] + 1;
      end;
    end;

    -- return one credit from the first occupied downstream channel into the spine input register
    spine_credit := 0;
    if credit > 0 then
      for r := ROUTES - 1 to 0 by -1 do
        if held[r / VCS][r % VCS] > 0 then
          spine_credit := r + 1;
        end;
      end;
      held[(spine_credit - 1) / VCS][(spine_credit - 1) % VCS] := held[(spine_credit - 1) / VCS][(spine_credit - 1) % VCS] - 1;
    end;

    -- move the registers on
    for i: input do
      spine_report[i] := arrival_report[i];
      arrival_report[i] := next_report[i];
      for c: channel do
        spine_presented[i][c] := presented[i][c];
        presented[i][c] := window_of(i, c);
      end;
      edge_grant[i] := spine_grant[i];
      spine_grant[i] := next_grant[i];
    end;
  end;
end;

-- Start empty with every route chosen

procedure empty_router();
begin
  undefine owners;
  undefine receiving;
  undefine held_route;
  for a: input do
    undefine edge_grant[a];
    edge_grant[a].valid := false;
    undefine spine_grant[a];
    spine_grant[a].valid := false;
    undefine arrival_report[a];
    arrival_report[a].valid := false;
    undefine spine_report[a];
    spine_report[a].valid := false;
    channel_turn[a] := false;
    for v: channel do
      arrived[a][v] := 0;
      applied[a][v] := 0;
      count[a][v] := 0;
      granted[a][v] := 0;
      started[a][v] := 0;
      for s := 1 to WINDOW do
        recent_tails[a][v][s] := false;
      end;
      for j: offset do
        undefine presented[a][v][j];
        presented[a][v][j].valid := false;
        undefine spine_presented[a][v][j];
        spine_presented[a][v][j].valid := false;
      end;
    end;
  end;
  for o: output do
    input_turn[o] := false;
    for u: channel do
      owners[o][u].busy := false;
      mirror[o][u] := 0;
      held[o][u] := 0;
      receiving[o][u].busy := false;
    end;
  end;
  spine_credit := 0;
  for s := 1 to LONG_WINDOW do
    credit_history[s] := 0;
  end;
end;

-- Fix the first packet's route, because the outputs and channels are alike up to renaming
ruleset second: 0..ROUTES-1; third: 0..ROUTES-1 do
startstate "three packets on one channel"
begin
  undefine routes;
  traffic := ONE_CHANNEL;
  routes[0][0][0] := route_of(0);
  routes[0][0][1] := route_of(second);
  routes[0][0][2] := route_of(third);
  empty_router();
end;
end;

-- Send the packets of channel 1 and input 1 to output 0, where they meet the first packet
-- Only the second packet can use output 1, so its channel 1 there is channel 0 renamed and is left out.
ruleset second: 0..ROUTES-2; fourth: 0..VCS-1; fifth: 0..VCS-1 do
startstate "packets on two channels and two inputs"
begin
  undefine routes;
  traffic := CONTENTION;
  routes[0][0][0] := route_of(0);
  routes[0][0][1] := route_of(second);
  routes[0][1][0] := route_of(fourth);
  routes[1][0][0] := route_of(fifth);
  empty_router();
end;
end;

-- Properties

function pending(g: grant; v: channel): 0..1;
begin
  return (g.valid & g.vc = v ? 1 : 0);
end;

invariant "count matches the phits reported and not yet granted"
  forall a: input do
    forall v: channel do
      applied[a][v] + pending(edge_grant[a], v) + pending(spine_grant[a], v) + count[a][v]
        + (spine_report[a].valid & spine_report[a].vc = v ? 1 : 0)
        + (arrival_report[a].valid & arrival_report[a].vc = v ? 1 : 0) = arrived[a][v]
    end
  end;

invariant "mirror equals downstream occupancy and credits in flight"
  forall o: output do
    forall u: channel do
      mirror[o][u] = held[o][u] + (spine_credit = o * VCS + u + 1 ? 1 : 0)
        + charged(edge_grant[0], o, u) + charged(edge_grant[1], o, u)
        + charged(spine_grant[0], o, u) + charged(spine_grant[1], o, u)
    end
  end;

invariant "drained router holds no credit or channel"
  (forall a: input do
    forall v: channel do
      applied[a][v] = packets(a, v) * LENGTH
    end
  end
  & forall o: output do
    forall u: channel do
      held[o][u] = 0
    end
  end
  & spine_credit = 0)
  -> forall o: output do
    forall u: channel do
      mirror[o][u] = 0 & !owners[o][u].busy
    end
  end;

invariant "channel holds no more than its credits home allow"
  forall o: output do
    forall u: channel do
      mirror[o][u] <= PRIVATE | mirror[o][u] <= PRIVATE + SHORT_WEIGHT * credits_home(o, u)
    end
  end;
