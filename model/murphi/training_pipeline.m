const
  -- 8 in the design
  queue_size: 4;
  clear_rows: 4;
  wait_limit: 8;
  first_write: 3;
  write_limit: 8;

type
  table_id: enum { predictor, store_site };
  bank_id: 0..1;
  slot_id: 0..queue_size - 1;
  queue_fill: 0..queue_size;
  wait_count: 0..wait_limit + 1;
  row_id: 0..clear_rows - 1;
  phase_id: enum { in_reset, releasing, clearing, running };
  flight_age: 0..write_limit;
  access_count: 0..4;
  operation_code: 0..3;

  -- 0 none, else 1 + 2 * predictor bank + store-site bank
  fetch_input: 0..4;

  -- 0 none, 1 to 4 one verdict, 5 to 20 two verdicts (lane 0 in the high code)
  verdict_input: 0..20;

  operation: record
    table: table_id;
    bank: bank_id;
  end;

  fetch_block: record
    valid: boolean;
    bank: array [table_id] of bank_id;
  end;

  -- age counts the edges since the read, so the next edge is r + age + 1
  flight: record
    valid: boolean;
    bank: bank_id;
    age: flight_age;
  end;

var
  phase: phase_id;
  release_edges: 1..2;
  clear_row: row_id;
  fetch: fetch_block;
  queue: array [slot_id] of operation;
  fill: queue_fill;
  wait: wait_count;
  in_flight: array [table_id] of flight;

function decode(code: operation_code): operation;
var
  op: operation;
begin
  if code / 2 = 0 then
    op.table := predictor;
  else
    op.table := store_site;
  endif;
  op.bank := code % 2;
  return op;
end;

function rn_ready(): boolean;
begin
  return phase = clearing | phase = running;
end;

function ls_vd_ready(): boolean;
begin
  return phase = running & fill <= queue_size - 2;
end;

-- an operation reaches its first write edge, where it shows whether it changes its row
function write_stage_due(): boolean;
begin
  return exists t: table_id do
    in_flight[t].valid & in_flight[t].age + 1 = first_write
  end;
end;

-- L[0] can lower a limit at the next edge
function limit_due(): boolean;
begin
  return (fill > 0 & wait = wait_limit - 1)
    | exists t: table_id do
        in_flight[t].valid & in_flight[t].age + 1 = write_limit - 1
      end;
end;

procedure retire(t: table_id);
begin
  in_flight[t].valid := false;
  undefine in_flight[t].bank;
  undefine in_flight[t].age;
end;

procedure reset_state();
begin
  phase := in_reset;
  undefine release_edges;
  undefine clear_row;
  fetch.valid := false;
  undefine fetch.bank;
  undefine queue;
  fill := 0;
  undefine wait;
  for t: table_id do
    retire(t);
  end;
end;

procedure enqueue(code: operation_code);
begin
  assert fill < queue_size "verdict accepted into a full queue";
  assert phase = running "verdict accepted before the clear finished";
  queue[fill] := decode(code);
  if fill = 0 then
    wait := 0;
  endif;
  fill := fill + 1;
end;

procedure dequeue();
begin
  for i: slot_id do
    if i < queue_size - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queue_size - 1];
  fill := fill - 1;
  if fill = 0 then
    undefine wait;
  else
    wait := 0;
  endif;
end;

procedure clock_edge(fetch_in: fetch_input; verdict_in: verdict_input; changes: boolean; lowered: boolean);
var
  take_fetch: boolean;
  take_verdicts: boolean;
  access: array [table_id] of array [bank_id] of access_count;
  displaced: array [table_id] of boolean;
  trained: array [table_id] of boolean;
  wrote: array [table_id] of boolean;
  skipped: array [table_id] of boolean;
  head: operation;
  conflict: boolean;
  reads: boolean;
  edge: flight_age;
  at_limit: boolean;
begin
  take_fetch := rn_ready() & fetch_in != 0;
  take_verdicts := ls_vd_ready() & verdict_in != 0;
  for t: table_id do
    displaced[t] := false;
    trained[t] := false;
    wrote[t] := false;
    skipped[t] := false;
    for b: bank_id do
      access[t][b] := 0;
    end;
  end;

  -- synchronizer and clear
  if phase = releasing then
    if release_edges = 1 then
      phase := clearing;
      clear_row := 0;
      undefine release_edges;
    else
      release_edges := release_edges - 1;
    endif;
  elsif phase = clearing then
    for t: table_id do
      displaced[t] := true;
      for b: bank_id do
        access[t][b] := access[t][b] + 1;
      end;
    end;
    if clear_row = clear_rows - 1 then
      phase := running;
      undefine clear_row;
    else
      clear_row := clear_row + 1;
    endif;
  endif;

  -- writes from r + 3, and at the write limit over a fetch read
  for t: table_id do
    if in_flight[t].valid then
      edge := in_flight[t].age + 1;
      conflict := fetch.valid & fetch.bank[t] = in_flight[t].bank;
      at_limit := edge = write_limit | (lowered & edge = write_limit - 1);
      if edge = first_write & !changes then
        skipped[t] := true;
        retire(t);
      elsif edge >= first_write then
        cover conflict & !at_limit "write waits for a fetch read";
        cover conflict & lowered & edge = write_limit - 1 "write at the lowered limit";
        if !conflict | edge >= write_limit | (lowered & edge = write_limit - 1) then
          assert !conflict | at_limit "fetch read displaced by a write before the write limit";
          wrote[t] := true;
          access[t][in_flight[t].bank] := access[t][in_flight[t].bank] + 1;
          if conflict then
            displaced[t] := true;
            trained[t] := true;
          endif;
          retire(t);
        endif;
      endif;
    endif;
  end;
  cover trained[predictor] "fetch read displaced by a predictor write";
  cover trained[store_site] "fetch read displaced by a store-site write";
  cover wrote[predictor] & wrote[store_site] "both tables written at one edge";

  -- head read
  reads := false;
  if fill > 0 then
    head := queue[0];
    conflict := fetch.valid & fetch.bank[head.table] = head.bank;
    cover in_flight[head.table].valid "head held by an earlier operation of its table";
    cover in_flight[head.table].valid & in_flight[head.table].bank != head.bank
      "head held by an operation on the other bank of its table";
    at_limit := wait >= wait_limit | (lowered & wait = wait_limit - 1);
    cover conflict & wait = wait_limit "head takes its bank at the read limit";
    cover conflict & lowered & wait = wait_limit - 1 "head takes its bank at the lowered read limit";
    if !in_flight[head.table].valid & !wrote[head.table]
      & (!conflict | wait >= wait_limit | (lowered & wait = wait_limit - 1)) then
      reads := true;
    endif;
  endif;

  if reads then
    assert !in_flight[head.table].valid & !wrote[head.table] "row read before an earlier operation wrote it";
    assert !conflict | at_limit "fetch read displaced by a read before the read limit";
    access[head.table][head.bank] := access[head.table][head.bank] + 1;
    if conflict then
      displaced[head.table] := true;
      trained[head.table] := true;
    endif;
    cover skipped[head.table] "head reads at r + 3 after an operation without a write";
    dequeue();
  elsif fill > 0 then
    wait := wait + 1;
  endif;
  cover trained[predictor] & trained[store_site] "one fetch block displaced on both tables by training";

  -- fetch read of the block accepted at the last edge
  if fetch.valid then
    for t: table_id do
      cover !displaced[t] & in_flight[t].valid & in_flight[t].bank = fetch.bank[t]
        "fetch reads a row between its training read and write";
      if !displaced[t] then
        access[t][fetch.bank[t]] := access[t][fetch.bank[t]] + 1;
      endif;
    end;
  endif;

  for t: table_id do
    for b: bank_id do
      assert access[t][b] <= 1 "two accesses on one macro at one edge";
    end;
  end;

  -- read-modify-write stages
  for t: table_id do
    if in_flight[t].valid then
      in_flight[t].age := in_flight[t].age + 1;
    endif;
  end;
  if reads then
    in_flight[head.table].valid := true;
    in_flight[head.table].bank := head.bank;
    in_flight[head.table].age := 0;
  endif;
  cover in_flight[predictor].valid & in_flight[store_site].valid "two operations in flight";

  -- accepted transfers
  if take_verdicts then
    if verdict_in <= 4 then
      enqueue(verdict_in - 1);
    else
      enqueue((verdict_in - 5) / 4);
      enqueue((verdict_in - 5) % 4);
    endif;
  endif;
  cover fill = queue_size "queue full";

  if take_fetch then
    fetch.valid := true;
    fetch.bank[predictor] := (fetch_in - 1) / 2;
    fetch.bank[store_site] := (fetch_in - 1) % 2;
  else
    fetch.valid := false;
    undefine fetch.bank;
  endif;
end;

startstate "power on"
begin
  reset_state();
end;

-- changes is the outcome of the operation at its first write edge, and lowered is L[0], free here rather than
-- the shift register's sequence. each is fixed to false at edges where it has no effect.
ruleset fetch_in: fetch_input; verdict_in: verdict_input; changes: boolean; lowered: boolean do
  rule "clock edge"
    (fetch_in = 0 | rn_ready()) & (verdict_in = 0 | ls_vd_ready())
    & (!changes | write_stage_due()) & (!lowered | limit_due())
  ==>
  begin
    clock_edge(fetch_in, verdict_in, changes, lowered);
  end;
endruleset;

rule "core reset asserted"
  phase != in_reset
==>
begin
  reset_state();
end;

rule "core reset released"
  phase = in_reset
==>
begin
  phase := releasing;
  release_edges := 2;
end;

invariant "bounded wait"
  fill = 0 | wait <= wait_limit;

invariant "write by r + 8"
  forall t: table_id do
    !in_flight[t].valid | in_flight[t].age < write_limit
  end;

invariant "table hold"
  fill = 0 | !in_flight[queue[0].table].valid | wait <= in_flight[queue[0].table].age;

invariant "no training before the clear ends"
  phase = running | (fill = 0
    & forall t: table_id do !in_flight[t].valid end);
