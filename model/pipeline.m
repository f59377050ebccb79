-- SIZES
const
  REQUEST_CREDITS : 2;
  WRITE_BUFFER_DEPTH : 2;
  RESPONSE_QUEUE_DEPTH : 3;
  SKID_DEPTH : 2;
  OUTSTANDING : 4;  -- requests the mesh stop keeps open

  -- Rules of the slot schedule and the top that the checks rely on. Each one
  -- set to false brings back a counterexample.
  SET_INTERLOCK : true;
  BLOCK_READ_IN_B2 : true;         -- its tag row write meets the new B1
  BLOCK_WRITE_IN_A : true;         -- its W meets the new B1, or it holds the stall path
  BLOCK_WRITE_IN_C1 : true;        -- its W meets the new B3
  BLOCK_READ_AFTER_B3 : true;      -- a write in B3 and a new read queue a response together
  BLOCK_HOLDING_REGISTER : true;   -- one write or fill between B2 and its merge
  DRAIN_BEFORE_STEP : true;        -- stall path steps wait for B1 to B5b to empty
  ONE_QUEUED_WRITEBACK : true;     -- a dirty eviction waits for a queue without WRITEBACK
  MASK_LAST_GRANT : true;          -- a granted source sits out the next cycle
  COUNT_IN_FLIGHT : true;          -- the grant counts the response on the spine

  -- STAGES (cycles after issue in B0)
  AGE_B1 : 1;
  AGE_B2 : 2;
  AGE_B3 : 3;
  AGE_B4 : 4;
  AGE_B5A : 5;
  AGE_B5B : 6;
  AGE_C1 : 7;
  AGE_C2 : 8;
  AGE_A : 9;
  AGE_W : 10;

type
  set_t : scalarset(2);
  kind_t : enum { READ, WRITE, FILL, FLUSH, BAD };
  opcode_t : enum { RSP_DATA, RSP_ACK, RSP_WRITEBACK, RSP_ERROR };
  age_t : AGE_B1..AGE_W;
  source_t : enum { NO_SOURCE, BANK, ERROR_REGISTER };
  macro_t : enum { TAG, MAP, DATA };
  slot_index_t : 0..REQUEST_CREDITS-1;

  -- Allocation outcome decided in C2: finish at once, one or two dirty
  -- evictions (a dirty FLUSH hit counts as one), or a compaction that moves
  -- one line.
  outcome_t : enum { PLAIN, ONE_DIRTY, TWO_DIRTY, COMPACT };
  decision_t : enum { NOTHING, WAIT, START_EVICT, START_COMPACT, FINISH };

  -- Stall path steps of the request in A
  step_t : enum { DECIDE, EVICT_READ, EVICT_B4, EVICT_B5A, EVICT_B5B,
                  COMPACT_PICK, MOVE_READ, MOVE_B4, MOVE_B5A, MOVE_WRITE, COMPACT_END };

  request_r : record
    kind : kind_t;
    set : set_t;
  end;

  -- One request in the bank, from the input queue until it leaves B5b or W.
  slot_r : record
    valid : boolean;
    kind : kind_t;
    set : set_t;
    issued : boolean;
    age : age_t;
    copy : boolean;   -- holds row copies and owes the row write
    stale : boolean;  -- its set's rows were written after the copy
  end;

  -- A response names its set, which is enough to match it with the oldest
  -- open request of that set.
  entry_r : record
    opcode : opcode_t;
    set : set_t;
  end;

  open_r : record
    count : 0..OUTSTANDING;
    kinds : array [0..OUTSTANDING-1] of kind_t;
  end;

var
  -- MESH STOP
  offer_valid : boolean;
  offer : request_r;
  open : array [set_t] of open_r;
  open_errors : 0..OUTSTANDING;

  -- STEERING
  port_valid : boolean;
  port : request_r;
  request_credits : 0..REQUEST_CREDITS;
  write_credits : 0..WRITE_BUFFER_DEPTH;
  error_valid : boolean;

  -- BANK
  slots : array [slot_index_t] of slot_r;
  buffer_count : 0..WRITE_BUFFER_DEPTH;
  buffer_free : boolean;
  queue : array [0..RESPONSE_QUEUE_DEPTH-1] of entry_r;
  queue_count : 0..RESPONSE_QUEUE_DEPTH;
  step : step_t;
  dirty_left : 0..2;
  compact_left : 0..1;
  stepped : boolean;  -- the request in A has taken a step

  -- CROSSBAR
  grant : source_t;
  last_grant : source_t;
  skid : array [0..SKID_DEPTH-1] of entry_r;
  skid_count : 0..SKID_DEPTH;

-- SCHEDULE
function writes_line(kind : kind_t) : boolean;
begin
  return kind = WRITE | kind = FILL;
end;

function uses(kind : kind_t; age : age_t; macro : macro_t) : boolean;
begin
  switch macro
  case TAG:
    return age = AGE_B1 | (kind = READ & age = AGE_B3) | (kind != READ & age = AGE_W);
  case MAP:
    return age = AGE_B1 | (kind != READ & age = AGE_W);
  case DATA:
    return ((kind = READ | kind = WRITE) & age = AGE_B3) | (writes_line(kind) & age = AGE_W);
  endswitch;
  return false;
end;

function row_write_age(kind : kind_t) : age_t;
begin
  if kind = READ then return AGE_B3; endif;
  return AGE_W;
end;

function in_a() : 0..REQUEST_CREDITS;
begin
  for i : slot_index_t do
    if slots[i].valid & slots[i].issued then
      if slots[i].age = AGE_A then return i; endif;
    endif;
  endfor;
  return REQUEST_CREDITS;
end;

function read_pipeline_empty() : boolean;
begin
  for i : slot_index_t do
    if slots[i].valid & slots[i].issued then
      if slots[i].age <= AGE_B5B then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Requests in the bank whose final response is still to come. A write's
-- final response enters the queue at the end of A, before its W cycle.
function owing() : 0..REQUEST_CREDITS;
var count : 0..REQUEST_CREDITS;
begin
  count := 0;
  for i : slot_index_t do
    if slots[i].valid then
      if !slots[i].issued then
        count := count + 1;
      elsif slots[i].age != AGE_W then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function queued_writebacks() : 0..RESPONSE_QUEUE_DEPTH;
var count : 0..RESPONSE_QUEUE_DEPTH;
begin
  count := 0;
  for i : 0..RESPONSE_QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].opcode = RSP_WRITEBACK then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function queued_finals() : 0..RESPONSE_QUEUE_DEPTH;
begin
  return queue_count - queued_writebacks();
end;

-- A request has entered A and its allocation outcome is still to be chosen.
function undecided() : boolean;
begin
  if in_a() = REQUEST_CREDITS then return false; endif;
  return isundefined(dirty_left);
end;

-- What the request in A does in this cycle
function a_decision() : decision_t;
begin
  if in_a() = REQUEST_CREDITS then return NOTHING; endif;
  if step != DECIDE then return WAIT; endif;
  if !read_pipeline_empty() & DRAIN_BEFORE_STEP & (dirty_left > 0 | compact_left > 0 | stepped) then
    return WAIT;
  endif;
  if dirty_left > 0 then
    if ONE_QUEUED_WRITEBACK & queued_writebacks() = 0 then return START_EVICT; endif;
    if !ONE_QUEUED_WRITEBACK & RESPONSE_QUEUE_DEPTH - queue_count > owing() then return START_EVICT; endif;
    return WAIT;
  endif;
  if compact_left > 0 then return START_COMPACT; endif;
  return FINISH;
end;

-- Issue of the input queue head in this cycle
function may_issue(head : slot_index_t) : boolean;
var
  kind : kind_t;
  other : slot_r;
begin
  kind := slots[head].kind;
  for i : slot_index_t do
    if i != head & slots[i].valid & slots[i].issued then
      other := slots[i];

      if SET_INTERLOCK & other.set = slots[head].set & other.age < row_write_age(other.kind) then
        return false;
      endif;
      if BLOCK_READ_IN_B2 & other.kind = READ & other.age = AGE_B2 then return false; endif;
      if BLOCK_WRITE_IN_A & other.kind != READ & other.age = AGE_A then return false; endif;
      if BLOCK_WRITE_IN_C1 & other.kind != READ & other.age = AGE_C1 then return false; endif;
      if BLOCK_READ_AFTER_B3 & kind = READ & other.kind != READ & other.age = AGE_B3 then
        return false;
      endif;
      if BLOCK_HOLDING_REGISTER & writes_line(kind) & writes_line(other.kind) & other.age <= AGE_B3 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- RESPONSES
procedure push_response(opcode : opcode_t; set : set_t; var pushes : 0..2);
begin
  pushes := pushes + 1;
  assert pushes <= 1 "two pushes into the response queue in a cycle";
  assert queue_count < RESPONSE_QUEUE_DEPTH "response finds the response queue full";
  queue[queue_count].opcode := opcode;
  queue[queue_count].set := set;
  queue_count := queue_count + 1;
end;

function open_count() : 0..OUTSTANDING;
var count : 0..OUTSTANDING;
begin
  count := open_errors;
  for set : set_t do count := count + open[set].count; endfor;
  return count;
end;

-- The mesh stop checks every response it takes.
procedure take_response(entry : entry_r);
var oldest : kind_t;
begin
  if entry.opcode = RSP_ERROR then
    assert open_errors > 0 "ERROR for no open request";
    open_errors := open_errors - 1;
    return;
  endif;

  assert open[entry.set].count > 0 "response for no open request";
  oldest := open[entry.set].kinds[0];
  switch entry.opcode
  case RSP_WRITEBACK:
    assert oldest != READ "WRITEBACK for a READ";
    return;
  case RSP_DATA:
    assert oldest = READ "final response does not answer the oldest request of its set";
  case RSP_ACK:
    assert oldest != READ "final response does not answer the oldest request of its set";
  endswitch;

  for i : 0..OUTSTANDING-2 do
    if i + 1 < open[entry.set].count then
      open[entry.set].kinds[i] := open[entry.set].kinds[i+1];
    endif;
  endfor;
  undefine open[entry.set].kinds[open[entry.set].count-1];
  open[entry.set].count := open[entry.set].count - 1;
end;

-- CLOCK
-- One rising edge of clk with the mesh stop's rsp_ready
procedure clock(rsp_ready : boolean);
var
  a_slot : 0..REQUEST_CREDITS;
  decision : decision_t;
  finish : boolean;
  head : 0..REQUEST_CREDITS;
  issue : boolean;
  port_sends : boolean;
  req_ready : boolean;
  bank_eligible : boolean;
  error_eligible : boolean;
  room : boolean;
  next_grant : source_t;
  use_count : array [macro_t] of 0..REQUEST_CREDITS+1;
  stage_count : array [AGE_B4..AGE_B5B] of 0..REQUEST_CREDITS+1;
  holders : 0..REQUEST_CREDITS;
  pushes : 0..2;
  advance : array [slot_index_t] of boolean;
  delivering : boolean;
  delivered : entry_r;
  entry : entry_r;
  free_returned : boolean;
  slot : slot_r;
begin
  -- DECISIONS ON THE REGISTERS OF THIS CYCLE
  a_slot := in_a();
  decision := a_decision();
  finish := decision = FINISH;

  head := REQUEST_CREDITS;
  for i : slot_index_t do
    if head = REQUEST_CREDITS & slots[i].valid & !slots[i].issued then head := i; endif;
  endfor;
  issue := false;
  if head < REQUEST_CREDITS then issue := may_issue(head); endif;

  port_sends := false;
  if port_valid then
    if port.kind = BAD then
      port_sends := !error_valid;
    else
      port_sends := request_credits > 0 & (!writes_line(port.kind) | write_credits > 0);
    endif;
  endif;
  req_ready := !error_valid & (!port_valid | port_sends);

  -- The grant needs room in the skid, counting the response in flight and a
  -- response that the port takes in this cycle.
  bank_eligible := queue_count > 0 & !(MASK_LAST_GRANT & grant = BANK);
  error_eligible := error_valid & !(MASK_LAST_GRANT & grant = ERROR_REGISTER);
  if COUNT_IN_FLIGHT then
    room := skid_count = 0 | (skid_count > 0 & rsp_ready) | (skid_count < SKID_DEPTH & grant = NO_SOURCE);
  else
    room := skid_count < SKID_DEPTH | rsp_ready;
  endif;
  next_grant := NO_SOURCE;
  if room then
    if bank_eligible & error_eligible then
      if last_grant = BANK then next_grant := ERROR_REGISTER; else next_grant := BANK; endif;
    elsif bank_eligible then
      next_grant := BANK;
    elsif error_eligible then
      next_grant := ERROR_REGISTER;
    endif;
  endif;

  -- MACRO AND STAGE USES
  for macro : macro_t do use_count[macro] := 0; endfor;
  for age : AGE_B4..AGE_B5B do stage_count[age] := 0; endfor;
  holders := 0;
  for i : slot_index_t do
    if slots[i].valid & slots[i].issued then
      for macro : macro_t do
        if uses(slots[i].kind, slots[i].age, macro) then
          use_count[macro] := use_count[macro] + 1;
        endif;
      endfor;
      if slots[i].age >= AGE_B4 & slots[i].age <= AGE_B5B then
        stage_count[slots[i].age] := stage_count[slots[i].age] + 1;
      endif;
      if writes_line(slots[i].kind) & slots[i].age >= AGE_B3 & slots[i].age <= AGE_B5B then
        holders := holders + 1;
      endif;
    endif;
  endfor;
  if a_slot < REQUEST_CREDITS then
    switch step
    case EVICT_READ, MOVE_READ, MOVE_WRITE:
      use_count[DATA] := use_count[DATA] + 1;
    case EVICT_B4, MOVE_B4:
      stage_count[AGE_B4] := stage_count[AGE_B4] + 1;
    case EVICT_B5A, MOVE_B5A:
      stage_count[AGE_B5A] := stage_count[AGE_B5A] + 1;
    case EVICT_B5B:
      stage_count[AGE_B5B] := stage_count[AGE_B5B] + 1;
    else
    endswitch;
  endif;
  for macro : macro_t do
    assert use_count[macro] <= 1 "two uses of one macro in a cycle";
  endfor;
  for age : AGE_B4..AGE_B5B do
    assert stage_count[age] <= 1 "two lines in one stage of the read pipeline";
  endfor;
  assert holders <= 1 "write data holding register taken twice";

  -- ROW COPIES
  for i : slot_index_t do
    if slots[i].valid & slots[i].issued then
      if slots[i].age = AGE_B1 then
        for j : slot_index_t do
          if j != i & slots[j].valid & slots[j].copy then
            if slots[j].set = slots[i].set then
              error "row read while an earlier request owes a row write from an older copy";
            endif;
          endif;
        endfor;
      endif;
      if slots[i].age = row_write_age(slots[i].kind) then
        assert !slots[i].stale "row write from a stale copy";
        for j : slot_index_t do
          if j != i & slots[j].valid & slots[j].copy then
            if slots[j].set = slots[i].set then slots[j].stale := true; endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- CROSSBAR
  delivering := false;
  if grant = BANK then
    assert queue_count > 0 "pop of an empty response queue";
    delivered := queue[0];
    for i : 0..RESPONSE_QUEUE_DEPTH-2 do
      if i + 1 < queue_count then queue[i] := queue[i+1]; endif;
    endfor;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
    delivering := true;
    if delivered.opcode != RSP_WRITEBACK then
      assert request_credits < REQUEST_CREDITS "request credit above its limit";
      request_credits := request_credits + 1;
    endif;
  elsif grant = ERROR_REGISTER then
    assert error_valid "pop of an empty ERROR register";
    delivered.opcode := RSP_ERROR;
    undefine delivered.set;
    error_valid := false;
    delivering := true;
  endif;

  if skid_count > 0 & rsp_ready then
    entry := skid[0];
    for i : 0..SKID_DEPTH-2 do
      if i + 1 < skid_count then skid[i] := skid[i+1]; endif;
    endfor;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
    take_response(entry);
  endif;
  if delivering then
    assert skid_count < SKID_DEPTH "output skid overflow";
    skid[skid_count] := delivered;
    skid_count := skid_count + 1;
  endif;

  grant := next_grant;
  if next_grant != NO_SOURCE then last_grant := next_grant; endif;

  -- RESPONSE QUEUE PUSHES
  pushes := 0;
  if a_slot < REQUEST_CREDITS & decision = WAIT & step = EVICT_B5B then
    push_response(RSP_WRITEBACK, slots[a_slot].set, pushes);
  endif;
  if finish then
    push_response(RSP_ACK, slots[a_slot].set, pushes);
  endif;
  for i : slot_index_t do
    if slots[i].valid & slots[i].issued then
      if slots[i].kind = READ & slots[i].age = AGE_B5B then
        push_response(RSP_DATA, slots[i].set, pushes);
      endif;
    endif;
  endfor;

  -- STALL PATH
  if a_slot < REQUEST_CREDITS & !finish then
    switch step
    case DECIDE:
      if decision = START_EVICT then
        step := EVICT_READ;
        stepped := true;
      elsif decision = START_COMPACT then
        step := COMPACT_PICK;
        stepped := true;
      endif;
    case EVICT_READ: step := EVICT_B4;
    case EVICT_B4: step := EVICT_B5A;
    case EVICT_B5A: step := EVICT_B5B;
    case EVICT_B5B:
      dirty_left := dirty_left - 1;
      step := DECIDE;
    case COMPACT_PICK: step := MOVE_READ;
    case MOVE_READ: step := MOVE_B4;
    case MOVE_B4: step := MOVE_B5A;
    case MOVE_B5A: step := MOVE_WRITE;
    case MOVE_WRITE: step := COMPACT_END;
    case COMPACT_END:
      compact_left := 0;
      step := DECIDE;
    else
    endswitch;
  endif;

  -- PIPELINE ADVANCE
  -- Only C2 waits, while A is taken.
  free_returned := buffer_free;
  buffer_free := false;
  for i : slot_index_t do
    advance[i] := false;
    if slots[i].valid & slots[i].issued then
      if slots[i].age = AGE_A then
        advance[i] := finish;
      elsif slots[i].age = AGE_C2 then
        advance[i] := a_slot = REQUEST_CREDITS | finish;
      else
        advance[i] := true;
      endif;
    endif;
  endfor;

  if finish then
    undefine dirty_left;
    undefine compact_left;
    undefine step;
    undefine stepped;
  endif;
  for i : slot_index_t do
    if advance[i] then
      if slots[i].age = AGE_B1 then slots[i].copy := true; endif;
      if slots[i].age = AGE_B2 & writes_line(slots[i].kind) then
        buffer_count := buffer_count - 1;
        buffer_free := true;
      endif;
      if slots[i].age = row_write_age(slots[i].kind) then
        slots[i].copy := false;
        slots[i].stale := false;
      endif;
      if (slots[i].kind = READ & slots[i].age = AGE_B5B) | slots[i].age = AGE_W then
        undefine slots[i];
        slots[i].valid := false;
      else
        if slots[i].age = AGE_C2 then
          step := DECIDE;
          stepped := false;
        endif;
        slots[i].age := slots[i].age + 1;
      endif;
    endif;
  endfor;

  if free_returned then
    assert write_credits < WRITE_BUFFER_DEPTH "write credit above its limit";
    write_credits := write_credits + 1;
  endif;

  if !slots[0].valid & slots[1].valid then
    slots[0] := slots[1];
    undefine slots[1];
    slots[1].valid := false;
  endif;

  -- ISSUE
  if issue then
    head := REQUEST_CREDITS;
    for i : slot_index_t do
      if head = REQUEST_CREDITS & slots[i].valid & !slots[i].issued then head := i; endif;
    endfor;
    slots[head].issued := true;
    slots[head].age := AGE_B1;
  endif;

  -- STEERING
  if port_sends then
    if port.kind = BAD then
      error_valid := true;
    else
      assert !slots[REQUEST_CREDITS-1].valid "bank input queue overflow";
      slot.valid := true;
      slot.kind := port.kind;
      slot.set := port.set;
      slot.issued := false;
      undefine slot.age;
      slot.copy := false;
      slot.stale := false;
      if slots[0].valid then slots[1] := slot; else slots[0] := slot; endif;
      request_credits := request_credits - 1;
      if writes_line(port.kind) then
        assert buffer_count < WRITE_BUFFER_DEPTH "write-data buffer overflow";
        buffer_count := buffer_count + 1;
        write_credits := write_credits - 1;
      endif;
    endif;
    port_valid := false;
    undefine port;
  endif;

  -- PORT HANDSHAKE
  if offer_valid & req_ready then
    port_valid := true;
    port := offer;
    if offer.kind = BAD then
      open_errors := open_errors + 1;
    else
      open[offer.set].kinds[open[offer.set].count] := offer.kind;
      open[offer.set].count := open[offer.set].count + 1;
    endif;
    offer_valid := false;
    undefine offer;
  endif;
end;

-- RULES
-- The mesh stop and the allocation decision in C2 choose between edges.
ruleset kind : kind_t; set : set_t do
  rule "mesh stop offers a request"
    !offer_valid & open_count() < OUTSTANDING & !undecided()
  ==>
  begin
    offer_valid := true;
    offer.kind := kind;
    if kind != BAD then offer.set := set; endif;
  end;
end;

ruleset outcome : outcome_t do
  rule "allocation decides"
    undecided() & (slots[in_a()].kind != FLUSH | outcome = PLAIN | outcome = ONE_DIRTY)
  ==>
  begin
    switch outcome
    case PLAIN:
      dirty_left := 0;
      compact_left := 0;
    case ONE_DIRTY:
      dirty_left := 1;
      compact_left := 0;
    case TWO_DIRTY:
      dirty_left := 2;
      compact_left := 0;
    case COMPACT:
      dirty_left := 0;
      compact_left := 1;
    endswitch;
  end;
end;

ruleset rsp_ready : boolean do
  rule "clock"
    !undecided()
  ==>
  begin
    clock(rsp_ready);
  end;
end;

-- START
startstate
begin
  offer_valid := false;
  undefine offer;
  for set : set_t do
    undefine open[set].kinds;
    open[set].count := 0;
  endfor;
  open_errors := 0;

  port_valid := false;
  undefine port;
  request_credits := REQUEST_CREDITS;
  write_credits := WRITE_BUFFER_DEPTH;
  error_valid := false;

  for i : slot_index_t do
    undefine slots[i];
    slots[i].valid := false;
  endfor;
  buffer_count := 0;
  buffer_free := false;
  undefine queue;
  queue_count := 0;
  undefine step;
  undefine dirty_left;
  undefine compact_left;
  undefine stepped;

  grant := NO_SOURCE;
  last_grant := ERROR_REGISTER;
  undefine skid;
  skid_count := 0;
end;

-- BOUNDS
invariant "request credits conserved"
  request_credits + owing() + queued_finals() = REQUEST_CREDITS;

invariant "write credits conserved"
  write_credits + buffer_count + (buffer_free ? 1 : 0) = WRITE_BUFFER_DEPTH;

-- DEADLOCK
liveness "every request is answered"
  open_count() = 0;
