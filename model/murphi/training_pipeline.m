const
  queue_size: 8;
  clear_rows: 4;
  wait_limit: 8;

type
  table_id: enum { predictor, store_site };
  bank_id: 0..1;
  slot_id: 0..queue_size - 1;
  queue_fill: 0..queue_size;
  wait_count: 0..wait_limit + 1;
  row_id: 0..clear_rows - 1;
  phase_id: enum { in_reset, releasing, clearing, running };
  write_delay: 0..2;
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

var
  phase: phase_id;
  release_edges: 1..2;
  clear_row: row_id;
  fetch: fetch_block;
  queue: array [slot_id] of operation;
  fill: queue_fill;
  wait: wait_count;
  write_in: array [table_id] of array [bank_id] of write_delay;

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

function in_flight(): access_count;
var
  n: access_count;
begin
  n := 0;
  for t: table_id do
    for b: bank_id do
      if write_in[t][b] != 0 then
        n := n + 1;
      endif;
    end;
  end;
  return n;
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
    for b: bank_id do
      write_in[t][b] := 0;
    end;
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

procedure clock_edge(fetch_in: fetch_input; verdict_in: verdict_input);
var
  take_fetch: boolean;
  take_verdicts: boolean;
  access: array [table_id] of array [bank_id] of access_count;
  displaced: array [table_id] of boolean;
  trained: array [table_id] of boolean;
  head: operation;
  conflict: boolean;
  reads: boolean;
  writes: access_count;
begin
  take_fetch := rn_ready() & fetch_in != 0;
  take_verdicts := ls_vd_ready() & verdict_in != 0;
  for t: table_id do
    displaced[t] := false;
    trained[t] := false;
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

  -- writes of operations that read two edges ago
  writes := 0;
  for t: table_id do
    for b: bank_id do
      if write_in[t][b] = 1 then
        writes := writes + 1;
        access[t][b] := access[t][b] + 1;
        if fetch.valid & fetch.bank[t] = b then
          displaced[t] := true;
          trained[t] := true;
        endif;
      endif;
    end;
  end;
  assert writes <= 1 "two training writes at one edge";
  cover trained[predictor] "fetch read displaced by a predictor write";
  cover trained[store_site] "fetch read displaced by a store-site write";

  -- head read
  reads := false;
  if fill > 0 then
    head := queue[0];
    conflict := fetch.valid & fetch.bank[head.table] = head.bank;
    cover write_in[head.table][head.bank] != 0 "head held by an unwritten operation on its bank";
    cover conflict & wait = wait_limit "head takes its bank after the wait limit";
    if write_in[head.table][head.bank] = 0 & (!conflict | wait >= wait_limit) then
      reads := true;
    endif;
  endif;

  if reads then
    assert write_in[head.table][head.bank] = 0 "row read before an earlier operation wrote it";
    access[head.table][head.bank] := access[head.table][head.bank] + 1;
    if conflict then
      displaced[head.table] := true;
      trained[head.table] := true;
    endif;
    dequeue();
  elsif fill > 0 then
    wait := wait + 1;
  endif;
  assert !(trained[predictor] & trained[store_site]) "one fetch block displaced on both tables by training";

  -- fetch read of the block accepted at the last edge
  if fetch.valid then
    for t: table_id do
      cover !displaced[t] & write_in[t][fetch.bank[t]] = 2 "fetch reads a row between its training read and write";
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
    for b: bank_id do
      if write_in[t][b] > 0 then
        write_in[t][b] := write_in[t][b] - 1;
      endif;
    end;
  end;
  if reads then
    write_in[head.table][head.bank] := 2;
  endif;
  cover in_flight() = 2 "two operations in flight";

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

ruleset fetch_in: fetch_input; verdict_in: verdict_input do
  rule "clock edge"
    (fetch_in = 0 | rn_ready()) & (verdict_in = 0 | ls_vd_ready())
  ==>
  begin
    clock_edge(fetch_in, verdict_in);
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

invariant "no training before the clear ends"
  phase = running | (fill = 0
    & forall t: table_id do forall b: bank_id do write_in[t][b] = 0 end end);

invariant "bank hold at most two edges"
  fill = 0 | write_in[queue[0].table][queue[0].bank] + wait <= 2
    | write_in[queue[0].table][queue[0].bank] = 0;
