-- Entry allocation in a destination slice, cycle by cycle, with the top's reservation unit

-- One rule is one clock edge. The requester slice A and the inbound buffer
-- ask for ACOUNT entries in slice B. Between A, B and the top are the top's
-- own registers, the copies in the top level and the flops at the slice
-- pins, one stage each way. B also takes loads and sends one of its own
-- clusters away.

const
  E: 4;
  ACOUNT: 2;
  GIVE_LIMIT: 8;            -- the specification's answer time at the slice pins
  PACKETS: 2;               -- granted packets on their way to B
  LAND_MIN: 6;              -- fastest landing after the top sees the give (inbound packet)

  -- slice pipeline; the specification reads and marks in one cycle
  ALLOC_STAGES: 2;          -- 1: read and mark in one cycle, 2: read, then mark
  MARK_DELAY: 0;            -- cycles from the give pulse to the taken mark

  -- protocol rules; each one set to false gives a counterexample
  RULE_REQ_LOW: true;       -- a slice is served again only after its request was seen low
  RULE_LOAD_KEEPS_TAKEN: true;  -- a load leaves a taken entry unchanged
  RULE_FREE_AFTER_READ: true;   -- a departing cluster frees its entries after its last read

type
  entry_t: 0..E-1;
  mask_t: array [entry_t] of boolean;
  state_t: enum {FREE, OCC, TAKEN, HOMED, LEAVING};

  pulse_t: record
    valid: boolean;
    grant: boolean;
    mask: mask_t;
  end;

var
  -- slice B
  table: array [entry_t] of state_t;
  ask_pin: boolean;
  stage_valid: boolean;
  stage_grant: boolean;
  stage_mask: mask_t;
  give_pin: pulse_t;
  mark_wait: 0..9;
  mark_mask: mask_t;
  mark_pending: boolean;
  ask_age: 0..GIVE_LIMIT+1;
  asked: boolean;
  leaving_reads: 0..3;
  leaving_done: boolean;

  -- between the top and the slices
  ask_copy: boolean;
  give_copy: pulse_t;
  req_copy: boolean;
  ans_copy: pulse_t;

  -- reservation unit
  busy: boolean;
  for_inbound: boolean;
  served: boolean;
  ask_out: boolean;
  ans_out: pulse_t;

  -- slice A
  req_out: boolean;
  ans_pin: pulse_t;

  -- granted packets on their way to B (checking only)
  packets: array [0..PACKETS-1] of mask_t;
  npackets: 0..PACKETS;
  age: array [0..PACKETS-1] of 0..LAND_MIN;
  expect: array [entry_t] of boolean;   -- taken for a grant in flight to A

procedure clear_pulse(var p: pulse_t);
begin
  p.valid := false;
  undefine p.grant;
  undefine p.mask;
end;

function count_free(): 0..E;
var n: 0..E;
begin
  n := 0;
  for e: entry_t do
    if table[e] = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "B holds one cluster and one loner atom"
begin
  table[0] := HOMED;
  table[1] := HOMED;
  table[2] := OCC;
  table[3] := FREE;
  ask_pin := false;
  stage_valid := false;
  clear_pulse(give_pin);
  mark_wait := 0;
  mark_pending := false;
  ask_age := 0;
  asked := false;
  leaving_reads := 0;
  leaving_done := false;
  ask_copy := false;
  clear_pulse(give_copy);
  req_copy := false;
  clear_pulse(ans_copy);
  busy := false;
  served := false;
  ask_out := false;
  clear_pulse(ans_out);
  req_out := false;
  clear_pulse(ans_pin);
  npackets := 0;
  for e: entry_t do
    expect[e] := false;
  end;
end;

ruleset want: 0..1; inbound: 0..1; load_entry: 0..E; load_empty: 0..1; land: 0..1; leave: 0..1; read: 0..1 do
  rule "clock"
    (load_entry < E | load_empty = 0)
  ==>
  var next_table: array [entry_t] of state_t;
      m: mask_t;
      n: 0..E;
      g: boolean;
      p: mask_t;
      answered: boolean;
      was_valid: boolean;
      was_grant: boolean;
      was_mask: mask_t;
  begin
    next_table := table;
    was_valid := stage_valid;
    was_grant := false;
    if stage_valid then
      was_grant := stage_grant;
      if stage_grant then
        was_mask := stage_mask;
      end;
    end;
    for k: 0..PACKETS-1 do
      if k < npackets & age[k] < LAND_MIN then
        age[k] := age[k] + 1;
      end;
    end;
    answered := ans_pin.valid;

    -- answer a granted request at A
    if ans_pin.valid then
      if !req_out then
        error "answer that slice A did not expect";
      end;
      if ans_pin.grant then
        if npackets = PACKETS then
          error "more packets in flight than the model holds";
        end;
        packets[npackets] := ans_pin.mask;
        age[npackets] := LAND_MIN - 2;
        npackets := npackets + 1;
        for e: entry_t do
          if ans_pin.mask[e] then
            expect[e] := false;
          end;
        end;
      end;
    end;

    -- a packet lands in B
    if land = 1 & npackets > 0 & age[0] = LAND_MIN then
      p := packets[0];
      for e: entry_t do
        if p[e] then
          if table[e] != TAKEN then
            error "arrival on an entry that is no longer taken";
          end;
          next_table[e] := HOMED;
        end;
      end;
      for k: 0..PACKETS-2 do
        if k + 1 < npackets then
          packets[k] := packets[k+1];
          age[k] := age[k+1];
        end;
      end;
      npackets := npackets - 1;
      undefine packets[npackets];
      undefine age[npackets];
    end;

    -- B sends its own cluster away; its flits read entries 0 and 1
    if leave = 1 & table[0] = HOMED & table[1] = HOMED & leaving_reads = 0 & !leaving_done then
      leaving_reads := 3;
      if RULE_FREE_AFTER_READ then
        next_table[0] := LEAVING;
        next_table[1] := LEAVING;
      else
        next_table[0] := FREE;
        next_table[1] := FREE;
      end;
    elsif read = 1 & leaving_reads > 0 then
      for e: 0..1 do
        if table[e] != LEAVING & table[e] != FREE then
          error "a departing cluster read an entry that another cluster took";
        end;
      end;
      leaving_reads := leaving_reads - 1;
      if leaving_reads = 0 then
        leaving_done := true;
        if RULE_FREE_AFTER_READ then
          next_table[0] := FREE;
          next_table[1] := FREE;
        end;
      end;
    end;

    -- loads: a loner atom stays where it was, an empty record frees its entry
    if load_entry < E then
      if load_empty = 1 then
        if table[load_entry] = OCC then
          next_table[load_entry] := FREE;
        elsif table[load_entry] = TAKEN & !RULE_LOAD_KEEPS_TAKEN then
          next_table[load_entry] := FREE;
        end;
      end;
    end;

    -- allocation at B
    if ALLOC_STAGES = 1 then
      if ask_pin then
        g := count_free() >= ACOUNT;
        n := 0;
        for e: entry_t do
          m[e] := false;
          if g & table[e] = FREE & n < ACOUNT then
            m[e] := true;
            n := n + 1;
          end;
        end;
        give_pin.valid := true;
        give_pin.grant := g;
        if g then
          give_pin.mask := m;
        else
          undefine give_pin.mask;
        end;
      else
        clear_pulse(give_pin);
      end;
    else
      if stage_valid then
        give_pin.valid := true;
        give_pin.grant := stage_grant;
        if stage_grant then
          give_pin.mask := stage_mask;
        else
          undefine give_pin.mask;
        end;
      else
        clear_pulse(give_pin);
      end;
      if ask_pin then
        g := count_free() >= ACOUNT;
        n := 0;
        for e: entry_t do
          m[e] := false;
          if g & table[e] = FREE & n < ACOUNT then
            m[e] := true;
            n := n + 1;
          end;
        end;
        stage_valid := true;
        stage_grant := g;
        if g then
          stage_mask := m;
        else
          undefine stage_mask;
        end;
      else
        stage_valid := false;
        undefine stage_grant;
        undefine stage_mask;
      end;
    end;

    -- taken mark, at once or later
    if ALLOC_STAGES = 1 & ask_pin & g then
      if MARK_DELAY = 0 then
        for e: entry_t do
          if m[e] then
            if next_table[e] != FREE then
              error "allocation took an entry that changed in the same cycle";
            end;
            next_table[e] := TAKEN;
            expect[e] := true;
          end;
        end;
      else
        mark_pending := true;
        mark_wait := MARK_DELAY;
        mark_mask := m;
      end;
    elsif ALLOC_STAGES = 2 & was_valid & was_grant then
      if MARK_DELAY = 0 then
        for e: entry_t do
          if was_mask[e] then
            if next_table[e] != FREE then
              error "allocation took an entry that changed after it was read";
            end;
            next_table[e] := TAKEN;
            expect[e] := true;
          end;
        end;
      else
        mark_pending := true;
        mark_wait := MARK_DELAY;
        mark_mask := was_mask;
      end;
    elsif mark_pending then
      if mark_wait > 1 then
        mark_wait := mark_wait - 1;
      else
        for e: entry_t do
          if mark_mask[e] then
            if next_table[e] != FREE then
              error "allocation took an entry that changed after it was read";
            end;
            next_table[e] := TAKEN;
            expect[e] := true;
          end;
        end;
        mark_pending := false;
        mark_wait := 0;
        undefine mark_mask;
      end;
    end;

    -- answer time at B's pins
    if ask_pin then
      if asked then
        error "second ask before the first was answered";
      end;
      asked := true;
      ask_age := 1;
    elsif asked then
      if give_pin.valid then
        asked := false;
        ask_age := 0;
      elsif ask_age = GIVE_LIMIT then
        error "slice did not answer within the limit";
      else
        ask_age := ask_age + 1;
      end;
    end;
    if ALLOC_STAGES = 1 & ask_pin then
      asked := false;
      ask_age := 0;
    end;

    -- reservation unit: serve A, ask B, forward B's answer
    clear_pulse(ans_out);
    ask_pin := ask_copy;
    ask_copy := ask_out;
    ask_out := false;
    if busy then
      if give_copy.valid then
        if for_inbound then
          if give_copy.grant then
            packets[npackets] := give_copy.mask;
            age[npackets] := 0;
            npackets := npackets + 1;
            for e: entry_t do
              if give_copy.mask[e] then
                expect[e] := false;
              end;
            end;
          end;
        else
          ans_out := give_copy;
          served := true;
        end;
        busy := false;
        undefine for_inbound;
      end;
    elsif req_copy & (!RULE_REQ_LOW | !served) then
      ask_out := true;
      busy := true;
      for_inbound := false;
    elsif inbound = 1 & npackets < PACKETS & !(req_out | req_copy | ans_copy.valid | ans_pin.valid) then
      ask_out := true;
      busy := true;
      for_inbound := true;
    end;
    if !req_copy then
      served := false;
    end;
    give_copy := give_pin;

    -- slice A: hold the request until its answer, then drop it for a cycle
    ans_pin := ans_copy;
    ans_copy := ans_out;
    req_copy := req_out;
    if answered then
      req_out := false;
    elsif want = 1 & npackets < PACKETS then
      req_out := true;
    end;

    table := next_table;
  end;
end;

invariant "a taken entry belongs to exactly one grant"
  forall e: entry_t do
    table[e] = TAKEN ->
      (expect[e] | exists k: 0..PACKETS-1 do k < npackets & packets[k][e] end)
  end;

invariant "granted packets never share an entry"
  forall e: entry_t do
    !(npackets = 2 & packets[0][e] & packets[1][e])
  end;
