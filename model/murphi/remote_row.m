const
  SLICES: 2;
  BUFFER: 2;
  CACHE: 2;
  TAGS: 2;
  ROWS: 2;
  GROUPS: 2;
  LAYERS: 2;
  LAYER: 1;

  ADDRESSES: SLICES * ROWS;
  LOCAL: ADDRESSES;
  NONE: ADDRESSES + 1;
  EMPTY: 0;

type
  Slice: 0..SLICES - 1;
  Tag: 0..TAGS - 1;
  Layer: 0..LAYERS - 1;
  Address: 0..ADDRESSES - 1;
  Choice: 0..NONE;
  Data: 0..ADDRESSES * LAYERS;
  Count: 0..BUFFER;

  Request: record
    source: Slice;
    tag: Tag;
    address: Address;
  end;

  Response: record
    dest: Slice;
    tag: Tag;
    data: Data;
    address: Address;
  end;

  RequestQueue: record
    count: Count;
    entry: array [0..BUFFER - 1] of Request;
  end;

  ResponseQueue: record
    count: Count;
    entry: array [0..BUFFER - 1] of Response;
  end;

  Need: record
    kind: enum { Unused, Local, Remote };
    address: Address;
  end;

  Walker: record
    state: enum { Idle, Lookup, Stalled, Done };
    group: 0..GROUPS;
    replays: 0..2;
    need: array [0..1] of Need;
  end;

  Miss: record
    state: enum { Free, Send, Waiting };
    address: Address;
  end;

  CacheEntry: record
    valid: boolean;
    address: Address;
    data: Data;
  end;

  Cache: record
    entry: array [0..CACHE - 1] of CacheEntry;
    fill: 0..CACHE - 1;
  end;

var
  phase: enum { Walk, Finished };

  request_credit: array [Slice] of Count;
  request_switch: array [Slice] of RequestQueue;
  request_port_credit: array [Slice] of Count;
  request_port: array [Slice] of RequestQueue;
  request_priority: array [Slice] of Slice;

  response_credit: array [Slice] of Count;
  response_switch: array [Slice] of ResponseQueue;
  response_port_credit: array [Slice] of Count;
  response_port: array [Slice] of ResponseQueue;
  response_priority: array [Slice] of Slice;

  walker: array [Slice] of Walker;
  miss: array [Slice] of array [Tag] of Miss;
  cache: array [Slice] of Cache;

-- owner contents
-- row 0 of each owner is held in both layers and rewritten in layer 1. Row 1
-- is held in layer 0 only. In layer 1, owner 0 holds its block but not its
-- brick, so base plus mask count points at the brick of row 0, and owner 1
-- holds no block.

function owner(address: Address): Slice;
begin
  return address / ROWS;
end;

function row_of(address: Address): 0..ROWS - 1;
begin
  return address % ROWS;
end;

function written(address: Address; l: Layer): Data;
begin
  return 1 + address * LAYERS + l;
end;

function block_held(address: Address; l: Layer): boolean;
begin
  return !(row_of(address) = 1 & owner(address) = 1 & l = 1);
end;

function brick_held(address: Address; l: Layer): boolean;
begin
  return !(row_of(address) = 1 & l = 1);
end;

function stored(address: Address; l: Layer): Data;
begin
  if block_held(address, l) & brick_held(address, l) then
    return written(address, l);
  endif;
  return EMPTY;
end;

function bank_word(address: Address; l: Layer): Data;
begin
  if brick_held(address, l) then
    return written(address, l);
  endif;
  return written(address - row_of(address), l);
end;

-- queue helpers

procedure pop_request(var q: RequestQueue);
begin
  for i: 0..BUFFER - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_request(var q: RequestQueue; r: Request);
begin
  assert q.count < BUFFER "request buffer overrun";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_response(var q: ResponseQueue);
begin
  for i: 0..BUFFER - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_response(var q: ResponseQueue; r: Response);
begin
  assert q.count < BUFFER "response buffer overrun";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure invalidate(var c: Cache);
begin
  for e: 0..CACHE - 1 do
    c.entry[e].valid := false;
    undefine c.entry[e].address;
    undefine c.entry[e].data;
  endfor;
  c.fill := 0;
end;

function request_waiting(j: Slice; i: Slice): boolean;
begin
  return request_switch[i].count > 0 & owner(request_switch[i].entry[0].address) = j;
end;

function response_waiting(j: Slice; i: Slice): boolean;
begin
  return response_switch[i].count > 0 & response_switch[i].entry[0].dest = j;
end;

function cached(s: Slice; address: Address): boolean;
begin
  for e: 0..CACHE - 1 do
    if cache[s].entry[e].valid then
      if cache[s].entry[e].address = address then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function cached_data(s: Slice; address: Address): Data;
begin
  for e: 0..CACHE - 1 do
    if cache[s].entry[e].valid then
      if cache[s].entry[e].address = address then
        return cache[s].entry[e].data;
      endif;
    endif;
  endfor;
  error "cached_data without a hit";
  return EMPTY;
end;

function needs_local(s: Slice): boolean;
begin
  return walker[s].need[0].kind = Local | walker[s].need[1].kind = Local;
end;

function all_answered(s: Slice): boolean;
begin
  for t: Tag do
    if miss[s][t].state != Free then
      return false;
    endif;
  endfor;
  return true;
end;

-- slice 0 walks two groups and slice 1 one, which is enough for a fill to
-- evict a row that the stalled group hit

function groups(s: Slice): 1..GROUPS;
begin
  if s = 0 then
    return GROUPS;
  endif;
  return 1;
end;

function group_hits(s: Slice): boolean;
begin
  for i: 0..1 do
    if walker[s].need[i].kind = Remote then
      if !cached(s, walker[s].need[i].address) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- one or two rows a group, listed once each
function legal(first: Choice; second: Choice): boolean;
begin
  return first < second & first != NONE;
end;

procedure choose(s: Slice; first: Choice; second: Choice);
begin
  for i: 0..1 do
    undefine walker[s].need[i];
    walker[s].need[i].kind := Unused;
  endfor;
  if first = LOCAL then
    walker[s].need[0].kind := Local;
  else
    walker[s].need[0].kind := Remote;
    walker[s].need[0].address := first;
  endif;
  if second = LOCAL then
    walker[s].need[1].kind := Local;
  elsif second != NONE then
    walker[s].need[1].kind := Remote;
    walker[s].need[1].address := second;
  endif;
  walker[s].replays := 0;
  walker[s].state := Lookup;
end;

-- the caches still hold rows of the previous layer
startstate "reset"
begin
  phase := Walk;
  for s: Slice do
    request_credit[s] := BUFFER;
    request_port_credit[s] := BUFFER;
    request_switch[s].count := 0;
    request_port[s].count := 0;
    undefine request_switch[s].entry;
    undefine request_port[s].entry;
    request_priority[s] := 0;
    response_credit[s] := BUFFER;
    response_port_credit[s] := BUFFER;
    response_switch[s].count := 0;
    response_port[s].count := 0;
    undefine response_switch[s].entry;
    undefine response_port[s].entry;
    response_priority[s] := 0;
    walker[s].state := Idle;
    walker[s].group := 0;
    walker[s].replays := 0;
    undefine walker[s].need;
    for t: Tag do
      miss[s][t].state := Free;
      undefine miss[s][t].address;
    endfor;
    for e: 0..CACHE - 1 do
      cache[s].entry[e].valid := true;
      cache[s].entry[e].address := s * CACHE + e;
      cache[s].entry[e].data := written(s * CACHE + e, LAYER - 1);
    endfor;
    cache[s].fill := 0;
  endfor;
end;

ruleset s: Slice do

  -- walk start and the rows of the first group
  ruleset first: Choice; second: Choice do
    rule "walk start"
      phase = Walk & walker[s].state = Idle & walker[s].group = 0 & legal(first, second)
    ==>
    begin
      invalidate(cache[s]);
      choose(s, first, second);
    end;
  end;

  -- lookup and replay
  -- a request waiting at the slice takes the table and banks first
  rule "lookup misses"
    walker[s].state = Lookup & (!needs_local(s) | request_port[s].count = 0) & !group_hits(s)
  ==>
  var
    free: 0..TAGS;
  begin
    for i: 0..1 do
      if walker[s].need[i].kind = Remote then
        if !cached(s, walker[s].need[i].address) then
          free := TAGS;
          for t: Tag do
            if free = TAGS & miss[s][t].state = Free then
              free := t;
            endif;
          endfor;
          assert free < TAGS "no free request tag";
          miss[s][free].state := Send;
          miss[s][free].address := walker[s].need[i].address;
        endif;
      endif;
    endfor;
    walker[s].state := Stalled;
  end;

  ruleset first: Choice; second: Choice do
    rule "lookup hits"
      walker[s].state = Lookup & (!needs_local(s) | request_port[s].count = 0) & group_hits(s)
      & legal(first, second) & (walker[s].group + 1 < groups(s) | (first = 0 & second = NONE))
    ==>
    begin
      for i: 0..1 do
        if walker[s].need[i].kind = Remote then
          assert cached_data(s, walker[s].need[i].address) = stored(walker[s].need[i].address, LAYER)
            "row from the cache differs from the owner's row";
        endif;
      endfor;
      cover "group looked up with a local row" needs_local(s);
      walker[s].group := walker[s].group + 1;
      if walker[s].group = groups(s) then
        undefine walker[s].need;
        walker[s].replays := 0;
        walker[s].state := Done;
      else
        choose(s, first, second);
      endif;
    end;
  end;

  -- a fill can evict the other row of the group once, so two replays are
  -- enough, and the bound keeps the state graph free of cycles
  rule "replay"
    walker[s].state = Stalled & all_answered(s)
  ==>
  begin
    assert walker[s].replays < 2 "group replayed a third time";
    walker[s].replays := walker[s].replays + 1;
    walker[s].state := Lookup;
  end;

  -- request out
  ruleset t: Tag do
    rule "send request"
      miss[s][t].state = Send & request_credit[s] > 0
    ==>
    var
      r: Request;
    begin
      r.source := s;
      r.tag := t;
      r.address := miss[s][t].address;
      cover "request to own slice" owner(r.address) = s;
      cover "two requests outstanding" miss[s][1 - t].state = Waiting;
      push_request(request_switch[s], r);
      request_credit[s] := request_credit[s] - 1;
      miss[s][t].state := Waiting;
    end;
  end;

  -- request network, output s
  rule "request switch"
    (request_waiting(s, 0) | request_waiting(s, 1)) & request_port_credit[s] > 0
  ==>
  var
    winner: Slice;
  begin
    cover "two inputs meet at one request output" request_waiting(s, 0) & request_waiting(s, 1);
    if request_waiting(s, request_priority[s]) then
      winner := request_priority[s];
    else
      winner := 1 - request_priority[s];
    endif;
    push_request(request_port[s], request_switch[winner].entry[0]);
    pop_request(request_switch[winner]);
    request_credit[winner] := request_credit[winner] + 1;
    request_port_credit[s] := request_port_credit[s] - 1;
    request_priority[s] := 1 - winner;
    cover "request buffer full" request_port[s].count = BUFFER;
  end;

  -- request server
  rule "serve request"
    request_port[s].count > 0 & response_credit[s] > 0
  ==>
  var
    q: Request;
    r: Response;
  begin
    q := request_port[s].entry[0];
    assert phase = Walk "request outside a walk";
    cover "walk waits for a request" walker[s].state = Lookup & needs_local(s);
    cover "request served before the owner walks" walker[s].state = Idle;
    pop_request(request_port[s]);
    request_port_credit[s] := request_port_credit[s] + 1;
    r.dest := q.source;
    r.tag := q.tag;
    r.address := q.address;
    if block_held(q.address, LAYER) & brick_held(q.address, LAYER) then
      r.data := bank_word(q.address, LAYER);
    else
      r.data := EMPTY;
    endif;
    push_response(response_switch[s], r);
    response_credit[s] := response_credit[s] - 1;
  end;

  -- response network, output s
  rule "response switch"
    (response_waiting(s, 0) | response_waiting(s, 1)) & response_port_credit[s] > 0
  ==>
  var
    winner: Slice;
  begin
    cover "two inputs meet at one response output" response_waiting(s, 0) & response_waiting(s, 1);
    if response_waiting(s, response_priority[s]) then
      winner := response_priority[s];
    else
      winner := 1 - response_priority[s];
    endif;
    push_response(response_port[s], response_switch[winner].entry[0]);
    pop_response(response_switch[winner]);
    response_credit[winner] := response_credit[winner] + 1;
    response_port_credit[s] := response_port_credit[s] - 1;
    response_priority[s] := 1 - winner;
  end;

  -- cache fill
  rule "fill"
    response_port[s].count > 0
  ==>
  var
    r: Response;
    e: 0..CACHE - 1;
  begin
    r := response_port[s].entry[0];
    assert walker[s].state = Stalled "response to a slice that is not stalled";
    assert miss[s][r.tag].state = Waiting "response without a request";
    assert miss[s][r.tag].address = r.address "response tag names another row";
    cover "responses out of order" r.tag = 1 & miss[s][0].state = Waiting;
    cover "row not held comes back" stored(r.address, LAYER) = EMPTY & block_held(r.address, LAYER);
    pop_response(response_port[s]);
    response_port_credit[s] := response_port_credit[s] + 1;
    e := cache[s].fill;
    cover "fill evicts a row of the stalled group"
      cache[s].entry[e].valid
      & ((walker[s].need[0].kind = Remote & cache[s].entry[e].address = walker[s].need[0].address)
       | (walker[s].need[1].kind = Remote & cache[s].entry[e].address = walker[s].need[1].address));
    cache[s].entry[e].valid := true;
    cache[s].entry[e].address := r.address;
    cache[s].entry[e].data := r.data;
    cache[s].fill := (e + 1) % CACHE;
    miss[s][r.tag].state := Free;
    undefine miss[s][r.tag].address;
  end;

end;

-- walks complete, then clear
rule "clear"
  phase = Walk & walker[0].state = Done & walker[1].state = Done
==>
begin
  for s: Slice do
    assert request_switch[s].count = 0 & request_port[s].count = 0 "request network not drained";
    assert response_switch[s].count = 0 & response_port[s].count = 0 "response network not drained";
    assert request_credit[s] = BUFFER & request_port_credit[s] = BUFFER "request credits not returned";
    assert response_credit[s] = BUFFER & response_port_credit[s] = BUFFER "response credits not returned";
    invalidate(cache[s]);
    walker[s].state := Idle;
    walker[s].group := 0;
  endfor;
  phase := Finished;
end;

rule "finished"
  phase = Finished
==>
begin
end;

-- credits
invariant "request credits conserved"
  forall s: Slice do
    request_credit[s] + request_switch[s].count = BUFFER
    & request_port_credit[s] + request_port[s].count = BUFFER
  end;

invariant "response credits conserved"
  forall s: Slice do
    response_credit[s] + response_switch[s].count = BUFFER
    & response_port_credit[s] + response_port[s].count = BUFFER
  end;
