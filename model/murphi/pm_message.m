const
  -- One line address, so every pair of commands meets on it.
  IDS: 2;          -- read IDs
  NCMD: 4;         -- host commands in one run
  QSIZE: 3;        -- queue entries
  CREDITS: 1;      -- write credits loaded
  CHAN: 3;         -- command channel depth
  DATA: 2;         -- data channel depth

type
  id_t: 0..IDS-1;
  tag_t: 0..NCMD-1;
  value_t: 0..NCMD;                -- 0 is the line's first content, a write of tag k stores k+1
  op_t: enum { RD, XREAD, XWRITE };

  entry_t: record
    op: op_t;
    tag: tag_t;
    expect: value_t;               -- line that a read must return
  end;

  id_state_t: enum { FREE, OUTSTANDING, ORPHANED };
  id_entry_t: record
    state: id_state_t;
    tag: tag_t;
    expect: value_t;
  end;

  held_t: enum { NONE, PENDING, READY };
  dimm_read_t: record
    state: held_t;
    value: value_t;
    tag: tag_t;                    -- checking only, not on the bus
  end;

  message_kind_t: enum { M_XREAD, M_XWRITE, M_SEND };
  message_t: record
    kind: message_kind_t;
    id: id_t;
    value: value_t;
    tag: tag_t;                    -- checking only, not on the bus
  end;

  data_t: record
    id: id_t;
    value: value_t;
    tag: tag_t;                    -- checking only, not on the bus
  end;

  pm_bus_t: enum { PM_IDLE, PM_CLAIMED, PM_DRIVING };

var
  -- HOST
  generated: 0..NCMD;
  last_write: value_t;             -- newest write in command order
  last_issued_write: value_t;
  done: array [tag_t] of boolean;
  dropped: array [tag_t] of boolean;
  host_reset_done: boolean;

  -- CONTROLLER
  queue: array [0..QSIZE-1] of entry_t;
  queue_count: 0..QSIZE;
  ids: array [id_t] of id_entry_t;
  ready_count: 0..IDS;
  credits: 0..CREDITS;
  return_reserved: 0..1;           -- read-return line reserved for a read in flight
  return_filled: 0..1;
  return_tag: tag_t;
  completion_count: 0..1;          -- write completion FIFO
  completion_tag: tag_t;
  rd_tag: tag_t;                   -- RDIMM burst in flight
  rd_orphaned: boolean;

  -- WIRES AND CHANNELS
  command_channel: array [0..CHAN-1] of message_t;
  command_count: 0..CHAN;
  ready_pulses: 0..IDS;
  credit_pulses: 0..CREDITS;
  data_channel: array [0..DATA-1] of data_t;
  data_count: 0..DATA;
  rdimm_burst: boolean;            -- RDIMM holds the data bus
  pm_burst: pm_bus_t;              -- SEND slot of the persistent DIMM

  -- PERSISTENT DIMM
  dimm: array [id_t] of dimm_read_t;
  dimm_line: value_t;
  dimm_writes: 0..CREDITS;

-- FUNCTIONS AND PROCEDURES

procedure remove_entry(index: 0..QSIZE-1);
begin
  for i: 0..QSIZE-2 do
    if i >= index then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[QSIZE-1];
  queue_count := queue_count - 1;
end;

procedure send_command(kind: message_kind_t; id: id_t; value: value_t; tag: tag_t);
begin
  assert command_count < CHAN "command channel overflow";
  command_channel[command_count].kind := kind;
  if kind = M_XREAD then
    command_channel[command_count].id := id;
    command_channel[command_count].tag := tag;
  endif;
  if kind = M_XWRITE then
    command_channel[command_count].value := value;
  endif;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CHAN-2 do
    command_channel[i] := command_channel[i+1];
  endfor;
  undefine command_channel[CHAN-1];
  command_count := command_count - 1;
end;

procedure pop_data();
begin
  for i: 0..DATA-2 do
    data_channel[i] := data_channel[i+1];
  endfor;
  undefine data_channel[DATA-1];
  data_count := data_count - 1;
end;

procedure complete(tag: tag_t);
begin
  assert !done[tag] "tag completed twice";
  assert !dropped[tag] "completion of a dropped command";
  done[tag] := true;
end;

function free_id_count(): 0..IDS;
var count: 0..IDS;
begin
  count := 0;
  for i: id_t do
    if ids[i].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function dimm_ready_count(): 0..IDS;
var count: 0..IDS;
begin
  count := 0;
  for i: id_t do
    if dimm[i].state = READY then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function sends_in_channel(): 0..CHAN;
var count: 0..CHAN;
begin
  count := 0;
  for i: 0..CHAN-1 do
    if i < command_count then
      if command_channel[i].kind = M_SEND then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function xwrites_in_channel(): 0..CHAN;
var count: 0..CHAN;
begin
  count := 0;
  for i: 0..CHAN-1 do
    if i < command_count then
      if command_channel[i].kind = M_XWRITE then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- An older entry to the same line where either is a write holds a column command back.
function ordered(index: 0..QSIZE-1): boolean;
begin
  for i: 0..QSIZE-1 do
    if i < index then
      if queue[i].op = XWRITE | queue[index].op = XWRITE then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- INITIAL STATE

startstate
begin
  generated := 0;
  last_write := 0;
  last_issued_write := 0;
  for t: tag_t do
    done[t] := false;
    dropped[t] := false;
  endfor;
  host_reset_done := false;
  undefine queue;
  queue_count := 0;
  for i: id_t do
    ids[i].state := FREE;
    undefine ids[i].tag;
    undefine ids[i].expect;
    dimm[i].state := NONE;
    undefine dimm[i].value;
    undefine dimm[i].tag;
  endfor;
  ready_count := 0;
  credits := CREDITS;
  return_reserved := 0;
  return_filled := 0;
  undefine return_tag;
  completion_count := 0;
  undefine completion_tag;
  undefine rd_tag;
  rd_orphaned := false;
  undefine command_channel;
  command_count := 0;
  ready_pulses := 0;
  credit_pulses := 0;
  undefine data_channel;
  data_count := 0;
  rdimm_burst := false;
  pm_burst := PM_IDLE;
  dimm_line := 0;
  dimm_writes := 0;
end;

-- HOST

ruleset op: op_t do
  rule "host sends a command"
    generated < NCMD & queue_count < QSIZE
  ==>
  begin
    queue[queue_count].op := op;
    queue[queue_count].tag := generated;
    if op = XWRITE then
      last_write := generated + 1;
    elsif op = XREAD then
      queue[queue_count].expect := last_write;
    endif;
    queue_count := queue_count + 1;
    generated := generated + 1;
  end;
endruleset;

rule "host takes a read line and its completion"
  return_filled = 1
==>
begin
  complete(return_tag);
  undefine return_tag;
  return_filled := 0;
  return_reserved := 0;
end;

rule "host takes a write completion"
  completion_count = 1
==>
begin
  complete(completion_tag);
  undefine completion_tag;
  completion_count := 0;
end;

-- A host reset drops what is not issued and orphans the read IDs in flight. Ready counts,
-- credits and the DIMM's state are kept.
rule "host reset"
  !host_reset_done
==>
begin
  host_reset_done := true;
  for i: 0..QSIZE-1 do
    if i < queue_count then
      dropped[queue[i].tag] := true;
    endif;
  endfor;
  undefine queue;
  queue_count := 0;
  for i: id_t do
    if ids[i].state = OUTSTANDING then
      ids[i].state := ORPHANED;
      dropped[ids[i].tag] := true;
      undefine ids[i].tag;
      undefine ids[i].expect;
    endif;
  endfor;
  if rdimm_burst then
    rd_orphaned := true;
    dropped[rd_tag] := true;
    undefine rd_tag;
  endif;
  if return_filled = 1 then
    dropped[return_tag] := true;
  endif;
  if completion_count = 1 then
    dropped[completion_tag] := true;
  endif;
  return_reserved := 0;
  return_filled := 0;
  undefine return_tag;
  completion_count := 0;
  undefine completion_tag;
  last_write := last_issued_write;
end;

-- CONTROLLER

ruleset index: 0..QSIZE-1 do
  rule "issue XREAD"
    index < queue_count & queue[index].op = XREAD & ordered(index)
    & free_id_count() > 0 & return_reserved = 0 & command_count < CHAN
  ==>
  var id: id_t;
  begin
    id := 0;
    for i: id_t do
      if ids[IDS-1-i].state = FREE then
        id := IDS-1-i;
      endif;
    endfor;
    ids[id].state := OUTSTANDING;
    ids[id].tag := queue[index].tag;
    ids[id].expect := queue[index].expect;
    return_reserved := 1;
    send_command(M_XREAD, id, 0, queue[index].tag);
    remove_entry(index);
  end;

  rule "issue XWRITE"
    index < queue_count & queue[index].op = XWRITE & ordered(index)
    & credits > 0 & completion_count = 0 & command_count < CHAN
  ==>
  begin
    assert completion_count = 0 "write completion with no space";
    credits := credits - 1;
    last_issued_write := queue[index].tag + 1;
    send_command(M_XWRITE, 0, queue[index].tag + 1, 0);
    completion_count := 1;
    completion_tag := queue[index].tag;
    remove_entry(index);
  end;

  rule "issue RD"
    index < queue_count & queue[index].op = RD & ordered(index)
    & !rdimm_burst & pm_burst = PM_IDLE & return_reserved = 0
  ==>
  begin
    rdimm_burst := true;
    rd_tag := queue[index].tag;
    return_reserved := 1;
    remove_entry(index);
  end;
endruleset;

rule "count read-ready"
  ready_pulses > 0
==>
begin
  ready_pulses := ready_pulses - 1;
  assert ready_count < IDS "read-ready beyond the read IDs held";
  ready_count := ready_count + 1;
end;

rule "issue SEND"
  ready_count > 0 & !rdimm_burst & pm_burst = PM_IDLE & command_count < CHAN
==>
begin
  ready_count := ready_count - 1;
  pm_burst := PM_CLAIMED;
  send_command(M_SEND, 0, 0, 0);
end;

rule "take returned persistent data"
  data_count > 0
==>
var id: id_t;
begin
  id := data_channel[0].id;
  assert pm_burst = PM_DRIVING "persistent data outside a SEND slot";
  pm_burst := PM_IDLE;
  if ids[id].state = FREE then
    error "data for a read ID that is not outstanding";
  elsif ids[id].state = ORPHANED then
    ids[id].state := FREE;
  else
    assert data_channel[0].tag = ids[id].tag "returned line given to another read's tag";
    assert data_channel[0].value = ids[id].expect "XREAD returned the wrong line";
    assert return_reserved = 1 & return_filled = 0 "read line without a reserved slot";
    return_filled := 1;
    return_tag := ids[id].tag;
    ids[id].state := FREE;
    undefine ids[id].tag;
    undefine ids[id].expect;
  endif;
  pop_data();
end;

rule "take a write credit"
  credit_pulses > 0
==>
begin
  credit_pulses := credit_pulses - 1;
  assert credits < CREDITS "credit returned beyond the loaded count";
  credits := credits + 1;
end;

-- RDIMM

rule "RDIMM returns its burst"
  rdimm_burst
==>
begin
  rdimm_burst := false;
  if rd_orphaned then
    rd_orphaned := false;
  else
    assert return_reserved = 1 & return_filled = 0 "read line without a reserved slot";
    return_filled := 1;
    return_tag := rd_tag;
    undefine rd_tag;
  endif;
end;

-- PERSISTENT DIMM

rule "DIMM takes a command"
  command_count > 0 & command_channel[0].kind != M_SEND
==>
var message: message_t;
begin
  message := command_channel[0];
  switch message.kind
  case M_XREAD:
    if dimm[message.id].state != NONE then
      error "XREAD with a read ID that the DIMM holds";
    endif;
    dimm[message.id].state := PENDING;
    dimm[message.id].value := dimm_line;
    dimm[message.id].tag := message.tag;
  case M_XWRITE:
    if dimm_writes = CREDITS then
      error "XWRITE without a credit";
    endif;
    dimm_writes := dimm_writes + 1;
    dimm_line := message.value;
  endswitch;
  pop_command();
end;

rule "DIMM gets a SEND"
  command_count > 0 & command_channel[0].kind = M_SEND & dimm_ready_count() = 0
==>
begin
  error "SEND with no read ready";
end;

-- The DIMM answers a SEND with any of its ready reads.
ruleset id: id_t do
  rule "DIMM answers SEND"
    command_count > 0 & command_channel[0].kind = M_SEND & dimm[id].state = READY
    & data_count < DATA
  ==>
  begin
    if rdimm_burst then
      error "two drivers on the data bus";
    endif;
    assert pm_burst = PM_CLAIMED "SEND answered outside its slot";
    pm_burst := PM_DRIVING;
    data_channel[data_count].id := id;
    data_channel[data_count].value := dimm[id].value;
    data_channel[data_count].tag := dimm[id].tag;
    data_count := data_count + 1;
    dimm[id].state := NONE;
    undefine dimm[id].value;
    undefine dimm[id].tag;
    pop_command();
  end;

  rule "DIMM has a read ready"
    dimm[id].state = PENDING & ready_pulses < IDS
  ==>
  begin
    dimm[id].state := READY;
    ready_pulses := ready_pulses + 1;
  end;
endruleset;

rule "DIMM persists a write and returns its credit"
  dimm_writes > 0 & credit_pulses < CREDITS
==>
begin
  dimm_writes := dimm_writes - 1;
  credit_pulses := credit_pulses + 1;
end;

-- END OF RUN

rule "run finished"
  generated = NCMD & queue_count = 0 & command_count = 0 & data_count = 0
  & !rdimm_burst & pm_burst = PM_IDLE & return_filled = 0 & completion_count = 0
  & free_id_count() = IDS & dimm_writes = 0 & credit_pulses = 0
==>
begin
  for t: tag_t do
    assert done[t] | dropped[t] "command neither completed nor dropped";
  endfor;
end;

-- PROPERTIES

invariant "a read ID is held by the controller whenever the DIMM holds it"
  forall i: id_t do
    dimm[i].state != NONE -> ids[i].state != FREE
  endforall;

invariant "credits are conserved"
  credits + xwrites_in_channel() + dimm_writes + credit_pulses = CREDITS;

invariant "SENDs match read-readies"
  ready_count + ready_pulses + sends_in_channel() = dimm_ready_count();

liveness "every run can finish"
  generated = NCMD & queue_count = 0 & command_count = 0 & data_count = 0
  & !rdimm_burst & pm_burst = PM_IDLE & return_filled = 0 & completion_count = 0
  & free_id_count() = IDS & dimm_writes = 0;
