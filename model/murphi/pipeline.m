-- one rule firing is one clk cycle; the rule's parameters are the inputs of that cycle

const
  BUBBLES: 0;
  DRAINS: 1;
  ORDER: 2;
  LATENCY: 3;
  MODE: BUBBLES;

  BUFFER_DEPTH: 3;
  STAGES: 7;
  RS_STAGE: 5;
  CLAIM_AHEAD: 4;
  SINGLE_LATENCY: 9;
  CHAINED_LATENCY: 17;
  MAX_AGE: 18;
  MAX_HELD: 14;

type
  tag_t: enum { OLD, MARK, YOUNG };
  pass_t: 1..2;
  slot_t: record
    valid: boolean;
    bubble: boolean;
    tag: tag_t;
    pass: pass_t;
    chain: boolean;
  end;
  claim_t: enum { FREE, BUBBLE_CLAIM, DRAIN_CLAIM };
  request_t: enum { IDLE, SRAM_PENDING, SRAM_CLAIMED, SRAM_IN_FLIGHT, CONFIG_PENDING };
  mark_chain_t: enum { UNDECIDED, CHAINED, SINGLE };
  arrival_t: enum { NO_ACCESS, SRAM_ACCESS, CONFIG_WRITE };

var
  buffer: array [1..BUFFER_DEPTH] of tag_t;
  count: 0..BUFFER_DEPTH;
  ready: boolean;
  ready_seen: boolean;
  slot: array [1..STAGES] of slot_t;
  return_reg: slot_t;
  head: slot_t;
  spare: slot_t;
  out_ready: boolean;
  claim: array [1..CLAIM_AHEAD] of claim_t;
  request: request_t;
  marked: boolean;
  mark_chain: mark_chain_t;
  mark_age: 0..MAX_AGE;
  held: 0..MAX_HELD;

-- helpers

procedure empty(var s: slot_t);
begin
  s.valid := false;
  undefine s.bubble;
  undefine s.tag;
  undefine s.pass;
  undefine s.chain;
end;

function is_vector(s: slot_t): boolean;
begin
  return s.valid & !s.bubble;
end;

function is_return(s: slot_t): boolean;
begin
  return is_vector(s) & s.pass = 1 & s.chain;
end;

function holds_bubble(): boolean;
begin
  for k: 1..STAGES do
    if slot[k].valid & slot[k].bubble then
      return true;
    end;
  end;
  return false;
end;

function pass_stages_empty(): boolean;
begin
  for k: 1..STAGES do
    if slot[k].valid then
      return false;
    end;
  end;
  return !return_reg.valid;
end;

function stalled(): boolean;
begin
  return head.valid & spare.valid & !out_ready;
end;

function vector_count(): 0..32;
var n: 0..32;
begin
  n := count;
  for k: 1..STAGES do
    if is_vector(slot[k]) then n := n + 1; end;
  end;
  if is_vector(return_reg) then n := n + 1; end;
  if is_vector(head) then n := n + 1; end;
  if is_vector(spare) then n := n + 1; end;
  return n;
end;

function mark_count(): 0..32;
var n: 0..32;
begin
  n := 0;
  for k: 1..BUFFER_DEPTH do
    if k <= count & buffer[k] = MARK then n := n + 1; end;
  end;
  for k: 1..STAGES do
    if is_vector(slot[k]) & slot[k].tag = MARK then n := n + 1; end;
  end;
  if is_vector(return_reg) & return_reg.tag = MARK then n := n + 1; end;
  if is_vector(head) & head.tag = MARK then n := n + 1; end;
  if is_vector(spare) & spare.tag = MARK then n := n + 1; end;
  return n;
end;

procedure forget_tags();
begin
  for k: 1..BUFFER_DEPTH do
    if k <= count then buffer[k] := OLD; end;
  end;
  for k: 1..STAGES do
    if is_vector(slot[k]) then slot[k].tag := OLD; end;
  end;
  if is_vector(return_reg) then return_reg.tag := OLD; end;
  if is_vector(head) then head.tag := OLD; end;
  if is_vector(spare) then spare.tag := OLD; end;
end;

-- one clk cycle

ruleset offer: boolean; down_ready: boolean; choose_mark: boolean; chained: boolean; arrival: arrival_t do
rule "cycle"
  (offer -> ready_seen)
  & (MODE = LATENCY -> down_ready)
  & (MODE != BUBBLES -> arrival != SRAM_ACCESS)
  & (MODE != DRAINS -> arrival != CONFIG_WRITE)
  & (choose_mark -> ((MODE = ORDER | MODE = LATENCY) & offer & !marked))
  & (chained -> (!stalled() & is_vector(slot[RS_STAGE - 1]) & slot[RS_STAGE - 1].pass = 1))
  & (arrival = NO_ACCESS | (request = IDLE & !holds_bubble()))
==>
var
  stall: boolean;
  advance: boolean;
  leave: boolean;
  take_return: boolean;
  take_bubble: boolean;
  take_input: boolean;
  apply: boolean;
  mark_left: boolean;
  return_claim: boolean;
  incoming: slot_t;
  ex: slot_t;
  arriving: tag_t;
  credit: 0..8;
begin
  stall := stalled();
  advance := !stall;
  leave := head.valid & out_ready;
  mark_left := false;

  -- north transfer
  if leave then
    held := held - 1;
    if head.pass = 1 & head.chain then
      error "chained vector offered north after its first pass";
    end;
    if head.tag = MARK then
      if MODE = LATENCY then
        if mark_chain = CHAINED & mark_age != CHAINED_LATENCY then
          error "chained latency is not 17";
        end;
        if mark_chain = SINGLE & mark_age != SINGLE_LATENCY then
          error "single-pass latency is not 9";
        end;
      end;
      mark_left := true;
    elsif head.tag = YOUNG then
      if !(mark_chain = CHAINED & head.pass = 1) then
        error "vector leaves ahead of an older vector";
      end;
    end;
  end;

  -- xb source choice
  take_return := false;
  take_bubble := false;
  take_input := false;
  if advance then
    if return_reg.valid then
      if claim[1] != FREE then
        error "return meets a claimed slot";
      end;
      take_return := true;
    elsif claim[1] = BUBBLE_CLAIM then
      if request != SRAM_CLAIMED then
        error "bubble slot without a claimed access";
      end;
      take_bubble := true;
    elsif claim[1] = FREE & count > 0 then
      take_input := true;
    end;
  end;

  -- configuration drain end
  apply := request = CONFIG_PENDING & pass_stages_empty() & !take_input & !take_return & !take_bubble;

  -- slot claims
  return_claim := is_return(slot[RS_STAGE]);
  if request = SRAM_PENDING & claim[CLAIM_AHEAD] = FREE & !return_claim then
    claim[CLAIM_AHEAD] := BUBBLE_CLAIM;
    request := SRAM_CLAIMED;
  end;
  if request = CONFIG_PENDING & !apply & claim[CLAIM_AHEAD] = FREE & !return_claim then
    claim[CLAIM_AHEAD] := DRAIN_CLAIM;
  end;

  -- ready register
  credit := count + 1;
  if ready then credit := credit + 1; end;
  if offer then credit := credit + 1; end;
  if take_input then credit := credit - 1; end;
  ready_seen := ready;
  ready := credit <= BUFFER_DEPTH & !return_claim & claim[CLAIM_AHEAD] = FREE;

  -- xb register input
  empty(incoming);
  if take_return then
    incoming := return_reg;
    incoming.pass := 2;
    incoming.chain := false;
  elsif take_bubble then
    incoming.valid := true;
    incoming.bubble := true;
    request := SRAM_IN_FLIGHT;
  elsif take_input then
    incoming.valid := true;
    incoming.bubble := false;
    incoming.tag := buffer[1];
    incoming.pass := 1;
  end;

  -- output buffer, head leaves first
  if leave then
    head := spare;
    empty(spare);
  end;

  -- pass stages
  if advance then
    ex := slot[STAGES];
    for k := STAGES to 2 by -1 do
      slot[k] := slot[k - 1];
    end;
    slot[1] := incoming;
    if is_vector(slot[RS_STAGE]) & slot[RS_STAGE].pass = 1 then
      slot[RS_STAGE].chain := chained;
      if slot[RS_STAGE].tag = MARK then
        if chained then mark_chain := CHAINED; else mark_chain := SINGLE; end;
      end;
    end;

    if take_return then
      empty(return_reg);
    end;
    if ex.valid & ex.bubble then
      if request != SRAM_IN_FLIGHT then
        error "bubble without its access";
      end;
      request := IDLE;
    elsif is_return(ex) then
      if return_reg.valid then
        error "return register overwritten";
      end;
      return_reg := ex;
    elsif ex.valid then
      if !head.valid then
        head := ex;
      elsif !spare.valid then
        spare := ex;
      else
        error "output buffer overflow";
      end;
    end;

    for k := 1 to CLAIM_AHEAD - 1 do
      claim[k] := claim[k + 1];
    end;
    claim[CLAIM_AHEAD] := FREE;
  end;

  -- input buffer
  if take_input then
    for k := 1 to BUFFER_DEPTH - 1 do
      if k < count then
        buffer[k] := buffer[k + 1];
      end;
    end;
    undefine buffer[count];
    count := count - 1;
  end;
  if offer then
    if count = BUFFER_DEPTH then
      error "input buffer overflow";
    end;
    if choose_mark then
      arriving := MARK;
    elsif marked then
      arriving := YOUNG;
    else
      arriving := OLD;
    end;
    buffer[count + 1] := arriving;
    held := held + 1;
    count := count + 1;
  end;
  for k := 1 to BUFFER_DEPTH do
    if k > count then undefine buffer[k]; end;
  end;

  -- configuration write applied
  if apply then
    for k := 1 to CLAIM_AHEAD do
      if claim[k] = DRAIN_CLAIM then claim[k] := FREE; end;
    end;
    request := IDLE;
  end;

  -- register access arrives at the clk side
  if arrival = SRAM_ACCESS then
    request := SRAM_PENDING;
  elsif arrival = CONFIG_WRITE then
    request := CONFIG_PENDING;
  end;

  -- downstream ready registered on entry
  out_ready := down_ready;

  -- checker
  if mark_left then
    forget_tags();
    marked := false;
    mark_chain := UNDECIDED;
    undefine mark_age;
  end;
  if choose_mark then
    marked := true;
    mark_chain := UNDECIDED;
    mark_age := 0;
  end;
  if marked & MODE = LATENCY then
    if mark_age = MAX_AGE then
      error "marked vector older than the chained limit";
    end;
    mark_age := mark_age + 1;
  else
    undefine mark_age;
  end;
end;
end;

startstate
begin
  for k: 1..BUFFER_DEPTH do undefine buffer[k]; end;
  count := 0;
  ready := false;
  ready_seen := false;
  for k: 1..STAGES do empty(slot[k]); end;
  empty(return_reg);
  empty(head);
  empty(spare);
  out_ready := true;
  for k: 1..CLAIM_AHEAD do claim[k] := FREE; end;
  request := IDLE;
  marked := false;
  mark_chain := UNDECIDED;
  undefine mark_age;
  held := 0;
end;

invariant "every accepted vector is held in exactly one place until it leaves"
  vector_count() = held;

invariant "every marked vector is held in exactly one place"
  mark_count() = (marked ? 1 : 0);

invariant "output buffer holds no first-pass chained vector"
  !(is_return(head) | is_return(spare));

invariant "spare is used only behind a head"
  spare.valid -> head.valid;

invariant "at most one register bubble in the pass stages"
  request = SRAM_IN_FLIGHT | !holds_bubble();

liveness "pipeline can finish its requests and reopen input"
  !marked & request = IDLE & ready;
