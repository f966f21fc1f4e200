const
  SUBS: 2;
  IDS: 2;
  CREDITS: 1;
  -- Latencies are cut to one cycle. Only the offsets between claim, pins and data matter, and
  -- those are the design's.
  LATENCY: 1;          -- read_latency, write_latency and send_latency
  PICKS: 4;            -- column commands in one run
  PICK_TO_PINS: 3;     -- pick t, macro t+1, place t+2, pins t+3
  -- A SEND claim is loaded into the issue register as a pick is. Taking it straight to the DFI
  -- command register would put its condition into the pick loop.
  CLAIM_TO_PINS: 3;    -- claim t, issue register t+1, place t+2, pins t+3
  SPAN: 7;             -- data-bus cycles looked ahead
  BOUND: 5;            -- read-ready pin cycle to SEND pin cycle
  SEND_POLICY: 2;      -- 0 any cycle, picker unaware; 1 only in cycles without column commands;
                       -- 2 any cycle, and the picker skips that subchannel in it

type
  sub_t: 0..SUBS-1;
  id_t: 0..IDS-1;
  offset_t: 0..SPAN-1;
  age_t: 0..BOUND+1;
  tag_t: 0..1;

  command_t: enum { C_NONE, C_RD, C_XREAD, C_XWRITE, C_SEND };
  slot_t: record
    command: command_t;
    id: id_t;                    -- XREAD only
    tag: tag_t;                  -- XREAD only, checking
  end;

  -- data-bus cycle, with the DIMM that drives it and the direction
  bus_use_t: enum { FREE, READ_RDIMM, READ_PM, WRITE_PM };
  beat_t: record
    use: bus_use_t;
    last: boolean;               -- second cycle of the burst
    id: id_t;                    -- READ_PM, set when the DIMM answers
  end;

  id_state_t: enum { ID_FREE, ID_OUT, ID_ORPHAN };
  id_entry_t: record
    state: id_state_t;
    sub: sub_t;
    tag: tag_t;
  end;

  held_t: enum { NONE, PENDING, READY };
  dimm_read_t: record
    state: held_t;
    sub: sub_t;
    tag: tag_t;
  end;

  wait_t: record
    age: age_t;
    contended: boolean;
  end;

var
  cycle_parity: 0..1;

  -- TRACKER TABLES
  ids: array [id_t] of id_entry_t;
  ready_register: array [sub_t] of boolean;      -- read-ready input register
  ready_count: array [sub_t] of 0..IDS;
  credit_register: array [sub_t] of boolean;     -- write-credit input register
  credits: array [sub_t] of 0..CREDITS;
  slot_map: array [sub_t] of array [offset_t] of bus_use_t;

  -- COMMAND PIPELINE, index is cycles before the pins
  pipe: array [sub_t] of array [0..PICK_TO_PINS] of slot_t;
  next_tag: tag_t;
  id_flag: boolean;                              -- a read ID is free, registered
  picks_left: 0..PICKS;

  -- DIMM AND BUS AS SEEN AT THE PINS
  bus: array [sub_t] of array [offset_t] of beat_t;
  dimm: array [id_t] of dimm_read_t;
  dimm_writes: array [sub_t] of 0..CREDITS;

  -- CHECKING
  waits: array [sub_t] of array [0..IDS-1] of wait_t;
  wait_count: array [sub_t] of 0..IDS;
  host_reset_done: boolean;

-- FUNCTIONS AND PROCEDURES

function column_cycle(sub: sub_t): boolean;
begin
  return cycle_parity = sub;
end;

function send_cycle(sub: sub_t): boolean;
begin
  if SEND_POLICY = 1 then
    return cycle_parity != sub;
  else
    return true;
  endif;
end;

-- A burst of use at offsets first and first+1 fits the map, with one idle cycle wherever the
-- DIMM or the direction changes.
function burst_fits(map: array [offset_t] of bus_use_t; first: offset_t; use: bus_use_t): boolean;
begin
  if map[first] != FREE | map[first+1] != FREE then
    return false;
  endif;
  if first > 0 then
    if map[first-1] != FREE & map[first-1] != use then
      return false;
    endif;
  endif;
  if first + 2 < SPAN then
    if map[first+2] != FREE & map[first+2] != use then
      return false;
    endif;
  endif;
  return true;
end;

function free_id_count(): 0..IDS;
var count: 0..IDS;
begin
  count := 0;
  for i: id_t do
    if ids[i].state = ID_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure place_burst(sub: sub_t; first: offset_t; use: bus_use_t);
begin
  if !burst_fits(slot_map[sub], first, use) then
    error "slot map double-booked";
  endif;
  slot_map[sub][first] := use;
  slot_map[sub][first+1] := use;
end;

-- A command at the pins drives the bus, as the DIMMs and the PHY see it.
procedure drive_bus(sub: sub_t; use: bus_use_t; answer: id_t);
var first: offset_t;
begin
  first := LATENCY;
  if bus[sub][first].use != FREE | bus[sub][first+1].use != FREE then
    error "two drivers on the data bus";
  endif;
  if bus[sub][first-1].use != FREE & bus[sub][first-1].use != use then
    error "no idle cycle between two drivers";
  endif;
  if bus[sub][first+2].use != FREE & bus[sub][first+2].use != use then
    error "no idle cycle between two drivers";
  endif;
  bus[sub][first].use := use;
  bus[sub][first].last := false;
  bus[sub][first+1].use := use;
  bus[sub][first+1].last := true;
  if use = READ_PM then
    bus[sub][first+1].id := answer;
  endif;
end;

procedure remove_oldest_wait(sub: sub_t);
begin
  assert wait_count[sub] > 0 "SEND without a counted read-ready";
  if !waits[sub][0].contended then
    assert waits[sub][0].age <= BOUND "read-ready to SEND over 5 cycles without contention";
  endif;
  for i: 0..IDS-2 do
    waits[sub][i] := waits[sub][i+1];
  endfor;
  undefine waits[sub][IDS-1];
  wait_count[sub] := wait_count[sub] - 1;
end;

procedure contend(sub: sub_t);
begin
  for i: 0..IDS-1 do
    if i < wait_count[sub] then
      waits[sub][i].contended := true;
    endif;
  endfor;
end;

-- ONE CYCLE

procedure step(ready_pin: array [sub_t] of boolean; credit_pin: array [sub_t] of boolean;
               pick: command_t; answer: array [sub_t] of id_t; host_reset: boolean);
var
  slot: slot_t;
  pending: 0..IDS+1;
  claim: array [sub_t] of boolean;
  pick_sub: sub_t;
  id: id_t;
  found: boolean;
begin
  -- PINS: commands reach the DIMMs
  for s: sub_t do
    slot := pipe[s][0];
    switch slot.command
    case C_RD:
      drive_bus(s, READ_RDIMM, 0);
    case C_XWRITE:
      if dimm_writes[s] = CREDITS then
        error "XWRITE without a credit";
      endif;
      dimm_writes[s] := dimm_writes[s] + 1;
      drive_bus(s, WRITE_PM, 0);
    case C_XREAD:
      if dimm[slot.id].state != NONE then
        error "XREAD with a read ID that the DIMM holds";
      endif;
      dimm[slot.id].state := PENDING;
      dimm[slot.id].sub := s;
      dimm[slot.id].tag := slot.tag;
    case C_SEND:
      if dimm[answer[s]].state != READY | dimm[answer[s]].sub != s then
        error "SEND with no read ready";
      endif;
      dimm[answer[s]].state := NONE;
      drive_bus(s, READ_PM, answer[s]);
      remove_oldest_wait(s);
    endswitch;
  endfor;

  -- DATA RETURN at the second cycle of a persistent burst
  for s: sub_t do
    if bus[s][0].use = READ_PM & bus[s][0].last then
      id := bus[s][0].id;
      switch ids[id].state
      case ID_FREE:
        error "data for a read ID that is not outstanding";
      case ID_ORPHAN:
        ids[id].state := ID_FREE;
      case ID_OUT:
        assert ids[id].sub = s "returned line on the wrong subchannel";
        assert ids[id].tag = dimm[id].tag "returned line given to another read's tag";
        ids[id].state := ID_FREE;
      endswitch;
      undefine ids[id].sub;
      undefine ids[id].tag;
      undefine dimm[id];
      dimm[id].state := NONE;
    endif;
  endfor;

  -- TRACKER: count read-ready, claim a SEND slot
  for s: sub_t do
    pending := ready_count[s];
    if ready_register[s] then
      pending := pending + 1;
    endif;
    claim[s] := false;
    if pending > 0 & send_cycle(s) & pipe[s][CLAIM_TO_PINS].command = C_NONE then
      if burst_fits(slot_map[s], CLAIM_TO_PINS + LATENCY, READ_PM) then
        claim[s] := true;
        pending := pending - 1;
      endif;
    endif;
    if pending > 0 & send_cycle(s) & !claim[s] then
      contend(s);
    endif;
    assert pending <= IDS "read-ready count above the read IDs";
    ready_count[s] := pending;
  endfor;

  -- PICKER: one column command on the subchannel whose cycle it is
  -- The tracker books a pick from the issue register a cycle later, at the same offset from the
  -- pick, and holds back a SEND that the pick of the cycle would meet. Booking at the pick gives
  -- the same map.
  pick_sub := cycle_parity;
  if pick != C_NONE & !(SEND_POLICY = 2 & claim[pick_sub]) then
    picks_left := picks_left - 1;
    contend(pick_sub);
    if pipe[pick_sub][PICK_TO_PINS].command != C_NONE then
      error "picker given a busy command slot";
    endif;
    pipe[pick_sub][PICK_TO_PINS].command := pick;
    switch pick
    case C_RD:
      place_burst(pick_sub, PICK_TO_PINS + LATENCY, READ_RDIMM);
    case C_XWRITE:
      assert credits[pick_sub] > 0 "write credit below zero";
      credits[pick_sub] := credits[pick_sub] - 1;
      place_burst(pick_sub, PICK_TO_PINS + LATENCY, WRITE_PM);
    case C_XREAD:
      found := false;
      for i: id_t do
        if !found & ids[i].state = ID_FREE then
          found := true;
          id := i;
        endif;
      endfor;
      assert found "XREAD picked with no free read ID";
      ids[id].state := ID_OUT;
      ids[id].sub := pick_sub;
      ids[id].tag := next_tag;
      pipe[pick_sub][PICK_TO_PINS].id := id;
      pipe[pick_sub][PICK_TO_PINS].tag := next_tag;
      next_tag := 1 - next_tag;
    endswitch;
  endif;

  -- SEND claims land after the pick, on the same registered tables
  for s: sub_t do
    if claim[s] then
      if pipe[s][CLAIM_TO_PINS].command != C_NONE then
        error "SEND and a column command claim one command slot";
      endif;
      pipe[s][CLAIM_TO_PINS].command := C_SEND;
      place_burst(s, CLAIM_TO_PINS + LATENCY, READ_PM);
    endif;
  endfor;

  -- CREDIT RETURN
  for s: sub_t do
    if credit_register[s] then
      assert credits[s] < CREDITS "credit above the loaded count";
      credits[s] := credits[s] + 1;
    endif;
  endfor;

  -- HOST RESET orphans outstanding IDs; counts, credits and the slot map are kept
  if host_reset then
    host_reset_done := true;
    for i: id_t do
      if ids[i].state = ID_OUT then
        ids[i].state := ID_ORPHAN;
      endif;
    endfor;
  endif;

  -- INPUT PINS: read-ready marks one pending read of that subchannel ready
  for s: sub_t do
    if ready_pin[s] then
      found := false;
      for i: id_t do
        if !found & dimm[i].state = PENDING & dimm[i].sub = s then
          found := true;
          dimm[i].state := READY;
        endif;
      endfor;
      assert found "read-ready with nothing pending";
      if wait_count[s] > 0 | slot_map[s][CLAIM_TO_PINS + LATENCY] != FREE
         | slot_map[s][CLAIM_TO_PINS + LATENCY + 1] != FREE then
        waits[s][wait_count[s]].contended := true;
      else
        waits[s][wait_count[s]].contended := false;
      endif;
      waits[s][wait_count[s]].age := 0;
      wait_count[s] := wait_count[s] + 1;
    endif;
    if credit_pin[s] then
      dimm_writes[s] := dimm_writes[s] - 1;
    endif;
    ready_register[s] := ready_pin[s];
    credit_register[s] := credit_pin[s];
  endfor;

  -- CLOCK EDGE: shift the pipeline and the bus
  for s: sub_t do
    for k: 0..PICK_TO_PINS-1 do
      pipe[s][k] := pipe[s][k+1];
    endfor;
    undefine pipe[s][PICK_TO_PINS];
    pipe[s][PICK_TO_PINS].command := C_NONE;
    for k: 0..SPAN-2 do
      slot_map[s][k] := slot_map[s][k+1];
      bus[s][k] := bus[s][k+1];
    endfor;
    slot_map[s][SPAN-1] := FREE;
    undefine bus[s][SPAN-1];
    bus[s][SPAN-1].use := FREE;
    for i: 0..IDS-1 do
      if i < wait_count[s] then
        if waits[s][i].age <= BOUND then
          waits[s][i].age := waits[s][i].age + 1;
        endif;
      endif;
    endfor;
  endfor;
  id_flag := free_id_count() > 0;
  cycle_parity := 1 - cycle_parity;
end;

-- INITIAL STATE

startstate
begin
  cycle_parity := 0;
  next_tag := 0;
  id_flag := true;
  picks_left := PICKS;
  host_reset_done := false;
  for i: id_t do
    undefine ids[i];
    ids[i].state := ID_FREE;
    undefine dimm[i];
    dimm[i].state := NONE;
  endfor;
  for s: sub_t do
    ready_register[s] := false;
    ready_count[s] := 0;
    credit_register[s] := false;
    credits[s] := CREDITS;
    dimm_writes[s] := 0;
    wait_count[s] := 0;
    undefine waits[s];
    for k: offset_t do
      slot_map[s][k] := FREE;
      undefine bus[s][k];
      bus[s][k].use := FREE;
    endfor;
    for k: 0..PICK_TO_PINS do
      undefine pipe[s][k];
      pipe[s][k].command := C_NONE;
    endfor;
  endfor;
end;

-- CYCLE RULE
-- One firing is one ck_ctl cycle.
-- The picker offers a column command only where its flags allow it: a free command slot, the
-- data-bus slots, a free read ID and a credit, all read from the registered tables.

ruleset ready_a: boolean; ready_b: boolean; credit_a: boolean; credit_b: boolean;
        pick: command_t; answer: id_t; host_reset: boolean do
  rule "cycle"
    pick != C_SEND & (pick = C_NONE | picks_left > 0)
    & (pick = C_NONE | pipe[cycle_parity][PICK_TO_PINS].command = C_NONE)
    & (pick != C_RD | burst_fits(slot_map[cycle_parity], PICK_TO_PINS + LATENCY, READ_RDIMM))
    & (pick != C_XWRITE | (credits[cycle_parity] > 0
       & burst_fits(slot_map[cycle_parity], PICK_TO_PINS + LATENCY, WRITE_PM)))
    & (pick != C_XREAD | id_flag)
    & (!host_reset | !host_reset_done)
    & (!credit_a | dimm_writes[0] > 0) & (!credit_b | dimm_writes[1] > 0)
    & (!ready_a | exists i: id_t do dimm[i].state = PENDING & dimm[i].sub = 0 endexists)
    & (!ready_b | exists i: id_t do dimm[i].state = PENDING & dimm[i].sub = 1 endexists)
    & (answer = 0 | pipe[0][0].command = C_SEND | pipe[1][0].command = C_SEND)
  ==>
  var ready_pin: array [sub_t] of boolean;
      credit_pin: array [sub_t] of boolean;
      answer_of: array [sub_t] of id_t;
  begin
    ready_pin[0] := ready_a;
    ready_pin[1] := ready_b;
    credit_pin[0] := credit_a;
    credit_pin[1] := credit_b;
    -- The DIMM answers a SEND with any of its ready reads of that subchannel. Two IDs cannot
    -- both be ready on both subchannels, so one choice serves both.
    for s: sub_t do
      answer_of[s] := 0;
      if pipe[s][0].command = C_SEND then
        if dimm[answer].state = READY & dimm[answer].sub = s then
          answer_of[s] := answer;
        else
          for i: id_t do
            if dimm[i].state = READY & dimm[i].sub = s then
              answer_of[s] := i;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    step(ready_pin, credit_pin, pick, answer_of, host_reset);
  end;
endruleset;

-- PROPERTIES

invariant "a read ID held by the DIMM is held by the tracker"
  forall i: id_t do
    dimm[i].state != NONE -> ids[i].state != ID_FREE
  endforall;

invariant "credits stay between zero and the loaded count"
  forall s: sub_t do
    credits[s] + dimm_writes[s] <= CREDITS
  endforall;

invariant "SEND count matches read-ready count"
  forall s: sub_t do
    wait_count[s] = (ready_register[s] ? 1 : 0) + ready_count[s]
      + ((pipe[s][0].command = C_SEND) ? 1 : 0) + ((pipe[s][1].command = C_SEND) ? 1 : 0)
      + ((pipe[s][2].command = C_SEND) ? 1 : 0)
  endforall;

liveness "every read ID can be freed"
  forall i: id_t do ids[i].state = ID_FREE endforall
  & forall s: sub_t do ready_count[s] = 0 & wait_count[s] = 0 endforall;
