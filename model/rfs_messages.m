const
  SLICES : 2;
  SLOTS : 2;
  WINDOW : 2;
  REQUEST_CREDITS : 1;
  QUEUE_DEPTH : 3;
  BEATS : 2;
  RETURN_CREDITS : 3;
  OUTPUT_CREDITS : 3;
  OUTPUT_CREDIT_MAX : 4;
  BURSTS : 3;
  OUTSTANDING : 3;

  -- 0 is the specified design, each other value plants one known fault
  FAULT : 0;

type
  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  slot_count_t : 0..SLOTS;
  entry_t : 0..WINDOW-1;
  beat_t : 0..BEATS-1;
  seq_t : 0..BURSTS-1;
  seq_count_t : 0..BURSTS;
  epoch_t : 0..1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  outstanding_t : 0..OUTSTANDING-1;
  credit_t : 0..8;

  burst_t : record
    epoch : epoch_t;
    seq : seq_t;
  end;

  payload_t : record
    burst : burst_t;
    beat : beat_t;
  end;

  slot_state_t : enum { slot_free, slot_waiting, slot_requested, slot_complete };

  rob_slot_t : record
    state : slot_state_t;
    owner : burst_t;
    written : 0..BEATS;
    data : array [beat_t] of payload_t;
  end;

  window_entry_t : record
    valid : boolean;
    slot : slot_t;
    burst : burst_t;
  end;

  request_t : record
    slice : slice_t;
    slot : slot_t;
    burst : burst_t;
  end;

  retire_entry_t : record
    slice : slice_t;
    burst : burst_t;
  end;

  slice_state_t : record
    window : array [entry_t] of window_entry_t;
    rob : array [slot_t] of rob_slot_t;
    allocate : slot_t;
    head : slot_t;
    request_credit : 0..REQUEST_CREDITS;
  end;

var
  epoch : epoch_t;
  resets_left : 0..1;
  block_in_reset : boolean;
  controller_in_reset : boolean;
  interpolator_in_reset : boolean;

  -- dispatcher, retire queue and slice queues
  next_seq : seq_count_t;
  window_credit : array [slice_t] of 0..WINDOW;
  slot_credit : array [slice_t] of slot_count_t;
  retire_queue : array [queue_index_t] of retire_entry_t;
  retire_count : 0..QUEUE_DEPTH;
  skid_queue : array [slice_t] of array [queue_index_t] of burst_t;
  skid_count : array [slice_t] of 0..QUEUE_DEPTH;

  slice : array [slice_t] of slice_state_t;

  -- request arbiter, one queue per slice
  arbiter_queue : array [slice_t] of array [0..REQUEST_CREDITS-1] of request_t;
  arbiter_count : array [slice_t] of 0..REQUEST_CREDITS;

  -- memory controller
  outstanding : array [outstanding_t] of request_t;
  outstanding_valid : array [outstanding_t] of boolean;
  current : outstanding_t;
  next_beat : beat_t;
  controller_credit : credit_t;

  -- return router and its credits
  return_credit_flight : credit_t;
  return_credit_initial : credit_t;
  router_beat : beat_t;
  router_slice : slice_t;
  router_slot : slot_t;

  -- retire controller
  output_credit : credit_t;
  head_seen : array [slice_t] of slot_count_t;
  head_pending : array [slice_t] of slot_count_t;

  -- output channel and interpolator
  output_channel : array [0..OUTPUT_CREDIT_MAX-1] of payload_t;
  output_count : 0..OUTPUT_CREDIT_MAX;
  output_credit_flight : credit_t;
  output_credit_initial : credit_t;
  interpolator_space : credit_t;
  expected_seq : seq_count_t;
  expected_beat : beat_t;

function output_credit_total() : credit_t;
begin
  if FAULT = 5 then
    return BEATS - 1;
  end;
  return OUTPUT_CREDITS;
end;

function head_count(s : slice_t) : slot_count_t;
var
  count : slot_count_t;
  stop : boolean;
  slot : slot_t;
begin
  count := 0;
  stop := false;
  slot := slice[s].head;
  for k : slot_t do
    if !stop then
      if slice[s].rob[slot].state = slot_complete then
        count := count + 1;
        slot := (slot + 1) % SLOTS;
      else
        stop := true;
      end;
    end;
  end;
  return count;
end;

function head_view(s : slice_t) : slot_count_t;
begin
  if FAULT = 3 then
    return head_seen[s];
  end;
  if head_seen[s] < head_pending[s] then
    error "head view below zero";
  end;
  return head_seen[s] - head_pending[s];
end;

function queued_for(s : slice_t) : 0..QUEUE_DEPTH;
var
  count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for k : queue_index_t do
    if k < retire_count then
      if retire_queue[k].slice = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function window_used(s : slice_t) : 0..WINDOW;
var
  count : 0..WINDOW;
begin
  count := 0;
  for e : entry_t do
    if slice[s].window[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function slots_used(s : slice_t) : slot_count_t;
var
  count : slot_count_t;
begin
  count := 0;
  for k : slot_t do
    if slice[s].rob[k].state != slot_free then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_slot(var slot : rob_slot_t);
begin
  slot.state := slot_free;
  undefine slot.owner;
  undefine slot.written;
  undefine slot.data;
end;

procedure clear_entry(var entry : window_entry_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.burst;
end;

procedure reset_block();
begin
  next_seq := 0;
  for s : slice_t do
    window_credit[s] := WINDOW;
    slot_credit[s] := SLOTS;
    for e : entry_t do
      clear_entry(slice[s].window[e]);
    end;
    for k : slot_t do
      clear_slot(slice[s].rob[k]);
    end;
    slice[s].allocate := 0;
    slice[s].head := 0;
    slice[s].request_credit := REQUEST_CREDITS;
    undefine arbiter_queue[s];
    arbiter_count[s] := 0;
    head_seen[s] := 0;
    head_pending[s] := 0;
  end;
  undefine retire_queue;
  retire_count := 0;
  undefine skid_queue;
  for s : slice_t do
    skid_count[s] := 0;
  end;
  return_credit_initial := RETURN_CREDITS;
  output_credit := 0;
  if FAULT != 4 then
    router_beat := 0;
    undefine router_slice;
    undefine router_slot;
  end;
end;

procedure reset_controller();
begin
  undefine outstanding;
  for i : outstanding_t do
    outstanding_valid[i] := false;
  end;
  undefine current;
  undefine next_beat;
  controller_credit := 0;
  return_credit_flight := 0;
end;

procedure reset_interpolator();
begin
  undefine output_channel;
  output_count := 0;
  output_credit_flight := 0;
  output_credit_initial := output_credit_total();
  interpolator_space := 0;
  expected_seq := 0;
  expected_beat := 0;
end;

-- numbering, with the retire entry written at once

ruleset s : slice_t do
  rule "number"
    !block_in_reset & next_seq < BURSTS & retire_count < QUEUE_DEPTH
  ==>
  var
    burst : burst_t;
  begin
    burst.epoch := epoch;
    burst.seq := next_seq;
    skid_queue[s][skid_count[s]] := burst;
    skid_count[s] := skid_count[s] + 1;
    retire_queue[retire_count].slice := s;
    retire_queue[retire_count].burst := burst;
    retire_count := retire_count + 1;
    next_seq := next_seq + 1;
  end;
end;

-- dispatch from the slice queue

ruleset s : slice_t do
  rule "dispatch"
    !block_in_reset & skid_count[s] > 0 & window_credit[s] > 0 & slot_credit[s] > 0
  ==>
  var
    burst : burst_t;
    slot : slot_t;
    placed : boolean;
  begin
    burst := skid_queue[s][0];
    for k : queue_index_t do
      if k < skid_count[s] - 1 then
        skid_queue[s][k] := skid_queue[s][k+1];
      end;
    end;
    undefine skid_queue[s][skid_count[s]-1];
    skid_count[s] := skid_count[s] - 1;

    slot := slice[s].allocate;
    if slice[s].rob[slot].state != slot_free then
      error "dispatch into a slot that has an owner";
    end;
    slice[s].rob[slot].state := slot_waiting;
    slice[s].rob[slot].owner := burst;
    slice[s].rob[slot].written := 0;
    slice[s].allocate := (slot + 1) % SLOTS;

    placed := false;
    for e : entry_t do
      if !placed & !slice[s].window[e].valid then
        slice[s].window[e].valid := true;
        slice[s].window[e].slot := slot;
        slice[s].window[e].burst := burst;
        placed := true;
      end;
    end;
    if !placed then
      error "dispatch into a full window";
    end;

    window_credit[s] := window_credit[s] - 1;
    slot_credit[s] := slot_credit[s] - 1;
  end;
end;

-- window issue, in any order

ruleset s : slice_t; e : entry_t do
  rule "issue"
    !block_in_reset & slice[s].window[e].valid & slice[s].request_credit > 0
  ==>
  var
    slot : slot_t;
  begin
    slot := slice[s].window[e].slot;
    if arbiter_count[s] = REQUEST_CREDITS then
      error "request beyond the arbiter queue";
    end;
    if slice[s].rob[slot].state != slot_waiting then
      error "issue for a slot that is not waiting";
    end;
    slice[s].rob[slot].state := slot_requested;
    arbiter_queue[s][arbiter_count[s]].slice := s;
    arbiter_queue[s][arbiter_count[s]].slot := slot;
    arbiter_queue[s][arbiter_count[s]].burst := slice[s].window[e].burst;
    arbiter_count[s] := arbiter_count[s] + 1;
    slice[s].request_credit := slice[s].request_credit - 1;

    clear_entry(slice[s].window[e]);
    if window_credit[s] = WINDOW then
      error "window credit beyond the window depth";
    end;
    window_credit[s] := window_credit[s] + 1;
  end;
end;

-- request arbiter

ruleset s : slice_t; i : outstanding_t do
  rule "arbitrate"
    !block_in_reset & !controller_in_reset & arbiter_count[s] > 0 &
    !outstanding_valid[i] &
    forall j : outstanding_t do j >= i | outstanding_valid[j] end
  ==>
  begin
    outstanding[i] := arbiter_queue[s][0];
    outstanding_valid[i] := true;
    for k : 0..REQUEST_CREDITS-1 do
      if k < REQUEST_CREDITS - 1 then
        arbiter_queue[s][k] := arbiter_queue[s][k+1];
      end;
    end;
    undefine arbiter_queue[s][REQUEST_CREDITS-1];
    arbiter_count[s] := arbiter_count[s] - 1;

    if slice[s].request_credit = REQUEST_CREDITS then
      error "request credit beyond the maximum";
    end;
    slice[s].request_credit := slice[s].request_credit + 1;
  end;
end;

-- memory return, routed to the slice named by the tag

ruleset i : outstanding_t do
  rule "return beat"
    !controller_in_reset & outstanding_valid[i] & controller_credit > 0 &
    (isundefined(current) | current = i)
  ==>
  var
    beat : payload_t;
    s : slice_t;
    k : slot_t;
  begin
    if isundefined(current) then
      current := i;
      next_beat := 0;
    end;
    s := outstanding[i].slice;
    k := outstanding[i].slot;
    beat.burst := outstanding[i].burst;
    beat.beat := next_beat;
    controller_credit := controller_credit - 1;
    if next_beat = BEATS - 1 then
      undefine outstanding[i];
      outstanding_valid[i] := false;
      undefine current;
      undefine next_beat;
    else
      next_beat := next_beat + 1;
    end;

    -- a beat that reaches a block in reset is ignored, and its credit is lost
    if !block_in_reset then
      if router_beat != 0 & (s != router_slice | k != router_slot) then
        error "return beats of two bursts interleaved";
      end;

      alias slot : slice[s].rob[k] do
        if slot.state != slot_requested then
          error "return beat for a slot with no outstanding request";
        end;
        if slot.owner != beat.burst then
          error "return beat for a burst that does not own the slot";
        end;
        if slot.written != router_beat then
          error "return beat out of order";
        end;
        slot.data[router_beat] := beat;
        slot.written := slot.written + 1;
        if slot.written = BEATS then
          slot.state := slot_complete;
        end;
      end;

      if router_beat = BEATS - 1 then
        router_beat := 0;
        undefine router_slice;
        undefine router_slot;
      else
        router_beat := router_beat + 1;
        router_slice := s;
        router_slot := k;
      end;
      return_credit_flight := return_credit_flight + 1;
    end;
  end;
end;

rule "initial return credits"
  !block_in_reset & return_credit_initial > 0 &
  (!controller_in_reset | FAULT = 2)
==>
begin
  return_credit_flight := return_credit_flight + return_credit_initial;
  return_credit_initial := 0;
end;

-- a credit that reaches a controller in reset is lost
rule "return credit"
  return_credit_flight > 0
==>
begin
  return_credit_flight := return_credit_flight - 1;
  if !controller_in_reset then
    if controller_credit = RETURN_CREDITS then
      error "return credit beyond the maximum";
    end;
    controller_credit := controller_credit + 1;
  end;
end;

-- retire controller

ruleset s : slice_t do
  rule "head count"
    !block_in_reset & (head_seen[s] != head_count(s) | head_pending[s] != 0)
  ==>
  begin
    head_seen[s] := head_count(s);
    head_pending[s] := 0;
  end;
end;

-- the slot is read in fixed time after the grant, before a new dispatch can reach it
rule "grant"
  !block_in_reset & retire_count > 0 & output_credit >= BEATS &
  head_view(retire_queue[0].slice) > 0
==>
var
  s : slice_t;
  slot : slot_t;
begin
  s := retire_queue[0].slice;
  slot := slice[s].head;
  if slice[s].rob[slot].state != slot_complete then
    error "grant of a burst that is not complete in its slice";
  end;
  if slice[s].rob[slot].owner != retire_queue[0].burst then
    error "grant reads a slot that another burst owns";
  end;
  if output_count + BEATS > OUTPUT_CREDIT_MAX then
    error "output beats beyond the credits";
  end;

  for k : beat_t do
    output_channel[output_count] := slice[s].rob[slot].data[k];
    output_count := output_count + 1;
  end;
  output_credit := output_credit - BEATS;

  clear_slot(slice[s].rob[slot]);
  slice[s].head := (slot + 1) % SLOTS;
  if slot_credit[s] = SLOTS then
    error "slot credit beyond the reorder buffer";
  end;
  slot_credit[s] := slot_credit[s] + 1;
  if FAULT != 3 then
    head_pending[s] := head_pending[s] + 1;
  end;

  for k : 0..QUEUE_DEPTH-2 do
    retire_queue[k] := retire_queue[k+1];
  end;
  undefine retire_queue[QUEUE_DEPTH-1];
  retire_count := retire_count - 1;
end;

-- interpolator

rule "output burst"
  !interpolator_in_reset & output_count > 0
==>
var
  beat : payload_t;
begin
  for k : beat_t do
    beat := output_channel[0];
    for j : 0..OUTPUT_CREDIT_MAX-2 do
      output_channel[j] := output_channel[j+1];
    end;
    undefine output_channel[OUTPUT_CREDIT_MAX-1];
    output_count := output_count - 1;

    if interpolator_space = 0 then
      error "output beat without a credit";
    end;
    if expected_seq = BURSTS then
      error "output beat after the last burst";
    end;
    if beat.burst.epoch != epoch | beat.burst.seq != expected_seq | beat.beat != expected_beat then
      error "output beat out of block order or with wrong data";
    end;
    if expected_beat = BEATS - 1 then
      expected_beat := 0;
      expected_seq := expected_seq + 1;
    else
      expected_beat := expected_beat + 1;
    end;

    -- the beat is taken at once, so its space is granted again
    output_credit_flight := output_credit_flight + 1;
  end;
end;

rule "initial output credits"
  !interpolator_in_reset & !block_in_reset & output_credit_initial > 0
==>
begin
  output_credit_flight := output_credit_flight + output_credit_initial;
  interpolator_space := interpolator_space + output_credit_initial;
  output_credit_initial := 0;
end;

-- a credit that reaches a block in reset is lost
rule "output credit"
  output_credit_flight > 0
==>
begin
  output_credit_flight := output_credit_flight - 1;
  if !block_in_reset then
    if output_credit = OUTPUT_CREDIT_MAX then
      error "output credit beyond the maximum";
    end;
    output_credit := output_credit + 1;
  end;
end;

-- core reset and release

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  epoch := 1;
  block_in_reset := true;
  reset_block();
  interpolator_in_reset := true;
  reset_interpolator();
  controller_in_reset := true;
  if FAULT = 1 then
    -- the request side keeps its queue
    controller_credit := 0;
    return_credit_flight := 0;
  else
    reset_controller();
  end;
end;

rule "block release"
  block_in_reset
==>
begin
  block_in_reset := false;
end;

rule "controller release"
  controller_in_reset
==>
begin
  controller_in_reset := false;
end;

rule "interpolator release"
  interpolator_in_reset
==>
begin
  interpolator_in_reset := false;
end;

-- the decoder starts the next picture once every burst has left
rule "next picture"
  !block_in_reset & next_seq = BURSTS & retire_count = 0 & expected_seq = BURSTS
==>
begin
  next_seq := 0;
  expected_seq := 0;
end;

startstate "power on"
begin
  epoch := 0;
  resets_left := 1;
  block_in_reset := true;
  controller_in_reset := true;
  interpolator_in_reset := true;
  reset_block();
  reset_controller();
  reset_interpolator();
  router_beat := 0;
  undefine router_slice;
  undefine router_slot;
end;

-- credit accounting

invariant "window credits"
  forall s : slice_t do
    window_credit[s] + window_used(s) = WINDOW
  end;

invariant "slot credits"
  forall s : slice_t do
    slot_credit[s] + slots_used(s) = SLOTS
  end;

invariant "request credits"
  forall s : slice_t do
    slice[s].request_credit + arbiter_count[s] = REQUEST_CREDITS
  end;

invariant "return credits"
  controller_credit + return_credit_flight + return_credit_initial = RETURN_CREDITS;

invariant "output credits"
  output_credit + output_count + output_credit_flight + output_credit_initial = output_credit_total() &
  interpolator_space = output_credit + output_count + output_credit_flight;

-- ownership

invariant "retire queue holds every burst in flight"
  forall s : slice_t do
    queued_for(s) = skid_count[s] + slots_used(s)
  end;

invariant "window entries own their slots"
  forall s : slice_t do forall e : entry_t do
    slice[s].window[e].valid ->
      (slice[s].rob[slice[s].window[e].slot].state = slot_waiting &
       slice[s].rob[slice[s].window[e].slot].owner = slice[s].window[e].burst)
  end end;

invariant "queued requests own their slots"
  forall s : slice_t do forall k : 0..REQUEST_CREDITS-1 do
    k < arbiter_count[s] ->
      (slice[s].rob[arbiter_queue[s][k].slot].state = slot_requested &
       slice[s].rob[arbiter_queue[s][k].slot].owner = arbiter_queue[s][k].burst)
  end end;

-- a request from before a core reset is left to the return checks
invariant "outstanding requests own their slots"
  forall i : outstanding_t do
    (outstanding_valid[i] & outstanding[i].burst.epoch = epoch) ->
      (slice[outstanding[i].slice].rob[outstanding[i].slot].state = slot_requested &
       slice[outstanding[i].slice].rob[outstanding[i].slot].owner = outstanding[i].burst)
  end;
