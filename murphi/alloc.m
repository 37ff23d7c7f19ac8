-- Switch allocation pipeline model

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;
  PACKETS: 2;
  LENGTH: 2;
  PHITS: PACKETS * LENGTH;
  BUFFER: 4;
  PRIVATE: 1;
  SHARED: BUFFER - PRIVATE * VCS;
  QUEUE: PRIVATE + SHARED;
  INPUT_QUEUE: 2;
  -- cycles from the spine grant register to the presentation that reflects it
  LAG: 2;

type
  input: 0..INPUTS-1;
  output: 0..OUTPUTS-1;
  channel: 0..VCS-1;
  sequence: 0..PHITS;
  packet: 0..PACKETS-1;
  position: 0..LENGTH-1;
  level: 0..QUEUE;

  route: record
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

  presentation: record
    valid: boolean;
    port: output;
    ovc: channel;
    len: 2..LENGTH;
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
  -- partition side
  arrived: array [input] of array [channel] of sequence;
  applied: array [input] of array [channel] of sequence;
  routes: array [input] of array [channel] of array [packet] of route;
  stage: array [input] of array [1..LAG] of grant;

  -- spine side
  count: array [input] of array [channel] of sequence;
  granted: array [input] of array [channel] of position;
  owners: array [output] of array [channel] of owner;
  mirror: array [output] of array [channel] of level;

  -- downstream side
  held: array [output] of array [channel] of level;
  receiving: array [output] of array [channel] of progress;

-- Input 0 sends two packets on channel 0 and one on channel 1, input 1 one on channel 0

function limit(a: input; v: channel): sequence;
begin
  if a = 0 & v = 0 then
    return PHITS;
  end;
  if a = 0 | v = 0 then
    return LENGTH;
  end;
  return 0;
end;

-- Presentation seen by the spine

function head_of(i: input; v: channel; ahead: 0..1): presentation;
var p: presentation;
    k: 0..PACKETS;
begin
  undefine p;
  p.valid := false;
  k := applied[i][v] / LENGTH + ahead;
  if k < PACKETS then
    if arrived[i][v] > k * LENGTH then
      p.valid := true;
      p.port := routes[i][v][k].port;
      p.ovc := routes[i][v][k].vc;
      p.len := LENGTH;
    end;
  end;
  return p;
end;

function may_send(m: array [channel] of level; v: channel): boolean;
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

-- Tails granted but not yet reflected in the presentation

function open_tails(i: input; v: channel): 0..LAG;
var n: 0..LAG;
begin
  n := 0;
  for s := 1 to LAG do
    if stage[i][s].valid & stage[i][s].vc = v & stage[i][s].tail then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Request of one input channel this cycle

function request(i: input; v: channel): grant;
var g: grant;
    p: presentation;
    tails: 0..LAG;
begin
  undefine g;
  g.valid := false;
  if count[i][v] = 0 then
    return g;
  end;
  tails := open_tails(i, v);
  if tails > 1 then
    error "more than one unreflected tail, head and next do not suffice";
  end;
  p := head_of(i, v, tails);
  if !p.valid then
    error "phit counted but its packet is not presented";
  end;
  if granted[i][v] = 0 then
    if owners[p.port][p.ovc].busy then
      return g;
    end;
  else
    if !owners[p.port][p.ovc].busy | owners[p.port][p.ovc].source != i | owners[p.port][p.ovc].vc != v then
      error "body phit requests a channel it does not own";
    end;
  end;
  if !may_send(mirror[p.port], p.ovc) then
    return g;
  end;
  g.valid := true;
  g.vc := v;
  g.port := p.port;
  g.ovc := p.ovc;
  g.tail := granted[i][v] + 1 = p.len;
  return g;
end;

-- One clock cycle

ruleset arrival0: 0..VCS; arrival1: 0..VCS; credit: 0..OUTPUTS*VCS; mask: 0..1 do
  rule "cycle"
    true
  ==>
  var next: array [input] of grant;
      want: array [input] of array [channel] of grant;
      taken: array [output] of boolean;
      first: input;
      prefer: channel;
      i: input;
      v: channel;
      arrival: 0..VCS;
      k: packet;
      index: position;
      g: grant;
  begin
    first := 0;
    prefer := 0;

    -- allocate for the next grant register
    for o: output do
      taken[o] := false;
    end;
    for a: input do
      for c: channel do
        undefine want[a][c];
        want[a][c].valid := false;
      end;
    end;
    for a: input do
      i := (a + first) % INPUTS;
      undefine next[i];
      next[i].valid := false;
      for b: channel do
        v := (b + prefer) % VCS;
        want[i][v] := request(i, v);
        if !next[i].valid & want[i][v].valid then
          if !taken[want[i][v].port] & !(mask = 1 & want[i][v].port = 0) then
            next[i] := want[i][v];
            taken[want[i][v].port] := true;
          end;
        end;
      end;
    end;

    -- stall only for a reason
    for a: input do
      for c: channel do
        if want[a][c].valid & !(mask = 1 & want[a][c].port = 0) & !next[0].valid & !next[1].valid then
          error "allocator stalls with a grantable phit";
        end;
      end;
    end;

    -- update the spine state
    for a: input do
      if next[a].valid then
        g := next[a];
        count[a][g.vc] := count[a][g.vc] - 1;
        mirror[g.port][g.ovc] := mirror[g.port][g.ovc] + 1;
        if granted[a][g.vc] = 0 then
          owners[g.port][g.ovc].busy := true;
          owners[g.port][g.ovc].source := a;
          owners[g.port][g.ovc].vc := g.vc;
        end;
        if g.tail then
          granted[a][g.vc] := 0;
          undefine owners[g.port][g.ovc];
          owners[g.port][g.ovc].busy := false;
        else
          granted[a][g.vc] := granted[a][g.vc] + 1;
        end;
      end;
    end;

    -- read the oldest grant and deliver its phit
    for a: input do
      g := stage[a][LAG];
      if g.valid then
        k := applied[a][g.vc] / LENGTH;
        index := applied[a][g.vc] % LENGTH;
        if applied[a][g.vc] >= arrived[a][g.vc] then
          error "grant reads a phit that has not arrived";
        end;
        if routes[a][g.vc][k].port != g.port | routes[a][g.vc][k].vc != g.ovc then
          error "phit sent to the wrong output";
        end;
        if (index = LENGTH - 1) != g.tail then
          error "tail marking differs from the packet";
        end;
        applied[a][g.vc] := applied[a][g.vc] + 1;
        if held[g.port][g.ovc] = QUEUE then
          error "downstream buffer overflows";
        end;
        held[g.port][g.ovc] := held[g.port][g.ovc] + 1;
        if index = 0 then
          if receiving[g.port][g.ovc].busy then
            error "two packets merge on one output channel";
          end;
          receiving[g.port][g.ovc].busy := true;
          receiving[g.port][g.ovc].source := a;
          receiving[g.port][g.ovc].vc := g.vc;
          receiving[g.port][g.ovc].pkt := k;
        else
          if !receiving[g.port][g.ovc].busy | receiving[g.port][g.ovc].source != a | receiving[g.port][g.ovc].vc != g.vc | receiving[g.port][g.ovc].pkt != k | receiving[g.port][g.ovc].index + 1 != index then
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
      for s := LAG to 2 by -1 do
        stage[a][s] := stage[a][s - 1];
      end;
      stage[a][1] := next[a];
    end;

    -- return one credit from downstream
    if credit > 0 then
      if held[(credit - 1) / VCS][(credit - 1) % VCS] > 0 then
        held[(credit - 1) / VCS][(credit - 1) % VCS] := held[(credit - 1) / VCS][(credit - 1) % VCS] - 1;
        mirror[(credit - 1) / VCS][(credit - 1) % VCS] := mirror[(credit - 1) / VCS][(credit - 1) % VCS] - 1;
      end;
    end;

    -- accept arrivals and report them
    for a: input do
      if a = 0 then
        arrival := arrival0;
      else
        arrival := arrival1;
      end;
      if arrival > 0 then
        v := arrival - 1;
        if arrived[a][v] < limit(a, v) & arrived[a][v] - applied[a][v] < INPUT_QUEUE then
          count[a][v] := count[a][v] + 1;
          arrived[a][v] := arrived[a][v] + 1;
        end;
      end;
    end;
  end;
end;

-- Start empty with every route chosen

-- Fix the first packet's route, because the outputs and channels are alike up to renaming
ruleset second: 0..3; third: 0..3; fourth: 0..3 do
startstate "empty"
begin
  undefine routes;
  routes[0][0][0].port := 0;
  routes[0][0][0].vc := 0;
  routes[0][0][1].port := second / 2;
  routes[0][0][1].vc := second % 2;
  routes[0][1][0].port := third / 2;
  routes[0][1][0].vc := third % 2;
  routes[1][0][0].port := fourth / 2;
  routes[1][0][0].vc := fourth % 2;
  undefine owners;
  undefine receiving;
  undefine stage;
  for a: input do
    for v: channel do
      arrived[a][v] := 0;
      applied[a][v] := 0;
      count[a][v] := 0;
      granted[a][v] := 0;
    end;
    for s := 1 to LAG do
      stage[a][s].valid := false;
    end;
  end;
  for o: output do
    for u: channel do
      owners[o][u].busy := false;
      mirror[o][u] := 0;
      held[o][u] := 0;
      receiving[o][u].busy := false;
    end;
  end;
end;
end;

-- Properties

invariant "count matches the phits not yet granted"
  forall a: input do
    forall v: channel do
      count[a][v] + applied[a][v] + (stage[a][1].valid & stage[a][1].vc = v ? 1 : 0) + (stage[a][2].valid & stage[a][2].vc = v ? 1 : 0) = arrived[a][v]
    end
  end;

invariant "mirror covers downstream"
  forall o: output do
    forall u: channel do
      mirror[o][u] >= held[o][u]
    end
  end;

invariant "drained router holds no credit or channel"
  (forall a: input do
    forall v: channel do
      applied[a][v] = limit(a, v)
    end
  end
  & forall o: output do
    forall u: channel do
      held[o][u] = 0
    end
  end)
  -> forall o: output do
    forall u: channel do
      mirror[o][u] = 0 & !owners[o][u].busy
    end
  end;
