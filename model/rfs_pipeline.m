const
  -- 0 checks the pending window, 1 the retire grant
  PART : 0;

  -- 0 is the specified design, each other value plants one known fault
  FAULT : 0;

  -- pending window
  WINDOW : 3;
  AGE_CAP_MAX : 2;
  BANKS : 2;
  ROWS : 2;
  REQUEST_CREDITS : 2;

  -- retire grant
  SLICES : 2;
  SLOTS : 3;
  QUEUE_DEPTH : 4;
  BEATS : 4;
  HEAD_SATURATION : 2;
  HEAD_LAG : 5;
  GRANT_SPACING : 4;
  OUTPUT_LATENCY : 8;
  OUTPUT_CREDITS : 5;
  OUTPUT_CREDIT_MAX : 8;

type
  entry_t : 0..WINDOW-1;
  pick_t : 0..WINDOW;
  age_t : 0..AGE_CAP_MAX+1;
  age_cap_t : 0..AGE_CAP_MAX;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;

  window_entry_t : record
    valid : boolean;
    bank : bank_t;
    row : row_t;
    -- newest - seq, saturated above the age cap
    age : age_t;
    urgent : boolean;
    hit : boolean;
    same_row : array [entry_t] of boolean;
    older : array [entry_t] of boolean;

    -- for the checks only
    rank : entry_t;
    passed : 0..AGE_CAP_MAX + WINDOW - 1;
    issued : boolean;
  end;

  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  head_t : 0..HEAD_SATURATION;
  queue_index_t : 0..QUEUE_DEPTH-1;
  output_credit_t : 0..OUTPUT_CREDIT_MAX;
  slot_state_t : enum { slot_free, slot_waiting, slot_receiving, slot_complete };

  rob_slot_t : record
    state : slot_state_t;
    beats : 0..BEATS-1;
    -- for the checks only, cycles since the last beat was at the port
    done_age : 1..HEAD_LAG;
  end;

  rob_t : record
    slot : array [slot_t] of rob_slot_t;
    allocate : slot_t;
    head : slot_t;
    -- hd_count as computed in each of the last HEAD_LAG cycles, oldest last
    head_history : array [1..HEAD_LAG] of head_t;
  end;

var
  -- pending window
  age_cap : age_cap_t;
  window : array [entry_t] of window_entry_t;
  open_valid : array [bank_t] of boolean;
  open_row : array [bank_t] of row_t;
  request_credit : 0..REQUEST_CREDITS;
  numbered_last : boolean;
  fresh_entry : pick_t;
  youngest_age : age_t;
  clear_pending : entry_t;

  -- retire grant
  retire_queue : array [queue_index_t] of slice_t;
  retire_count : 0..QUEUE_DEPTH;
  rob : array [slice_t] of rob_t;
  returning : boolean;
  return_slice : slice_t;
  return_slot : slot_t;
  -- grants of the last OUTPUT_LATENCY + BEATS - 1 cycles, index 1 is the previous cycle
  granted : array [1..OUTPUT_LATENCY+BEATS-1] of boolean;
  granted_slice : array [1..GRANT_SPACING] of slice_t;
  output_credit : output_credit_t;
  credit_pulse : boolean;
  interpolator_owed : output_credit_t;

-- pending window

function class_of(urgent : boolean; hit : boolean; any_urgent : boolean; any_hit : boolean) : boolean;
begin
  if any_urgent then
    return urgent;
  elsif any_hit then
    return hit;
  else
    return true;
  end;
end;

function design_pick() : pick_t;
var
  any_urgent : boolean;
  any_hit : boolean;
  ready : array [entry_t] of boolean;
  winner : pick_t;
  blocked : boolean;
begin
  any_urgent := exists i : entry_t do window[i].valid & window[i].urgent end;
  any_hit := exists i : entry_t do window[i].valid & window[i].hit end;
  for i : entry_t do
    ready[i] := window[i].valid;
    if window[i].valid then
      ready[i] := class_of(window[i].urgent, window[i].hit, any_urgent, any_hit);
    end;
  end;

  winner := WINDOW;
  for i : entry_t do
    if ready[i] then
      blocked := false;
      for j : entry_t do
        if j != i & ready[j] then
          if window[i].older[j] then
            blocked := true;
          end;
        end;
      end;
      if !blocked then
        if winner != WINDOW then
          error "pick is not one-hot";
        end;
        winner := i;
      end;
    end;
  end;
  return winner;
end;

-- the rule of the pending window, from ages, rows and the open-row table alone
function rule_urgent(i : entry_t) : boolean;
begin
  if FAULT = 5 | i = fresh_entry then
    return false;
  end;
  if numbered_last then
    return window[i].age >= age_cap + 1;
  end;
  return window[i].age >= age_cap;
end;

function rule_hit(i : entry_t) : boolean;
begin
  return open_valid[window[i].bank] & open_row[window[i].bank] = window[i].row;
end;

function rule_pick() : pick_t;
var
  any_urgent : boolean;
  any_hit : boolean;
  winner : pick_t;
begin
  any_urgent := exists i : entry_t do window[i].valid & rule_urgent(i) end;
  any_hit := exists i : entry_t do window[i].valid & rule_hit(i) end;
  winner := WINDOW;
  for i : entry_t do
    if window[i].valid then
      if class_of(rule_urgent(i), rule_hit(i), any_urgent, any_hit) then
        if winner = WINDOW then
          winner := i;
        elsif window[i].rank < window[winner].rank then
          winner := i;
        end;
      end;
    end;
  end;
  return winner;
end;

-- bursts reach the slice in numbering order, so each is younger than the one before
function arrives_in_order(number : boolean; arrival_age : age_t) : boolean;
var
  age : age_t;
begin
  if isundefined(youngest_age) then
    return true;
  end;
  age := youngest_age;
  if number & age <= age_cap then
    age := age + 1;
  end;
  return arrival_age < age | (arrival_age = age & age > age_cap);
end;

procedure clear_window_entry(e : entry_t);
begin
  window[e].valid := false;
  undefine window[e].bank;
  undefine window[e].row;
  undefine window[e].age;
  undefine window[e].rank;
  undefine window[e].urgent;
  undefine window[e].hit;
  undefine window[e].same_row;
  undefine window[e].older;
  undefine window[e].passed;
  undefine window[e].issued;
  for j : entry_t do
    undefine window[j].same_row[e];
    undefine window[j].older[e];
  end;
end;

-- one clock cycle of the window with its inputs: a burst numbered for any slice,
-- a burst arriving from this slice's queue (bank, row and its age on arrival)
-- and a returned request credit
ruleset number : boolean; arrive : boolean; bank : bank_t; row : row_t; arrival_age : age_t; credit : boolean do
  rule "window cycle"
    PART = 0 &
    (arrive | (bank = 0 & row = 0 & arrival_age = 0)) &
    arrival_age <= age_cap + 1 &
    (!arrive | (exists i : entry_t do !window[i].valid end & arrives_in_order(number, arrival_age))) &
    (!credit | request_credit < REQUEST_CREDITS)
  ==>
  var
    winner : pick_t;
    expected : pick_t;
    entry : pick_t;
    previous_open_valid : boolean;
    previous_open_row : row_t;
    staying : array [entry_t] of boolean;
    winner_rank : entry_t;
  begin
    previous_open_valid := open_valid[bank];
    if open_valid[bank] then
      previous_open_row := open_row[bank];
    end;

    -- pick
    winner := WINDOW;
    if request_credit > 0 then
      winner := design_pick();
      expected := rule_pick();
      if winner != expected then
        error "pick differs from the pending-window rule";
      end;
    end;

    if winner != WINDOW then
      if window[winner].issued then
        error "an entry was issued twice";
      end;
    end;

    -- a valid cleared one cycle late lets the winner be picked again
    if FAULT = 1 & !isundefined(clear_pending) then
      clear_window_entry(clear_pending);
      undefine clear_pending;
    end;

    -- free entry for a dispatch, taken before this cycle's issue frees one
    entry := WINDOW;
    if arrive then
      for i : entry_t do
        if entry = WINDOW & !window[i].valid then
          entry := i;
        end;
      end;
    end;

    for i : entry_t do
      staying[i] := window[i].valid & i != winner;
    end;

    -- issue
    if winner != WINDOW then
      winner_rank := window[winner].rank;
      open_valid[window[winner].bank] := true;
      open_row[window[winner].bank] := window[winner].row;
      for i : entry_t do
        if staying[i] then
          if window[i].bank = window[winner].bank then
            window[i].hit := window[i].same_row[winner];
          end;
          if window[i].passed = age_cap + WINDOW - 1 then
            error "an entry was passed over by AGE_CAP plus the window depth of other issues";
          end;
          window[i].passed := window[i].passed + 1;
        end;
      end;
      request_credit := request_credit - 1;
      if FAULT = 1 then
        window[winner].issued := true;
        clear_pending := winner;
      else
        clear_window_entry(winner);
      end;
    end;

    -- urgency, seen one cycle late
    for i : entry_t do
      if staying[i] then
        window[i].urgent := window[i].age >= age_cap & FAULT != 5;
        if number & window[i].age <= age_cap then
          window[i].age := window[i].age + 1;
        end;
        if winner != WINDOW then
          if window[i].rank > winner_rank then
            window[i].rank := window[i].rank - 1;
          end;
        end;
      end;
    end;

    -- allocate
    if entry != WINDOW then
      if FAULT = 2 then
        -- the open row before this cycle's issue
        window[entry].hit := previous_open_valid & previous_open_row = row;
      else
        window[entry].hit := open_valid[bank] & open_row[bank] = row;
      end;
      window[entry].valid := true;
      window[entry].bank := bank;
      window[entry].row := row;
      window[entry].age := arrival_age;
      window[entry].rank := 0;
      for j : entry_t do
        if staying[j] then
          window[entry].rank := window[entry].rank + 1;
        end;
      end;
      window[entry].passed := 0;
      window[entry].issued := false;
      if FAULT = 4 then
        -- urgency from the newest value registered before this dispatch
        window[entry].urgent := true;
      else
        window[entry].urgent := false;
      end;
      for j : entry_t do
        if j != entry & staying[j] then
          window[entry].same_row[j] := window[j].bank = bank & window[j].row = row;
          window[entry].older[j] := true;
          if FAULT != 3 then
            window[j].same_row[entry] := window[j].bank = bank & window[j].row = row;
          end;
          window[j].older[entry] := false;
        end;
      end;
    end;

    if credit then
      request_credit := request_credit + 1;
    end;
    if arrive then
      youngest_age := arrival_age;
    elsif number & !isundefined(youngest_age) then
      if youngest_age <= age_cap then
        youngest_age := youngest_age + 1;
      end;
    end;
    numbered_last := number;
    fresh_entry := entry;
  end;
end;

invariant "hit bits equal the open-row compare"
  PART = 0 ->
  forall i : entry_t do
    window[i].valid & !window[i].issued -> window[i].hit = rule_hit(i)
  end;

invariant "age matrix matches dispatch order"
  PART = 0 ->
  forall i : entry_t do forall j : entry_t do
    (i != j & window[i].valid & window[j].valid & !window[i].issued & !window[j].issued) ->
      window[i].older[j] = (window[j].rank < window[i].rank)
  end end;

invariant "same-row vectors match the rows"
  PART = 0 ->
  forall i : entry_t do forall j : entry_t do
    (i != j & window[i].valid & window[j].valid & !window[i].issued & !window[j].issued) ->
      window[i].same_row[j] = (window[i].bank = window[j].bank & window[i].row = window[j].row)
  end end;

-- retire grant

function head_count(s : slice_t) : head_t;
var
  count : head_t;
  stop : boolean;
  slot : slot_t;
begin
  count := 0;
  stop := false;
  slot := rob[s].head;
  for k : slot_t do
    if !stop & count < HEAD_SATURATION & (FAULT != 7 | count < 1) then
      if rob[s].slot[slot].state = slot_complete then
        count := count + 1;
        slot := (slot + 1) % SLOTS;
      else
        stop := true;
      end;
    end;
  end;
  return count;
end;

-- complete bursts at the head whose last beat was at the port HEAD_LAG or more cycles ago
function rule_head_count(s : slice_t) : 0..SLOTS;
var
  count : 0..SLOTS;
  stop : boolean;
  slot : slot_t;
begin
  count := 0;
  stop := false;
  slot := rob[s].head;
  for k : slot_t do
    if !stop then
      if rob[s].slot[slot].state = slot_complete then
        if rob[s].slot[slot].done_age >= HEAD_LAG then
          count := count + 1;
          slot := (slot + 1) % SLOTS;
        else
          stop := true;
        end;
      else
        stop := true;
      end;
    end;
  end;
  return count;
end;

function recent_grants(s : slice_t) : 0..GRANT_SPACING;
var
  count : 0..GRANT_SPACING;
  window_length : 0..GRANT_SPACING;
begin
  window_length := GRANT_SPACING;
  if FAULT = 6 then
    window_length := GRANT_SPACING - 1;
  end;
  count := 0;
  for k : 1..GRANT_SPACING do
    if k <= window_length & granted[k] then
      if granted_slice[k] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function head_view(s : slice_t) : 0..HEAD_SATURATION;
begin
  if rob[s].head_history[HEAD_LAG] < recent_grants(s) then
    error "head view below zero";
  end;
  return rob[s].head_history[HEAD_LAG] - recent_grants(s);
end;

function grant_spacing_met() : boolean;
begin
  return forall k : 1..GRANT_SPACING-1 do !granted[k] end;
end;

function rule_ready() : boolean;
begin
  return retire_count > 0 & grant_spacing_met() & output_credit >= BEATS &
    rule_head_count(retire_queue[0]) > 0;
end;

function beats_pending() : 0..OUTPUT_CREDIT_MAX;
var
  count : 0..OUTPUT_CREDIT_MAX;
begin
  count := 0;
  for k : 1..OUTPUT_LATENCY+BEATS-1 do
    if granted[k] then
      if k <= OUTPUT_LATENCY then
        count := count + BEATS;
      else
        count := count + OUTPUT_LATENCY + BEATS - k;
      end;
    end;
  end;
  return count;
end;

function queued(s : slice_t) : 0..QUEUE_DEPTH;
var
  count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for k : queue_index_t do
    if k < retire_count then
      if retire_queue[k] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function occupied(s : slice_t) : 0..SLOTS;
var
  count : 0..SLOTS;
begin
  count := 0;
  for k : slot_t do
    if rob[s].slot[k].state != slot_free then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_rob_slot(var slot : rob_slot_t);
begin
  slot.state := slot_free;
  undefine slot.beats;
  undefine slot.done_age;
end;

-- one clock cycle of the retire path with its inputs: a dispatch, a return beat
-- (the next beat of the burst under way, or the first beat of a waiting burst)
-- and an interpolator credit pulse
ruleset dispatch : 0..SLICES; kind : 0..2; return_to : slice_t; slot_number : slot_t; pulse : boolean do
  rule "retire cycle"
    PART = 1 &
    (kind = 2 | (return_to = 0 & slot_number = 0)) &
    (dispatch = 0 |
      (retire_count < QUEUE_DEPTH &
       rob[dispatch-1].slot[rob[dispatch-1].allocate].state = slot_free)) &
    (kind != 1 | returning) &
    (kind != 2 | (!returning & rob[return_to].slot[slot_number].state = slot_waiting)) &
    (!pulse | interpolator_owed > 0)
  ==>
  var
    grant : boolean;
    s : slice_t;
    beat_out : boolean;
  begin
    -- head views
    for v : slice_t do
      if head_view(v) > rule_head_count(v) then
        error "head view counts a burst that is not complete";
      end;
      if rule_head_count(v) > 0 & head_view(v) = 0 then
        error "head view misses a complete burst";
      end;
    end;

    -- grant decision
    grant := false;
    if retire_count > 0 & grant_spacing_met() & output_credit >= BEATS then
      grant := head_view(retire_queue[0]) > 0;
    end;
    if grant & !rule_ready() then
      error "grant before the burst is ready";
    end;
    if !grant & rule_ready() then
      error "ready burst not granted";
    end;

    -- output beats of earlier grants
    beat_out := exists k : OUTPUT_LATENCY..OUTPUT_LATENCY+BEATS-1 do granted[k] end;

    -- grant
    if grant then
      s := retire_queue[0];
      if rob[s].slot[rob[s].head].state != slot_complete then
        error "grant of a burst that is not complete in its slice";
      end;
      clear_rob_slot(rob[s].slot[rob[s].head]);
      rob[s].head := (rob[s].head + 1) % SLOTS;
      for k : queue_index_t do
        if k < retire_count - 1 then
          retire_queue[k] := retire_queue[k+1];
        end;
      end;
      undefine retire_queue[QUEUE_DEPTH-1];
      retire_count := retire_count - 1;
      output_credit := output_credit - BEATS;
    end;

    -- return beat
    for v : slice_t do
      for k : slot_t do
        if rob[v].slot[k].state = slot_complete & rob[v].slot[k].done_age < HEAD_LAG then
          rob[v].slot[k].done_age := rob[v].slot[k].done_age + 1;
        end;
      end;
    end;
    if kind = 2 then
      return_slice := return_to;
      return_slot := slot_number;
      returning := true;
      rob[return_to].slot[slot_number].state := slot_receiving;
      rob[return_to].slot[slot_number].beats := 0;
    end;
    if kind != 0 then
      alias slot : rob[return_slice].slot[return_slot] do
        if slot.beats = BEATS - 1 then
          slot.state := slot_complete;
          undefine slot.beats;
          slot.done_age := 1;
          returning := false;
          undefine return_slice;
          undefine return_slot;
        else
          slot.beats := slot.beats + 1;
        end;
      end;
    end;

    -- dispatch
    if dispatch != 0 then
      retire_queue[retire_count] := dispatch - 1;
      retire_count := retire_count + 1;
      rob[dispatch-1].slot[rob[dispatch-1].allocate].state := slot_waiting;
      rob[dispatch-1].allocate := (rob[dispatch-1].allocate + 1) % SLOTS;
    end;

    -- hd_count as the slice reports it, seen HEAD_LAG cycles later
    for v : slice_t do
      for k := HEAD_LAG to 2 by -1 do
        rob[v].head_history[k] := rob[v].head_history[k-1];
      end;
      rob[v].head_history[1] := head_count(v);
    end;

    -- grant history
    for k := OUTPUT_LATENCY + BEATS - 1 to 2 by -1 do
      granted[k] := granted[k-1];
    end;
    granted[1] := grant;
    for k := GRANT_SPACING to 2 by -1 do
      if isundefined(granted_slice[k-1]) then
        undefine granted_slice[k];
      else
        granted_slice[k] := granted_slice[k-1];
      end;
    end;
    if grant then
      granted_slice[1] := s;
    else
      undefine granted_slice[1];
    end;

    -- output credits
    if beat_out then
      interpolator_owed := interpolator_owed + 1;
    end;
    if credit_pulse then
      if output_credit = OUTPUT_CREDIT_MAX then
        error "output credit beyond the maximum";
      end;
      output_credit := output_credit + 1;
    end;
    credit_pulse := pulse;
    if pulse then
      interpolator_owed := interpolator_owed - 1;
    end;
  end;
end;

-- every part starts from reset, and the window once for each age cap
ruleset cap : age_cap_t do
  startstate "reset"
  begin
    for i : entry_t do
      clear_window_entry(i);
    end;
    for b : bank_t do
      open_valid[b] := false;
      undefine open_row[b];
    end;
    request_credit := REQUEST_CREDITS;
    numbered_last := false;
    fresh_entry := WINDOW;
    undefine youngest_age;
    undefine clear_pending;
    if PART = 0 then
      age_cap := cap;
    else
      age_cap := 0;
    end;

    undefine retire_queue;
    retire_count := 0;
    for s : slice_t do
      for k : slot_t do
        clear_rob_slot(rob[s].slot[k]);
      end;
      rob[s].allocate := 0;
      rob[s].head := 0;
      for k : 1..HEAD_LAG do
        rob[s].head_history[k] := 0;
      end;
    end;
    returning := false;
    undefine return_slice;
    undefine return_slot;
    for k : 1..OUTPUT_LATENCY+BEATS-1 do
      granted[k] := false;
    end;
    undefine granted_slice;
    output_credit := 0;
    credit_pulse := false;
    interpolator_owed := OUTPUT_CREDITS;
  end;
end;

invariant "output credits are conserved"
  PART = 1 ->
  output_credit + (credit_pulse ? 1 : 0) + interpolator_owed + beats_pending() = OUTPUT_CREDITS;

invariant "retire queue matches the reorder buffers"
  PART = 1 ->
  forall s : slice_t do queued(s) = occupied(s) end;
