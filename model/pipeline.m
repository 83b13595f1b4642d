-- Load-order checker pipeline model

const
  SLOTS : 4;
  LANE_DEPTH : 2;
  QUEUE_DEPTH : 2;
  EVICTIONS : 1;
  FLUSHES : 1;
  PROGRAMS : 0xffff;
  DATA : 0;
  FLAG : 1;
  NONE : SLOTS;

  -- The two search cycles (snoop cycles 4 and 5) only delay the oldest
  -- match. FOLD_SEARCH removes them and shortens the ROB's retire rule by
  -- the same two cycles, which keeps every margin between a squash and a
  -- retire and cuts the state space.
  FOLD_SEARCH : false;
  ROB_WAIT : 12;
  STARVE_LIMIT : 4;

  -- Rule switches. make model flips each one but DROP_RETIRED_SQUASH in a
  -- copy to show the counterexample that it guards.
  PENDING_MATCH : true;
  WRITE_BLOCKS_READ : true;
  CARRY_SQUASH : true;
  CHECK_ALLOWS_CARRY : true;
  REPLAY_WAITS_FOR_CARRY : true;
  DROP_RETIRED_SQUASH : true;

type
  slot_t : 0..SLOTS-1;
  slot_or_none_t : 0..SLOTS;
  count_t : 0..SLOTS;
  retire_pointer_t : 0..SLOTS;
  line_t : 0..1;
  bit_t : 0..1;
  age_t : 0..ROB_WAIT-1;
  wait_t : 0..3;

  entry_state_t : enum { IDLE, PERFORMED, SQUASHED, REPLAY_ISSUED };
  entry_t : record
    state : entry_state_t;
    hold : boolean;
    tracked : boolean;
    pending : boolean;
  end;

  way_record_t : record
    valid : boolean;
    tag : line_t;
    youngest : slot_t;
  end;

  lane_item_t : record
    slot : slot_t;
    checked : boolean;
    carry : boolean;
  end;
  lane_t : record
    count : 0..LANE_DEPTH;
    item : array [0..LANE_DEPTH-1] of lane_item_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    item : array [0..QUEUE_DEPTH-1] of slot_t;
  end;

  read_stage_t : record
    valid : boolean;
    slot : slot_t;
    row : way_record_t;
  end;

  result_t : enum { TRACKED, UNTRACKED, FULL_SQUASH };
  update_stage_t : record
    valid : boolean;
    slot : slot_t;
    flushed : boolean;
    result : result_t;
  end;

  channel_t : record
    valid : boolean;
    line : line_t;
  end;

  beat_t : array [slot_t] of boolean;

  snoop_buffer_t : record
    valid : boolean;
    line : line_t;
    snapshot : slot_or_none_t;
    wait : wait_t;
  end;
  snoop_read_t : record
    valid : boolean;
    line : line_t;
    snapshot : slot_or_none_t;
    hit : boolean;
  end;
  snoop_compare_t : record
    valid : boolean;
    snapshot : slot_or_none_t;
    hit : boolean;
    pending : boolean;
  end;

  candidate_t : record
    valid : boolean;
    slot : slot_t;
  end;


  lsu_state_t : enum { EXEC_FIRST, LOADED_FIRST, GIVEN, AWAIT_REPLAY,
                       EXEC_REPLAY, LOADED_REPLAY, RETIRED };
  element_t : record
    state : lsu_state_t;
    line : line_t;
    value : bit_t;
    age : age_t;
  end;

  offer_t : record
    valid : boolean;
    slot : slot_t;
  end;

  copy_t : record
    valid : boolean;
    value : bit_t;
  end;

  producer_t : enum { WRITE_DATA, WAIT_DATA, DONE };
  channel_index_t : 0..1;

var
  -- checker
  entry : array [slot_t] of entry_t;
  oldest_unperformed : slot_or_none_t;
  retire_pointer : retire_pointer_t;
  retire_input : count_t;
  flush_input : slot_or_none_t;
  lane : lane_t;
  queue : queue_t;
  allocation_read : read_stage_t;
  allocation_wait : 0..STARVE_LIMIT;
  allocation_update : update_stage_t;
  filter : way_record_t;
  snoop_buffer : array [channel_index_t] of snoop_buffer_t;
  snoop_read : array [channel_index_t] of snoop_read_t;
  snoop_compare : array [channel_index_t] of snoop_compare_t;
  match_stage : candidate_t;
  search_stage : candidate_t;
  select_stage : candidate_t;
  squash_output : candidate_t;
  replay_position : slot_or_none_t;
  replay_read : beat_t;
  replay_output : beat_t;
  replay_current : array [slot_t] of boolean;

  -- LSU, ROB, caches and producer
  element : array [slot_t] of element_t;
  offer : offer_t;
  source : array [channel_index_t] of channel_t;
  memory : array [line_t] of bit_t;
  cache : array [line_t] of copy_t;
  producer : producer_t;
  evictions_left : 0..EVICTIONS;
  flushes_left : 0..FLUSHES;
  new_flag_retired : boolean;
  program_number : 0..(1 << SLOTS) - 1;

-- Circular order

function position(s : slot_t; pointer : retire_pointer_t) : slot_t;
begin
  return (s + SLOTS - (pointer % SLOTS)) % SLOTS;
end;

function early(s : slot_t; snapshot : slot_or_none_t; pointer : retire_pointer_t) : boolean;
begin
  return snapshot != NONE & position(snapshot, pointer) < position(s, pointer);
end;

function live(s : slot_t; pointer : retire_pointer_t) : boolean;
begin
  return s >= pointer;
end;

function beat_empty(b : beat_t) : boolean;
begin
  return forall s : slot_t do !b[s] endforall;
end;

procedure clear_beat(var b : beat_t);
begin
  for s : slot_t do
    b[s] := false;
  end;
end;

procedure clear_candidate(var c : candidate_t);
begin
  c.valid := false;
  undefine c.slot;
end;

function in_lane(l : lane_t; s : slot_t) : boolean;
begin
  return exists i : 0..LANE_DEPTH-1 do i < l.count & l.item[i].slot = s endexists;
end;

function carried_in_lane(l : lane_t; s : slot_t) : boolean;
begin
  return exists i : 0..LANE_DEPTH-1 do
    i < l.count & l.item[i].slot = s & l.item[i].carry endexists;
end;

function in_flight(l : lane_t; q : queue_t; r : read_stage_t; line : line_t) : boolean;
begin
  return (exists i : 0..LANE_DEPTH-1 do
            i < l.count & element[l.item[i].slot].line = line endexists)
       | (exists i : 0..QUEUE_DEPTH-1 do
            i < q.count & element[q.item[i]].line = line endexists)
       | (r.valid & element[r.slot].line = line);
end;

-- LSU helpers

procedure reread(line : line_t);
begin
  for s : slot_t do
    if element[s].line = line
       & (element[s].state = LOADED_FIRST | element[s].state = LOADED_REPLAY) then
      cache[line].valid := true;
      cache[line].value := memory[line];
      element[s].value := memory[line];
    end;
  end;
end;

function held(line : line_t) : boolean;
begin
  return cache[line].valid | (source[1].valid & source[1].line = line);
end;

procedure write_line(line : line_t);
begin
  memory[line] := 1;
  if held(line) then
    cache[line].valid := false;
    undefine cache[line].value;
    reread(line);
    source[0].valid := true;
    source[0].line := line;
  end;
end;

procedure lsu_cancel(s : slot_t);
begin
  switch element[s].state
  case GIVEN, EXEC_REPLAY, LOADED_REPLAY:
    element[s].state := AWAIT_REPLAY;
    undefine element[s].value;
    undefine element[s].age;
  case LOADED_FIRST:
    element[s].state := EXEC_FIRST;
    undefine element[s].value;
  else
  end;
  if offer.valid & offer.slot = s then
    offer.valid := false;
    undefine offer.slot;
  end;
end;

-- ROB rules for legal traffic

function rob_may_retire(count : count_t) : boolean;
var head : 0..2*SLOTS;
    s : slot_t;
begin
  head := retire_pointer + retire_input;
  if count = 0 then
    return true;
  end;
  if head + count > SLOTS then
    return false;
  end;
  for i := 0 to count - 1 do
    s := (head + i) % SLOTS;
    if element[s].state != GIVEN then
      return false;
    end;
    if element[s].age < ROB_WAIT - 1 then
      return false;
    end;
  end;
  return true;
end;

function rob_may_flush(f : slot_or_none_t; count : count_t) : boolean;
begin
  if f = NONE then
    return true;
  end;
  return flushes_left > 0 & flush_input = NONE
         & f >= retire_pointer + retire_input + count;
end;

-- Start: every program of data and flag loads

ruleset program : 0..(1 << SLOTS) - 1 do
  startstate "program"
  begin
    for s : slot_t do
      entry[s].state := IDLE;
      entry[s].hold := false;
      entry[s].tracked := false;
      entry[s].pending := false;
      element[s].state := EXEC_FIRST;
      element[s].line := (program >> s) & 1;
      program_number := program;
      undefine element[s].value;
      undefine element[s].age;
      replay_current[s] := false;
    end;
    oldest_unperformed := 0;
    retire_pointer := 0;
    retire_input := 0;
    flush_input := NONE;
    lane.count := 0;
    undefine lane.item;
    queue.count := 0;
    undefine queue.item;
    allocation_read.valid := false;
    undefine allocation_read.slot;
    undefine allocation_read.row;
    allocation_wait := 0;
    allocation_update.valid := false;
    undefine allocation_update.slot;
    undefine allocation_update.flushed;
    undefine allocation_update.result;
    filter.valid := false;
    undefine filter.tag;
    undefine filter.youngest;
    for c : channel_index_t do
      snoop_buffer[c].valid := false;
      undefine snoop_buffer[c].line;
      undefine snoop_buffer[c].snapshot;
      undefine snoop_buffer[c].wait;
      snoop_read[c].valid := false;
      undefine snoop_read[c].line;
      undefine snoop_read[c].snapshot;
      undefine snoop_read[c].hit;
      snoop_compare[c].valid := false;
      undefine snoop_compare[c].snapshot;
      undefine snoop_compare[c].hit;
      undefine snoop_compare[c].pending;
      source[c].valid := false;
      undefine source[c].line;
    end;
    clear_candidate(match_stage);
    clear_candidate(search_stage);
    clear_candidate(select_stage);
    clear_candidate(squash_output);
    replay_position := NONE;
    clear_beat(replay_read);
    clear_beat(replay_output);
    offer.valid := false;
    undefine offer.slot;
    for l : line_t do
      memory[l] := 0;
      cache[l].valid := false;
      undefine cache[l].value;
    end;
    producer := WRITE_DATA;
    evictions_left := EVICTIONS;
    flushes_left := FLUSHES;
    new_flag_retired := false;
  end;
end;

-- Clock edge

procedure clock_edge(retire : count_t; flush : slot_or_none_t; ready : boolean);
var
  old_entry : array [slot_t] of entry_t;
  old_lane : lane_t;
  old_queue : queue_t;
  old_read : read_stage_t;
  old_update : update_stage_t;
  old_filter : way_record_t;
  old_buffer : array [channel_index_t] of snoop_buffer_t;
  old_snoop_read : array [channel_index_t] of snoop_read_t;
  old_compare : array [channel_index_t] of snoop_compare_t;
  old_match : candidate_t;
  old_search : candidate_t;
  old_select : candidate_t;
  old_squash : candidate_t;
  old_replay_read : beat_t;
  old_replay_output : beat_t;
  old_oldest : slot_or_none_t;
  old_allocation_wait : 0..STARVE_LIMIT;
  old_pointer : retire_pointer_t;
  old_retire : count_t;
  old_flush : slot_or_none_t;

  squash_at : array [slot_t] of boolean;
  flush_at : array [slot_t] of boolean;
  retire_at : array [slot_t] of boolean;
  matched : array [slot_t] of boolean;
  presented : array [slot_t] of boolean;
  write_now : boolean;
  bank_to : array [channel_index_t] of boolean;
  allocation_starts : boolean;
  lane_leaves : boolean;
  accepted : boolean;
  taken : boolean;
  hit : boolean;
  free : boolean;
  s : slot_t;
  line : line_t;
  found : boolean;
  stopped : boolean;
  head : retire_pointer_t;
  new_item : lane_item_t;
  result : result_t;
  snapshot : slot_or_none_t;
  presented_oldest : slot_or_none_t;
  kept_queue : queue_t;
  kept_lane : lane_t;
begin
  -- take the state before the edge
  old_entry := entry;
  old_lane := lane;
  old_queue := queue;
  old_read := allocation_read;
  old_update := allocation_update;
  old_filter := filter;
  old_buffer := snoop_buffer;
  old_snoop_read := snoop_read;
  old_compare := snoop_compare;
  old_match := match_stage;
  old_search := search_stage;
  old_select := select_stage;
  old_squash := squash_output;
  old_replay_read := replay_read;
  old_replay_output := replay_output;
  old_oldest := oldest_unperformed;
  old_allocation_wait := allocation_wait;
  old_pointer := retire_pointer;
  old_retire := retire_input;
  old_flush := flush_input;

  -- The window presents its oldest unperformed slot one edge behind the
  -- entries for intakes, but at once for squashes and flushes, so the
  -- older of the register and the current entries is used.
  presented_oldest := old_oldest;
  found := false;
  for p : slot_t do
    s := (p + old_pointer) % SLOTS;
    if !found & old_entry[s].state != PERFORMED then
      found := true;
      if presented_oldest = NONE then
        presented_oldest := s;
      elsif position(s, old_pointer) < position(presented_oldest, old_pointer) then
        presented_oldest := s;
      end;
    end;
  end;

  -- decode the squash, flush and retire that take effect now
  for t : slot_t do
    retire_at[t] := position(t, old_pointer) < old_retire;
    flush_at[t] := old_flush != NONE
                   & position(t, old_pointer) >= position(old_flush, old_pointer);
    squash_at[t] := old_squash.valid & !flush_at[t] & !retire_at[t];
    if old_squash.valid then
      squash_at[t] := squash_at[t]
        & position(t, old_pointer) >= position(old_squash.slot, old_pointer);
    end;
  end;
  if old_squash.valid then
    assert live(old_squash.slot, old_pointer) & !retire_at[old_squash.slot]
      "squash names a slot that has retired";
  end;
  for t : slot_t do
    if retire_at[t] then
      assert old_entry[t].state = PERFORMED "retire of a slot that is not performed";
    end;
  end;

  -- arbitrate the bank: allocation write, L2 read, L1 read, allocation read
  write_now := old_read.valid;
  bank_to[0] := old_buffer[0].valid & !write_now;
  bank_to[1] := old_buffer[1].valid & !write_now & !bank_to[0];
  allocation_starts := old_queue.count > 0;
  if allocation_starts then
    allocation_starts := (!write_now | !WRITE_BLOCKS_READ)
                         & !old_buffer[0].valid & !old_buffer[1].valid
                         & !flush_at[old_queue.item[0]];
  end;

  -- allocation cycle 2: compare, choose a way, write the row
  if old_read.valid then
    assert old_read.row = old_filter "allocation read a row that changed before its write";
    s := old_read.slot;
    line := element[s].line;
    hit := old_filter.valid & old_filter.tag = line;
    free := !old_filter.valid | !live(old_filter.youngest, old_pointer);
    if hit then
      if !live(old_filter.youngest, old_pointer) | old_filter.youngest < s then
        filter.youngest := s;
      end;
      result := TRACKED;
    elsif free then
      filter.valid := true;
      filter.tag := line;
      filter.youngest := s;
      result := TRACKED;
    elsif early(s, presented_oldest, old_pointer) then
      result := FULL_SQUASH;
    else
      result := UNTRACKED;
    end;
    allocation_update.valid := true;
    allocation_update.slot := s;
    allocation_update.flushed := flush_at[s];
    allocation_update.result := result;
  else
    allocation_update.valid := false;
    undefine allocation_update.slot;
    undefine allocation_update.flushed;
    undefine allocation_update.result;
  end;

  -- allocation cycle 1: read the row for the queue head
  if allocation_starts then
    allocation_read.valid := true;
    allocation_read.slot := old_queue.item[0];
    allocation_read.row := old_filter;
  else
    allocation_read.valid := false;
    undefine allocation_read.slot;
    undefine allocation_read.row;
  end;

  -- snoop cycle 3: broadcast to the window
  for t : slot_t do
    matched[t] := false;
  end;
  for c : channel_index_t do
    if old_compare[c].valid then
      snapshot := old_compare[c].snapshot;
      for t : slot_t do
        if old_entry[t].state = PERFORMED
           & early(t, snapshot, old_pointer)
           & ((old_entry[t].tracked & old_compare[c].hit)
              | (old_entry[t].pending & old_compare[c].pending)) then
          matched[t] := true;
        end;
      end;
    end;
  end;

  -- add full-set squashes from allocation cycle 3
  if old_update.valid & !old_update.flushed & old_update.result = FULL_SQUASH
     & live(old_update.slot, old_pointer) then
    matched[old_update.slot] := true;
  end;

  -- register the oldest match with a copy of the retire pointer
  found := false;
  for p : slot_t do
    s := (p + old_pointer) % SLOTS;
    if !found & matched[s] & !flush_at[s] then
      found := true;
      match_stage.valid := true;
      match_stage.slot := s;
    end;
  end;
  if !found then
    clear_candidate(match_stage);
  end;

  -- snoop cycles 4 to 6: search and squash registers
  if FOLD_SEARCH then
    search_stage := old_match;
    clear_candidate(search_stage);
    clear_candidate(select_stage);
    squash_output := old_match;
  else
    search_stage := old_match;
    select_stage := old_search;
    squash_output := old_select;
  end;
  if DROP_RETIRED_SQUASH & squash_output.valid then
    if !live(squash_output.slot, old_pointer) then
      clear_candidate(squash_output);
    end;
  end;
  if search_stage.valid & flush_at[search_stage.slot] then
    clear_candidate(search_stage);
  end;
  if select_stage.valid & flush_at[select_stage.slot] then
    clear_candidate(select_stage);
  end;
  if squash_output.valid & flush_at[squash_output.slot] then
    clear_candidate(squash_output);
  end;

  -- snoop cycle 2: tag compare and line compare against elements in flight
  for c : channel_index_t do
    if old_snoop_read[c].valid then
      snoop_compare[c].valid := true;
      snoop_compare[c].snapshot := old_snoop_read[c].snapshot;
      snoop_compare[c].hit := old_snoop_read[c].hit;
      snoop_compare[c].pending := PENDING_MATCH
        & in_flight(old_lane, old_queue, old_read, old_snoop_read[c].line);
    else
      snoop_compare[c].valid := false;
      undefine snoop_compare[c].snapshot;
      undefine snoop_compare[c].hit;
      undefine snoop_compare[c].pending;
    end;
  end;

  -- snoop cycle 1: read the row, or wait for the bank
  for c : channel_index_t do
    if bank_to[c] then
      snoop_read[c].valid := true;
      snoop_read[c].line := old_buffer[c].line;
      snoop_read[c].snapshot := old_buffer[c].snapshot;
      snoop_read[c].hit := old_filter.valid & old_filter.tag = old_buffer[c].line;
      snoop_buffer[c].valid := false;
      undefine snoop_buffer[c].line;
      undefine snoop_buffer[c].snapshot;
      undefine snoop_buffer[c].wait;
    else
      snoop_read[c].valid := false;
      undefine snoop_read[c].line;
      undefine snoop_read[c].snapshot;
      undefine snoop_read[c].hit;
      if old_buffer[c].valid then
        assert old_buffer[c].wait < 2 "snoop waited more than 2 cycles for its bank";
        snoop_buffer[c].wait := old_buffer[c].wait + 1;
      end;
    end;
  end;

  -- count the cycles that the queue head waits for its bank
  if old_queue.count > 0 & !allocation_starts then
    if allocation_wait < STARVE_LIMIT then
      allocation_wait := allocation_wait + 1;
    end;
  else
    allocation_wait := 0;
  end;

  -- accept snoops into empty buffers with the oldest unperformed slot, but
  -- not while an allocation has waited too long for its bank
  for c : channel_index_t do
    if !old_buffer[c].valid & source[c].valid & old_allocation_wait < STARVE_LIMIT then
      snoop_buffer[c].valid := true;
      snoop_buffer[c].line := source[c].line;
      snoop_buffer[c].snapshot := presented_oldest;
      snoop_buffer[c].wait := 0;
      source[c].valid := false;
      undefine source[c].line;
    end;
  end;

  -- replay engine: choose the next beat from the position
  clear_beat(replay_read);
  taken := !beat_empty(old_replay_output) & ready;
  for t : slot_t do
    presented[t] := false;
  end;
  if replay_position != NONE & !old_squash.valid & old_flush = NONE
     & (beat_empty(old_replay_read) | beat_empty(old_replay_output) | taken) then
    stopped := false;
    for p : slot_t do
      if !stopped & p >= replay_position & REPLAY_WAITS_FOR_CARRY
         & carried_in_lane(old_lane, p) then
        stopped := true;
        replay_position := p;
      end;
      if !stopped & p >= replay_position & old_entry[p].state = SQUASHED then
        if in_lane(old_lane, p)
           | (old_entry[p].hold & presented_oldest != p) then
          stopped := true;
          replay_position := p;
        else
          presented[p] := true;
        end;
      end;
    end;
    if !stopped then
      replay_position := 0;
    end;
    for p : slot_t do
      if presented[p] then
        assert replay_current[p] "replay of a slot whose last intake has not written its address";
        replay_read[p] := true;
        for o : slot_t do
          assert !(old_entry[o].state = SQUASHED & !presented[o]
                   & position(o, old_pointer) < position(p, old_pointer))
            "replay out of order";
        end;
      end;
    end;
  end;

  -- replay output: move the read stage on when the output is free
  if beat_empty(old_replay_output) | taken then
    replay_output := old_replay_read;
  else
    replay_output := old_replay_output;
    if !beat_empty(old_replay_read) then
      replay_read := old_replay_read;
    end;
  end;

  -- purge the replay stages at a squash or flush
  for t : slot_t do
    if squash_at[t] | flush_at[t] then
      replay_read[t] := false;
      replay_output[t] := false;
    end;
  end;

  -- intake lane: element leaves for the bank queue and writes its replay word
  lane_leaves := old_lane.count > 0 & old_lane.item[0].checked
                 & old_queue.count < QUEUE_DEPTH;

  -- window entries
  for t : slot_t do
    if retire_at[t] | flush_at[t] then
      entry[t].state := IDLE;
      entry[t].hold := false;
      entry[t].tracked := false;
      entry[t].pending := false;
    else
      if squash_at[t]
         & (old_entry[t].state = PERFORMED | old_entry[t].state = REPLAY_ISSUED) then
        entry[t].state := SQUASHED;
      end;
      if presented[t] then
        entry[t].state := REPLAY_ISSUED;
      end;
      if old_update.valid & old_update.slot = t & !old_update.flushed
         & live(t, old_pointer) then
        entry[t].tracked := old_update.result = TRACKED;
        entry[t].pending := false;
        if old_update.result = FULL_SQUASH then
          entry[t].hold := true;
        end;
      end;
    end;
  end;

  -- intake cycle A+1: check and write the entry
  for i : 0..LANE_DEPTH-1 do
    if i < old_lane.count & !old_lane.item[i].checked then
      s := old_lane.item[i].slot;
      if !flush_at[s] then
        assert !retire_at[s] "retire of a slot whose intake is being checked";
        assert old_entry[s].state = IDLE | old_entry[s].state = REPLAY_ISSUED
               | (CHECK_ALLOWS_CARRY & old_lane.item[i].carry
                  & old_entry[s].state = SQUASHED)
          "intake of an entry that is performed or squashed";
        if old_lane.item[i].carry | squash_at[s] then
          entry[s].state := SQUASHED;
        else
          entry[s].state := PERFORMED;
        end;
        entry[s].pending := true;
      end;
    end;
  end;

  -- bank queue and lane updates
  kept_queue.count := 0;
  undefine kept_queue.item;
  for i : 0..QUEUE_DEPTH-1 do
    if i < old_queue.count & !(i = 0 & allocation_starts)
       & !flush_at[old_queue.item[i]] then
      kept_queue.item[kept_queue.count] := old_queue.item[i];
      kept_queue.count := kept_queue.count + 1;
    end;
  end;
  kept_lane.count := 0;
  undefine kept_lane.item;
  for i : 0..LANE_DEPTH-1 do
    if i < old_lane.count then
      s := old_lane.item[i].slot;
      if i = 0 & lane_leaves then
        if !flush_at[s] then
          kept_queue.item[kept_queue.count] := s;
          kept_queue.count := kept_queue.count + 1;
          replay_current[s] := true;
        end;
      elsif !flush_at[s] then
        kept_lane.item[kept_lane.count] := old_lane.item[i];
        kept_lane.item[kept_lane.count].checked := true;
        kept_lane.count := kept_lane.count + 1;
      end;
    end;
  end;
  queue := kept_queue;
  lane := kept_lane;

  -- intake cycle A: accept the LSU's element when the lane has room
  accepted := offer.valid & old_lane.count < LANE_DEPTH;
  if accepted then
    s := offer.slot;
    new_item.slot := s;
    new_item.checked := false;
    new_item.carry := CARRY_SQUASH & squash_at[s];
    lane.item[lane.count] := new_item;
    lane.count := lane.count + 1;
  end;

  -- restart the replay position at an older squash, idle it when nothing is squashed
  if old_squash.valid then
    for t : slot_t do
      if squash_at[t] & old_entry[t].state != IDLE then
        if replay_position = NONE then
          replay_position := t;
        elsif position(t, old_pointer) < position(replay_position, old_pointer) then
          replay_position := t;
        end;
      end;
    end;
  end;
  if !exists t : slot_t do entry[t].state = SQUASHED endexists then
    replay_position := NONE;
  elsif replay_position = NONE then
    for p : slot_t do
      if replay_position = NONE & entry[(p + old_pointer) % SLOTS].state = SQUASHED then
        replay_position := (p + old_pointer) % SLOTS;
      end;
    end;
  end;

  -- oldest unperformed slot, one edge behind the entries
  oldest_unperformed := NONE;
  for p : slot_t do
    s := (p + old_pointer) % SLOTS;
    if oldest_unperformed = NONE & old_entry[s].state != PERFORMED then
      oldest_unperformed := s;
    end;
  end;

  -- retire and flush registers
  retire_pointer := old_pointer + old_retire;

  -- Clear a way once its youngest element has retired. The checker leaves
  -- it valid, but a valid free way behaves exactly as an invalid one, and
  -- clearing it keeps stale numbers out of the state space.
  if filter.valid & !live(filter.youngest, retire_pointer) then
    filter.valid := false;
    undefine filter.tag;
    undefine filter.youngest;
  end;
  if allocation_read.valid & allocation_read.row.valid
     & !live(allocation_read.row.youngest, retire_pointer) then
    allocation_read.row.valid := false;
    undefine allocation_read.row.tag;
    undefine allocation_read.row.youngest;
  end;
  retire_input := retire;
  flush_input := flush;

  -- LSU: take the replay beat, then hand over its element
  if taken then
    for t : slot_t do
      if old_replay_output[t] & !flush_at[t] then
        assert element[t].state = AWAIT_REPLAY "replay of an element that the LSU is not waiting for";
        element[t].state := EXEC_REPLAY;
      end;
    end;
  end;
  for t : slot_t do
    if element[t].state = GIVEN & element[t].age < ROB_WAIT - 1 then
      element[t].age := element[t].age + 1;
    end;
  end;
  -- keep each age as edges since the latest intake of that slot or of any
  -- older one, which is all that the ROB's rule reads
  if accepted then
    s := offer.slot;
    for t : slot_t do
      if element[t].state = GIVEN
         & position(t, (old_pointer + old_retire) % SLOTS)
           > position(s, (old_pointer + old_retire) % SLOTS) then
        element[t].age := 0;
      end;
    end;
    element[s].state := GIVEN;
    element[s].age := 0;
    replay_current[s] := false;
    offer.valid := false;
    undefine offer.slot;
  end;

  -- LSU: a squash cancels everything at or after its slot
  for t : slot_t do
    if squash_at[t] then
      lsu_cancel(t);
    end;
  end;

  -- ROB: retire, checking the producer/consumer rule in program order
  head := old_pointer + old_retire;
  if retire > 0 then
    for i := 0 to retire - 1 do
      s := (head + i) % SLOTS;
      assert element[s].state = GIVEN "ROB retires a slot that a squash in the same cycle names";
      if element[s].line = FLAG & element[s].value = 1 then
        new_flag_retired := true;
      end;
      assert !(element[s].line = DATA & element[s].value = 0 & new_flag_retired)
        "data load retired with old data after a flag load retired with the new flag";
      element[s].state := RETIRED;
      undefine element[s].value;
      undefine element[s].age;
    end;
  end;

  -- ROB: flush, and the LSU issues the flushed slots again
  if flush != NONE then
    flushes_left := flushes_left - 1;
    for t : slot_t do
      if position(t, head % SLOTS) >= position(flush, head % SLOTS)
         & element[t].state != RETIRED then
        element[t].state := EXEC_FIRST;
        undefine element[t].value;
        undefine element[t].age;
        if offer.valid & offer.slot = t then
          offer.valid := false;
          undefine offer.slot;
        end;
      end;
    end;
  end;

  -- L2 completes the data write after the edge that accepts its invalidation
  if producer = WAIT_DATA & !source[0].valid then
    write_line(FLAG);
    producer := DONE;
  end;
end;

ruleset retire : count_t; flush : slot_or_none_t; ready : boolean do
  rule "clock edge"
    rob_may_retire(retire) & rob_may_flush(flush, retire)
    & (ready | !beat_empty(replay_output))
  ==>
  begin
    clock_edge(retire, flush, ready);
  end;
end;

-- LSU between edges

ruleset s : slot_t do
  rule "LSU executes a load and offers it"
    !offer.valid
    & (element[s].state = EXEC_FIRST | element[s].state = EXEC_REPLAY)
  ==>
  var line : line_t;
  begin
    line := element[s].line;
    if !cache[line].valid then
      cache[line].valid := true;
      cache[line].value := memory[line];
    end;
    element[s].value := cache[line].value;
    if element[s].state = EXEC_FIRST then
      element[s].state := LOADED_FIRST;
    else
      element[s].state := LOADED_REPLAY;
    end;
    offer.valid := true;
    offer.slot := s;
  end;
end;

-- Caches and producer between edges

ruleset l : line_t do
  rule "L1 evicts a line"
    cache[l].valid & !source[1].valid & evictions_left > 0
  ==>
  begin
    evictions_left := evictions_left - 1;
    cache[l].valid := false;
    undefine cache[l].value;
    reread(l);
    source[1].valid := true;
    source[1].line := l;
  end;
end;

-- The flag is written as soon as the data write completes, which is the
-- earliest that the L2 allows and the hardest case for the checker.
rule "producer writes the data"
  producer = WRITE_DATA & !(held(DATA) & source[0].valid)
==>
begin
  write_line(DATA);
  if source[0].valid then
    producer := WAIT_DATA;
  else
    write_line(FLAG);
    producer := DONE;
  end;
end;

-- Properties

assume "program is in this run"
  ((PROGRAMS >> program_number) & 1) = 1;

invariant "no squashed entry behind the replay position"
  forall t : slot_t do
    (replay_position != NONE & entry[t].state = SQUASHED)
    -> position(t, retire_pointer) >= position(replay_position, retire_pointer)
  endforall;

invariant "LSU waits only for a squashed entry"
  forall t : slot_t do
    element[t].state = AWAIT_REPLAY -> entry[t].state != PERFORMED
  endforall;

invariant "window and LSU agree"
  forall t : slot_t do
    element[t].state = RETIRED -> !live(t, retire_pointer + retire_input)
  endforall;

liveness "every element retires"
  retire_pointer = SLOTS;
