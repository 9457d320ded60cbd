-- Order-table pipeline (T, C, E, G) cycle by cycle, against the table applied one event at a time

const
  WAYS: 2;
  TAGS: 3;
  WINDOW: 4;

type
  Way: 0..WAYS-1;
  Tag: scalarset(TAGS);
  Slot: 0..WINDOW-1;
  Kind: enum { LOAD, STORE };

  -- macro word (tag, has_store, last_slot)
  Word: record
    tag: Tag;
    has_store: boolean;
    last_slot: Slot;
  end;
  SetWords: array [Way] of Word;
  WayFlags: array [Way] of boolean;

  -- what the event learns in C
  View: record
    hit: boolean;
    way: Way;
    has_store: boolean;
    last_slot: Slot;
    evicts: boolean;
    evicted_tag: Tag;
  end;

  -- An event of the other set only passes through and writes its own set.
  -- It is there to catch forwarding that ignores the set.
  Stage: record
    full: boolean;
    other_set: boolean;
    kind: Kind;
    tag: Tag;
    slot: Slot;
    view: View;
    write: boolean;
    word: Word;
  end;

  -- A slot record keeps its location (way) only while it is live. Tags of
  -- loads and of older stores never act on the table, and the event model
  -- checks how they are cleared.
  SlotRecord: record
    live: boolean;
    way: Way;
  end;
  Records: array [Slot] of SlotRecord;

  Entry: record
    valid: boolean;
    word: Word;
  end;

var
  -- pipeline
  macro: SetWords;
  read_data: SetWords;
  valid: WayFlags;
  victim: Way;
  t_stage: Stage;
  c_stage: Stage;
  e_stage: Stage;
  g_stage: Stage;
  records: Records;

  -- reference
  reference: array [Way] of Entry;
  reference_victim: Way;
  reference_records: Records;

procedure empty_stage(var stage: Stage);
begin
  undefine stage;
  stage.full := false;
end;

procedure drop_live(var slot_records: Records; slot: Slot);
begin
  undefine slot_records[slot];
  slot_records[slot].live := false;
end;

function live_at(slot_records: Records; slot: Slot; way: Way): boolean;
begin
  if !slot_records[slot].live then
    return false;
  endif;
  return slot_records[slot].way = way;
end;

-- A location eviction takes the tag and live bit of every record there
procedure evict_records(var slot_records: Records; way: Way);
begin
  for slot: Slot do
    if live_at(slot_records, slot, way) then
      drop_live(slot_records, slot);
    endif;
  endfor;
end;

procedure write_record(var slot_records: Records; slot: Slot; kind: Kind; way: Way);
begin
  drop_live(slot_records, slot);
  if kind = STORE then
    slot_records[slot].live := true;
    slot_records[slot].way := way;
  endif;
end;

-- Allocation: an invalid way first, else the victim pointer, which then moves
-- to the way after the one taken.
function choose_way(valid_ways: WayFlags; pointer: Way): Way;
begin
  for way: Way do
    if !valid_ways[way] then
      return way;
    endif;
  endfor;
  return pointer;
end;

-- Stage C: compare with the macro word read in T, corrected by the writes of
-- the events in E and G, which the read could not see. E is newer than G and
-- wins. Valid bits and victim pointers are flops and need no forwarding.
procedure compare(var stage: Stage);
var
  words: SetWords;
  way: Way;
begin
  words := read_data;
  if g_stage.full & g_stage.write & !g_stage.other_set then
    words[g_stage.view.way] := g_stage.word;
  endif;
  if e_stage.full & e_stage.write & !e_stage.other_set then
    words[e_stage.view.way] := e_stage.word;
  endif;

  undefine stage.view;
  stage.view.hit := false;
  for candidate: Way do
    if valid[candidate] then
      if words[candidate].tag = stage.tag then
        stage.view.hit := true;
        stage.view.way := candidate;
      endif;
    endif;
  endfor;

  if stage.view.hit then
    way := stage.view.way;
    stage.view.evicts := false;
    stage.view.has_store := words[way].has_store;
    if words[way].has_store then
      stage.view.last_slot := words[way].last_slot;
    endif;
  else
    way := choose_way(valid, victim);
    stage.view.way := way;
    stage.view.evicts := valid[way];
    if valid[way] then
      stage.view.evicted_tag := words[way].tag;
    endif;
    stage.view.has_store := false;
    valid[way] := true;
    victim := (way + 1) % WAYS;
  endif;

  -- new entry, written in E
  undefine stage.word;
  stage.write := stage.kind = STORE | !stage.view.hit;
  if stage.write then
    stage.word.tag := stage.tag;
    stage.word.has_store := stage.kind = STORE | stage.view.has_store;
    if stage.kind = STORE then
      stage.word.last_slot := stage.slot;
    elsif stage.view.has_store then
      stage.word.last_slot := stage.view.last_slot;
    endif;
  endif;
end;

-- Reference: the same event applied to the table and slot records at once.
-- Its coherence predecessor is returned for comparison.
procedure apply_reference(stage: Stage; var view: View; var predecessor: boolean);
var
  valid_ways: WayFlags;
  way: Way;
begin
  undefine view;
  view.hit := false;
  for candidate: Way do
    valid_ways[candidate] := reference[candidate].valid;
    if reference[candidate].valid then
      if reference[candidate].word.tag = stage.tag then
        view.hit := true;
        view.way := candidate;
      endif;
    endif;
  endfor;

  if view.hit then
    way := view.way;
    view.evicts := false;
    view.has_store := reference[way].word.has_store;
    if view.has_store then
      view.last_slot := reference[way].word.last_slot;
    endif;
  else
    way := choose_way(valid_ways, reference_victim);
    view.way := way;
    view.evicts := reference[way].valid;
    if view.evicts then
      view.evicted_tag := reference[way].word.tag;
      evict_records(reference_records, way);
    endif;
    view.has_store := false;
    reference_victim := (way + 1) % WAYS;
    reference[way].valid := true;
    undefine reference[way].word;
    reference[way].word.tag := stage.tag;
    reference[way].word.has_store := false;
  endif;

  predecessor := false;
  if stage.kind = STORE then
    if view.has_store then
      predecessor := view.last_slot != stage.slot
                     & live_at(reference_records, view.last_slot, way);
    endif;
    for slot: Slot do
      if live_at(reference_records, slot, way) then
        drop_live(reference_records, slot);
      endif;
    endfor;
    reference[way].word.has_store := true;
    reference[way].word.last_slot := stage.slot;
  endif;
  write_record(reference_records, stage.slot, stage.kind, way);
end;

-- Stage E: slot records change in the order the events reach E. The live bit
-- of the coherence predecessor is cleared through the entry's slot pointer
-- alone, which the reference's clearing by location must match.
procedure execute(stage: Stage);
var
  view: View;
  predecessor: boolean;
  reference_predecessor: boolean;
begin
  if stage.other_set then
    drop_live(records, stage.slot);
    drop_live(reference_records, stage.slot);
    return;
  endif;

  apply_reference(stage, view, reference_predecessor);

  assert stage.view.hit = view.hit "hit differs from the reference";
  assert stage.view.way = view.way "way differs from the reference";
  assert stage.view.evicts = view.evicts "eviction differs from the reference";
  if view.evicts then
    assert stage.view.evicted_tag = view.evicted_tag "evicted address differs from the reference";
  endif;
  assert stage.view.has_store = view.has_store "last store differs from the reference";
  if view.has_store then
    assert stage.view.last_slot = view.last_slot "last store slot differs from the reference";
  endif;

  if stage.view.evicts then
    evict_records(records, stage.view.way);
  endif;
  predecessor := false;
  if stage.kind = STORE & stage.view.has_store then
    if stage.view.last_slot != stage.slot
       & live_at(records, stage.view.last_slot, stage.view.way) then
      predecessor := true;
      drop_live(records, stage.view.last_slot);
    endif;
  endif;
  write_record(records, stage.slot, stage.kind, stage.view.way);

  assert predecessor = reference_predecessor "coherence predecessor differs from the reference";
end;

-- One clock cycle: C and E work, then at the edge the macro is read for T
-- (old word on a same-edge write) and written for E, and the stages move.
procedure clock(incoming: Stage);
begin
  if c_stage.full & !c_stage.other_set then
    compare(c_stage);
  endif;
  if e_stage.full then
    execute(e_stage);
  endif;

  if t_stage.full & !t_stage.other_set then
    read_data := macro;
  else
    undefine read_data;
  endif;
  if e_stage.full & e_stage.write & !e_stage.other_set then
    macro[e_stage.view.way] := e_stage.word;
  endif;

  -- G keeps only what forwarding needs
  g_stage := e_stage;
  if g_stage.full then
    if g_stage.other_set then
      empty_stage(g_stage);
      g_stage.full := true;
      g_stage.other_set := true;
      g_stage.write := true;
    else
      undefine g_stage.kind;
      undefine g_stage.tag;
      undefine g_stage.slot;
      undefine g_stage.view.hit;
      undefine g_stage.view.has_store;
      undefine g_stage.view.last_slot;
      undefine g_stage.view.evicts;
      undefine g_stage.view.evicted_tag;
      if !g_stage.write then
        empty_stage(g_stage);
      endif;
    endif;
  endif;
  e_stage := c_stage;
  c_stage := t_stage;
  t_stage := incoming;
end;

-- Slots are numbered from the next one to be given out, so states that
-- differ only by the slot counter are one state. After each event every slot
-- number held anywhere moves down by one.
function older(slot: Slot): Slot;
begin
  return (slot + WINDOW - 1) % WINDOW;
end;

procedure rotate_word(var word: Word);
begin
  if !isundefined(word.has_store) then
    if word.has_store then
      word.last_slot := older(word.last_slot);
    endif;
  endif;
end;

procedure rotate_stage(var stage: Stage);
begin
  if stage.full then
    if !isundefined(stage.slot) then
      stage.slot := older(stage.slot);
    endif;
    if !isundefined(stage.view.has_store) then
      if stage.view.has_store then
        stage.view.last_slot := older(stage.view.last_slot);
      endif;
    endif;
    if !isundefined(stage.write) then
      if stage.write & !stage.other_set then
        rotate_word(stage.word);
      endif;
    endif;
  endif;
end;

procedure rotate_records(var slot_records: Records);
var
  first: SlotRecord;
begin
  first := slot_records[0];
  for slot := 0 to WINDOW - 2 do
    slot_records[slot] := slot_records[slot + 1];
  endfor;
  slot_records[WINDOW - 1] := first;
end;

procedure rotate_slots();
begin
  for way: Way do
    rotate_word(macro[way]);
    rotate_word(read_data[way]);
    if reference[way].valid then
      rotate_word(reference[way].word);
    endif;
  endfor;
  rotate_stage(t_stage);
  rotate_stage(c_stage);
  rotate_stage(e_stage);
  rotate_stage(g_stage);
  rotate_records(records);
  rotate_records(reference_records);
end;

procedure restart_tables();
begin
  for way: Way do
    valid[way] := false;
    undefine reference[way];
    reference[way].valid := false;
  endfor;
  victim := 0;
  reference_victim := 0;
  for slot: Slot do
    drop_live(records, slot);
    drop_live(reference_records, slot);
  endfor;
end;

startstate "power-up"
begin
  undefine macro;
  undefine read_data;
  empty_stage(t_stage);
  empty_stage(c_stage);
  empty_stage(e_stage);
  empty_stage(g_stage);
  restart_tables();
end;

-- Events, one a cycle at most

ruleset kind: Kind; tag: Tag do
  rule "event"
    true
  ==>
  var
    incoming: Stage;
  begin
    empty_stage(incoming);
    incoming.full := true;
    incoming.other_set := false;
    incoming.kind := kind;
    incoming.tag := tag;
    incoming.slot := 0;
    clock(incoming);
    rotate_slots();
  endrule;
endruleset;

ruleset way: Way do
  rule "store to the other set"
    true
  ==>
  var
    incoming: Stage;
  begin
    empty_stage(incoming);
    incoming.full := true;
    incoming.other_set := true;
    incoming.slot := 0;
    incoming.write := true;
    incoming.view.way := way;
    clock(incoming);
    rotate_slots();
  endrule;
endruleset;

rule "idle cycle"
  true
==>
var
  incoming: Stage;
begin
  empty_stage(incoming);
  clock(incoming);
endrule;

-- A restart drops the events in the pipeline and clears the valid bits. The
-- dropped event in E may still write its word, which must never be seen.
ruleset late_write: boolean do
  rule "restart"
    true
  ==>
  begin
    if late_write & e_stage.full & e_stage.write & !e_stage.other_set then
      macro[e_stage.view.way] := e_stage.word;
    endif;
    undefine read_data;
    empty_stage(t_stage);
    empty_stage(c_stage);
    empty_stage(e_stage);
    empty_stage(g_stage);
    restart_tables();
  endrule;
endruleset;

-- Properties

invariant "live bits and tags agree with the reference"
  forall slot: Slot do
    records[slot].live = reference_records[slot].live
    & (records[slot].live -> records[slot].way = reference_records[slot].way)
  endforall;

invariant "a live store is its location's last store"
  forall slot: Slot do
    reference_records[slot].live ->
      (reference[reference_records[slot].way].valid
       & reference[reference_records[slot].way].word.has_store
       & reference[reference_records[slot].way].word.last_slot = slot)
  endforall;

invariant "a valid way holds a word that was written"
  forall way: Way do
    valid[way] ->
      (!isundefined(macro[way].tag)
       | (e_stage.full & e_stage.write & !e_stage.other_set & e_stage.view.way = way))
  endforall;

cover "word forwarded from E" c_stage.full & !c_stage.other_set & e_stage.full & e_stage.write & !e_stage.other_set;
cover "word forwarded from G" c_stage.full & !c_stage.other_set & g_stage.full & g_stage.write & !g_stage.other_set;
cover "other set writing while C compares" c_stage.full & !c_stage.other_set & e_stage.full & e_stage.other_set;
cover "conflict miss evicts a location" e_stage.full & !e_stage.other_set & e_stage.view.evicts;
