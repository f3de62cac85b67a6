-- each rule firing is one edge of rp_clk or of clk; the two clocks interleave freely

type
  kind_t: enum { LOW_HALF, HIGH_HALF, SRAM_READ, CONFIG_WRITE };
  id_t: 0..3;
  master_t: enum { M_IDLE, M_REQUEST, M_RELEASE };
  handshake_t: enum { H_IDLE, H_BUSY, H_ACK };
  access_t: enum { A_NONE, A_PENDING, A_STARTED };
  rp_reset_t: enum { RP_RUN, RP_ASSERTED, RP_RELEASING };

var
  -- master on rp_clk
  master: master_t;
  master_kind: kind_t;
  master_id: id_t;
  low_id: id_t;
  performed: 0..2;

  -- rp_clk side
  rp_req: boolean;
  held_kind: kind_t;
  held_id: id_t;
  rp_ack: boolean;
  rp_rdata: id_t;
  ack_sync: array [1..2] of boolean;
  rp_reset: boolean;

  -- clk side
  req_sync: array [1..2] of boolean;
  handshake: handshake_t;
  taken_kind: kind_t;
  taken_id: id_t;
  clk_ack: boolean;
  staging: id_t;
  read_register: id_t;
  access: access_t;
  access_kind: kind_t;
  access_id: id_t;
  access_low: id_t;
  logic_reset: boolean;
  rp_reset_clk: boolean;

  -- reset sequencing
  rp_phase: rp_reset_t;
  rp_seen_clk: boolean;
  rp_seen_rp: boolean;

procedure finish_access();
begin
  if logic_reset then
    error "access finished while the core logic is in reset";
  end;
  if access_id = master_id & master = M_REQUEST then
    if performed = 2 then
      error "access performed more than twice";
    end;
    performed := performed + 1;
    if performed > 1 then
      error "access performed twice";
    end;
  end;
  if access_kind = HIGH_HALF & !isundefined(low_id) & access_id = master_id then
    if isundefined(access_low) then
      error "high half written without its low half";
    elsif access_low != low_id then
      error "high half written with a stale low half";
    end;
  end;
  if handshake = H_BUSY & taken_id = access_id then
    if access_kind = SRAM_READ then
      read_register := access_id;
    end;
    if rp_reset_clk then
      error "access finished while the handshake is in reset";
    end;
    if req_sync[2] then
      handshake := H_ACK;
      clk_ack := true;
    else
      handshake := H_IDLE;
      undefine taken_kind;
      undefine taken_id;
    end;
  elsif handshake != H_IDLE then
    error "access finished for a different request";
  end;
  access := A_NONE;
  undefine access_kind;
  undefine access_id;
  undefine access_low;
end;

-- rp_clk edge

ruleset settle: boolean; start: boolean; kind: kind_t; fresh: id_t do
rule "rp_clk edge"
  (start -> (master = M_IDLE & !rp_ack & !rp_reset & rp_phase != RP_ASSERTED
             & fresh != master_id
             & (isundefined(access_id) | fresh != access_id)
             & (isundefined(read_register) | fresh != read_register)
             & (isundefined(rp_rdata) | fresh != rp_rdata)))
  & (!start -> (kind = LOW_HALF & fresh = 0))
==>
var rising: boolean;
begin
  rising := ack_sync[2] & !rp_ack;

  -- master
  if rp_reset then
    master := M_IDLE;
    rp_req := false;
    undefine master_kind;
    performed := 0;
  elsif start then
    master := M_REQUEST;
    master_kind := kind;
    master_id := fresh;
    performed := 0;
    rp_req := true;
    held_kind := kind;
    held_id := fresh;
  elsif master = M_REQUEST & rp_ack then
    if performed != 1 then
      error "acknowledge without exactly one access";
    end;
    if master_kind = SRAM_READ then
      if isundefined(rp_rdata) then
        error "read answered without data";
      elsif rp_rdata != master_id then
        error "read answered with stale data";
      end;
    end;
    if master_kind = LOW_HALF then
      low_id := master_id;
    end;
    master := M_RELEASE;
    rp_req := false;
  elsif master = M_RELEASE & !rp_ack then
    master := M_IDLE;
    undefine master_kind;
  end;

  -- acknowledge path
  if rp_reset then
    rp_seen_rp := rp_phase = RP_ASSERTED;
    rp_ack := false;
    undefine rp_rdata;
    ack_sync[1] := false;
    ack_sync[2] := false;
  else
    if rising then
      if master != M_REQUEST & rp_phase != RP_ASSERTED then
        error "acknowledge without a request";
      end;
      if isundefined(read_register) then
        undefine rp_rdata;
      else
        rp_rdata := read_register;
      end;
    end;
    rp_ack := ack_sync[2];
    ack_sync[2] := ack_sync[1];
    if settle | ack_sync[1] = clk_ack then
      ack_sync[1] := clk_ack;
    end;
  end;

  -- register-port reset in rp_clk
  if rp_phase = RP_ASSERTED then
    rp_reset := true;
    undefine low_id;
  elsif rp_phase = RP_RELEASING then
    rp_reset := false;
  end;
end;
end;

-- clk edge

ruleset settle: boolean; progress: boolean do
rule "clk edge"
  (progress -> access != A_NONE)
==>
var take: boolean;
begin
  if rp_reset_clk then
    rp_seen_clk := rp_phase = RP_ASSERTED;
    handshake := H_IDLE;
    clk_ack := false;
    undefine taken_kind;
    undefine taken_id;
    undefine staging;
    undefine read_register;
    if access = A_PENDING then
      access := A_NONE;
      undefine access_kind;
      undefine access_id;
      undefine access_low;
    end;
  end;

  -- access in the pipeline
  if logic_reset then
    if access = A_STARTED & access_kind != CONFIG_WRITE then
      access := A_PENDING;
    end;
  elsif progress then
    if access = A_PENDING then
      access := A_STARTED;
    elsif access = A_STARTED then
      finish_access();
    end;
  end;

  -- handshake
  if !rp_reset_clk then
    take := handshake = H_IDLE & req_sync[2] & !clk_ack & access = A_NONE;
    if take then
      if access != A_NONE then
        error "request taken while an access is in the pipeline";
      end;
      taken_kind := held_kind;
      taken_id := held_id;
      if held_kind = LOW_HALF then
        staging := held_id;
        handshake := H_BUSY;
        access := A_STARTED;
        access_kind := LOW_HALF;
        access_id := held_id;
      else
        handshake := H_BUSY;
        access := A_PENDING;
        access_kind := held_kind;
        access_id := held_id;
        if held_kind = HIGH_HALF & !isundefined(staging) then
          access_low := staging;
        end;
        if held_kind = CONFIG_WRITE then
          access := A_STARTED;
        end;
      end;
    elsif handshake = H_ACK & !req_sync[2] then
      handshake := H_IDLE;
      clk_ack := false;
      undefine taken_kind;
      undefine taken_id;
    end;
  end;

  -- request synchronizer
  req_sync[2] := req_sync[1];
  if settle | req_sync[1] = rp_req then
    req_sync[1] := rp_req;
  end;

  -- register-port reset in clk
  if rp_phase = RP_ASSERTED then
    rp_reset_clk := true;
  elsif rp_phase = RP_RELEASING then
    rp_reset_clk := false;
  end;
end;
end;

-- reset inputs

rule "core reset asserted"
  !logic_reset
==>
begin
  logic_reset := true;
end;

rule "core reset released"
  logic_reset
==>
begin
  logic_reset := false;
end;

rule "register-port reset asserted"
  rp_phase = RP_RUN
==>
begin
  rp_phase := RP_ASSERTED;
  rp_seen_clk := false;
  rp_seen_rp := false;
  master := M_IDLE;
  undefine master_kind;
  rp_req := false;
  performed := 0;
  undefine low_id;
end;

rule "register-port reset released"
  rp_phase = RP_ASSERTED & rp_seen_clk & rp_seen_rp & !req_sync[1] & !req_sync[2]
==>
begin
  rp_phase := RP_RELEASING;
end;

rule "register-port reset gone"
  rp_phase = RP_RELEASING & !rp_reset & !rp_reset_clk
==>
begin
  rp_phase := RP_RUN;
  undefine rp_seen_clk;
  undefine rp_seen_rp;
end;

startstate
begin
  master := M_IDLE;
  undefine master_kind;
  master_id := 0;
  undefine low_id;
  performed := 0;
  rp_req := false;
  undefine held_kind;
  undefine held_id;
  rp_ack := false;
  undefine rp_rdata;
  ack_sync[1] := false;
  ack_sync[2] := false;
  rp_reset := false;
  req_sync[1] := false;
  req_sync[2] := false;
  handshake := H_IDLE;
  undefine taken_kind;
  undefine taken_id;
  clk_ack := false;
  undefine staging;
  undefine read_register;
  access := A_NONE;
  undefine access_kind;
  undefine access_id;
  undefine access_low;
  logic_reset := false;
  rp_reset_clk := false;
  rp_phase := RP_RUN;
  undefine rp_seen_clk;
  undefine rp_seen_rp;
end;

liveness "master returns to idle"
  master = M_IDLE;

liveness "access unit drains"
  access = A_NONE;
