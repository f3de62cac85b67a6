-- one rule firing is one clk cycle; the pass stages are a bag of up to CORE_DEPTH vectors

const
  BUFFER_DEPTH: 3;
  CORE_DEPTH: 3;
  RESET_MIN: 4;
  MAX_HELD: 8;

type
  place_t: record
    valid: boolean;
    mark: boolean;
  end;

var
  -- reset input and synchronizer
  rst_port: boolean;
  rst_length: 0..RESET_MIN;
  lagged: boolean;
  sync: array [1..4] of boolean;

  -- south link
  ready: boolean;
  ready_seen: boolean;
  buffer: array [1..BUFFER_DEPTH] of boolean;
  count: 0..BUFFER_DEPTH;

  -- pass stages
  core: 0..CORE_DEPTH;
  core_mark: boolean;

  -- north link
  head: place_t;
  spare: place_t;
  out_ready: boolean;

  -- checker
  held: 0..MAX_HELD;
  marked: boolean;

procedure empty(var p: place_t);
begin
  p.valid := false;
  undefine p.mark;
end;

function place_marks(): 0..MAX_HELD;
var n: 0..MAX_HELD;
begin
  n := 0;
  for k: 1..BUFFER_DEPTH do
    if k <= count & buffer[k] then n := n + 1; end;
  end;
  if core_mark then n := n + 1; end;
  if head.valid & head.mark then n := n + 1; end;
  if spare.valid & spare.mark then n := n + 1; end;
  return n;
end;

ruleset offer: boolean; down_ready: boolean; take: boolean; finish: boolean; finish_mark: boolean;
        claim: boolean; choose_mark: boolean; reset_input: boolean; settle: boolean do
rule "cycle"
  (offer -> ready_seen)
  & (take -> (count > 0 & core < CORE_DEPTH & !(head.valid & spare.valid & !out_ready)))
  & (finish -> (core > 0 & !(head.valid & spare.valid & !out_ready)))
  & (finish_mark -> (finish & core_mark))
  & (choose_mark -> (offer & !marked))
  & (rst_port & !reset_input -> rst_length = RESET_MIN)
  & (!settle -> (sync[1] != rst_port & !lagged))
==>
var
  logic_reset: boolean;
  core_early: boolean;
  leave: boolean;
  credit: 0..8;
  ex: place_t;
  mark_left: boolean;
begin
  logic_reset := sync[4];
  core_early := sync[2];
  leave := head.valid & out_ready;
  mark_left := false;

  -- ports during reset
  if logic_reset & offer then
    error "vector offered while the logic is in reset";
  end;
  if logic_reset & leave then
    error "hv_out_valid high while the logic is in reset";
  end;

  -- north transfer
  if leave then
    held := held - 1;
    if head.mark then mark_left := true; end;
    head := spare;
    empty(spare);
  end;

  -- ex writes the output buffer
  empty(ex);
  if finish & !logic_reset then
    ex.valid := true;
    ex.mark := finish_mark;
    if finish_mark then core_mark := false; end;
    core := core - 1;
    if !head.valid then
      head := ex;
    elsif !spare.valid then
      spare := ex;
    else
      error "output buffer overflow";
    end;
  end;

  -- xb takes the input head
  if take & !logic_reset then
    if buffer[1] then core_mark := true; end;
    for k := 1 to BUFFER_DEPTH - 1 do
      if k < count then buffer[k] := buffer[k + 1]; end;
    end;
    undefine buffer[count];
    count := count - 1;
    core := core + 1;
  end;

  -- ready register
  credit := count + 1;
  if ready then credit := credit + 1; end;
  if offer then credit := credit + 1; end;
  ready_seen := ready;
  ready := credit <= BUFFER_DEPTH & !claim & !core_early & !logic_reset;

  -- input buffer
  if offer then
    if count = BUFFER_DEPTH then
      error "input buffer overflow";
    end;
    buffer[count + 1] := choose_mark;
    count := count + 1;
    held := held + 1;
    if choose_mark then marked := true; end;
  end;

  out_ready := down_ready & !core_early;

  -- logic reset clears everything behind the ports
  if logic_reset then
    for k: 1..BUFFER_DEPTH do undefine buffer[k]; end;
    count := 0;
    core := 0;
    core_mark := false;
    empty(head);
    empty(spare);
    held := 0;
    marked := false;
  end;

  if mark_left then
    marked := false;
  end;

  -- reset synchronizer
  for k := 4 to 2 by -1 do
    sync[k] := sync[k - 1];
  end;
  if settle then
    sync[1] := rst_port;
    lagged := false;
  else
    lagged := true;
  end;

  -- reset input
  if rst_port then
    if rst_length < RESET_MIN then rst_length := rst_length + 1; end;
  end;
  if reset_input != rst_port then
    rst_port := reset_input;
    rst_length := 0;
  end;
  if !rst_port then
    undefine rst_length;
  end;
end;
end;

startstate
begin
  rst_port := false;
  undefine rst_length;
  lagged := false;
  for k: 1..4 do sync[k] := false; end;
  ready := false;
  ready_seen := false;
  for k: 1..BUFFER_DEPTH do undefine buffer[k]; end;
  count := 0;
  core := 0;
  core_mark := false;
  empty(head);
  empty(spare);
  out_ready := false;
  held := 0;
  marked := false;
end;

invariant "every accepted vector is held once until it leaves or a reset clears it"
  count + core + (head.valid ? 1 : 0) + (spare.valid ? 1 : 0) = held;

invariant "a marked vector is in exactly one place"
  place_marks() = (marked ? 1 : 0);

invariant "spare is used only behind a head"
  spare.valid -> head.valid;

liveness "marked vector can leave and input reopens"
  !marked & ready;
