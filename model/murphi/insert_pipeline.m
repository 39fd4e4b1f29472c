const
  SLICES: 2;
  PLACES: 4;
  WIDTH: 2;
  INSERT_QUEUE: 2;
  NUMBER_QUEUE: 4;
  SETS: 2;
  BRICKS: 2;
  KEYS: 6;
  BEATS: 7;
  LIMIT: 4;

type
  Slice: 0..SLICES - 1;
  Key: 0..KEYS - 1;
  Bit: 0..1;
  Way: 0..1;
  Set: 0..SETS - 1;
  Brick: 0..BRICKS - 1;
  Pointer: 0..BRICKS;
  Index: 0..LIMIT;
  Lane: 0..WIDTH - 1;
  Code: enum { Accepted, DropWay, DropBrick };
  Move: enum { FirstKey, SecondKey, NextSlot, NextRow, NextBrick, NextKey, SkipKey };

  Voxel: record
    key: Key;
    brick: Bit;
    row: Bit;
    slot: Bit;
  end;

  Entry: record
    valid: boolean;
    key: Key;
    mask: array [Bit] of boolean;
    base: Brick;
  end;

  Table: array [Way] of array [Set] of Entry;

  Bank: array [Brick] of array [Bit] of array [Bit] of Index;

  OpenBlock: record
    state: enum { NoBlock, InTable, Dropped };
    key: Key;
    way: Way;
    set: Set;
    entry: Entry;
  end;

  NumberEntry: record
    brick: Brick;
    row: Bit;
    slot: Bit;
    numbered: boolean;
    index: Index;
  end;

  OpenRow: record
    valid: boolean;
    brick: Brick;
    row: Bit;
    slot: array [Bit] of Index;
  end;

  Broadcast: record
    valid: boolean;
    base: Index;
    mark: array [Lane] of boolean;
    own: array [Slice] of array [Lane] of boolean;
    drain: boolean;
  end;

  SliceBroadcast: record
    valid: boolean;
    base: Index;
    mark: array [Lane] of boolean;
    own: array [Lane] of boolean;
    drain: boolean;
  end;

  Place: record
    mark: boolean;
    voxel: boolean;
    slice: Slice;
    position: Voxel;
    complete: boolean;
    code: Code;
    expect: Code;
    brick: Brick;
  end;

  SliceState: record
    queue: array [0..INSERT_QUEUE - 1] of Voxel;
    queued: 0..INSERT_QUEUE;
    stage: enum { Ready, Read, Decide, Displace };
    open: OpenBlock;
    pointer: Pointer;
    read: array [Way] of Entry;
    other: array [Way] of Entry;
    out_valid: boolean;
    out_code: Code;
    credit_return: boolean;
    numbers: array [0..NUMBER_QUEUE - 1] of NumberEntry;
    waiting: 0..NUMBER_QUEUE;
    numbered: 0..NUMBER_QUEUE;
    broadcast: SliceBroadcast;
    row: OpenRow;
    draining: boolean;
    drained: boolean;
  end;

  ReferenceOpen: record
    state: enum { NoReference, Placed, Lost };
    key: Key;
    way: Way;
    set: Set;
  end;

var
  phase: enum { Insert, Done };
  source: record
    sending: boolean;
    beats: 0..BEATS;
    last: Voxel;
  end;

  rob: array [0..PLACES - 1] of Place;
  places: 0..PLACES;
  counter: Index;
  credit: array [Slice] of 0..INSERT_QUEUE;
  broadcast: Broadcast;

  slices: array [Slice] of SliceState;
  table: array [Slice] of Table;
  bank: array [Slice] of Bank;
  written: array [Slice] of array [Brick] of array [Bit] of boolean;

  expected: array [Slice] of Bank;
  reference: array [Slice] of Table;
  reference_open: array [Slice] of ReferenceOpen;
  reference_pointer: array [Slice] of Pointer;

-- keys in Morton order, owner and set in each way
-- slice 0 gets keys 0, 2, 3 and 5, which all share set 0 of way 0. Key 3
-- needs a displacement and key 5 finds no way once key 2 is in.

function owner(k: Key): Slice;
begin
  if k = 1 | k = 4 then
    return 1;
  endif;
  return 0;
end;

function set_of(w: Way; k: Key): Set;
begin
  if w = 1 & (k = 2 | k = 3) then
    return 1;
  endif;
  return 0;
end;

function lower_bricks(e: Entry; b: Bit): 0..1;
begin
  if b = 1 & e.mask[0] then
    return 1;
  endif;
  return 0;
end;

function new_entry(k: Key; p: Pointer): Entry;
var
  e: Entry;
begin
  e.valid := true;
  e.key := k;
  e.mask[0] := false;
  e.mask[1] := false;
  e.base := p % BRICKS;
  return e;
end;

function empty_entry(): Entry;
var
  e: Entry;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function holds(e: Entry; k: Key): boolean;
begin
  return e.valid & e.key = k;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.key = b.key & a.mask[0] = b.mask[0] & a.mask[1] = b.mask[1] & a.base = b.base;
end;

-- source of voxels

function movable(m: Move): boolean;
var
  v: Voxel;
begin
  if source.beats = 0 then
    return m = FirstKey | m = SecondKey;
  endif;
  v := source.last;
  switch m
  case FirstKey, SecondKey:
    return false;
  case NextSlot:
    return v.slot = 0;
  case NextRow:
    return v.row = 0;
  case NextBrick:
    return v.brick = 0;
  case NextKey:
    return v.key + 1 < KEYS;
  case SkipKey:
    return v.key + 2 < KEYS;
  endswitch;
  return false;
end;

function target(m: Move): Voxel;
var
  v: Voxel;
begin
  if m = FirstKey | m = SecondKey then
    v.key := 0;
    if m = SecondKey then
      v.key := 1;
    endif;
    v.brick := 0;
    v.row := 0;
    v.slot := 0;
    return v;
  endif;
  v := source.last;
  switch m
  case NextSlot:
    v.slot := 1;
  case NextRow:
    v.row := 1;
    v.slot := 0;
  case NextBrick:
    v.brick := 1;
    v.row := 0;
    v.slot := 0;
  case NextKey:
    v.key := v.key + 1;
    v.brick := 0;
    v.row := 0;
    v.slot := 0;
  case SkipKey:
    v.key := v.key + 2;
    v.brick := 0;
    v.row := 0;
    v.slot := 0;
  endswitch;
  return v;
end;

function target_owner(m: Move): Slice;
var
  v: Voxel;
begin
  v := target(m);
  return owner(v.key);
end;

-- reference insert, one voxel at a time in arrival order

procedure reference_insert(s: Slice; v: Voxel; var code: Code; var brick: Brick);
var
  e0: Entry;
  e1: Entry;
  w: Way;
  st: Set;
begin
  if reference_open[s].state = NoReference | reference_open[s].key != v.key then
    e0 := reference[s][0][set_of(0, v.key)];
    e1 := reference[s][1][set_of(1, v.key)];
    reference_open[s].key := v.key;
    reference_open[s].state := Placed;
    if holds(e0, v.key) then
      w := 0;
    elsif holds(e1, v.key) then
      w := 1;
    elsif !e0.valid then
      w := 0;
      reference[s][0][set_of(0, v.key)] := new_entry(v.key, reference_pointer[s]);
    elsif !e1.valid then
      w := 1;
      reference[s][1][set_of(1, v.key)] := new_entry(v.key, reference_pointer[s]);
    elsif !reference[s][1][set_of(1, e0.key)].valid then
      w := 0;
      reference[s][1][set_of(1, e0.key)] := e0;
      reference[s][0][set_of(0, v.key)] := new_entry(v.key, reference_pointer[s]);
    elsif !reference[s][0][set_of(0, e1.key)].valid then
      w := 1;
      reference[s][0][set_of(0, e1.key)] := e1;
      reference[s][1][set_of(1, v.key)] := new_entry(v.key, reference_pointer[s]);
    else
      reference_open[s].state := Lost;
    endif;
    if reference_open[s].state = Placed then
      reference_open[s].way := w;
      reference_open[s].set := set_of(w, v.key);
    else
      undefine reference_open[s].way;
      undefine reference_open[s].set;
    endif;
  endif;

  undefine brick;
  if reference_open[s].state = Lost then
    code := DropWay;
  else
    w := reference_open[s].way;
    st := reference_open[s].set;
    if reference[s][w][st].mask[v.brick] then
      code := Accepted;
      brick := reference[s][w][st].base + lower_bricks(reference[s][w][st], v.brick);
    elsif reference_pointer[s] = BRICKS then
      code := DropBrick;
    else
      reference[s][w][st].mask[v.brick] := true;
      reference_pointer[s] := reference_pointer[s] + 1;
      code := Accepted;
      brick := reference[s][w][st].base + lower_bricks(reference[s][w][st], v.brick);
    endif;
  endif;
end;

-- voxel leaves the insert queue

procedure take_voxel(s: Slice);
var
  v: Voxel;
  code: Code;
  b: Brick;
  n: 0..NUMBER_QUEUE;
begin
  v := slices[s].queue[0];
  if INSERT_QUEUE > 1 then
    slices[s].queue[0] := slices[s].queue[1];
  endif;
  undefine slices[s].queue[INSERT_QUEUE - 1];
  slices[s].queued := slices[s].queued - 1;
  slices[s].credit_return := true;

  if slices[s].open.state = Dropped then
    code := DropWay;
  elsif slices[s].open.entry.mask[v.brick] then
    code := Accepted;
  elsif slices[s].pointer = BRICKS then
    code := DropBrick;
  else
    slices[s].open.entry.mask[v.brick] := true;
    slices[s].pointer := slices[s].pointer + 1;
    code := Accepted;
  endif;
  cover "voxel dropped for way" code = DropWay;
  cover "voxel dropped for brick" code = DropBrick;

  slices[s].out_valid := true;
  slices[s].out_code := code;

  if code = Accepted then
    b := slices[s].open.entry.base + lower_bricks(slices[s].open.entry, v.brick);
    n := slices[s].waiting;
    assert n < NUMBER_QUEUE "number queue overflow";
    slices[s].numbers[n].brick := b;
    slices[s].numbers[n].row := v.row;
    slices[s].numbers[n].slot := v.slot;
    slices[s].numbers[n].numbered := false;
    slices[s].waiting := n + 1;
    cover "number queue full" n + 1 = NUMBER_QUEUE;
  endif;
end;

procedure write_row(s: Slice);
var
  r: OpenRow;
begin
  r := slices[s].row;
  assert !written[s][r.brick][r.row] "row written twice";
  written[s][r.brick][r.row] := true;
  bank[s][r.brick][r.row] := r.slot;
end;

procedure slice_cycle(s: Slice);
var
  v: Voxel;
  e0: Entry;
  e1: Entry;
  entry: NumberEntry;
  placed: boolean;
  lane_base: Index;
  n: 0..NUMBER_QUEUE;
  start_waiting: 0..NUMBER_QUEUE;
begin
  slices[s].out_valid := false;
  undefine slices[s].out_code;
  slices[s].credit_return := false;
  start_waiting := slices[s].waiting;

  -- row assembly, one number a cycle
  if slices[s].waiting > 0 & slices[s].numbers[0].numbered then
    entry := slices[s].numbers[0];
    if slices[s].row.valid & slices[s].row.brick = entry.brick & slices[s].row.row = entry.row then
      assert slices[s].row.slot[entry.slot] = LIMIT "two voxels in one slot";
      slices[s].row.slot[entry.slot] := entry.index;
      cover "second number lands in the open row" entry.index != LIMIT;
    else
      if slices[s].row.valid then
        write_row(s);
      endif;
      slices[s].row.valid := true;
      slices[s].row.brick := entry.brick;
      slices[s].row.row := entry.row;
      for k: Bit do
        slices[s].row.slot[k] := LIMIT;
      endfor;
      slices[s].row.slot[entry.slot] := entry.index;
    endif;
    for i: 0..NUMBER_QUEUE - 2 do
      slices[s].numbers[i] := slices[s].numbers[i + 1];
    endfor;
    undefine slices[s].numbers[NUMBER_QUEUE - 1];
    slices[s].waiting := slices[s].waiting - 1;
    slices[s].numbered := slices[s].numbered - 1;
  endif;

  -- numbers from the sequencer, paired in order
  if slices[s].broadcast.valid then
    lane_base := slices[s].broadcast.base;
    for p: Lane do
      if slices[s].broadcast.own[p] then
        n := slices[s].numbered;
        assert n < slices[s].waiting "number for a voxel that is not queued";
        slices[s].numbers[n].numbered := true;
        if slices[s].broadcast.mark[p] then
          slices[s].numbers[n].index := lane_base;
        else
          slices[s].numbers[n].index := LIMIT;
        endif;
        slices[s].numbered := n + 1;
      endif;
      if slices[s].broadcast.mark[p] then
        lane_base := lane_base + 1;
      endif;
    endfor;
    if slices[s].broadcast.drain then
      slices[s].draining := true;
    endif;
  endif;

  -- drain
  if slices[s].draining & !slices[s].drained & start_waiting = 0 & !slices[s].broadcast.valid then
    assert slices[s].queued = 0 & slices[s].stage = Ready "drain with a voxel in the pipeline";
    if slices[s].row.valid then
      write_row(s);
    endif;
    undefine slices[s].row;
    slices[s].row.valid := false;
    if slices[s].open.state = InTable then
      table[s][slices[s].open.way][slices[s].open.set] := slices[s].open.entry;
    endif;
    undefine slices[s].open;
    slices[s].open.state := NoBlock;
    slices[s].drained := true;
  endif;

  -- insert pipeline
  switch slices[s].stage
  case Ready:
    if slices[s].queued > 0 then
      v := slices[s].queue[0];
      if slices[s].open.state != NoBlock & slices[s].open.key = v.key then
        take_voxel(s);
      else
        if slices[s].open.state = InTable then
          cover "write-back to a set that the next block reads"
            set_of(slices[s].open.way, v.key) = slices[s].open.set;
          table[s][slices[s].open.way][slices[s].open.set] := slices[s].open.entry;
        endif;
        undefine slices[s].open;
        slices[s].open.state := NoBlock;
        slices[s].stage := Read;
      endif;
    endif;

  case Read:
    v := slices[s].queue[0];
    slices[s].read[0] := table[s][0][set_of(0, v.key)];
    slices[s].read[1] := table[s][1][set_of(1, v.key)];
    slices[s].stage := Decide;

  case Decide:
    v := slices[s].queue[0];
    e0 := slices[s].read[0];
    e1 := slices[s].read[1];
    placed := true;
    slices[s].open.key := v.key;
    slices[s].open.state := InTable;
    if holds(e0, v.key) | holds(e1, v.key) then
      error "a block's key is already in its table";
    elsif !e0.valid then
      slices[s].open.way := 0;
      slices[s].open.entry := new_entry(v.key, slices[s].pointer);
    elsif !e1.valid then
      slices[s].open.way := 1;
      slices[s].open.entry := new_entry(v.key, slices[s].pointer);
    else
      placed := false;
      slices[s].other[0] := table[s][1][set_of(1, e0.key)];
      slices[s].other[1] := table[s][0][set_of(0, e1.key)];
      slices[s].stage := Displace;
    endif;
    if placed then
      slices[s].open.set := set_of(slices[s].open.way, v.key);
      undefine slices[s].read;
      slices[s].stage := Ready;
      take_voxel(s);
    endif;

  case Displace:
    v := slices[s].queue[0];
    e0 := slices[s].read[0];
    e1 := slices[s].read[1];
    if !slices[s].other[0].valid then
      cover "occupant of way 0 displaced" true;
      table[s][1][set_of(1, e0.key)] := e0;
      slices[s].open.way := 0;
      slices[s].open.entry := new_entry(v.key, slices[s].pointer);
    elsif !slices[s].other[1].valid then
      error "occupant of way 1 displaced";
    else
      cover "block dropped for way" true;
      undefine slices[s].open;
      slices[s].open.state := Dropped;
      slices[s].open.key := v.key;
    endif;
    if slices[s].open.state = InTable then
      slices[s].open.set := set_of(slices[s].open.way, v.key);
    endif;
    undefine slices[s].read;
    undefine slices[s].other;
    slices[s].stage := Ready;
    take_voxel(s);
  endswitch;
end;

-- retirement and number broadcast

procedure retire();
var
  stop: boolean;
  count: 0..WIDTH;
  lane_slice: Slice;
  voxel: Voxel;
  burst: array [Slice] of 0..WIDTH;
begin
  undefine broadcast;
  broadcast.valid := false;
  broadcast.drain := false;
  broadcast.base := counter;
  for p: Lane do
    broadcast.mark[p] := false;
    for s: Slice do
      broadcast.own[s][p] := false;
    endfor;
  endfor;
  for s: Slice do
    burst[s] := 0;
  endfor;

  stop := false;
  count := 0;
  for p: Lane do
    if !stop & p < places then
      if rob[p].complete then
        count := count + 1;
        if rob[p].mark then
          broadcast.drain := true;
        endif;
        if rob[p].voxel then
          if rob[p].code = Accepted then
            lane_slice := rob[p].slice;
            voxel := rob[p].position;
            broadcast.own[lane_slice][p] := true;
            burst[lane_slice] := burst[lane_slice] + 1;
            if counter < LIMIT then
              broadcast.mark[p] := true;
              assert expected[lane_slice][rob[p].brick][voxel.row][voxel.slot] = LIMIT
                "two numbers for one slot";
              expected[lane_slice][rob[p].brick][voxel.row][voxel.slot] := counter;
              counter := counter + 1;
            else
              cover "voxel dropped for index" true;
            endif;
          endif;
        endif;
      else
        stop := true;
      endif;
    endif;
  endfor;

  cover "two numbers for one slice in one cycle" exists s: Slice do burst[s] >= 2 end;
  broadcast.valid := count > 0;
  if !broadcast.valid then
    undefine broadcast;
    broadcast.valid := false;
  endif;

  for i: 0..PLACES - 1 do
    if i + count < PLACES then
      rob[i] := rob[i + count];
    else
      undefine rob[i];
    endif;
  endfor;
  places := places - count;
end;

-- one clock cycle of the whole block

procedure cycle(beat: boolean; v: Voxel; last: boolean; mark_only: boolean);
var
  outcome_valid: array [Slice] of boolean;
  outcome_code: array [Slice] of Code;
  returned: array [Slice] of boolean;
  sent: Broadcast;
  all_drained: boolean;
  found: boolean;
  s: Slice;
  code: Code;
  brick: Brick;
begin
  -- registers that cross between the sequencer and the slices
  all_drained := true;
  for i: Slice do
    outcome_valid[i] := slices[i].out_valid;
    if outcome_valid[i] then
      outcome_code[i] := slices[i].out_code;
    else
      undefine outcome_code[i];
    endif;
    returned[i] := slices[i].credit_return;
    all_drained := all_drained & slices[i].drained;
  endfor;
  sent := broadcast;

  for i: Slice do
    slice_cycle(i);
    undefine slices[i].broadcast;
    slices[i].broadcast.valid := sent.valid;
    if sent.valid then
      slices[i].broadcast.base := sent.base;
      slices[i].broadcast.drain := sent.drain;
      for p: Lane do
        slices[i].broadcast.mark[p] := sent.mark[p];
        slices[i].broadcast.own[p] := sent.own[i][p];
      endfor;
    endif;
  endfor;

  retire();

  -- outcomes complete the oldest open place of their slice
  for i: Slice do
    if outcome_valid[i] then
      found := false;
      for p: 0..PLACES - 1 do
        if !found & p < places then
          if rob[p].voxel then
            if rob[p].slice = i & !rob[p].complete then
              found := true;
              rob[p].complete := true;
              rob[p].code := outcome_code[i];
              assert outcome_code[i] = rob[p].expect "outcome differs from the reference";
            endif;
          endif;
        endif;
      endfor;
      assert found "outcome without a place";
    endif;
    if returned[i] then
      credit[i] := credit[i] + 1;
    endif;
  endfor;

  -- intake and distributor
  if beat then
    assert places < PLACES "reorder buffer overrun";
    cover "reorder buffer full" places + 1 = PLACES;
    rob[places].mark := last;
    rob[places].voxel := !mark_only;
    rob[places].complete := mark_only;
    if mark_only then
      cover "last beat dropped at the intake" true;
    else
      s := owner(v.key);
      assert credit[s] > 0 & slices[s].queued < INSERT_QUEUE "insert queue overrun";
      credit[s] := credit[s] - 1;
      cover "insert queue credits used up" credit[s] = 0;
      slices[s].queue[slices[s].queued] := v;
      slices[s].queued := slices[s].queued + 1;
      reference_insert(s, v, code, brick);
      rob[places].slice := s;
      rob[places].position := v;
      rob[places].expect := code;
      if code = Accepted then
        rob[places].brick := brick;
      endif;
      source.last := v;
    endif;
    places := places + 1;
    source.beats := source.beats + 1;
    if last then
      source.sending := false;
    endif;
  endif;

  if all_drained then
    phase := Done;
  endif;
end;

startstate "reset"
begin
  phase := Insert;
  undefine source;
  source.sending := true;
  source.beats := 0;
  undefine rob;
  places := 0;
  counter := 0;
  undefine broadcast;
  broadcast.valid := false;
  for s: Slice do
    credit[s] := INSERT_QUEUE;
    undefine slices[s];
    slices[s].queued := 0;
    slices[s].stage := Ready;
    slices[s].open.state := NoBlock;
    slices[s].pointer := 0;
    slices[s].out_valid := false;
    slices[s].credit_return := false;
    slices[s].waiting := 0;
    slices[s].numbered := 0;
    slices[s].broadcast.valid := false;
    slices[s].row.valid := false;
    slices[s].draining := false;
    slices[s].drained := false;
    for w: Way do
      for st: Set do
        table[s][w][st] := empty_entry();
        reference[s][w][st] := empty_entry();
      endfor;
    endfor;
    for b: Brick do
      for r: Bit do
        written[s][b][r] := false;
        for k: Bit do
          bank[s][b][r][k] := LIMIT;
          expected[s][b][r][k] := LIMIT;
        endfor;
      endfor;
    endfor;
    undefine reference_open[s];
    reference_open[s].state := NoReference;
    reference_pointer[s] := 0;
  endfor;
end;

ruleset m: Move; last: boolean do
  rule "voxel"
    phase = Insert & source.sending & movable(m) & places < PLACES
    & credit[target_owner(m)] > 0 & (last | source.beats + 1 < BEATS)
  ==>
  begin
    cycle(true, target(m), last, false);
  end;
end;

rule "last beat dropped at the intake"
  phase = Insert & source.sending & places < PLACES
==>
var
  v: Voxel;
begin
  undefine v;
  cycle(true, v, true, true);
end;

rule "no beat"
  phase = Insert
==>
var
  v: Voxel;
begin
  undefine v;
  cycle(false, v, false, false);
end;

rule "layer inserted"
  phase = Done
==>
begin
  assert places = 0 & !source.sending "layer ended with beats outstanding";
  for s: Slice do
    for w: Way do
      for st: Set do
        assert same_entry(table[s][w][st], reference[s][w][st]) "table differs from the reference";
      endfor;
    endfor;
    for b: Brick do
      for r: Bit do
        for k: Bit do
          assert bank[s][b][r][k] = expected[s][b][r][k] "number missing from its slot";
        endfor;
      endfor;
    endfor;
    for w: Way do for st: Set do for w2: Way do for st2: Set do
      if (w != w2 | st != st2) & table[s][w][st].valid & table[s][w2][st2].valid then
        assert table[s][w][st].key != table[s][w2][st2].key "block in two table entries";
      endif;
    endfor; endfor; endfor; endfor;
  endfor;
end;

invariant "insert credits conserved"
  forall s: Slice do
    credit[s] + slices[s].queued + (slices[s].credit_return ? 1 : 0) = INSERT_QUEUE
  end;

liveness "every layer drains"
  phase = Done;
