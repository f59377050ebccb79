-- SIZES
const
  REQUEST_CREDITS : 7;
  WRITE_BUFFER_DEPTH : 1;
  HOLDING_ENTRIES : 3;
  ROW_COPIES : 4;
  RESPONSE_HEADERS : 8;        -- one for each request credit and one WRITEBACK
  RESPONSE_DATA_ENTRIES : 3;
  SKID_ENTRIES : 3;            -- the out entry and two spares

  -- MESH STOP
  OUTSTANDING : 3;             -- requests open at once
  OFFER_READS : true;
  OFFER_WRITES : true;
  OFFER_FLUSHES : true;
  OFFER_ERRORS : true;
  WATCHED_OPEN : 2;            -- requests of the watched set in the slice at once
  HOLD_OTHERS : true;          -- a head of another set may wait on its own interlock

  -- Rules of the slot schedule, the bank and the top that the checks rely on.
  -- Each one set to false brings back a counterexample.
  SET_INTERLOCK : true;
  BLOCK_READ_IN_B2 : true;         -- its tag row write meets the new B1
  BLOCK_WRITE_IN_A : true;         -- its W meets the new B1, or it holds the stall path
  BLOCK_WRITE_IN_C1 : true;        -- its W meets the new B3
  BLOCK_READ_AFTER_B3 : true;      -- a write in B3 and a new read queue a response together
  WRITES_APART : true;             -- a write, fill or flush in B1 blocks the next one
  COPY_ROOM : true;                -- a write, fill or flush issues only with a row copy slot
  COPY_STEP_COUNTED : true;        -- the request in C2 keeps its slot if it names a step
  DATA_ROOM : true;                -- a read issues only with a data entry
  DRAIN_BEFORE_STEP : true;        -- stall path steps wait for B1 to B5b to empty
  DROP_WHEN_FULL : true;           -- a write in B5b that finds C1 to A full is dropped
  DROP_BEHIND : true;              -- every write behind a dropped one is dropped too
  MOVE_INTO_FREE : true;           -- buffered data moves only into a holding entry that frees
  ONE_QUEUED_WRITEBACK : true;     -- a dirty eviction waits for a queue without WRITEBACK
  EARLY_CREDIT_EMPTY : true;       -- an early write credit needs an empty buffer
  EARLY_CREDIT_MERGE : true;       -- ... and a free holding entry or a write in B5a
  EARLY_CREDIT_FULL : true;        -- ... that does not find C1 to A full
  EARLY_CREDIT_DROPPING : true;    -- ... and is not dropped behind another
  MASK_LAST_GRANT : true;          -- a granted source sits out the next cycle
  COUNT_IN_FLIGHT : true;          -- the grant counts the response on the spine

  -- STAGES
  WAITING : 0;
  B1 : 1;
  B2 : 2;
  B3 : 3;
  B4 : 4;
  B5A : 5;
  B5B : 6;
  C1 : 7;
  C2 : 8;
  A : 9;
  NOWHERE : REQUEST_CREDITS;

type
  kind_t : enum { READ, WRITE, FLUSH, BAD };
  stage_t : WAITING..A;
  index_t : 0..REQUEST_CREDITS;
  context_index_t : 0..REQUEST_CREDITS-1;

  -- Allocation outcome, chosen when the request enters C2
  outcome_t : enum { PLAIN, ONE_DIRTY, TWO_DIRTY, COMPACT };
  decision_t : enum { DONE, EVICT, COMPACT_SET };
  stall_t : enum { NO_STALL, EVICT_READ, MOVE_READ };
  header_t : enum { DATA, ACK, WRITEBACK };
  source_t : enum { NO_SOURCE, BANK, ERROR_REGISTER };
  offer_t : enum { OTHER_READ, OTHER_WRITE, OTHER_FLUSH, ERROR_REQUEST,
                   WATCHED_READ, WATCHED_WRITE, WATCHED_FLUSH };

  request_r : record
    kind : kind_t;
    watched : boolean;
  end;

  context_r : record
    kind : kind_t;
    watched : boolean;
    stage : stage_t;
    copy : boolean;   -- holds row copies and owes the row write
    stale : boolean;  -- its set's rows were written after the copy
  end;

var
  -- MESH STOP
  offer_valid : boolean;
  offer : request_r;
  open_count : 0..OUTSTANDING;

  -- STEERING
  ready : boolean;
  head_valid : boolean;
  head : request_r;
  spill_valid : boolean;
  spill : request_r;
  request_credits : 0..REQUEST_CREDITS;
  write_credits : 0..WRITE_BUFFER_DEPTH;
  write_returned : boolean;
  error_valid : boolean;

  -- BANK
  contexts : array [context_index_t] of context_r;  -- in arrival order
  context_count : 0..REQUEST_CREDITS;
  buffered : 0..WRITE_BUFFER_DEPTH;
  echoed : array [0..WRITE_BUFFER_DEPTH-1] of boolean;  -- credit already returned, oldest first
  held : 0..HOLDING_ENTRIES;
  wbuf_free : boolean;
  dropping : boolean;
  c2_outcome : outcome_t;
  dirty_left : 0..2;
  compact_left : 0..1;
  decision_valid : boolean;
  decision : decision_t;
  stalled : boolean;
  compacting : boolean;
  picking : boolean;
  move_none : boolean;
  stall_b3 : stall_t;
  stall_b4 : stall_t;
  stall_b5a : stall_t;
  stall_b5b : stall_t;
  move_write : boolean;         -- compaction writes its moved line in this cycle
  row_write_valid : boolean;    -- a write or flush writes its rows in this cycle (W)
  row_write : kind_t;
  row_write_watched : boolean;
  headers : array [0..RESPONSE_HEADERS-1] of header_t;
  header_count : 0..RESPONSE_HEADERS;

  -- CROSSBAR
  grant : source_t;
  last_grant : source_t;
  skid : array [0..SKID_ENTRIES-1] of boolean;  -- a final response, oldest first
  skid_count : 0..SKID_ENTRIES;

-- CONTEXTS
function at(stage : stage_t) : index_t;
begin
  for i : context_index_t do
    if i < context_count then
      if contexts[i].stage = stage then return i; endif;
    endif;
  endfor;
  return NOWHERE;
end;

-- Issued and not yet past its row write: a read until it leaves B2, a write
-- or flush until it leaves A.
function pending(i : context_index_t) : boolean;
begin
  if contexts[i].stage = WAITING then return false; endif;
  if contexts[i].kind = READ then return contexts[i].stage <= B2; endif;
  return true;
end;

-- A head of another set may wait only while a request of another set is
-- between issue and its row write, since only such a request can share its set.
function may_hold() : boolean;
var head_at : index_t;
begin
  head_at := at(WAITING);
  if head_at = NOWHERE then return false; endif;
  if contexts[head_at].watched then return false; endif;
  for i : context_index_t do
    if i < context_count then
      if !contexts[i].watched & pending(i) then return true; endif;
    endif;
  endfor;
  return false;
end;

function watched_count() : 0..OUTSTANDING;
var count : 0..OUTSTANDING;
begin
  count := 0;
  if offer_valid then if offer.watched then count := count + 1; endif; endif;
  if head_valid then if head.watched then count := count + 1; endif; endif;
  if spill_valid then if spill.watched then count := count + 1; endif; endif;
  for i : context_index_t do
    if i < context_count then
      if contexts[i].watched then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function offered(choice : offer_t) : boolean;
begin
  switch choice
  case OTHER_WRITE: return OFFER_WRITES;
  case OTHER_READ: return OFFER_READS;
  case OTHER_FLUSH: return OFFER_FLUSHES;
  case ERROR_REQUEST: return OFFER_ERRORS;
  case WATCHED_WRITE: return WATCHED_OPEN > 0 & OFFER_WRITES;
  case WATCHED_READ: return WATCHED_OPEN > 0 & OFFER_READS;
  case WATCHED_FLUSH: return WATCHED_OPEN > 0 & OFFER_FLUSHES;
  endswitch;
end;

function watched_offer(choice : offer_t) : boolean;
begin
  return choice = WATCHED_READ | choice = WATCHED_WRITE | choice = WATCHED_FLUSH;
end;

-- A request has entered C2 and its allocation outcome is still to be chosen.
function undecided() : boolean;
begin
  if at(C2) = NOWHERE then return false; endif;
  return isundefined(c2_outcome);
end;

-- COUNTS
function finals_queued() : 0..RESPONSE_HEADERS;
var count : 0..RESPONSE_HEADERS;
begin
  count := 0;
  for i : 0..RESPONSE_HEADERS-1 do
    if i < header_count then
      if headers[i] != WRITEBACK then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function unechoed() : 0..WRITE_BUFFER_DEPTH;
var count : 0..WRITE_BUFFER_DEPTH;
begin
  count := 0;
  for i : 0..WRITE_BUFFER_DEPTH-1 do
    if i < buffered then
      if !echoed[i] then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- RESPONSE QUEUE
procedure push_header(header : header_t; lines : 0..RESPONSE_HEADERS; var pushes : 0..2);
begin
  pushes := pushes + 1;
  assert pushes <= 1 "two pushes into the response queue in a cycle";
  assert header_count < RESPONSE_HEADERS "response finds the response queue full";
  if header != ACK then
    assert lines < RESPONSE_DATA_ENTRIES "response finds no data entry";
  endif;
  headers[header_count] := header;
  header_count := header_count + 1;
end;

-- Removes a context whose final response entered the queue. A request of
-- the watched set must be the oldest of its set still in the bank.
procedure retire(i : context_index_t);
begin
  if contexts[i].watched then
    for j : context_index_t do
      if j < i then
        if contexts[j].watched then
          error "final response before an older request of its set";
        endif;
      endif;
    endfor;
  endif;
  for j : 0..REQUEST_CREDITS-2 do
    if j >= i & j + 1 < context_count then contexts[j] := contexts[j+1]; endif;
  endfor;
  undefine contexts[context_count-1];
  context_count := context_count - 1;
end;

-- CLOCK
-- One rising edge of clk with the mesh stop's rsp_ready, and for a head of
-- another set, whether its interlock holds it.
procedure clock(rsp_ready : boolean; hold : boolean);
var
  where : array [B1..A] of index_t;
  kind_in : array [B1..A] of kind_t;
  head_at : index_t;
  front : boolean;
  busy : 0..REQUEST_CREDITS;
  reserved : 0..REQUEST_CREDITS;
  watched_pending : boolean;
  lines_filled : 0..RESPONSE_HEADERS;
  writeback_queued : boolean;
  lines_used : 0..RESPONSE_HEADERS+REQUEST_CREDITS;

  bank_send : boolean;
  write_send : boolean;
  error_pop : boolean;
  error_load : boolean;
  accept : boolean;
  head_free : boolean;
  head_next : boolean;
  spill_next : boolean;

  a_at : index_t;
  a_valid : boolean;
  decide_in_a : boolean;
  empty : boolean;
  writeback_room : boolean;
  can_act : boolean;
  do_done : boolean;
  do_evict : boolean;
  do_compact : boolean;
  act : boolean;
  finish : boolean;
  launch : boolean;

  c1_valid : boolean;
  c2_valid : boolean;
  a_enter : boolean;
  c2_move : boolean;
  old_request : boolean;
  old_data : boolean;
  drop : boolean;
  old_valid : boolean;
  merge_pop : boolean;
  write_full : boolean;
  write_full_next : boolean;
  dropping_next : boolean;

  pop_sure : boolean;
  pop_sure_next : boolean;
  move : boolean;
  echo : boolean;
  returning : boolean;

  head_read : boolean;
  b1_write : boolean;
  c2_step : boolean;
  copy_users : 0..REQUEST_CREDITS+2;
  slot_free : boolean;
  issue : boolean;

  tag_uses : 0..4;
  map_uses : 0..4;
  data_uses : 0..4;

  incoming : boolean;
  spares : 0..SKID_ENTRIES;
  room : boolean;
  bank_eligible : boolean;
  error_eligible : boolean;
  next_grant : source_t;
  landing : boolean;
  pushes : 0..2;
  retire_read : index_t;
  outcome : outcome_t;
  context : context_r;
begin
  -- CONTEXTS BY STAGE
  for stage : B1..A do
    where[stage] := NOWHERE;
    kind_in[stage] := BAD;
  endfor;
  head_at := NOWHERE;
  front := false;
  busy := 0;
  reserved := 0;
  watched_pending := false;
  for i : context_index_t do
    if i < context_count then
      if contexts[i].stage = WAITING then
        if head_at = NOWHERE then head_at := i; endif;
      else
        where[contexts[i].stage] := i;
        kind_in[contexts[i].stage] := contexts[i].kind;
        if contexts[i].stage <= B5B then front := true; endif;
        if contexts[i].kind = READ then
          reserved := reserved + 1;
        elsif contexts[i].stage >= B3 then
          busy := busy + 1;
        endif;
        if contexts[i].watched & pending(i) then watched_pending := true; endif;
      endif;
    endif;
  endfor;

  lines_filled := 0;
  writeback_queued := false;
  for i : 0..RESPONSE_HEADERS-1 do
    if i < header_count then
      if headers[i] != ACK then lines_filled := lines_filled + 1; endif;
      if headers[i] = WRITEBACK then writeback_queued := true; endif;
    endif;
  endfor;
  lines_used := reserved + lines_filled;

  -- STEERING
  bank_send := false;
  write_send := false;
  error_load := false;
  error_pop := grant = ERROR_REGISTER;
  if head_valid then
    if head.kind = BAD then
      error_load := !error_valid | error_pop;
    else
      bank_send := request_credits > 0 & (head.kind != WRITE | write_credits > 0 | write_returned);
      write_send := bank_send & head.kind = WRITE;
    endif;
  endif;
  accept := offer_valid & ready;
  head_free := !head_valid | bank_send | error_load;
  head_next := !head_free | spill_valid | accept;
  spill_next := !head_free & (spill_valid | accept);
  assert !(accept & spill_valid) "request accepted with the spill register full";

  -- ALLOCATION IN A
  a_at := where[A];
  a_valid := a_at != NOWHERE;
  decide_in_a := a_valid & !decision_valid;
  empty := !front & stall_b3 = NO_STALL & stall_b4 = NO_STALL & stall_b5a = NO_STALL & stall_b5b = NO_STALL;
  if ONE_QUEUED_WRITEBACK then
    writeback_room := !writeback_queued & lines_used < RESPONSE_DATA_ENTRIES;
  else
    writeback_room := RESPONSE_HEADERS - header_count > context_count & lines_used < RESPONSE_DATA_ENTRIES;
  endif;
  can_act := false;
  if a_valid & decision_valid & !compacting then
    can_act := (empty | (decision = DONE & !stalled) | !DRAIN_BEFORE_STEP)
               & !(decision = EVICT & !writeback_room);
  endif;
  do_done := can_act & decision = DONE;
  do_evict := can_act & decision = EVICT;
  do_compact := can_act & decision = COMPACT_SET;
  act := compacting & !picking & (empty | !DRAIN_BEFORE_STEP);
  finish := act & move_none;
  launch := act & !move_none;

  -- WRITE PIPELINE
  -- Only a request held in A stops C1 and C2. A write, fill or flush in B5b
  -- that would find C1 blocked is dropped instead, since B5b cannot wait.
  c1_valid := where[C1] != NOWHERE;
  c2_valid := where[C2] != NOWHERE;
  a_enter := c2_valid & (!a_valid | do_done);
  c2_move := c1_valid & (!c2_valid | a_enter);
  old_request := kind_in[B5B] = WRITE | kind_in[B5B] = FLUSH;
  old_data := kind_in[B5B] = WRITE;
  write_full := c1_valid & c2_valid & a_valid;
  drop := old_request & ((dropping & DROP_BEHIND) | (write_full & !do_done & DROP_WHEN_FULL));
  old_valid := old_request & !drop;
  merge_pop := old_data & !drop;
  write_full_next := (old_valid | (c1_valid & !c2_move))
                   & (c2_move | (c2_valid & !a_enter))
                   & (a_enter | (a_valid & !do_done));
  dropping_next := drop | (dropping & !empty);
  assert !(old_valid & c1_valid & !c2_move) "write in B5b finds C1 full";

  -- WRITE-DATA BUFFER AND WRITE CREDIT
  -- The credit of a write that finds the buffer empty goes back as it
  -- arrives when a holding entry is sure to be free in the next cycle.
  pop_sure := old_data & !dropping & !write_full;
  pop_sure_next := (kind_in[B5A] = WRITE | !EARLY_CREDIT_MERGE)
                 & (!dropping_next | !EARLY_CREDIT_DROPPING)
                 & (!write_full_next | !EARLY_CREDIT_FULL);
  move := buffered != 0 & (held != HOLDING_ENTRIES | pop_sure | !MOVE_INTO_FREE);
  echo := write_send & (buffered = 0 | !EARLY_CREDIT_EMPTY) & (held != HOLDING_ENTRIES | pop_sure_next);
  if buffered > 0 then
    if echoed[0] then
      assert move "early write credit without a move in the next cycle";
    endif;
  endif;

  -- ISSUE
  head_read := false;
  if head_at != NOWHERE then head_read := contexts[head_at].kind = READ; endif;
  b1_write := kind_in[B1] = WRITE | kind_in[B1] = FLUSH;
  c2_step := decide_in_a;
  if c2_valid & !isundefined(c2_outcome) then
    c2_step := c2_step | c2_outcome != PLAIN;
  endif;
  copy_users := busy;
  if b1_write then copy_users := copy_users + 1; endif;
  if kind_in[B2] = WRITE | kind_in[B2] = FLUSH then copy_users := copy_users + 1; endif;
  if c2_valid & !(c2_step & COPY_STEP_COUNTED) then copy_users := copy_users - 1; endif;

  slot_free := !(BLOCK_READ_IN_B2 & kind_in[B2] = READ)
             & !(BLOCK_WRITE_IN_A & a_valid)
             & !(BLOCK_WRITE_IN_C1 & c1_valid)
             & !(DROP_BEHIND & dropping)
             & !(BLOCK_READ_AFTER_B3 & head_read & (kind_in[B3] = WRITE | kind_in[B3] = FLUSH))
             & !(WRITES_APART & !head_read & b1_write);
  if head_read then
    slot_free := slot_free & (lines_used < RESPONSE_DATA_ENTRIES | !DATA_ROOM);
  else
    slot_free := slot_free & (copy_users < ROW_COPIES | !COPY_ROOM);
  endif;
  issue := false;
  if head_at != NOWHERE then
    issue := slot_free & !hold & !(SET_INTERLOCK & contexts[head_at].watched & watched_pending);
  endif;

  -- MACRO AND STAGE USES
  tag_uses := 0;
  map_uses := 0;
  data_uses := 0;
  if where[B1] != NOWHERE then
    tag_uses := tag_uses + 1;
    map_uses := map_uses + 1;
  endif;
  if kind_in[B3] = READ then
    tag_uses := tag_uses + 1;
    data_uses := data_uses + 1;
  endif;
  if kind_in[B3] = WRITE then data_uses := data_uses + 1; endif;
  if stall_b3 != NO_STALL then data_uses := data_uses + 1; endif;
  if move_write then data_uses := data_uses + 1; endif;
  if row_write_valid then
    tag_uses := tag_uses + 1;
    map_uses := map_uses + 1;
    if row_write = WRITE then data_uses := data_uses + 1; endif;
  endif;
  assert tag_uses <= 1 & map_uses <= 1 & data_uses <= 1 "two uses of one macro in a cycle";

  assert !(where[B3] != NOWHERE & stall_b3 != NO_STALL) & !(where[B4] != NOWHERE & stall_b4 != NO_STALL)
       & !(where[B5A] != NOWHERE & stall_b5a != NO_STALL) & !(where[B5B] != NOWHERE & stall_b5b != NO_STALL)
       "two lines in one stage of the read pipeline";

  if kind_in[B2] = WRITE | kind_in[B2] = FLUSH then
    assert busy < ROW_COPIES "row copy taken with every slot full";
  endif;

  -- ROW COPIES OF THE WATCHED SET
  for i : context_index_t do
    if i < context_count then
      if contexts[i].watched & contexts[i].stage = B1 then
        for j : context_index_t do
          if j < context_count & j != i then
            if contexts[j].watched & contexts[j].copy then
              error "row read while an earlier request owes a row write from an older copy";
            endif;
          endif;
        endfor;
        if row_write_valid & row_write_watched then
          error "row read while an earlier request owes a row write from an older copy";
        endif;
      endif;
    endif;
  endfor;
  if kind_in[B3] = READ then
    if contexts[where[B3]].watched then
      assert !contexts[where[B3]].stale "row write from a stale copy";
      for j : context_index_t do
        if j < context_count & j != where[B3] then
          if contexts[j].watched & contexts[j].copy then contexts[j].stale := true; endif;
        endif;
      endfor;
    endif;
  endif;
  if do_done then
    if contexts[a_at].watched then
      assert !contexts[a_at].stale "row write from a stale copy";
      for j : context_index_t do
        if j < context_count & j != a_at then
          if contexts[j].watched & contexts[j].copy then contexts[j].stale := true; endif;
        endif;
      endfor;
    endif;
  endif;

  -- WRITE DATA
  if merge_pop then
    assert held > 0 "merge finds no data in the holding entries";
    for j : context_index_t do
      if j < where[B5B] then
        if contexts[j].kind = WRITE & contexts[j].stage <= B5B then
          error "merge takes the data of an older write";
        endif;
      endif;
    endfor;
  endif;
  if move then
    assert held < HOLDING_ENTRIES | merge_pop "holding entry written while full";
  endif;
  if write_send then
    assert buffered < WRITE_BUFFER_DEPTH "write-data buffer written while full";
  endif;
  if echo & move then
    assert echoed[0] "two write credits returned in one cycle";
  endif;

  -- CROSSBAR
  -- A grant needs room in the skid even if the port takes nothing before it
  -- lands, counting the response in flight.
  incoming := grant != NO_SOURCE;
  spares := 0;
  if skid_count > 0 then spares := skid_count - 1; endif;
  if COUNT_IN_FLIGHT then
    room := spares = 0 | (spares = 1 & !incoming);
  else
    room := spares < SKID_ENTRIES - 1;
  endif;
  bank_eligible := header_count > 0 & !(MASK_LAST_GRANT & grant = BANK);
  error_eligible := error_valid & !(MASK_LAST_GRANT & grant = ERROR_REGISTER);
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

  if skid_count > 0 & rsp_ready then
    if skid[0] then
      assert open_count > 0 "response for no open request";
      open_count := open_count - 1;
    endif;
    for i : 0..SKID_ENTRIES-2 do
      if i + 1 < skid_count then skid[i] := skid[i+1]; endif;
    endfor;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
  endif;
  if incoming then
    assert spares < SKID_ENTRIES - 1 "output skid overflow";
    if grant = BANK then
      assert header_count > 0 "pop of an empty response queue";
      landing := headers[0] != WRITEBACK;
      if headers[0] != ACK then lines_filled := lines_filled - 1; endif;
      for i : 0..RESPONSE_HEADERS-2 do
        if i + 1 < header_count then headers[i] := headers[i+1]; endif;
      endfor;
      undefine headers[header_count-1];
      header_count := header_count - 1;
      if landing then
        assert request_credits < REQUEST_CREDITS "request credit above its limit";
        request_credits := request_credits + 1;
      endif;
    else
      assert error_valid "pop of an empty ERROR register";
      error_valid := false;
      landing := true;
    endif;
    skid[skid_count] := landing;
    skid_count := skid_count + 1;
  endif;
  grant := next_grant;
  if next_grant != NO_SOURCE then last_grant := next_grant; endif;

  -- RESPONSE QUEUE PUSHES
  pushes := 0;
  retire_read := NOWHERE;
  if stall_b5b = EVICT_READ then push_header(WRITEBACK, lines_filled, pushes); endif;
  if kind_in[B5B] = READ then
    push_header(DATA, lines_filled, pushes);
    retire_read := where[B5B];
  endif;
  if do_done then push_header(ACK, lines_filled, pushes); endif;

  -- STALL PATH
  move_write := stall_b5a = MOVE_READ;
  if stall_b5a = EVICT_READ then stall_b5b := EVICT_READ; else stall_b5b := NO_STALL; endif;
  stall_b5a := stall_b4;
  stall_b4 := stall_b3;
  stall_b3 := NO_STALL;
  if do_evict then stall_b3 := EVICT_READ; endif;
  if launch then stall_b3 := MOVE_READ; endif;

  row_write_valid := do_done;
  if do_done then
    row_write := contexts[a_at].kind;
    row_write_watched := contexts[a_at].watched;
  else
    undefine row_write;
    undefine row_write_watched;
  endif;

  -- decision register
  if a_enter then
    outcome := c2_outcome;
    decision_valid := true;
    stalled := false;
    switch outcome
    case PLAIN:
      decision := DONE;
      dirty_left := 0;
      compact_left := 0;
    case ONE_DIRTY:
      decision := EVICT;
      dirty_left := 1;
      compact_left := 0;
    case TWO_DIRTY:
      decision := EVICT;
      dirty_left := 2;
      compact_left := 0;
    case COMPACT:
      decision := COMPACT_SET;
      dirty_left := 0;
      compact_left := 1;
    endswitch;
  elsif do_evict | do_compact then
    decision_valid := false;
    undefine decision;
    stalled := true;
    if do_evict then dirty_left := dirty_left - 1; endif;
    if do_compact then compact_left := 0; endif;
  elsif decide_in_a & !compacting then
    decision_valid := true;
    if dirty_left > 0 then
      decision := EVICT;
    elsif compact_left > 0 then
      decision := COMPACT_SET;
    else
      decision := DONE;
    endif;
  elsif do_done then
    decision_valid := false;
    undefine decision;
    undefine stalled;
    undefine dirty_left;
    undefine compact_left;
  endif;

  -- one line moves in a compaction
  if do_compact then
    compacting := true;
    picking := true;
  elsif compacting & picking then
    picking := false;
  elsif launch then
    picking := true;
    move_none := true;
  elsif finish then
    compacting := false;
    move_none := false;
  endif;

  -- PIPELINE ADVANCE
  for i : context_index_t do
    if i < context_count then
      switch contexts[i].stage
      case B1:
        contexts[i].stage := B2;
        if contexts[i].watched then contexts[i].copy := true; endif;
      case B2, B4, B5A:
        contexts[i].stage := contexts[i].stage + 1;
      case B3:
        contexts[i].stage := B4;
        if contexts[i].kind = READ then
          contexts[i].copy := false;
          contexts[i].stale := false;
        endif;
      case B5B:
        if drop then
          contexts[i].stage := WAITING;
          contexts[i].copy := false;
          contexts[i].stale := false;
        elsif contexts[i].kind != READ then
          contexts[i].stage := C1;
        endif;
      case C1:
        if c2_move then contexts[i].stage := C2; endif;
      case C2:
        if a_enter then contexts[i].stage := A; endif;
      else
      endswitch;
    endif;
  endfor;
  if a_enter | c2_move then undefine c2_outcome; endif;
  dropping := dropping_next;

  if do_done & retire_read != NOWHERE & retire_read > a_at then
    retire(retire_read);
    retire(a_at);
  else
    if do_done then retire(a_at); endif;
    if retire_read != NOWHERE then retire(retire_read); endif;
  endif;

  -- WRITE-DATA BUFFER
  returning := wbuf_free;
  wbuf_free := echo;
  if move then
    wbuf_free := wbuf_free | !echoed[0];
    for i : 0..WRITE_BUFFER_DEPTH-1 do
      if i + 1 < buffered then echoed[i] := echoed[i+1]; endif;
    endfor;
    undefine echoed[buffered-1];
    buffered := buffered - 1;
  endif;
  if merge_pop then held := held - 1; endif;
  if move then held := held + 1; endif;
  if write_send then
    echoed[buffered] := echo;
    buffered := buffered + 1;
  endif;

  -- ISSUE
  if issue then
    head_at := at(WAITING);
    contexts[head_at].stage := B1;
  endif;

  -- STEERING
  -- A returned write credit is used in the cycle its register is set.
  if write_returned & !write_send then
    assert write_credits < WRITE_BUFFER_DEPTH "write credit above its limit";
    write_credits := write_credits + 1;
  elsif write_send & !write_returned then
    write_credits := write_credits - 1;
  endif;
  write_returned := returning;

  if bank_send then
    assert context_count < REQUEST_CREDITS "bank input queue overflow";
    context.kind := head.kind;
    context.watched := head.watched;
    context.stage := WAITING;
    context.copy := false;
    context.stale := false;
    contexts[context_count] := context;
    context_count := context_count + 1;
    request_credits := request_credits - 1;
  endif;
  if error_load then error_valid := true; endif;

  if head_free then
    if spill_valid then
      head := spill;
    elsif accept then
      head := offer;
    else
      undefine head;
    endif;
    undefine spill;
  elsif accept then
    spill := offer;
  endif;
  head_valid := head_next;
  spill_valid := spill_next;
  ready := !(head_next & spill_next);

  -- PORT HANDSHAKE
  if accept then
    open_count := open_count + 1;
    offer_valid := false;
    undefine offer;
  endif;
end;

-- RULES
-- The mesh stop, the allocation outcome of a request in C2 and the
-- interlock of a head of another set choose between edges.
ruleset choice : offer_t do
  rule "mesh stop offers a request"
    offered(choice) & !offer_valid & open_count < OUTSTANDING & !undecided()
    & (!watched_offer(choice) | watched_count() < WATCHED_OPEN)
  ==>
  begin
    switch choice
    case OTHER_READ, WATCHED_READ: offer.kind := READ;
    case OTHER_WRITE, WATCHED_WRITE: offer.kind := WRITE;
    case OTHER_FLUSH, WATCHED_FLUSH: offer.kind := FLUSH;
    case ERROR_REQUEST: offer.kind := BAD;
    endswitch;
    offer.watched := watched_offer(choice);
    offer_valid := true;
  end;
end;

ruleset outcome : outcome_t do
  rule "allocation decides"
    undecided() & (contexts[at(C2)].kind != FLUSH | outcome = PLAIN | outcome = ONE_DIRTY)
  ==>
  begin
    c2_outcome := outcome;
  end;
end;

-- rsp_ready matters only with a response on the port, and is high otherwise.
ruleset rsp_ready : boolean; hold : boolean do
  rule "clock"
    !undecided() & (rsp_ready | skid_count > 0) & (!hold | (HOLD_OTHERS & may_hold()))
  ==>
  begin
    clock(rsp_ready, hold);
  end;
end;

-- START
startstate
begin
  offer_valid := false;
  undefine offer;
  open_count := 0;

  ready := true;
  head_valid := false;
  undefine head;
  spill_valid := false;
  undefine spill;
  request_credits := REQUEST_CREDITS;
  write_credits := WRITE_BUFFER_DEPTH;
  write_returned := false;
  error_valid := false;

  undefine contexts;
  context_count := 0;
  buffered := 0;
  undefine echoed;
  held := 0;
  wbuf_free := false;
  dropping := false;
  undefine c2_outcome;
  undefine dirty_left;
  undefine compact_left;
  decision_valid := false;
  undefine decision;
  undefine stalled;
  compacting := false;
  picking := false;
  move_none := false;
  stall_b3 := NO_STALL;
  stall_b4 := NO_STALL;
  stall_b5a := NO_STALL;
  stall_b5b := NO_STALL;
  move_write := false;
  row_write_valid := false;
  undefine row_write;
  undefine row_write_watched;
  undefine headers;
  header_count := 0;

  grant := NO_SOURCE;
  last_grant := ERROR_REGISTER;
  undefine skid;
  skid_count := 0;
end;

-- BOUNDS
invariant "request credits conserved"
  request_credits + context_count + finals_queued() = REQUEST_CREDITS;

invariant "write credits conserved"
  write_credits + (write_returned ? 1 : 0) + (wbuf_free ? 1 : 0) + unechoed() = WRITE_BUFFER_DEPTH;

-- DEADLOCK
liveness "every request is answered"
  open_count = 0;
