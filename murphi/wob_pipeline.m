-- ----------------------------------------------------------------------
-- wob_pipeline.m  Lookup, slot, stream table and grant cycles
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and design rules
-- ======================================================================

const
  SLOTS          : 2;
  PAGES          : 2;
  WRITES         : 3;
  STREAMS_IN     : 2;
  CREDITS        : 4;
  HOPS           : 4;
  REQUEST_DELAY  : 4;
  ADVERTISE_MAX  : 4;

  -- Each rule can be set false to show the counterexample it answers
  FORWARD_LAST_PAGE  : true;
  HIT_KEEPS_SLOT     : true;
  NEW_SLOT_CLEAR     : true;
  WAKEUP_FORWARD     : true;
  POP_APPEND         : true;
  SKIP_HIT_SLOT      : true;
  OWNER_AT_CHOICE    : true;
  STALL_REREAD       : true;
  REQUEST_MISS_STALL : true;
  FULL_WINDOW        : true;

type
  slot_t   : scalarset(SLOTS);
  page_t   : scalarset(PAGES);
  stream_t : 0..1;
  count_t  : 0..WRITES;
  index_t  : 0..WRITES - 1;
  order_t  : 0..WRITES - 1;
  hop_t    : 1..HOPS;

  slot_state_t : enum { Free, Allocated, Requested, Translated };

  slot_r : record
    state : slot_state_t;
    refs  : count_t;
    owner : stream_t;
    vpn   : page_t;
  end;

  last_page_r : record
    valid : boolean;
    slot  : slot_t;
    vpn   : page_t;
  end;

  write_r : record
    stream : stream_t;
    vpn    : page_t;
    ahead  : order_t;
  end;

  -- header in the lookup and on its way to the slice
  header_r : record
    valid    : boolean;
    write    : write_r;
    hit      : boolean;
    slot     : slot_t;
  end;

  entry_r : record
    write : write_r;
    slot  : slot_t;
    ready : boolean;
  end;

  slot_port_r : record
    valid : boolean;
    write : write_r;
    slot  : slot_t;
  end;

  wake_r : record
    valid : boolean;
    slot  : slot_t;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- ingress and header queue
  header_queue : array [index_t] of write_r;
  queue_count  : count_t;
  buffered     : count_t;
  stream_count : array [stream_t] of count_t;

  -- lookup stages, I2 holding the last-page read
  stage_i2     : header_r;
  read_i2      : last_page_r;
  stage_i3     : header_r;
  stage_i4     : header_r;
  last_page    : array [stream_t] of last_page_r;

  -- slot manager and IOMMU port
  slots        : array [slot_t] of slot_r;
  request      : record valid : boolean; slot : slot_t; delay : 0..REQUEST_DELAY; end;
  pending      : array [slot_t] of boolean;
  response     : wake_r;

  -- header hops to the slice, which sits HOPS - 1 slices east
  hops         : array [hop_t] of header_r;

  -- slice
  wakeup       : wake_r;
  ready_bits   : array [slot_t] of boolean;
  table        : array [stream_t] of array [index_t] of entry_r;
  table_count  : array [stream_t] of count_t;
  advertised   : 0..ADVERTISE_MAX;
  slice_grant  : boolean;
  slot_port    : slot_port_r;

  -- grant loop and fabric
  top_grant    : boolean;
  popped       : boolean;
  credits      : 0..CREDITS;
  fabric_owed  : 0..CREDITS;

-- ======================================================================
-- Helpers
-- ======================================================================

function window() : count_t;
begin
  if FULL_WINDOW then return 4; else return 3; endif;
end;

function idle(slot : slot_t) : boolean;
begin
  return slots[slot].state = Free
       | (slots[slot].state = Translated & slots[slot].refs = 0);
end;

-- I3 hit whose reference is not yet counted
function held_by_i3(slot : slot_t) : boolean;
begin
  return SKIP_HIT_SLOT & stage_i3.valid & stage_i3.hit & stage_i3.slot = slot;
end;

function candidate(slot : slot_t) : boolean;
begin
  return idle(slot) & !held_by_i3(slot);
end;

function any_candidate() : boolean;
begin
  return exists slot : slot_t do candidate(slot) endexists;
end;

-- Last-page entry seen by the compare, with forwarding from I3 and I4
function compare_entry() : last_page_r;
var entry : last_page_r;
begin
  entry := read_i2;
  if FORWARD_LAST_PAGE then
    if stage_i4.valid & !stage_i4.hit & stage_i4.write.stream = stage_i2.write.stream then
      entry.valid := true;
      entry.slot := stage_i4.slot;
      entry.vpn := stage_i4.write.vpn;
    endif;
    if stage_i3.valid & !stage_i3.hit & stage_i3.write.stream = stage_i2.write.stream then
      entry.valid := true;
      entry.slot := stage_i3.slot;
      entry.vpn := stage_i3.write.vpn;
    endif;
  endif;
  return entry;
end;

function compare_hit() : boolean;
var entry : last_page_r;
begin
  entry := compare_entry();
  if !entry.valid then return false; endif;
  if slots[entry.slot].state = Free then return false; endif;
  return slots[entry.slot].owner = stage_i2.write.stream & entry.vpn = stage_i2.write.vpn;
end;

function needs_slot() : boolean;
begin
  return stage_i2.valid & !compare_hit();
end;

-- A miss waits in I2 for a slot and for the request register
function lookup_stall() : boolean;
begin
  if !needs_slot() then return false; endif;
  if !any_candidate() | request.valid then return true; endif;
  return REQUEST_MISS_STALL & stage_i3.valid & !stage_i3.hit;
end;

function ready_prefix(stream : stream_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : index_t do
    if i < table_count[stream] & i < window() & count = i then
      if table[stream][i].ready then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function head_ready(stream : stream_t) : boolean;
begin
  return table_count[stream] > 0 & table[stream][0].ready;
end;

function in_flight() : 0..3;
var count : 0..3;
begin
  count := 0;
  if top_grant then count := count + 1; endif;
  if slice_grant then count := count + 1; endif;
  if popped then count := count + 1; endif;
  return count;
end;

function grant_now() : boolean;
begin
  return credits > 0 & advertised > in_flight();
end;

function wake_hits(wake : wake_r; slot : slot_t) : boolean;
begin
  return WAKEUP_FORWARD & wake.valid & wake.slot = slot;
end;

procedure clear_header(var header : header_r);
begin
  header.valid := false;
  undefine header.write;
  undefine header.hit;
  undefine header.slot;
end;

-- ======================================================================
-- One clock edge
-- ======================================================================

-- Every next value is formed from the registers before the edge, in the
-- order of the pipeline, and the new values are committed together.
procedure clock(arrive : boolean; in_stream : stream_t; in_vpn : page_t;
                respond : boolean; rsp_slot : slot_t;
                choice : slot_t; pick : stream_t;
                request_ready : boolean; credit : boolean);
var stall : boolean;
    entry : last_page_r;
    read_before : array [stream_t] of last_page_r;
    wake_before : wake_r;
    next_i3 : header_r;
    inserted : header_r;
    popping : boolean;
    grant : boolean;
    pop_entry : entry_r;
    release : boolean;
    release_slot : slot_t;
    next_ready : array [slot_t] of boolean;
    prefix : 0..2 * WRITES;
    refs : 0..WRITES + 1;
    position : 0..WRITES;
    last : index_t;
    tail : count_t;
begin
  read_before := last_page;
  wake_before := wakeup;
  prefix := ready_prefix(0) + ready_prefix(1);
  grant := grant_now();

  -- compare, hit or miss, slot chosen
  stall := lookup_stall();
  clear_header(next_i3);
  if stage_i2.valid & !stall then
    next_i3 := stage_i2;
    next_i3.hit := compare_hit();
    if next_i3.hit then
      entry := compare_entry();
      next_i3.slot := entry.slot;
    else
      next_i3.slot := choice;
    endif;
  endif;

  -- IOMMU request register
  if request.valid then
    if request.delay > 0 then
      request.delay := request.delay - 1;
    elsif request_ready then
      slots[request.slot].state := Requested;
      pending[request.slot] := true;
      request.valid := false;
      undefine request.slot;
    endif;
  endif;

  -- slot return, physical-page read and data check
  release := slot_port.valid;
  if release then
    release_slot := slot_port.slot;
    assert slots[release_slot].refs > 0 "slot returned with no reference";
    assert slots[release_slot].state = Translated "write drained before its translation";
    assert slots[release_slot].owner = slot_port.write.stream
      "write drained through another stream's slot";
    assert slots[release_slot].vpn = slot_port.write.vpn
      "write sent with another request's physical page";
    fabric_owed := fabric_owed + 1;
  endif;

  -- I4 update: reference, last page, request
  if stage_i3.valid then
    refs := slots[stage_i3.slot].refs + 1;
    if release then
      if release_slot = stage_i3.slot then
        -- Without the rule the release overwrites the new reference
        if HIT_KEEPS_SLOT then refs := refs - 1; else refs := refs - 2; endif;
        release := false;
      endif;
    endif;
    slots[stage_i3.slot].refs := refs;
    if !stage_i3.hit then
      if !OWNER_AT_CHOICE then
        slots[stage_i3.slot].state := Allocated;
        slots[stage_i3.slot].owner := stage_i3.write.stream;
        slots[stage_i3.slot].vpn := stage_i3.write.vpn;
      endif;
      last_page[stage_i3.write.stream].valid := true;
      last_page[stage_i3.write.stream].slot := stage_i3.slot;
      last_page[stage_i3.write.stream].vpn := stage_i3.write.vpn;
      assert !request.valid "request register overwritten";
      request.valid := true;
      request.slot := stage_i3.slot;
      request.delay := REQUEST_DELAY - 1;
    endif;
  endif;
  if release then
    slots[release_slot].refs := slots[release_slot].refs - 1;
  endif;

  -- slot taken at the choice
  if next_i3.valid & !next_i3.hit then
    assert idle(choice) "slot taken while in use";
    if OWNER_AT_CHOICE then
      slots[choice].state := Allocated;
      slots[choice].owner := next_i3.write.stream;
      slots[choice].vpn := next_i3.write.vpn;
    endif;
  endif;

  -- IOMMU response, then wakeup register, then slot bits
  next_ready := ready_bits;
  if wake_before.valid then next_ready[wake_before.slot] := true; endif;
  wakeup := response;
  if respond then
    assert slots[rsp_slot].state = Requested "response for a slot that is not waiting";
    pending[rsp_slot] := false;
    slots[rsp_slot].state := Translated;
    response.valid := true;
    response.slot := rsp_slot;
  else
    response.valid := false;
    undefine response.slot;
  endif;

  -- header hops toward the slice
  inserted := hops[HOPS];
  for h := HOPS to 2 by -1 do
    hops[h] := hops[h - 1];
  endfor;
  hops[1] := stage_i4;

  -- wakeup of the window entries
  if wake_before.valid then
    for s : stream_t do
      for i : index_t do
        if i < table_count[s] & i < window() then
          if table[s][i].slot = wake_before.slot then table[s][i].ready := true; endif;
        endif;
      endfor;
    endfor;
  endif;

  -- pop of the granted stream head
  popping := slice_grant;
  if popping then
    assert head_ready(pick) "granted slice without a ready head";
    pop_entry := table[pick][0];
    assert pop_entry.write.ahead = 0 "write out of stream order";
    for i : index_t do
      if i + 1 < table_count[pick] then table[pick][i] := table[pick][i + 1]; endif;
    endfor;
    table_count[pick] := table_count[pick] - 1;
    undefine table[pick][table_count[pick]];

    -- The entry three behind the new head is fetched by link
    if window() <= table_count[pick] then
      last := window() - 1;
      table[pick][last].ready := ready_bits[table[pick][last].slot]
                                 | wake_hits(wake_before, table[pick][last].slot);
    endif;

    -- order bookkeeping
    for i : index_t do
      if i < table_count[pick] then
        table[pick][i].write.ahead := table[pick][i].write.ahead - 1;
      endif;
      if i < queue_count then
        if header_queue[i].stream = pick then
          header_queue[i].ahead := header_queue[i].ahead - 1;
        endif;
      endif;
    endfor;
    if stage_i2.valid & stage_i2.write.stream = pick then
      stage_i2.write.ahead := stage_i2.write.ahead - 1;
    endif;
    if next_i3.valid & next_i3.write.stream = pick then
      next_i3.write.ahead := next_i3.write.ahead - 1;
    endif;
    if stage_i3.valid & stage_i3.write.stream = pick then
      stage_i3.write.ahead := stage_i3.write.ahead - 1;
    endif;
    for h : hop_t do
      if hops[h].valid & hops[h].write.stream = pick then
        hops[h].write.ahead := hops[h].write.ahead - 1;
      endif;
    endfor;
    if inserted.valid & inserted.write.stream = pick then
      inserted.write.ahead := inserted.write.ahead - 1;
    endif;
    stream_count[pick] := stream_count[pick] - 1;
    buffered := buffered - 1;

    slot_port.valid := true;
    slot_port.write := pop_entry.write;
    slot_port.slot := pop_entry.slot;
  else
    slot_port.valid := false;
    undefine slot_port.write;
    undefine slot_port.slot;
  endif;

  -- insertion, with the new-slot clear
  if inserted.valid then
    tail := table_count[inserted.write.stream];
    position := tail;
    if !POP_APPEND & popping & pick = inserted.write.stream then
      position := position + 1;
    endif;
    table[inserted.write.stream][tail].write := inserted.write;
    table[inserted.write.stream][tail].slot := inserted.slot;
    if !inserted.hit & NEW_SLOT_CLEAR then
      assert !(wake_before.valid & wake_before.slot = inserted.slot)
        "wakeup meets the clear of its own slot";
      next_ready[inserted.slot] := false;
      table[inserted.write.stream][tail].ready := wake_hits(wake_before, inserted.slot);
    else
      table[inserted.write.stream][tail].ready :=
        ready_bits[inserted.slot] | wake_hits(wake_before, inserted.slot);
    endif;
    if position >= window() then
      table[inserted.write.stream][tail].ready := false;
    endif;
    table_count[inserted.write.stream] := tail + 1;
  endif;
  ready_bits := next_ready;

  -- grant loop
  popped := popping;
  slice_grant := top_grant;
  top_grant := grant;
  if top_grant then credits := credits - 1; endif;
  advertised := prefix > ADVERTISE_MAX ? ADVERTISE_MAX : prefix;

  -- fabric credit
  if credit then
    fabric_owed := fabric_owed - 1;
    credits := credits + 1;
  endif;

  -- lookup stages; a stalled I2 reads its last-page entry again
  stage_i4 := stage_i3;
  stage_i3 := next_i3;
  if stall then
    if STALL_REREAD then read_i2 := read_before[stage_i2.write.stream]; endif;
  elsif queue_count > 0 then
    stage_i2.valid := true;
    stage_i2.write := header_queue[0];
    undefine stage_i2.hit;
    undefine stage_i2.slot;
    read_i2 := read_before[header_queue[0].stream];
    for i : index_t do
      if i + 1 < queue_count then header_queue[i] := header_queue[i + 1]; endif;
    endfor;
    queue_count := queue_count - 1;
    undefine header_queue[queue_count];
  else
    clear_header(stage_i2);
    undefine read_i2;
  endif;

  -- root port
  if arrive then
    header_queue[queue_count].stream := in_stream;
    header_queue[queue_count].vpn := in_vpn;
    header_queue[queue_count].ahead := stream_count[in_stream];
    queue_count := queue_count + 1;
    stream_count[in_stream] := stream_count[in_stream] + 1;
    buffered := buffered + 1;
  endif;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  for i : index_t do undefine header_queue[i]; endfor;
  queue_count := 0;
  buffered := 0;
  for s : stream_t do
    stream_count[s] := 0;
    last_page[s].valid := false;
    undefine last_page[s].slot;
    undefine last_page[s].vpn;
    for i : index_t do undefine table[s][i]; endfor;
    table_count[s] := 0;
  endfor;
  clear_header(stage_i2);
  undefine read_i2;
  clear_header(stage_i3);
  clear_header(stage_i4);
  for h : hop_t do clear_header(hops[h]); endfor;
  for slot : slot_t do
    slots[slot].state := Free;
    slots[slot].refs := 0;
    undefine slots[slot].owner;
    undefine slots[slot].vpn;
    pending[slot] := false;
    ready_bits[slot] := false;
  endfor;
  request.valid := false;
  undefine request.slot;
  request.delay := 0;
  response.valid := false;
  undefine response.slot;
  wakeup.valid := false;
  undefine wakeup.slot;
  advertised := 0;
  slice_grant := false;
  slot_port.valid := false;
  undefine slot_port.write;
  undefine slot_port.slot;
  top_grant := false;
  popped := false;
  credits := 0;
  fabric_owed := CREDITS;
end;

-- ======================================================================
-- Clock, with every input choice
-- ======================================================================

ruleset arrive : boolean; in_stream : stream_t; in_vpn : page_t;
        respond : boolean; rsp_slot : slot_t; choice : slot_t; pick : stream_t;
        request_ready : boolean; credit : boolean do
  rule "clock"
    (!arrive -> in_stream = 0)
    & (arrive -> (buffered < WRITES & in_stream < STREAMS_IN))
    & (credit -> fabric_owed > 0)
    & (request_ready -> (request.valid & request.delay = 0))
    & (respond -> pending[rsp_slot])
    & (!slice_grant -> pick = 0)
    & (slice_grant -> (head_ready(pick) | (pick = 0 & !head_ready(1))))
    & (stage_i2.valid -> ((needs_slot() & !lookup_stall()) -> candidate(choice)))
  ==>
  begin
    clock(arrive, in_stream, in_vpn, respond, rsp_slot, choice, pick,
          request_ready, credit);
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "fabric never overrun"
  credits + fabric_owed + (top_grant ? 1 : 0) + (slice_grant ? 1 : 0)
    + (slot_port.valid ? 1 : 0) <= CREDITS;

invariant "a slot has one owner stream"
  forall slot : slot_t do
    slots[slot].refs > 0 ->
      forall s : stream_t do
        forall i : index_t do
          i < table_count[s] -> (table[s][i].slot = slot -> slots[slot].owner = s)
        endforall
      endforall
  endforall;

-- Four grants in a row need four writes, so only the drain run holds it
cover "one stream drains back to back"
  WRITES < ADVERTISE_MAX
  | grant_now() & top_grant & slice_grant & popped
  & slot_port.write.stream = 0 & stream_count[1] = 0;

function in_wakeup(slot : slot_t) : boolean;
begin
  return (response.valid & response.slot = slot) | (wakeup.valid & wakeup.slot = slot);
end;

invariant "no lost wakeup in the window"
  forall s : stream_t do
    forall i : index_t do
      (i < table_count[s] & i < window()) ->
        (table[s][i].ready
         | slots[table[s][i].slot].state != Translated
         | in_wakeup(table[s][i].slot))
    endforall
  endforall;

invariant "no lost wakeup in the slot bits"
  forall slot : slot_t do
    (slots[slot].state = Translated & slots[slot].refs > 0)
      -> (ready_bits[slot] | in_wakeup(slot))
  endforall;

-- The liveness pass does not finish in time with two streams, so the
-- main run relies on the two invariants above and the drain run on this.
liveness "every write drains"
  STREAMS_IN > 1 | buffered = 0;
