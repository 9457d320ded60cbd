-- Event and edge rules of the checker, against the execution's own order graph

const
  CORE_COUNT: 2;
  ADDRESS_COUNT: 2;
  LOCATION_COUNT: 2;
  WINDOW: 4;
  RECORDS: 6;

  -- Stands for the 128 of the store table's serial bits. It must not be
  -- smaller than the window, as in the RTL.
  SERIAL_MODULUS: 4;

  -- lost stores, restarts, evictions and format errors in one execution,
  -- which then ends at fewer records
  DISTURBANCES: 1;
  DISTURBED_RECORDS: 5;
  BAD_RECORDS: true;

type
  Core: scalarset(CORE_COUNT);
  Address: scalarset(ADDRESS_COUNT);
  Location: scalarset(LOCATION_COUNT);
  Slot: 0..WINDOW-1;
  EventId: 0..RECORDS-1;
  Count: 0..RECORDS;
  Serial: 0..RECORDS+1;
  SerialLow: 0..SERIAL_MODULUS-1;
  Kind: enum { LOAD, STORE, FENCE, EMPTY };
  Mode: enum { SC, TSO };
  Class: enum { NONE, ORDERING_CYCLE, COHERENCE, NEVER_WRITTEN, OTHER_ADDRESS, TRACE_ERROR };
  Mask: array [Slot] of boolean;
  Flags: array [EventId] of boolean;
  Reach: array [EventId] of Flags;

  -- checker state
  SlotRecord: record
    kind: Kind;
    core: Core;
    serial_low: SerialLow;
    tagged: boolean;
    tag: Location;
    live: boolean;
    event: EventId;
  end;

  CoreState: record
    synced: boolean;
    last: Serial;
    floor: Serial;
    load_valid: boolean;
    last_load: Slot;
    store_valid: boolean;
    last_store: Slot;
    fence_valid: boolean;
    last_fence: Slot;
  end;

  OrderEntry: record
    valid: boolean;
    address: Address;
    has_store: boolean;
    last_slot: Slot;
  end;

  StoreEntry: record
    written: boolean;
    slot: Slot;
    address: Address;
  end;

  -- execution as it happened, lost records included
  Event: record
    kind: Kind;
    core: Core;
    address: Address;
    initial: boolean;
    source: EventId;
    stale: boolean;
    traced: boolean;
    position: Count;
  end;

var
  mode: Mode;

  per_core: array [Core] of CoreState;
  slots: array [Slot] of SlotRecord;
  order_table: array [Location] of OrderEntry;
  store_table: array [Core] of array [SerialLow] of StoreEntry;
  closure: array [Slot] of array [Slot] of boolean;
  next_slot: Slot;

  events: array [EventId] of Event;
  event_count: Count;
  taken: Count;
  issued: array [Core] of Serial;
  lost_untraced: array [Core] of boolean;
  disturbances: 0..DISTURBANCES;
  lost: boolean;
  restarted: boolean;
  evicted: boolean;
  bad_record_seen: boolean;
  halted: boolean;

  cycle_found: boolean;
  coherence_found: boolean;
  value_reported: boolean;
  trace_error_reported: boolean;
  forbidden: boolean;
  window_cycle: boolean;
  order: Reach;
  location_order: Reach;

-- Execution order graph

function program_order(first: EventId; second: EventId; global: boolean): boolean;
begin
  if events[first].core != events[second].core | first >= second then
    return false;
  endif;
  if global then
    return !(mode = TSO & events[first].kind = STORE & events[second].kind = LOAD);
  endif;
  if events[first].kind = FENCE | events[second].kind = FENCE then
    return false;
  endif;
  return events[first].address = events[second].address;
end;

function reads_from(store: EventId; load: EventId; global: boolean): boolean;
begin
  if events[store].kind != STORE | events[load].kind != LOAD then
    return false;
  endif;
  if events[load].initial then
    return false;
  endif;
  if events[load].source != store then
    return false;
  endif;
  return !global | mode = SC | events[store].core != events[load].core;
end;

function coherence(first: EventId; second: EventId): boolean;
begin
  return events[first].kind = STORE & events[second].kind = STORE
         & events[first].address = events[second].address & first < second;
end;

function from_read(load: EventId; store: EventId): boolean;
begin
  if events[load].kind != LOAD | events[store].kind != STORE then
    return false;
  endif;
  if events[load].address != events[store].address then
    return false;
  endif;
  if events[load].initial then
    return true;
  endif;
  return events[load].source < store;
end;

-- A load of a store older than its core's last SERIAL_MODULUS stores is only
-- counted, so its reads-from and from-read edges are left out of the window's
-- graph too.
function stale(load: EventId): boolean;
begin
  if events[load].initial then
    return false;
  endif;
  return events[load].stale;
end;

function in_window(event: EventId): boolean;
begin
  return events[event].traced & events[event].position + WINDOW >= taken;
end;

-- Add the newest event to a closure, given its direct neighbours. Only edges
-- that touch the newest event are new.
procedure close(var reach: Reach; newest: EventId;
                var ancestors: Flags; var descendants: Flags);
var
  cycle: boolean;
begin
  for event := 0 to newest - 1 do
    if ancestors[event] then
      for other := 0 to newest - 1 do
        if reach[other][event] then
          ancestors[other] := true;
        endif;
      endfor;
    endif;
    if descendants[event] then
      for other := 0 to newest - 1 do
        if reach[event][other] then
          descendants[other] := true;
        endif;
      endfor;
    endif;
  endfor;

  cycle := false;
  for event := 0 to newest - 1 do
    if ancestors[event] then
      reach[event][newest] := true;
      if descendants[event] then
        cycle := true;
      endif;
      for other := 0 to newest - 1 do
        if descendants[other] then
          reach[event][other] := true;
        endif;
      endfor;
    endif;
    if descendants[event] then
      reach[newest][event] := true;
    endif;
  endfor;
  if cycle then
    reach[newest][newest] := true;
  endif;
end;

procedure extend(newest: EventId);
var
  ancestors: Flags;
  descendants: Flags;
  local_ancestors: Flags;
  local_descendants: Flags;
  program: boolean;
  same_address: boolean;
  communication: boolean;
  internal: boolean;
begin
  if newest = 0 then
    return;
  endif;
  clear ancestors;
  clear descendants;
  clear local_ancestors;
  clear local_descendants;
  alias new: events[newest] do
  for event := 0 to newest - 1 do
    alias old: events[event] do
    program := old.core = new.core;
    same_address := old.kind != FENCE & new.kind != FENCE;
    if same_address then
      same_address := old.address = new.address;
    endif;

    -- program order
    if program then
      if !(mode = TSO & old.kind = STORE & new.kind = LOAD) then
        ancestors[event] := true;
      endif;
      if same_address then
        local_ancestors[event] := true;
      endif;
    endif;

    -- reads-from, coherence and from-read
    if same_address then
      communication := false;
      internal := false;
      if old.kind = STORE & new.kind = LOAD then
        if !new.initial then
          if new.source = event then
            communication := true;
            internal := program;
          elsif new.source < event then
            descendants[event] := true;
            local_descendants[event] := true;
          endif;
        else
          descendants[event] := true;
          local_descendants[event] := true;
        endif;
      elsif old.kind = STORE & new.kind = STORE then
        communication := true;
      elsif old.kind = LOAD & new.kind = STORE then
        communication := true;
      endif;
      if communication then
        local_ancestors[event] := true;
        if !(mode = TSO & internal) then
          ancestors[event] := true;
        endif;
      endif;
    endif;
    endalias;
  endfor;
  endalias;

  close(order, newest, ancestors, descendants);
  if mode = TSO then
    close(location_order, newest, local_ancestors, local_descendants);
  endif;
end;

-- The same graphs cut down to the records in the window, built only when
-- the execution is found forbidden.
procedure window_reach(var reach: Reach; global: boolean);
begin
  for first: EventId do
    for second: EventId do
      reach[first][second] := false;
      if first < event_count & second < event_count & first != second then
        if in_window(first) & in_window(second) then
          reach[first][second] := program_order(first, second, global)
            | (reads_from(first, second, global) & !stale(second))
            | coherence(first, second) | (from_read(first, second) & !stale(first));
        endif;
      endif;
    endfor;
  endfor;
  for middle: EventId do
    for first: EventId do
      for second: EventId do
        if reach[first][middle] & reach[middle][second] then
          reach[first][second] := true;
        endif;
      endfor;
    endfor;
  endfor;
end;

function has_cycle(reach: Reach): boolean;
begin
  return exists event: EventId do reach[event][event] endexists;
end;

-- Judge the execution after each event. The mode's graph holds for SC every
-- edge and for TSO all but store-to-load program order and internal
-- reads-from. The per-location graph (po-loc, rf, co, fr) only matters in TSO,
-- because SC's graph contains it.
procedure judge(newest: EventId);
var
  window_global: Reach;
  window_location: Reach;
begin
  extend(newest);
  forbidden := has_cycle(order) | (mode = TSO & has_cycle(location_order));
  if forbidden then
    halted := true;
    if !restarted & !lost & !evicted then
      window_reach(window_global, true);
      window_reach(window_location, false);
      window_cycle := has_cycle(window_global) | (mode = TSO & has_cycle(window_location));
    endif;
  endif;
end;

-- Checker: order table

function lookup(address: Address; var location: Location): boolean;
begin
  for candidate: Location do
    if order_table[candidate].valid then
      if order_table[candidate].address = address then
        location := candidate;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A location eviction takes the tag and the live bit from every slot record
-- that carries the location.
procedure evict_location(location: Location);
begin
  for slot: Slot do
    if slots[slot].tagged then
      if slots[slot].tag = location then
        slots[slot].tagged := false;
        undefine slots[slot].tag;
        slots[slot].live := false;
      endif;
    endif;
  endfor;
  order_table[location].valid := false;
  undefine order_table[location].address;
  undefine order_table[location].has_store;
  undefine order_table[location].last_slot;
end;

procedure access_table(address: Address; choice: Location; var location: Location);
begin
  if !lookup(address, location) then
    location := choice;
    if order_table[location].valid then
      disturbances := disturbances + 1;
      evicted := true;
      evict_location(location);
    endif;
    order_table[location].valid := true;
    order_table[location].address := address;
    order_table[location].has_store := false;
  endif;
end;

function tagged_with(slot: Slot; location: Location): boolean;
begin
  if !slots[slot].tagged then
    return false;
  endif;
  return slots[slot].tag = location;
end;

-- Checker: per-core ownership

function owns_load(core: Core): boolean;
begin
  if !per_core[core].load_valid then
    return false;
  endif;
  return slots[per_core[core].last_load].kind = LOAD
         & slots[per_core[core].last_load].core = core;
end;

function owns_store(core: Core): boolean;
begin
  if !per_core[core].store_valid then
    return false;
  endif;
  return slots[per_core[core].last_store].kind = STORE
         & slots[per_core[core].last_store].core = core;
end;

function owns_fence(core: Core): boolean;
begin
  if !per_core[core].fence_valid then
    return false;
  endif;
  return slots[per_core[core].last_fence].kind = FENCE
         & slots[per_core[core].last_fence].core = core;
end;

procedure add_program_order(var predecessors: Mask; core: Core; with_store: boolean);
begin
  if owns_load(core) then
    predecessors[per_core[core].last_load] := true;
  endif;
  if with_store & owns_store(core) then
    predecessors[per_core[core].last_store] := true;
  endif;
  if owns_fence(core) then
    predecessors[per_core[core].last_fence] := true;
  endif;
end;

-- Checker: graph unit

procedure insert(slot: Slot; predecessors: Mask; successors: Mask; empty: boolean;
                 var cycle: boolean);
var
  ancestors: Mask;
  descendants: Mask;
begin
  for row: Slot do
    ancestors[row] := predecessors[row];
    descendants[row] := successors[row];
    for column: Slot do
      if closure[row][column] & predecessors[column] then
        ancestors[row] := true;
      endif;
      if successors[column] & closure[column][row] then
        descendants[row] := true;
      endif;
    endfor;
  endfor;
  ancestors[slot] := false;
  descendants[slot] := false;

  for other: Slot do
    closure[slot][other] := false;
    closure[other][slot] := false;
  endfor;

  cycle := exists other: Slot do ancestors[other] & descendants[other] endexists;
  if empty then
    cycle := false;
    return;
  endif;

  if !cycle then
    for row: Slot do
      for column: Slot do
        if ancestors[row] & descendants[column] then
          closure[row][column] := true;
        endif;
      endfor;
    endfor;
    for other: Slot do
      closure[slot][other] := descendants[other];
    endfor;
  endif;
  for other: Slot do
    closure[other][slot] := ancestors[other];
  endfor;
end;

-- Every edge and every closure bit must hold in the execution's graph.
procedure check_graph(slot: Slot; predecessors: Mask; successors: Mask);
begin
  for other: Slot do
    if other != slot & (predecessors[other] | successors[other]) then
      assert slots[other].kind != EMPTY "mask names an empty slot";
    endif;
    if other != slot & predecessors[other] then
      assert order[slots[other].event][slots[slot].event] "false predecessor edge";
    endif;
    if other != slot & successors[other] then
      assert order[slots[slot].event][slots[other].event] "false successor edge";
    endif;
  endfor;
  for row: Slot do
    for column: Slot do
      if closure[row][column] then
        assert slots[row].kind != EMPTY & slots[column].kind != EMPTY "closure names an empty slot";
        assert order[slots[row].event][slots[column].event] "closure bit with no path";
      endif;
    endfor;
  endfor;
end;

procedure clear_slot(slot: Slot);
begin
  slots[slot].kind := EMPTY;
  undefine slots[slot].core;
  undefine slots[slot].serial_low;
  slots[slot].tagged := false;
  undefine slots[slot].tag;
  slots[slot].live := false;
  undefine slots[slot].event;
end;

procedure advance_slot();
begin
  taken := taken + 1;
  next_slot := (next_slot + 1) % WINDOW;
end;

function new_event(kind: Kind; core: Core; traced: boolean): EventId;
var
  event: EventId;
begin
  event := event_count;
  event_count := event_count + 1;
  events[event].kind := kind;
  events[event].core := core;
  events[event].traced := traced;
  if traced then
    events[event].position := taken;
  endif;
  return event;
end;

procedure report(class: Class; cycle: boolean; coherent: boolean);
begin
  if cycle then
    cycle_found := true;
  endif;
  if !coherent then
    coherence_found := true;
  endif;
  if class = NEVER_WRITTEN | class = OTHER_ADDRESS then
    value_reported := true;
  endif;
  if class = TRACE_ERROR then
    trace_error_reported := true;
  endif;
end;

-- Records

procedure deliver_store(core: Core; address: Address; choice: Location);
var
  event: EventId;
  slot: Slot;
  serial: Serial;
  location: Location;
  predecessors: Mask;
  successors: Mask;
  class: Class;
  cycle: boolean;
begin
  issued[core] := issued[core] + 1;
  serial := issued[core];
  event := new_event(STORE, core, true);
  events[event].address := address;
  slot := next_slot;
  class := NONE;

  -- serial check
  if !per_core[core].synced then
    per_core[core].synced := true;
    per_core[core].last := serial;
    per_core[core].floor := serial;
  elsif serial = per_core[core].last + 1 then
    per_core[core].last := serial;
  else
    assert lost_untraced[core] "serial gap with no lost store";
    class := TRACE_ERROR;
    per_core[core].last := serial;
    per_core[core].floor := serial;
  endif;
  lost_untraced[core] := false;

  store_table[core][serial % SERIAL_MODULUS].written := true;
  store_table[core][serial % SERIAL_MODULUS].slot := slot;
  store_table[core][serial % SERIAL_MODULUS].address := address;

  access_table(address, choice, location);

  -- program order, coherence and from-read predecessors
  for other: Slot do
    predecessors[other] := false;
    successors[other] := false;
  endfor;
  add_program_order(predecessors, core, true);
  if order_table[location].has_store then
    if slots[order_table[location].last_slot].live
       & tagged_with(order_table[location].last_slot, location) then
      predecessors[order_table[location].last_slot] := true;
    endif;
  endif;
  for other: Slot do
    if slots[other].kind = LOAD & tagged_with(other, location) then
      predecessors[other] := true;
    endif;
  endfor;
  predecessors[slot] := false;

  -- record the store
  for other: Slot do
    if tagged_with(other, location) then
      slots[other].live := false;
    endif;
  endfor;
  order_table[location].has_store := true;
  order_table[location].last_slot := slot;
  slots[slot].kind := STORE;
  slots[slot].core := core;
  slots[slot].serial_low := serial % SERIAL_MODULUS;
  slots[slot].tagged := true;
  slots[slot].tag := location;
  slots[slot].live := true;
  slots[slot].event := event;
  per_core[core].store_valid := true;
  per_core[core].last_store := slot;

  insert(slot, predecessors, successors, false, cycle);
  if cycle & class = NONE then
    class := ORDERING_CYCLE;
  endif;
  report(class, cycle, true);
  advance_slot();

  judge(event);
  check_graph(slot, predecessors, successors);
  assert !cycle | has_cycle(order) "ordering cycle reported on an allowed execution";
end;

procedure deliver_fence(core: Core);
var
  event: EventId;
  slot: Slot;
  predecessors: Mask;
  successors: Mask;
  cycle: boolean;
begin
  event := new_event(FENCE, core, true);
  slot := next_slot;
  for other: Slot do
    predecessors[other] := false;
    successors[other] := false;
  endfor;
  add_program_order(predecessors, core, true);
  predecessors[slot] := false;

  clear_slot(slot);
  slots[slot].kind := FENCE;
  slots[slot].core := core;
  slots[slot].event := event;
  per_core[core].fence_valid := true;
  per_core[core].last_fence := slot;

  insert(slot, predecessors, successors, false, cycle);
  if cycle then
    report(ORDERING_CYCLE, cycle, true);
  endif;
  advance_slot();

  judge(event);
  check_graph(slot, predecessors, successors);
  assert !cycle "a fence closed a cycle";
end;

-- Value classification of the trace contract, in its order. Result: NONE for
-- a checked or initial value, with unchecked set where it is only counted.
procedure classify(initial: boolean; value_core: Core; value_serial: Serial; address: Address;
                   var class: Class; var unchecked: boolean; var store_slot: Slot;
                   var rf_valid: boolean; load_slot: Slot);
var
  entry: StoreEntry;
begin
  class := NONE;
  unchecked := false;
  rf_valid := false;
  if initial then
    return;
  endif;
  if value_serial = 0 then
    class := NEVER_WRITTEN;
    return;
  endif;
  if !per_core[value_core].synced then
    unchecked := true;
    return;
  endif;
  if value_serial > per_core[value_core].last then
    class := NEVER_WRITTEN;
    return;
  endif;
  if value_serial < per_core[value_core].floor
     | value_serial + SERIAL_MODULUS <= per_core[value_core].last then
    unchecked := true;
    return;
  endif;

  entry := store_table[value_core][value_serial % SERIAL_MODULUS];
  assert entry.written "checked load reads a store-table entry never written";
  if entry.address != address then
    class := OTHER_ADDRESS;
    return;
  endif;

  -- The store in the slot being taken counts as gone, because that bit is
  -- dropped from every mask anyway.
  store_slot := entry.slot;
  if store_slot != load_slot & slots[store_slot].kind = STORE then
    rf_valid := slots[store_slot].core = value_core
                & slots[store_slot].serial_low = value_serial % SERIAL_MODULUS;
  endif;
end;

function serial_of(store: EventId): Serial;
var
  serial: Serial;
begin
  serial := 0;
  for earlier := 0 to store do
    if events[earlier].kind = STORE & events[earlier].core = events[store].core then
      serial := serial + 1;
    endif;
  endfor;
  return serial;
end;

function younger(other: Slot; store_slot: Slot; load_slot: Slot): boolean;
var
  distance: 0..WINDOW;
  limit: 0..WINDOW;
begin
  distance := (other + WINDOW - store_slot) % WINDOW;
  limit := (load_slot + WINDOW - store_slot) % WINDOW;
  return distance > 0 & distance < limit;
end;

-- A load of a real store (source) or of initial memory
procedure deliver_load(core: Core; address: Address; choice: Location;
                       initial: boolean; source: EventId);
var
  event: EventId;
  slot: Slot;
  location: Location;
  predecessors: Mask;
  successors: Mask;
  class: Class;
  unchecked: boolean;
  store_slot: Slot;
  rf_valid: boolean;
  value_core: Core;
  value_serial: Serial;
  coherent: boolean;
  cycle: boolean;
  source_in_window: boolean;
begin
  slot := next_slot;
  if !initial then
    value_core := events[source].core;
    value_serial := serial_of(source);
    source_in_window := events[source].traced & events[source].position + WINDOW > taken;
  endif;

  event := new_event(LOAD, core, true);
  events[event].address := address;
  events[event].initial := initial;
  if !initial then
    events[event].source := source;
    events[event].stale := value_serial + SERIAL_MODULUS <= issued[value_core];
  endif;

  access_table(address, choice, location);

  for other: Slot do
    predecessors[other] := false;
    successors[other] := false;
  endfor;
  add_program_order(predecessors, core, mode = SC);

  classify(initial, value_core, value_serial, address, class, unchecked, store_slot,
           rf_valid, slot);
  assert class != OTHER_ADDRESS "value from another address on a legal load";
  if class = NEVER_WRITTEN then
    assert !events[source].traced "never written on a traced store";
  endif;
  if !initial & !restarted & !lost & source_in_window then
    assert rf_valid "reads-from edge lost inside the window";
  endif;

  -- reads-from and from-read
  coherent := true;
  if class = NONE & !unchecked then
    if rf_valid & (mode = SC | value_core != core) then
      predecessors[store_slot] := true;
    endif;
    for other: Slot do
      if slots[other].kind = STORE & other != slot & tagged_with(other, location) then
        if !rf_valid | younger(other, store_slot, slot) then
          successors[other] := true;
          if mode = TSO & slots[other].core = core then
            coherent := false;
          endif;
        endif;
      endif;
    endfor;
  endif;
  predecessors[slot] := false;
  successors[slot] := false;

  -- A load with a value error keeps no tag, because the store it names may
  -- still arrive and would take a false from-read edge from it.
  clear_slot(slot);
  slots[slot].kind := LOAD;
  slots[slot].core := core;
  if class = NONE then
    slots[slot].tagged := true;
    slots[slot].tag := location;
  endif;
  slots[slot].event := event;
  per_core[core].load_valid := true;
  per_core[core].last_load := slot;

  insert(slot, predecessors, successors, false, cycle);
  if class = NONE & !coherent then
    class := COHERENCE;
  endif;
  if class = NONE & cycle then
    class := ORDERING_CYCLE;
  endif;
  report(class, cycle, coherent);
  advance_slot();

  judge(event);
  check_graph(slot, predecessors, successors);
  assert !cycle | has_cycle(order) "ordering cycle reported on an allowed execution";
  if !coherent then
    assert forbidden "coherence reported on an allowed execution";
  endif;
end;

-- Loads that break the trace contract are not generated as records, because
-- the execution has no meaning after one. Instead we check how the checker
-- would classify such a load if it came next.
function classified(value_core: Core; value_serial: Serial; address: Address;
                    var class: Class): boolean;
var
  unchecked: boolean;
  store_slot: Slot;
  rf_valid: boolean;
begin
  classify(false, value_core, value_serial, address, class, unchecked, store_slot,
           rf_valid, next_slot);
  return !unchecked;
end;

function unsent_store_classified(): boolean;
var
  class: Class;
  checked: boolean;
begin
  for value_core: Core do
    for address: Address do
      checked := classified(value_core, issued[value_core] + 1, address, class);
      if per_core[value_core].synced then
        if !checked | class != NEVER_WRITTEN then
          return false;
        endif;
      elsif checked | class != NONE then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function other_address_classified(): boolean;
var
  class: Class;
begin
  for store := 0 to RECORDS - 1 do
    if store < event_count then
      if events[store].kind = STORE then
        for address: Address do
          if address != events[store].address then
            if classified(events[store].core, serial_of(store), address, class)
               & class = NONE then
              return false;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return true;
end;

-- The classification only changes with a store, a lost store or a restart,
-- so it is checked after each of them.
procedure check_bad_loads();
begin
  if BAD_RECORDS then
    assert unsent_store_classified() "load of a store never sent misclassified";
    assert other_address_classified() "load of another address's store passed as checked";
  endif;
end;

procedure deliver_format_error();
var
  predecessors: Mask;
  cycle: boolean;
begin
  for other: Slot do
    predecessors[other] := false;
  endfor;
  clear_slot(next_slot);
  insert(next_slot, predecessors, predecessors, true, cycle);
  report(TRACE_ERROR, false, true);
  bad_record_seen := true;
  advance_slot();
end;

procedure restart_checker();
begin
  for core: Core do
    clear per_core[core];
    undefine per_core[core].last;
    undefine per_core[core].floor;
    undefine per_core[core].last_load;
    undefine per_core[core].last_store;
    undefine per_core[core].last_fence;
  endfor;
  for slot: Slot do
    clear_slot(slot);
    for other: Slot do
      closure[slot][other] := false;
    endfor;
  endfor;
  for location: Location do
    order_table[location].valid := false;
    undefine order_table[location].address;
    undefine order_table[location].has_store;
    undefine order_table[location].last_slot;
  endfor;
  next_slot := 0;
end;

function room(): boolean;
begin
  if disturbances > 0 then
    return !halted & event_count < DISTURBED_RECORDS & taken < DISTURBED_RECORDS;
  endif;
  return !halted & event_count < RECORDS & taken < RECORDS;
end;

-- A miss takes a free location where there is one, as the order table's
-- invalid way comes first. With two addresses and two locations that always
-- holds, so locations change hands only through an eviction by an untraced
-- address.
function fits(address: Address; choice: Location): boolean;
var
  location: Location;
begin
  if lookup(address, location) then
    return location = choice;
  endif;
  if !order_table[choice].valid then
    return true;
  endif;
  return disturbances < DISTURBANCES
         & forall other: Location do order_table[other].valid endforall;
end;

-- Start

ruleset start_mode: Mode do
  startstate "restart"
  begin
    mode := start_mode;
    undefine per_core;
    undefine slots;
    undefine order_table;
    undefine store_table;
    undefine events;
    for core: Core do
      for serial: SerialLow do
        store_table[core][serial].written := false;
      endfor;
      issued[core] := 0;
      lost_untraced[core] := false;
    endfor;
    restart_checker();
    event_count := 0;
    taken := 0;
    disturbances := 0;
    lost := false;
    restarted := false;
    evicted := false;
    bad_record_seen := false;
    halted := false;
    cycle_found := false;
    coherence_found := false;
    value_reported := false;
    trace_error_reported := false;
    forbidden := false;
    window_cycle := false;
    for first: EventId do
      for second: EventId do
        order[first][second] := false;
        location_order[first][second] := false;
      endfor;
    endfor;
  end;
endruleset;

-- Trace generator

ruleset core: Core; address: Address; choice: Location do
  rule "store"
    room() & fits(address, choice)
  ==>
    deliver_store(core, address, choice);
    check_bad_loads();
  endrule;

  rule "load of initial memory"
    room() & fits(address, choice)
  ==>
    deliver_load(core, address, choice, true, 0);
  endrule;
endruleset;

ruleset core: Core; address: Address; choice: Location; source: EventId do
  rule "load"
    room() & fits(address, choice) & source < event_count
    & events[source].kind = STORE & events[source].address = address
  ==>
    deliver_load(core, address, choice, false, source);
  endrule;
endruleset;

ruleset core: Core do
  rule "fence"
    room()
  ==>
    deliver_fence(core);
  endrule;
endruleset;

-- Lost records, restarts and evictions

ruleset core: Core; address: Address do
  rule "store lost before the checker"
    room() & disturbances < DISTURBANCES
  ==>
  var
    event: EventId;
  begin
    issued[core] := issued[core] + 1;
    event := new_event(STORE, core, false);
    events[event].address := address;
    disturbances := disturbances + 1;
    lost := true;
    lost_untraced[core] := true;
    judge(event);
    check_bad_loads();
  endrule;
endruleset;

rule "restart"
  !halted & taken > 0 & disturbances < DISTURBANCES
==>
  restart_checker();
  disturbances := disturbances + 1;
  restarted := true;
  check_bad_loads();
endrule;

ruleset location: Location do
  rule "eviction by an untraced address"
    !halted & order_table[location].valid & disturbances < DISTURBANCES
  ==>
    evict_location(location);
    disturbances := disturbances + 1;
    evicted := true;
  endrule;
endruleset;

-- Records that break the trace contract

rule "record with a format error"
  BAD_RECORDS & room() & disturbances < DISTURBANCES
==>
  deliver_format_error();
  disturbances := disturbances + 1;
endrule;

-- Properties

invariant "every reported cycle or coherence violation is real"
  (cycle_found | coherence_found) -> forbidden;

invariant "a forbidden execution inside the window is reported"
  (window_cycle & !restarted & !lost & !evicted)
  -> (cycle_found | coherence_found);

invariant "a legal trace gets no value or trace-error report"
  (!lost & !bad_record_seen) -> (!value_reported & !trace_error_reported);

invariant "a live store is its location's last store"
  forall slot: Slot do
    slots[slot].live ->
      (slots[slot].kind = STORE & slots[slot].tagged
       & order_table[slots[slot].tag].valid
       & order_table[slots[slot].tag].has_store
       & order_table[slots[slot].tag].last_slot = slot)
  endforall;

invariant "a tag names the location that holds the event's address"
  forall slot: Slot do
    slots[slot].tagged ->
      (slots[slot].kind != EMPTY & slots[slot].kind != FENCE
       & order_table[slots[slot].tag].valid
       & order_table[slots[slot].tag].address = events[slots[slot].event].address)
  endforall;

-- Coverage

cover "ordering cycle caught in SC" mode = SC & cycle_found;
cover "ordering cycle caught in TSO" mode = TSO & cycle_found;
cover "coherence caught in TSO" mode = TSO & coherence_found;
cover "forbidden execution inside the window" window_cycle;
cover "forbidden execution beyond the window" forbidden & !window_cycle & !restarted & !lost & !evicted;
cover "serial gap reported" trace_error_reported & lost;
cover "load of a lost store reported as never written" value_reported;
cover "slot reused" taken > WINDOW;
