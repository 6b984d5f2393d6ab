-- ----------------------------------------------------------------------
-- wob_message.m  Writes, translations and slots as messages
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and design rules
-- ======================================================================

const
  SLOTS          : 2;
  PAGES          : 2;
  WRITES         : 3;
  CREDITS        : 1;

  -- Each rule can be set false to show the counterexample it answers
  NEW_SLOT_CLEAR       : true;
  REQUEST_AFTER_INSERT : true;
  OWNER_TAG_CHECK      : true;
  IOMMU_RESET_DROP     : true;
  WAIT_NEEDS_REQUEST   : true;
  STRAY_NO_WAKEUP      : true;

type
  slot_t     : scalarset(SLOTS);
  page_t     : scalarset(PAGES);
  stream_t   : 0..1;
  identity_t : 0..2;
  count_t    : 0..WRITES;
  index_t    : 0..WRITES - 1;
  order_t    : 0..WRITES - 1;

  translation_t : record
    identity : identity_t;
    vpn      : page_t;
  end;

  slot_state_t : enum { Free, Allocated, Requested, Translated, Faulted };

  slot_r : record
    state   : slot_state_t;
    refs    : count_t;
    owner   : stream_t;
    request : translation_t;
    ppn     : translation_t;
    aged    : boolean;
  end;

  last_page_r : record
    valid    : boolean;
    slot     : slot_t;
    vpn      : page_t;
    identity : identity_t;
  end;

  write_r : record
    identity : identity_t;
    vpn      : page_t;
    ahead    : order_t;
  end;

  header_r : record
    write    : write_r;
    slot     : slot_t;
    new_slot : boolean;
  end;

  entry_r : record
    write : write_r;
    slot  : slot_t;
    ready : boolean;
  end;

  pending_r : record
    valid   : boolean;
    request : translation_t;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- root port and lookup queue
  lookup       : array [index_t] of write_r;
  lookup_count : count_t;
  stream_count : array [stream_t] of count_t;
  buffered     : count_t;

  -- top
  slots        : array [slot_t] of slot_r;
  last_page    : array [stream_t] of last_page_r;
  request_reg  : record valid : boolean; slot : slot_t; end;
  credits      : 0..CREDITS;

  -- top to slice, in order
  headers      : array [stream_t] of array [index_t] of header_r;
  header_count : array [stream_t] of count_t;

  -- slices, stream s in slice s
  ready_bits   : array [stream_t] of array [slot_t] of boolean;
  fault_bits   : array [stream_t] of array [slot_t] of boolean;
  queue        : array [stream_t] of array [index_t] of entry_r;
  queue_count  : array [stream_t] of count_t;

  -- IOMMU, one current and one pre-reset request per tag
  iommu        : array [slot_t] of pending_r;
  iommu_old    : array [slot_t] of pending_r;

  -- fabric
  fabric_owed  : 0..CREDITS;
  reset_done   : boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function stream_of(identity : identity_t) : stream_t;
begin
  if identity = 2 then return 1; else return 0; endif;
end;

function waiting(slot : slot_t) : boolean;
begin
  if WAIT_NEEDS_REQUEST then
    return slots[slot].state = Requested;
  else
    return slots[slot].state = Requested | slots[slot].state = Allocated;
  endif;
end;

function idle(slot : slot_t) : boolean;
begin
  return slots[slot].state = Free
       | (slots[slot].refs = 0
          & (slots[slot].state = Translated | slots[slot].state = Faulted));
end;

function new_header_queued(stream : stream_t; slot : slot_t) : boolean;
begin
  for i : index_t do
    if i < header_count[stream] then
      if headers[stream][i].slot = slot & headers[stream][i].new_slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_slot(slot : slot_t);
begin
  slots[slot].state := Free;
  slots[slot].refs := 0;
  slots[slot].aged := false;
  undefine slots[slot].owner;
  undefine slots[slot].request;
  undefine slots[slot].ppn;
end;

procedure pop_lookup();
begin
  for i : index_t do
    if i + 1 < lookup_count then lookup[i] := lookup[i + 1]; endif;
  endfor;
  lookup_count := lookup_count - 1;
  undefine lookup[lookup_count];
end;

procedure pop_header(stream : stream_t);
begin
  for i : index_t do
    if i + 1 < header_count[stream] then
      headers[stream][i] := headers[stream][i + 1];
    endif;
  endfor;
  header_count[stream] := header_count[stream] - 1;
  undefine headers[stream][header_count[stream]];
end;

procedure pop_queue(stream : stream_t);
begin
  for i : index_t do
    if i + 1 < queue_count[stream] then
      queue[stream][i] := queue[stream][i + 1];
    endif;
  endfor;
  queue_count[stream] := queue_count[stream] - 1;
  undefine queue[stream][queue_count[stream]];
end;

procedure wake(slot : slot_t; fault : boolean);
begin
  for s : stream_t do
    ready_bits[s][slot] := true;
    fault_bits[s][slot] := fault;
    for i : index_t do
      if i < queue_count[s] then
        if queue[s][i].slot = slot then queue[s][i].ready := true; endif;
      endif;
    endfor;
  endfor;
end;

-- The response register drives every slice in the same cycle, so a
-- wakeup reaches all slices in one step.
procedure respond(slot : slot_t; ppn : translation_t; fault : boolean);
var owner : stream_t;
begin
  if waiting(slot) then
    owner := slots[slot].owner;
    assert !new_header_queued(owner, slot) "response before its header was inserted";
    assert !ready_bits[owner][slot] "response for a slot already ready in its slice";
    if fault then
      slots[slot].state := Faulted;
    else
      slots[slot].state := Translated;
      slots[slot].ppn := ppn;
    endif;
    wake(slot, fault);
  elsif !STRAY_NO_WAKEUP then
    wake(slot, fault);
  endif;
end;

procedure core_reset();
begin
  for i : index_t do undefine lookup[i]; endfor;
  lookup_count := 0;
  buffered := 0;
  for s : stream_t do
    stream_count[s] := 0;
    last_page[s].valid := false;
    undefine last_page[s].slot;
    undefine last_page[s].vpn;
    undefine last_page[s].identity;
    for i : index_t do
      undefine headers[s][i];
      undefine queue[s][i];
    endfor;
    header_count[s] := 0;
    queue_count[s] := 0;
    for slot : slot_t do
      ready_bits[s][slot] := false;
      fault_bits[s][slot] := false;
    endfor;
  endfor;
  for slot : slot_t do
    clear_slot(slot);
    iommu[slot].valid := false;
    undefine iommu[slot].request;
  endfor;
  request_reg.valid := false;
  undefine request_reg.slot;

  -- The block holds no credit and the fabric returns its full count
  credits := 0;
  fabric_owed := CREDITS;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  core_reset();
  for slot : slot_t do
    iommu_old[slot].valid := false;
    undefine iommu_old[slot].request;
  endfor;
  reset_done := false;
end;

-- ======================================================================
-- Root port
-- ======================================================================

ruleset identity : identity_t; vpn : page_t do
  rule "write arrives"
    buffered < WRITES
  ==>
  var stream : stream_t;
  begin
    stream := stream_of(identity);
    lookup[lookup_count].identity := identity;
    lookup[lookup_count].vpn := vpn;
    lookup[lookup_count].ahead := stream_count[stream];
    lookup_count := lookup_count + 1;
    stream_count[stream] := stream_count[stream] + 1;
    buffered := buffered + 1;
  end;
end;

-- ======================================================================
-- Lookup, hit or miss
-- ======================================================================

-- A miss may take any free or idle slot, which covers oldest-first
ruleset chosen : slot_t do
  rule "lookup"
    lookup_count > 0
  ==>
  var write : write_r;
      stream : stream_t;
      entry : last_page_r;
      hit : boolean;
      taken : boolean;
      slot : slot_t;
  begin
    write := lookup[0];
    stream := stream_of(write.identity);
    entry := last_page[stream];

    -- hit test
    hit := false;
    if entry.valid then
      if slots[entry.slot].state != Free
         & slots[entry.slot].state != Faulted
         & slots[entry.slot].owner = stream
         & entry.vpn = write.vpn
         & (entry.identity = write.identity | !OWNER_TAG_CHECK)
         & !slots[entry.slot].aged then
        hit := true;
      endif;
    endif;

    taken := hit | (idle(chosen) & !request_reg.valid);
    if hit then
      slot := entry.slot;
      slots[slot].refs := slots[slot].refs + 1;
    elsif taken then
      slot := chosen;
      clear_slot(slot);
      slots[slot].state := Allocated;
      slots[slot].refs := 1;
      slots[slot].owner := stream;
      slots[slot].request.identity := write.identity;
      slots[slot].request.vpn := write.vpn;
      last_page[stream].valid := true;
      last_page[stream].slot := slot;
      last_page[stream].vpn := write.vpn;
      last_page[stream].identity := write.identity;
      request_reg.valid := true;
      request_reg.slot := slot;
    endif;

    -- A miss without a slot or request register waits at the head
    if taken then
      pop_lookup();
      headers[stream][header_count[stream]].write := write;
      headers[stream][header_count[stream]].slot := slot;
      headers[stream][header_count[stream]].new_slot := !hit;
      header_count[stream] := header_count[stream] + 1;
    endif;
  end;
end;

-- ======================================================================
-- Slice insertion
-- ======================================================================

ruleset stream : stream_t do
  rule "header inserted"
    header_count[stream] > 0
  ==>
  var header : header_r;
  begin
    header := headers[stream][0];
    pop_header(stream);
    if header.new_slot & NEW_SLOT_CLEAR then
      ready_bits[stream][header.slot] := false;
      fault_bits[stream][header.slot] := false;
    endif;
    queue[stream][queue_count[stream]].write := header.write;
    queue[stream][queue_count[stream]].slot := header.slot;
    queue[stream][queue_count[stream]].ready := ready_bits[stream][header.slot];
    queue_count[stream] := queue_count[stream] + 1;
  end;
end;

-- ======================================================================
-- IOMMU
-- ======================================================================

rule "request sent"
  request_reg.valid
  & !(REQUEST_AFTER_INSERT
      & new_header_queued(slots[request_reg.slot].owner, request_reg.slot))
==>
begin
  assert !iommu[request_reg.slot].valid "tag already outstanding";
  iommu[request_reg.slot].valid := true;
  iommu[request_reg.slot].request := slots[request_reg.slot].request;
  slots[request_reg.slot].state := Requested;
  request_reg.valid := false;
  undefine request_reg.slot;
end;

ruleset slot : slot_t; fault : boolean do
  rule "response"
    iommu[slot].valid
  ==>
  begin
    respond(slot, iommu[slot].request, fault);
    iommu[slot].valid := false;
    undefine iommu[slot].request;
  end;

  rule "pre-reset response"
    iommu_old[slot].valid
  ==>
  begin
    respond(slot, iommu_old[slot].request, fault);
    iommu_old[slot].valid := false;
    undefine iommu_old[slot].request;
  end;
end;

-- Any tag without an outstanding request, with any page
ruleset slot : slot_t; identity : identity_t; vpn : page_t do
  rule "stray response"
    !iommu[slot].valid & !iommu_old[slot].valid
  ==>
  var ppn : translation_t;
  begin
    ppn.identity := identity;
    ppn.vpn := vpn;
    respond(slot, ppn, false);
  end;
end;

-- ======================================================================
-- Slot age
-- ======================================================================

ruleset slot : slot_t do
  rule "age limit"
    slots[slot].state = Translated & !slots[slot].aged
  ==>
  begin
    slots[slot].aged := true;
  end;
end;

-- ======================================================================
-- Drain and fabric
-- ======================================================================

ruleset stream : stream_t do
  rule "drain"
    queue_count[stream] > 0 & queue[stream][0].ready & credits > 0
  ==>
  var entry : entry_r;
      slot : slot_t;
  begin
    entry := queue[stream][0];
    slot := entry.slot;
    pop_queue(stream);
    credits := credits - 1;

    -- ownership
    assert slots[slot].refs > 0 "slot returned with no reference";
    assert slots[slot].owner = stream "write drained through another stream's slot";
    assert slots[slot].state = Translated | slots[slot].state = Faulted
      "write drained before its translation";

    if fault_bits[stream][slot] then
      assert slots[slot].state = Faulted "write dropped for a fault it does not have";
      credits := credits + 1;
    else
      assert slots[slot].state = Translated "faulting write sent to the fabric";

      -- data and order
      assert slots[slot].ppn.identity = entry.write.identity
           & slots[slot].ppn.vpn = entry.write.vpn
        "write sent with another request's physical page";
      fabric_owed := fabric_owed + 1;
    endif;

    -- order
    assert entry.write.ahead = 0 "write out of stream order";
    stream_count[stream] := stream_count[stream] - 1;
    for i : index_t do
      if i < lookup_count then
        if stream_of(lookup[i].identity) = stream then
          lookup[i].ahead := lookup[i].ahead - 1;
        endif;
      endif;
      if i < header_count[stream] then
        headers[stream][i].write.ahead := headers[stream][i].write.ahead - 1;
      endif;
      if i < queue_count[stream] then
        queue[stream][i].write.ahead := queue[stream][i].write.ahead - 1;
      endif;
    endfor;

    slots[slot].refs := slots[slot].refs - 1;
    buffered := buffered - 1;
  end;
end;

rule "fabric credit"
  fabric_owed > 0
==>
begin
  fabric_owed := fabric_owed - 1;
  credits := credits + 1;
end;

-- ======================================================================
-- Core reset, once a run
-- ======================================================================

rule "core reset"
  !reset_done
==>
begin
  for slot : slot_t do
    if !IOMMU_RESET_DROP & iommu[slot].valid then
      iommu_old[slot] := iommu[slot];
    endif;
  endfor;
  core_reset();
  reset_done := true;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "one reference a buffered write"
  forall slot : slot_t do
    (slots[slot].state = Allocated | slots[slot].state = Requested)
      -> slots[slot].refs > 0
  endforall;

invariant "fabric never overrun"
  credits + fabric_owed <= CREDITS;

liveness "every write drains"
  buffered = 0;
