-- SIZES
const
  ADDRESSES : 2;
  WAYS : 1;
  BYTES : 2;
  REQUEST_CREDITS : 2;
  RESPONSE_DEPTH : 3;
  FETCH_SLOTS : 2;

  MESH_STOP_RULE : true;  -- the mesh stop's fill rule

type
  address_t : scalarset(ADDRESSES);
  way_t : 0..WAYS-1;
  byte_t : 0..1;
  line_t : array [0..BYTES-1] of byte_t;
  mask_t : enum { FULL, LOW, HIGH };
  id_t : 0..REQUEST_CREDITS-1;
  state_t : enum { INVALID, CLEAN, DIRTY };
  request_op_t : enum { OP_READ, OP_WRITE, OP_FILL, OP_FLUSH, OP_RESERVED };
  response_op_t : enum { RSP_DATA, RSP_ACK, RSP_MISS, RSP_WRITEBACK, RSP_ERROR };
  fetch_phase_t : enum { IDLE, MEMORY, READY };

  way_r : record
    state : state_t;
    tag : address_t;
    rank : way_t;
    data : line_t;
  end;

  request_r : record
    op : request_op_t;
    addr : address_t;
    mask : mask_t;
    data : line_t;
    id : id_t;
  end;

  response_r : record
    op : response_op_t;
    id : id_t;
    addr : address_t;
    data : line_t;
  end;

  outstanding_r : record
    valid : boolean;
    op : request_op_t;
    addr : address_t;
    mask : mask_t;
    written : boolean;  -- a WRITE to addr was sent after this request
  end;

  fetch_r : record
    phase : fetch_phase_t;
    addr : address_t;
    data : line_t;
  end;

var
  -- SLICE
  slice_ways : array [way_t] of way_r;
  requests : array [0..REQUEST_CREDITS-1] of request_r;
  request_count : 0..REQUEST_CREDITS;
  responses : array [0..RESPONSE_DEPTH-1] of response_r;
  response_count : 0..RESPONSE_DEPTH;

  -- MESH STOP
  memory : array [address_t] of line_t;
  outstanding : array [id_t] of outstanding_r;
  send_order : array [0..REQUEST_CREDITS-1] of id_t;
  outstanding_count : 0..REQUEST_CREDITS;
  fetches : array [0..FETCH_SLOTS-1] of fetch_r;

  -- Value of the last WRITE that took effect, for the checks only
  latest : array [address_t] of line_t;

-- LINE HELPERS
function merge(old : line_t; new : line_t; mask : mask_t) : line_t;
var result : line_t;
begin
  result := old;
  if mask != HIGH then result[0] := new[0]; endif;
  if mask != LOW then result[1] := new[1]; endif;
  return result;
end;

function zero_line() : line_t;
var result : line_t;
begin
  for i : 0..BYTES-1 do result[i] := 0; endfor;
  return result;
end;

-- REPLACEMENT
procedure touch(w : way_t);
begin
  for v : way_t do
    if slice_ways[v].rank < slice_ways[w].rank then slice_ways[v].rank := slice_ways[v].rank + 1; endif;
  endfor;
  slice_ways[w].rank := 0;
end;

procedure invalidate(w : way_t);
begin
  for v : way_t do
    if slice_ways[v].rank > slice_ways[w].rank then slice_ways[v].rank := slice_ways[v].rank - 1; endif;
  endfor;
  slice_ways[w].rank := WAYS-1;
  slice_ways[w].state := INVALID;
  undefine slice_ways[w].tag;
  undefine slice_ways[w].data;
end;

function lookup(a : address_t) : 0..WAYS;
begin
  for w : way_t do
    if slice_ways[w].state != INVALID & slice_ways[w].tag = a then return w; endif;
  endfor;
  return WAYS;
end;

function last_way() : way_t;
begin
  for w : way_t do
    if slice_ways[w].rank = WAYS-1 then return w; endif;
  endfor;
  error "ranks are not a permutation";
  return 0;
end;

-- RESPONSE CHANNEL
procedure respond(op : response_op_t; id : id_t; a : address_t; data : line_t);
begin
  assert response_count < RESPONSE_DEPTH "response channel overflow";
  responses[response_count].op := op;
  responses[response_count].id := id;
  responses[response_count].addr := a;
  if op = RSP_DATA | op = RSP_WRITEBACK then
    responses[response_count].data := data;
  endif;
  response_count := response_count + 1;
end;

-- The way of the top rank leaves, with a WRITEBACK when it is DIRTY. The
-- model's set has no segment shortage.
procedure allocate(a : address_t; data : line_t; state : state_t; id : id_t);
var w : way_t;
begin
  w := last_way();
  if slice_ways[w].state = DIRTY then
    respond(RSP_WRITEBACK, id, slice_ways[w].tag, slice_ways[w].data);
  endif;
  if slice_ways[w].state != INVALID then
    invalidate(w);
  endif;
  slice_ways[w].state := state;
  slice_ways[w].tag := a;
  slice_ways[w].data := data;
  touch(w);
end;

-- MESH STOP SENDS
function free_id() : id_t;
begin
  for i : id_t do
    if !outstanding[i].valid then return i; endif;
  endfor;
  error "no free id";
  return 0;
end;

procedure send(op : request_op_t; a : address_t; mask : mask_t; data : line_t);
var id : id_t;
begin
  assert request_count < REQUEST_CREDITS "request sent without a credit";
  id := free_id();

  -- The fill rule: a WRITE drops every earlier fetch of its line, and a MISS
-- of a request sent before it fetches nothing.
  if MESH_STOP_RULE & op = OP_WRITE then
    for i : id_t do
      if outstanding[i].valid & outstanding[i].addr = a then
        outstanding[i].written := true;
      endif;
    endfor;
    for f : 0..FETCH_SLOTS-1 do
      if fetches[f].phase != IDLE & fetches[f].addr = a then
        fetches[f].phase := IDLE;
        undefine fetches[f].addr;
        undefine fetches[f].data;
      endif;
    endfor;
  endif;

  outstanding[id].valid := true;
  outstanding[id].op := op;
  outstanding[id].addr := a;
  if op = OP_WRITE then outstanding[id].mask := mask; endif;
  outstanding[id].written := false;
  send_order[outstanding_count] := id;
  outstanding_count := outstanding_count + 1;

  requests[request_count].op := op;
  requests[request_count].addr := a;
  requests[request_count].id := id;
  if op = OP_WRITE then requests[request_count].mask := mask; endif;
  if op = OP_WRITE | op = OP_FILL then requests[request_count].data := data; endif;
  request_count := request_count + 1;
end;

ruleset a : address_t do

  rule "mesh stop sends READ"
    outstanding_count < REQUEST_CREDITS
  ==>
  var unused : line_t;
  begin
    undefine unused;
    send(OP_READ, a, FULL, unused);
  end;

  ruleset m : mask_t; d0 : byte_t; d1 : byte_t do
    rule "mesh stop sends WRITE"
      outstanding_count < REQUEST_CREDITS
      & (m = LOW -> d1 = 0) & (m = HIGH -> d0 = 0)
    ==>
    var data : line_t;
    begin
      data[0] := d0;
      data[1] := d1;
      send(OP_WRITE, a, m, data);
    end;
  end;

  rule "mesh stop sends FLUSH"
    outstanding_count < REQUEST_CREDITS
  ==>
  var unused : line_t;
  begin
    undefine unused;
    send(OP_FLUSH, a, FULL, unused);
  end;

  rule "mesh stop sends RESERVED"
    outstanding_count < REQUEST_CREDITS
  ==>
  var unused : line_t;
  begin
    undefine unused;
    send(OP_RESERVED, a, FULL, unused);
  end;

end;

-- MEMORY FETCHES
ruleset f : 0..FETCH_SLOTS-1 do

  rule "memory returns fetched line"
    fetches[f].phase = MEMORY
  ==>
  begin
    fetches[f].data := memory[fetches[f].addr];
    fetches[f].phase := READY;
  end;

  rule "mesh stop sends FILL"
    fetches[f].phase = READY & outstanding_count < REQUEST_CREDITS
  ==>
  begin
    send(OP_FILL, fetches[f].addr, FULL, fetches[f].data);
    fetches[f].phase := IDLE;
    undefine fetches[f].addr;
    undefine fetches[f].data;
  end;

end;

-- SLICE
rule "slice takes request"
  request_count > 0 & response_count + 2 <= RESPONSE_DEPTH
==>
var
  r : request_r;
  hit : 0..WAYS;
begin
  r := requests[0];
  for i : 0..REQUEST_CREDITS-2 do requests[i] := requests[i+1]; endfor;
  undefine requests[REQUEST_CREDITS-1];
  request_count := request_count - 1;

  hit := lookup(r.addr);
  switch r.op
  case OP_READ:
    if hit < WAYS then
      assert slice_ways[hit].data = latest[r.addr] "READ hit returns the latest written value";
      respond(RSP_DATA, r.id, r.addr, slice_ways[hit].data);
      touch(hit);
    else
      respond(RSP_MISS, r.id, r.addr, zero_line());
    endif;

  case OP_WRITE:
    if hit < WAYS then
      slice_ways[hit].data := merge(slice_ways[hit].data, r.data, r.mask);
      slice_ways[hit].state := DIRTY;
      touch(hit);
      latest[r.addr] := merge(latest[r.addr], r.data, r.mask);
      respond(RSP_ACK, r.id, r.addr, zero_line());
    elsif r.mask = FULL then
      allocate(r.addr, r.data, DIRTY, r.id);
      latest[r.addr] := r.data;
      respond(RSP_ACK, r.id, r.addr, zero_line());
    else
      respond(RSP_MISS, r.id, r.addr, zero_line());
    endif;

  case OP_FILL:
    if hit < WAYS then
      touch(hit);
    else
      allocate(r.addr, r.data, CLEAN, r.id);
    endif;
    respond(RSP_ACK, r.id, r.addr, zero_line());

  case OP_FLUSH:
    if hit < WAYS then
      if slice_ways[hit].state = DIRTY then
        respond(RSP_WRITEBACK, r.id, r.addr, slice_ways[hit].data);
      endif;
      invalidate(hit);
    endif;
    respond(RSP_ACK, r.id, r.addr, zero_line());

  case OP_RESERVED:
    respond(RSP_ERROR, r.id, r.addr, zero_line());
  endswitch;
end;

-- MESH STOP RECEIVES
procedure retire(id : id_t);
var position : 0..REQUEST_CREDITS;
begin
  position := REQUEST_CREDITS;
  for i : 0..REQUEST_CREDITS-1 do
    if i < outstanding_count & send_order[i] = id then position := i; endif;
  endfor;
  assert position < REQUEST_CREDITS "final response for no outstanding request";
  for i : 0..REQUEST_CREDITS-2 do
    if i >= position & i + 1 < outstanding_count then send_order[i] := send_order[i+1]; endif;
  endfor;
  undefine send_order[outstanding_count-1];
  outstanding_count := outstanding_count - 1;
  undefine outstanding[id];
  outstanding[id].valid := false;
end;

procedure start_fetch(a : address_t);
var found : boolean;
begin
  found := false;
  for f : 0..FETCH_SLOTS-1 do
    if !found & fetches[f].phase = IDLE then
      fetches[f].phase := MEMORY;
      fetches[f].addr := a;
      found := true;
    endif;
  endfor;
end;

rule "mesh stop takes response"
  response_count > 0
==>
var
  p : response_r;
  o : outstanding_r;
begin
  p := responses[0];
  for i : 0..RESPONSE_DEPTH-2 do responses[i] := responses[i+1]; endfor;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;

  o := outstanding[p.id];
  assert o.valid "response for no outstanding request";

  -- Order of final responses, free for ERROR
  if p.op != RSP_WRITEBACK & p.op != RSP_ERROR then
    assert send_order[0] = p.id "final response out of arrival order";
  endif;

  switch p.op
  case RSP_DATA:
    assert o.op = OP_READ "DATA for a request other than READ";
    retire(p.id);

  case RSP_ACK:
    assert o.op = OP_WRITE | o.op = OP_FILL | o.op = OP_FLUSH "ACK for a READ or reserved request";
    retire(p.id);

  case RSP_MISS:
    assert o.op = OP_READ | (o.op = OP_WRITE & o.mask != FULL) "MISS not expected for this request";
    if !(MESH_STOP_RULE & o.written) then
      start_fetch(p.addr);
    endif;
    retire(p.id);

  case RSP_WRITEBACK:
    assert (o.op = OP_WRITE & o.mask = FULL) | o.op = OP_FILL | (o.op = OP_FLUSH & o.addr = p.addr)
      "WRITEBACK not expected for this request";
    memory[p.addr] := p.data;

  case RSP_ERROR:
    assert o.op = OP_RESERVED "ERROR for a valid request";
    retire(p.id);
  endswitch;
end;

-- START
startstate
begin
  for w : way_t do
    slice_ways[w].state := INVALID;
    slice_ways[w].rank := WAYS-1-w;
    undefine slice_ways[w].tag;
    undefine slice_ways[w].data;
  endfor;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;

  for a : address_t do
    memory[a] := zero_line();
    latest[a] := zero_line();
  endfor;
  for i : id_t do
    undefine outstanding[i];
    outstanding[i].valid := false;
  endfor;
  undefine send_order;
  outstanding_count := 0;
  for f : 0..FETCH_SLOTS-1 do
    undefine fetches[f];
    fetches[f].phase := IDLE;
  endfor;
end;

-- OWNERSHIP
-- The latest value of every line is held in the slice as DIRTY, in memory,
-- or in a WRITEBACK on its way to memory.
invariant "no dirty data lost"
  forall a : address_t do
    memory[a] = latest[a]
    | (exists w : way_t do
         slice_ways[w].state = DIRTY & slice_ways[w].tag = a & slice_ways[w].data = latest[a]
       end)
    | (exists i : 0..RESPONSE_DEPTH-1 do
         i < response_count & responses[i].op = RSP_WRITEBACK
         & responses[i].addr = a & responses[i].data = latest[a]
       end)
  end;

invariant "one way per line"
  forall v : way_t do
    forall w : way_t do
      (v != w & slice_ways[v].state != INVALID & slice_ways[w].state != INVALID) -> slice_ways[v].tag != slice_ways[w].tag
    end
  end;

invariant "invalid ways hold the top ranks"
  forall v : way_t do
    forall w : way_t do
      (slice_ways[v].state = INVALID & slice_ways[w].state != INVALID) -> slice_ways[v].rank > slice_ways[w].rank
    end
  end;

-- DEADLOCK
liveness "every request completes"
  outstanding_count = 0;
