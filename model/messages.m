-- Load-order checker message model

const
  SLOTS : 3;
  WAYS : 1;
  DATA : 0;
  FLAG : 1;

  -- Rule switches. The values here are the specification's rules, and make
  -- model flips each one in a copy to show the counterexample that it guards.
  EVERY_INTAKE_ALLOCATES : true;
  PURGE_REPLAY_ON_SQUASH : true;
  LSU_DROPS_TAKEN_REPLAY : true;
  WRITE_WAITS_FOR_SNOOP : true;

type
  slot_t : 0..SLOTS-1;
  pointer_t : 0..SLOTS;
  way_t : 0..WAYS-1;
  line_t : 0..1;
  bit_t : 0..1;

  entry_state_t : enum { IDLE, PERFORMED, SQUASHED, REPLAY_ISSUED };
  entry_t : record
    state : entry_state_t;
    hold : boolean;
    tracked : boolean;
    way : way_t;
  end;

  way_record_t : record
    valid : boolean;
    tag : line_t;
    youngest : slot_t;
  end;

  lsu_state_t : enum { EXEC_FIRST, LOADED_FIRST, GIVEN, AWAIT_REPLAY,
                       EXEC_REPLAY, LOADED_REPLAY, RETIRED };
  element_t : record
    state : lsu_state_t;
    line : line_t;
    value : bit_t;
  end;

  channel_t : record
    valid : boolean;
    line : line_t;
  end;

  copy_t : record
    valid : boolean;
    value : bit_t;
  end;

  beat_t : record
    valid : boolean;
    slot : slot_t;
  end;

  producer_t : enum { WRITE_DATA, WAIT_DATA, WRITE_FLAG, WAIT_FLAG, DONE };

var
  entry : array [slot_t] of entry_t;
  filter : array [way_t] of way_record_t;
  retire_pointer : pointer_t;
  squash_owed : array [slot_t] of boolean;
  replay_out : beat_t;

  element : array [slot_t] of element_t;
  memory : array [line_t] of bit_t;
  cache : array [line_t] of copy_t;
  snoop_l2 : channel_t;
  snoop_l1 : channel_t;
  producer : producer_t;
  new_flag_retired : boolean;

-- Window queries

function live(s : slot_t) : boolean;
begin
  return s >= retire_pointer;
end;

function early(s : slot_t) : boolean;
begin
  return exists o : slot_t do
    live(o) & o < s & entry[o].state != PERFORMED
  endexists;
end;

function way_busy(w : way_t) : boolean;
begin
  return filter[w].valid & filter[w].youngest >= retire_pointer;
end;

-- Filter allocation

procedure allocate(s : slot_t);
var hit : boolean;
    free : boolean;
    chosen : way_t;
begin
  hit := false;
  free := false;
  chosen := 0;

  -- look for the line's way, then for the lowest free way
  for w : way_t do
    if !hit & filter[w].valid & filter[w].tag = element[s].line then
      hit := true;
      chosen := w;
    end;
  end;
  if !hit then
    for w : way_t do
      if !free & !way_busy(w) then
        free := true;
        chosen := w;
      end;
    end;
  end;

  -- update the youngest number or claim the way
  if hit then
    if !way_busy(chosen) | filter[chosen].youngest < s then
      filter[chosen].youngest := s;
    end;
  elsif free then
    filter[chosen].valid := true;
    filter[chosen].tag := element[s].line;
    filter[chosen].youngest := s;
  end;

  -- clear ways whose youngest element has retired
  for w : way_t do
    if w != chosen | (!hit & !free) then
      if filter[w].valid & !way_busy(w) then
        filter[w].valid := false;
        undefine filter[w].tag;
        undefine filter[w].youngest;
      end;
    end;
  end;

  -- record the location, or handle the full set
  if hit | free then
    entry[s].tracked := true;
    entry[s].way := chosen;
  else
    entry[s].tracked := false;
    undefine entry[s].way;
    if early(s) then
      entry[s].hold := true;
      squash_owed[s] := true;
    end;
  end;
end;

-- Squash and flush effects

procedure apply_squash(first : slot_t);
begin
  for s : slot_t do
    if live(s) & s >= first then
      if entry[s].state = PERFORMED | entry[s].state = REPLAY_ISSUED then
        entry[s].state := SQUASHED;
      end;
      switch element[s].state
      case GIVEN, AWAIT_REPLAY:
        element[s].state := AWAIT_REPLAY;
      case EXEC_REPLAY, LOADED_REPLAY:
        if LSU_DROPS_TAKEN_REPLAY then
          element[s].state := AWAIT_REPLAY;
          undefine element[s].value;
        end;
      case LOADED_FIRST:
        element[s].state := EXEC_FIRST;
        undefine element[s].value;
      else
      end;
    end;
  end;
  if PURGE_REPLAY_ON_SQUASH & replay_out.valid & replay_out.slot >= first then
    replay_out.valid := false;
    undefine replay_out.slot;
  end;
end;

procedure reread(line : line_t);
begin
  for s : slot_t do
    if element[s].line = line then
      if element[s].state = LOADED_FIRST then
        element[s].state := EXEC_FIRST;
        undefine element[s].value;
      elsif element[s].state = LOADED_REPLAY then
        element[s].state := EXEC_REPLAY;
        undefine element[s].value;
      end;
    end;
  end;
end;

function held(line : line_t) : boolean;
begin
  return cache[line].valid | (snoop_l1.valid & snoop_l1.line = line);
end;

-- Start: every program of data and flag loads

ruleset program : 0..(1 << SLOTS) - 1 do
  startstate "program"
  begin
    for s : slot_t do
      entry[s].state := IDLE;
      entry[s].hold := false;
      entry[s].tracked := false;
      undefine entry[s].way;
      squash_owed[s] := false;
      element[s].state := EXEC_FIRST;
      element[s].line := (program >> s) & 1;
      undefine element[s].value;
    end;
    for w : way_t do
      filter[w].valid := false;
      undefine filter[w].tag;
      undefine filter[w].youngest;
    end;
    for l : line_t do
      memory[l] := 0;
      cache[l].valid := false;
      undefine cache[l].value;
    end;
    retire_pointer := 0;
    replay_out.valid := false;
    undefine replay_out.slot;
    snoop_l2.valid := false;
    undefine snoop_l2.line;
    snoop_l1.valid := false;
    undefine snoop_l1.line;
    producer := WRITE_DATA;
    new_flag_retired := false;
  end;
end;

-- LSU: execute, hand over, take replays

ruleset s : slot_t do
  rule "LSU executes a load"
    element[s].state = EXEC_FIRST | element[s].state = EXEC_REPLAY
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
  end;

  rule "intake"
    element[s].state = LOADED_FIRST | element[s].state = LOADED_REPLAY
  ==>
  var first : boolean;
  begin
    first := element[s].state = LOADED_FIRST;
    if first then
      assert entry[s].state = IDLE "intake of a first issue into a busy entry";
    else
      assert entry[s].state = REPLAY_ISSUED "intake of a replay into an entry that was not replayed";
    end;
    element[s].state := GIVEN;
    entry[s].state := PERFORMED;
    if EVERY_INTAKE_ALLOCATES | first then
      allocate(s);
    end;
  end;
end;

rule "LSU takes a replay beat"
  replay_out.valid
==>
var s : slot_t;
begin
  s := replay_out.slot;
  assert element[s].state = AWAIT_REPLAY "replay of an element that the LSU is not waiting for";
  element[s].state := EXEC_REPLAY;
  replay_out.valid := false;
  undefine replay_out.slot;
end;

-- Checker: replay presentation, squash effect

rule "checker presents a replay"
  !replay_out.valid
  & exists s : slot_t do live(s) & entry[s].state = SQUASHED endexists
==>
var oldest : slot_t;
    found : boolean;
begin
  found := false;
  oldest := 0;
  for s : slot_t do
    if !found & live(s) & entry[s].state = SQUASHED then
      found := true;
      oldest := s;
    end;
  end;

  -- hold a full-set replay until every older slot has performed
  if !entry[oldest].hold | !early(oldest) then
    entry[oldest].state := REPLAY_ISSUED;
    replay_out.valid := true;
    replay_out.slot := oldest;
  end;
end;

ruleset s : slot_t do
  rule "squash takes effect"
    squash_owed[s]
  ==>
  begin
    squash_owed[s] := false;
    if live(s) then
      apply_squash(s);
    end;
  end;
end;

-- Snoop sources and the checker's lookup

ruleset l : line_t do
  rule "L1 evicts a line"
    cache[l].valid & !snoop_l1.valid
  ==>
  begin
    cache[l].valid := false;
    undefine cache[l].value;
    reread(l);
    snoop_l1.valid := true;
    snoop_l1.line := l;
  end;
end;

procedure snoop_lookup(line : line_t);
var found : boolean;
begin
  found := false;
  for s : slot_t do
    if !found & live(s) & entry[s].state = PERFORMED & early(s)
       & entry[s].tracked then
      if filter[entry[s].way].valid & filter[entry[s].way].tag = line then
        found := true;
        squash_owed[s] := true;
      end;
    end;
  end;
end;

rule "checker accepts an L2 invalidation"
  snoop_l2.valid
==>
begin
  snoop_lookup(snoop_l2.line);
  snoop_l2.valid := false;
  undefine snoop_l2.line;
end;

rule "checker accepts an L1 eviction"
  snoop_l1.valid
==>
begin
  snoop_lookup(snoop_l1.line);
  snoop_l1.valid := false;
  undefine snoop_l1.line;
end;

-- Producer: data, then flag

procedure write_line(line : line_t; var next : producer_t; wait : producer_t);
begin
  memory[line] := 1;
  if held(line) then
    cache[line].valid := false;
    undefine cache[line].value;
    reread(line);
    snoop_l2.valid := true;
    snoop_l2.line := line;
    if WRITE_WAITS_FOR_SNOOP then
      next := wait;
    end;
  end;
end;

rule "producer writes the data"
  producer = WRITE_DATA & !(held(DATA) & snoop_l2.valid)
==>
var next : producer_t;
begin
  next := WRITE_FLAG;
  write_line(DATA, next, WAIT_DATA);
  producer := next;
end;

rule "L2 completes the data write"
  producer = WAIT_DATA & !snoop_l2.valid
==>
begin
  producer := WRITE_FLAG;
end;

rule "producer writes the flag"
  producer = WRITE_FLAG & !(held(FLAG) & snoop_l2.valid)
==>
var next : producer_t;
begin
  next := DONE;
  write_line(FLAG, next, WAIT_FLAG);
  producer := next;
end;

rule "L2 completes the flag write"
  producer = WAIT_FLAG & !snoop_l2.valid
==>
begin
  producer := DONE;
end;

-- ROB: retire and flush

rule "ROB retires the oldest slot"
  retire_pointer < SLOTS
  & element[retire_pointer].state = GIVEN
  & !squash_owed[retire_pointer]
==>
var s : slot_t;
begin
  s := retire_pointer;
  assert entry[s].state = PERFORMED "retire of an element that is not performed";

  -- check the producer/consumer rule in retire order
  if element[s].line = FLAG & element[s].value = 1 then
    new_flag_retired := true;
  end;
  assert !(element[s].line = DATA & element[s].value = 0 & new_flag_retired)
    "data load retired with old data after a flag load retired with the new flag";

  element[s].state := RETIRED;
  undefine element[s].value;
  entry[s].state := IDLE;
  entry[s].hold := false;
  entry[s].tracked := false;
  undefine entry[s].way;
  retire_pointer := retire_pointer + 1;
end;

ruleset f : slot_t do
  rule "ROB flushes"
    live(f)
  ==>
  begin
    for s : slot_t do
      if s >= f then
        entry[s].state := IDLE;
        entry[s].hold := false;
        entry[s].tracked := false;
        undefine entry[s].way;
        squash_owed[s] := false;
        element[s].state := EXEC_FIRST;
        undefine element[s].value;
      end;
    end;
    if replay_out.valid & replay_out.slot >= f then
      replay_out.valid := false;
      undefine replay_out.slot;
    end;
  end;
end;

-- Properties

invariant "replays in order"
  forall s : slot_t do
    (replay_out.valid & replay_out.slot = s)
    -> !exists o : slot_t do live(o) & o < s & entry[o].state = SQUASHED endexists
  endforall;

invariant "untracked performed element is never early"
  forall s : slot_t do
    (live(s) & entry[s].state = PERFORMED & !entry[s].tracked
     & !exists o : slot_t do squash_owed[o] & o <= s endexists) -> !early(s)
  endforall;

invariant "window and LSU agree"
  forall s : slot_t do
    (element[s].state = GIVEN -> entry[s].state = PERFORMED)
    & (element[s].state = RETIRED -> !live(s))
  endforall;

liveness "every element retires"
  retire_pointer = SLOTS;
