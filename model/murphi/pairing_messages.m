const
  depth: 3;
  rob_size: 3;
  load_limit: 2;
  store_limit: 2;
  queue_size: 3;
  far: depth + 1;

type
  key_id: scalarset(2);
  entry_id: 0..depth - 1;
  position: 0..rob_size - 1;
  rob_fill: 0..rob_size;
  lane_id: 0..1;
  slot_id: 0..1;
  slot_count: 0..2;
  queue_fill: 0..queue_size;

  -- candidate stores renamed after a store, saturating at far
  age_value: 0..far;

  -- 0 empty, 1 load without prediction, 2 to 4 load predicted at distance 0 to 2,
  -- 5 load predicted at distance 3, 6 store, 7 candidate store
  slot_choice: 0..7;

  op_kind: enum { empty, load, store };
  verdict_kind: enum { none, confirm, mispair, learn_candidate, learn_plain };
  load_phase: enum { issued, presented, replay_wait, complete };
  source_kind: enum { memory, plain_store, candidate_store };

  store_source: record
    kind: source_kind;
    age: age_value;
  end;

  micro_op: record
    kind: op_kind;
    key: key_id;
    candidate: boolean;
    age: age_value;
    verdict: verdict_kind;
    phase: load_phase;
    lane: lane_id;
    -- a paired load in the group: its entry, and its verdict if the pairing is cancelled
    entry: entry_id;
    unpaired: verdict_kind;
  end;

  store_entry: record
    valid: boolean;
    key: key_id;
    newer: age_value;
    killed: boolean;
    -- the data register was released while the entry stayed valid, which only a faulty
    -- block allows
    released: boolean;
  end;

  -- rob counts from the ROB head, so a killed position is the index that the next allocation reuses
  verdict_lane: record
    valid: boolean;
    kind: verdict_kind;
    rob: position;
    dead: boolean;
  end;

  replay_request: record
    valid: boolean;
    rob: position;
    dead: boolean;
  end;

var
  entries: array [entry_id] of store_entry;
  write_pointer: entry_id;

  group_valid: boolean;
  group: array [slot_id] of micro_op;

  rob: array [position] of micro_op;
  rob_count: rob_fill;
  last_store: array [key_id] of store_source;

  lanes: array [lane_id] of verdict_lane;
  replays: array [lane_id] of replay_request;
  queued: queue_fill;

  -- a flush was taken and no verdict edge has followed it yet
  flush_open: boolean;

function older(age: age_value): age_value;
begin
  if age = far then
    return age;
  endif;
  return age + 1;
end;

function ls_vd_ready(): boolean;
begin
  return queued <= queue_size - 2;
end;

function count_kind(kind: op_kind): rob_fill;
var
  n: rob_fill;
begin
  n := 0;
  for p: position do
    if p < rob_count then
      if rob[p].kind = kind then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function store_in_flight(age: age_value): boolean;
begin
  return exists p: position do
      p < rob_count & rob[p].kind = store & rob[p].candidate & rob[p].age = age
    end
    | exists s: slot_id do
      group[s].kind = store & group[s].candidate & group[s].age = age
    end;
end;

function is_load(choice: slot_choice): boolean;
begin
  return choice >= 1 & choice <= 5;
end;

procedure clear_op(var op: micro_op);
begin
  op.kind := empty;
  undefine op.key;
  undefine op.candidate;
  undefine op.age;
  undefine op.verdict;
  undefine op.phase;
  undefine op.lane;
  undefine op.entry;
  undefine op.unpaired;
end;

procedure clear_entry(var entry: store_entry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.newer;
  undefine entry.killed;
  undefine entry.released;
end;

procedure clear_lane(l: lane_id);
begin
  lanes[l].valid := false;
  undefine lanes[l].kind;
  undefine lanes[l].rob;
  undefine lanes[l].dead;
end;

procedure clear_replay(l: lane_id);
begin
  replays[l].valid := false;
  undefine replays[l].rob;
  undefine replays[l].dead;
end;

procedure complete_load(var op: micro_op);
begin
  op.phase := complete;
  undefine op.verdict;
  undefine op.lane;
end;

procedure age_candidates();
begin
  for e: entry_id do
    if entries[e].valid then
      entries[e].newer := older(entries[e].newer);
    endif;
  end;
  for p: position do
    if rob[p].kind = store then
      if rob[p].candidate then
        rob[p].age := older(rob[p].age);
      endif;
    endif;
  end;
  for s: slot_id do
    if group[s].kind = store then
      if group[s].candidate then
        group[s].age := older(group[s].age);
      endif;
    endif;
  end;
  for k: key_id do
    if last_store[k].kind = candidate_store then
      last_store[k].age := older(last_store[k].age);
    endif;
  end;
end;

-- age as seen from a load with later candidate stores after it in its group
function seen_from_load(age: age_value; later: slot_count): age_value;
begin
  if age = far then
    return age;
  endif;
  return age - later;
end;

-- the store that a load in slot s really reads: the youngest older store with its key
function load_source(s: slot_id; key: key_id; later: slot_count): store_source;
var
  source: store_source;
  found: boolean;
begin
  found := false;
  if s = 1 & group[0].kind = store then
    if group[0].key = key then
      found := true;
      if group[0].candidate then
        source.kind := candidate_store;
        source.age := 0;
      else
        source.kind := plain_store;
        undefine source.age;
      endif;
    endif;
  endif;

  for p := rob_size - 1 to 0 by -1 do
    if !found & p < rob_count then
      if rob[p].kind = store then
        if rob[p].key = key then
          found := true;
          if rob[p].candidate then
            source.kind := candidate_store;
            source.age := seen_from_load(rob[p].age, later);
          else
            source.kind := plain_store;
            undefine source.age;
          endif;
        endif;
      endif;
    endif;
  end;

  if !found then
    source := last_store[key];
    if source.kind = candidate_store then
      source.age := seen_from_load(source.age, later);
    endif;
  endif;
  return source;
end;

procedure rename(choice: array [slot_id] of slot_choice; keys: array [slot_id] of key_id);
var
  base: entry_id;
  earlier: slot_count;
  later: slot_count;
  index: entry_id;
  d: 0..3;
  paired: boolean;
  source: store_source;
  unpaired: verdict_kind;
begin
  base := write_pointer;

  -- candidate stores write at W, W + 1 in slot order
  for s: slot_id do
    clear_op(group[s]);
    if choice[s] = 7 then
      age_candidates();
      entries[write_pointer].valid := true;
      entries[write_pointer].key := keys[s];
      entries[write_pointer].newer := 0;
      entries[write_pointer].killed := false;
      entries[write_pointer].released := false;
      write_pointer := (write_pointer + 1) % depth;
    endif;
    if choice[s] >= 6 then
      group[s].kind := store;
      group[s].key := keys[s];
      group[s].candidate := choice[s] = 7;
      if choice[s] = 7 then
        group[s].age := 0;
      endif;
    endif;
  end;

  -- loads read after the group's own writes
  earlier := 0;
  for s: slot_id do
    if is_load(choice[s]) then
      later := 0;
      if s = 0 & choice[1] = 7 then
        later := 1;
      endif;
      paired := false;
      if choice[s] >= 2 then
        d := choice[s] - 2;
        index := (base + earlier + 2 * depth - 1 - d) % depth;
        if d + later < depth then
          if entries[index].valid then
            if entries[index].key = keys[s] then
              paired := true;
              assert !entries[index].released "load paired with a released data register";
              cover d < earlier "load paired with a store of its own group";
              cover base + earlier < d + 1 "pair across the store-file wrap";
              assert entries[index].newer >= later "load paired with a younger store";
              assert entries[index].newer - later = d "load paired with a store other than the one its distance names";
              assert !entries[index].killed "load paired with a store that a flush killed";
            endif;
          endif;
        elsif entries[index].valid then
          cover entries[index].key = keys[s] "rule 3 drops a prediction whose entry has the load's key";
        endif;
      endif;

      source := load_source(s, keys[s], later);
      group[s].kind := load;
      if source.kind = candidate_store then
        unpaired := learn_candidate;
      elsif source.kind = plain_store then
        unpaired := learn_plain;
      else
        unpaired := none;
      endif;
      if paired then
        if source.kind = candidate_store & source.age = d then
          group[s].verdict := confirm;
        else
          group[s].verdict := mispair;
        endif;
        group[s].entry := index;
        group[s].unpaired := unpaired;
      else
        group[s].verdict := unpaired;
      endif;
    endif;
    if choice[s] = 7 then
      earlier := earlier + 1;
    endif;
  end;
  group_valid := true;
end;

procedure take_replay(l: lane_id);
var
  p: position;
begin
  p := replays[l].rob;
  if replays[l].dead then
    cover true "replay of a flushed load";
  else
    assert rob[p].kind = load "replay of a micro-op that is not a load";
    assert rob[p].phase = replay_wait "replay of a load that is not waiting for one";
    assert rob[p].lane = l "replay on another lane than its verdict";
    complete_load(rob[p]);
  endif;
  clear_replay(l);
end;

startstate "reset"
begin
  for e: entry_id do
    clear_entry(entries[e]);
  end;
  write_pointer := 0;
  group_valid := false;
  for s: slot_id do
    clear_op(group[s]);
  end;
  for p: position do
    clear_op(rob[p]);
  end;
  rob_count := 0;
  for k: key_id do
    last_store[k].kind := memory;
    undefine last_store[k].age;
  end;
  for l: lane_id do
    clear_lane(l);
    clear_replay(l);
  end;
  queued := 0;
  flush_open := false;
end;

-- a rename group of one or two micro-ops
ruleset first: slot_choice; first_key: key_id; second: slot_choice; second_key: key_id do
  rule "rename group"
    !group_valid & first != 0
    & rob_count + (second = 0 ? 1 : 2) <= rob_size
    & count_kind(load) + (is_load(first) ? 1 : 0) + (is_load(second) ? 1 : 0) <= load_limit
    & count_kind(store) + (first >= 6 ? 1 : 0) + (second >= 6 ? 1 : 0) <= store_limit
  ==>
  var
    choice: array [slot_id] of slot_choice;
    keys: array [slot_id] of key_id;
  begin
    choice[0] := first;
    choice[1] := second;
    keys[0] := first_key;
    keys[1] := second_key;
    rename(choice, keys);
  end;
endruleset;

-- overrides reach the renamer and the group enters the ROB
rule "send overrides"
  group_valid & !flush_open
==>
var
  p: position;
begin
  for s: slot_id do
    if group[s].kind != empty then
      p := rob_count;
      for l: lane_id do
        if lanes[l].valid then
          assert !(lanes[l].dead & lanes[l].rob = p) "ROB index reused while a verdict names its flushed load";
        endif;
        if replays[l].valid then
          assert !(replays[l].dead & replays[l].rob = p) "ROB index reused while a replay names its flushed load";
        endif;
      end;
      if group[s].kind = load & !isundefined(group[s].entry) then
        assert entries[group[s].entry].valid & !entries[group[s].entry].released
          "override names a released data register";
      endif;
      rob[p] := group[s];
      undefine rob[p].entry;
      undefine rob[p].unpaired;
      if rob[p].kind = load then
        if rob[p].verdict = none then
          complete_load(rob[p]);
        else
          rob[p].phase := issued;
        endif;
      endif;
      rob_count := rob_count + 1;
    endif;
    clear_op(group[s]);
  end;
  group_valid := false;
end;

-- the load-store unit executes a load and presents its verdict
ruleset p: position; l: lane_id do
  rule "present verdict"
    p < rob_count & rob[p].kind = load & rob[p].phase = issued & !lanes[l].valid
  ==>
  begin
    lanes[l].valid := true;
    lanes[l].kind := rob[p].verdict;
    lanes[l].rob := p;
    lanes[l].dead := false;
    rob[p].phase := presented;
    rob[p].lane := l;
    undefine rob[p].verdict;
  end;
endruleset;

-- train is CTRL.train_enable at the edge
ruleset train: boolean do
  rule "verdict edge"
    replays[0].valid | replays[1].valid | flush_open
    | (ls_vd_ready() & (lanes[0].valid | lanes[1].valid))
  ==>
  var
    accept: boolean;
    p: position;
  begin
    -- replays raised at the previous edge
    for l: lane_id do
      if replays[l].valid then
        take_replay(l);
      endif;
    end;

    accept := ls_vd_ready();
    cover !accept & (lanes[0].valid | lanes[1].valid) "verdict held while the queue is full";
    cover accept & lanes[0].valid & lanes[1].valid "verdicts on both lanes at one edge";
    for l: lane_id do
      if accept & lanes[l].valid then
        p := lanes[l].rob;
        cover lanes[l].kind = confirm "confirm accepted";
        cover lanes[l].kind = learn_candidate "learn with store_cand accepted";
        cover lanes[l].kind = learn_plain "learn without store_cand accepted";
        if lanes[l].kind = mispair then
          replays[l].valid := true;
          replays[l].rob := p;
          replays[l].dead := lanes[l].dead;
        endif;
        if train then
          assert queued < queue_size "verdict accepted into a full queue";
          queued := queued + 1;
        endif;
        if !lanes[l].dead then
          assert rob[p].kind = load & rob[p].phase = presented & rob[p].lane = l
            "verdict of a load that did not present one";
          if lanes[l].kind = mispair then
            rob[p].phase := replay_wait;
          else
            complete_load(rob[p]);
          endif;
        endif;
        clear_lane(l);
      endif;
    end;
    cover replays[0].valid & replays[1].valid "replays on both lanes at one edge";
    flush_open := false;
  end;
endruleset;

rule "apply training"
  queued > 0
==>
begin
  queued := queued - 1;
end;

rule "retire"
  rob_count > 0 & (rob[0].kind = store | rob[0].phase = complete)
==>
var
  op: micro_op;
begin
  op := rob[0];
  if op.kind = store then
    if op.candidate then
      last_store[op.key].kind := candidate_store;
      last_store[op.key].age := op.age;
    else
      last_store[op.key].kind := plain_store;
      undefine last_store[op.key].age;
    endif;
  endif;

  for p: position do
    if p < rob_size - 1 then
      rob[p] := rob[p + 1];
    endif;
  end;
  clear_op(rob[rob_size - 1]);
  rob_count := rob_count - 1;
  for l: lane_id do
    if lanes[l].valid then
      lanes[l].rob := lanes[l].rob - 1;
    endif;
    if replays[l].valid then
      replays[l].rob := replays[l].rob - 1;
    endif;
  end;
end;

-- a younger write of the store's source register retires, and the renamer releases the
-- store's data register on rn_free. the entry becomes invalid, and a load of the group in
-- flight that paired with it loses the pairing before its override is sent.
ruleset e: entry_id do
  rule "release data register"
    entries[e].valid & !entries[e].released & !store_in_flight(entries[e].newer)
  ==>
  begin
    for s: slot_id do
      if group[s].kind = load & !isundefined(group[s].entry) then
        if group[s].entry = e then
          cover true "release cancels a pairing in flight";
          group[s].verdict := group[s].unpaired;
          undefine group[s].entry;
          undefine group[s].unpaired;
        endif;
      endif;
    end;
    clear_entry(entries[e]);
  end;
endruleset;

-- a flush kills the group in flight and the youngest micro-ops in the ROB
ruleset killed: rob_fill do
  rule "flush"
    killed <= rob_count
  ==>
  var
    dead: 0..4;
    p: position;
  begin
    dead := 0;
    if group_valid then
      for s: slot_id do
        if group[s].kind = store then
          if group[s].candidate then
            dead := dead + 1;
          endif;
        endif;
        clear_op(group[s]);
      end;
      group_valid := false;
    endif;

    for i: position do
      if i < killed then
        p := rob_count - 1 - i;
        if rob[p].kind = store then
          if rob[p].candidate then
            dead := dead + 1;
          endif;
        endif;

        -- the load-store unit withdraws the verdict of a killed load
        for l: lane_id do
          if lanes[l].valid then
            if lanes[l].rob = p then
              cover true "verdict withdrawn by a flush";
              clear_lane(l);
            endif;
          endif;
          if replays[l].valid then
            if replays[l].rob = p then
              replays[l].dead := true;
            endif;
          endif;
        end;
        clear_op(rob[p]);
      endif;
    end;
    rob_count := rob_count - killed;

    -- the youngest candidate stores were the killed ones
    for i: entry_id do
      if i < dead then
        entries[(write_pointer + depth - 1 - i) % depth].killed := true;
      endif;
    end;

    for e: entry_id do
      clear_entry(entries[e]);
    end;
    flush_open := true;
  end;
endruleset;

invariant "no deadlock"
  !(group_valid | rob_count > 0 | queued > 0
    | lanes[0].valid | lanes[1].valid | replays[0].valid | replays[1].valid)
  | (group_valid & !flush_open)
  | replays[0].valid | replays[1].valid | flush_open
  | (ls_vd_ready() & (lanes[0].valid | lanes[1].valid))
  | queued > 0
  | (rob_count > 0 & (rob[0].kind = store | rob[0].phase = complete))
  | exists p: position do
      p < rob_count & rob[p].kind = load & rob[p].phase = issued
      & !(lanes[0].valid & lanes[1].valid)
    end;
