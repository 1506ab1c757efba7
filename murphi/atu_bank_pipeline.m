-- ATU bank pipeline, cycle by cycle

-- Leaves out: the tree pseudo-LRU of 8 ways (with 2 ways the update does not
-- depend on the bits read, so forwarding an update in flight is not visible
-- and the bit is written at E5 directly), the E6 and E7 return registers and
-- the answer path latency (a result reaches the port slot at the edge that
-- makes it), permissions and faults, large pages, and the context scan over
-- several sets. At most one port accepts a request, one port hands a response
-- over and the walker makes one step in each cycle.

const
  PORTS: 3;
  PAGES: 2;
  WAYS: 2;
  ENTRIES: 3;

  -- The liveness proof takes too long at 3 ports, so it runs at 2 ports and
  -- 2 entries with this switch set.
  CHECK_LIVENESS: false;
  FLASH_COMMANDS: false;

  -- Broken variants, each expected to fail one property
  SKIP_MARK_OLD: false;
  OLD_WALK_BYPASS: false;
  NO_COMPLETION_BYPASS: false;
  NO_REFILL_BYPASS: false;
  IGNORE_PENDING_REFILL: false;
  HOLD_GRANTS_DURING_COMMAND: false;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;

  data_t: record
    stale: boolean;
    old: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_ISSUE, SLOT_BANK, SLOT_RESPONSE };
  slot_t: record
    state: slot_state_t;
    page: page_t;
    late: boolean;
    data: data_t;
  end;

  way_record_t: record
    valid: boolean;
    page: page_t;
    stale: boolean;
  end;

  refill_t: record
    valid: boolean;
    page: page_t;
    stale: boolean;
  end;

  -- lookup after E3 (SRAM and valid bits sampled) and after E4 (compared)
  lookup_t: record
    valid: boolean;
    port: port_t;
    hit: boolean;
    stale: boolean;
    seen: refill_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WALK, ENTRY_READ, ENTRY_FILL };
  entry_record_t: record
    state: entry_state_t;
    page: page_t;
    old: boolean;
    stale: boolean;
    waiters: array [port_t] of boolean;
  end;

  kind_t: enum { KIND_ALL, KIND_PAGE };
  shootdown_state_t: enum { SD_IDLE, SD_COMMAND, SD_INVALIDATE, SD_SCAN, SD_DRAIN, SD_ACK };
  shootdown_t: record
    state: shootdown_state_t;
    kind: kind_t;
    page: page_t;
    matches: array [way_t] of boolean;
    snapshot: array [port_t] of boolean;
  end;

  -- inputs of one cycle, with PORTS, ENTRIES or 0 meaning none
  accept_t: 0..PORTS*PAGES;
  handshake_t: 0..PORTS;
  walker_t: 0..2*ENTRIES;
  host_t: 0..PAGES;

var
  slots: array [port_t] of slot_t;
  round_robin: port_t;
  ready: boolean;
  crossbar: boolean;
  crossbar_port: port_t;
  e3: lookup_t;
  e4: lookup_t;
  ways: array [way_t] of way_record_t;
  victim: way_t;
  entries: array [entry_t] of entry_record_t;
  shootdown: shootdown_t;

procedure clear_lookup(var lookup: lookup_t);
begin
  lookup.valid := false;
  undefine lookup.port;
  undefine lookup.hit;
  undefine lookup.stale;
  lookup.seen.valid := false;
  undefine lookup.seen.page;
  undefine lookup.seen.stale;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := ENTRY_FREE;
  undefine entries[e].page;
  undefine entries[e].old;
  undefine entries[e].stale;
  for p: port_t do
    entries[e].waiters[p] := false;
  end;
end;

procedure respond(p: port_t; stale: boolean; old: boolean);
begin
  if slots[p].state != SLOT_BANK then
    error "response for a slot that is not in the bank";
  end;
  slots[p].state := SLOT_RESPONSE;
  slots[p].data.stale := stale;
  slots[p].data.old := old;
end;

function busy_entries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function lookups_in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if crossbar then count := count + 1; end;
  if e3.valid then count := count + 1; end;
  if e4.valid then count := count + 1; end;
  return count;
end;

function fill_pending(): boolean;
begin
  return exists e: entry_t do entries[e].state = ENTRY_FILL endexists;
end;

function old_walks(): boolean;
begin
  return exists e: entry_t do entries[e].state != ENTRY_FREE & entries[e].old endexists;
end;

-- Input combinations that can happen in the current state
function inputs_legal(accept: accept_t; handshake: handshake_t; walker: walker_t; host: host_t): boolean;
begin
  if accept < PORTS*PAGES then
    if slots[accept / PAGES].state != SLOT_FREE then return false; end;
  end;
  if handshake < PORTS then
    if slots[handshake].state != SLOT_RESPONSE then return false; end;
  end;
  if walker < ENTRIES then
    if entries[walker].state != ENTRY_WALK then return false; end;
  elsif walker < 2*ENTRIES then
    if entries[walker - ENTRIES].state != ENTRY_READ then return false; end;
  end;
  if host < PAGES then
    if shootdown.state != SD_IDLE then return false; end;
  end;
  return true;
end;

startstate "reset"
begin
  for p: port_t do
    slots[p].state := SLOT_FREE;
    undefine slots[p].page;
    undefine slots[p].late;
    undefine slots[p].data;
  end;
  round_robin := 0;
  ready := true;
  crossbar := false;
  undefine crossbar_port;
  clear_lookup(e3);
  clear_lookup(e4);
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].page;
    undefine ways[w].stale;
  end;
  victim := 0;
  for e: entry_t do
    free_entry(e);
  end;
  shootdown.state := SD_IDLE;
  undefine shootdown.kind;
  undefine shootdown.page;
  for w: way_t do
    shootdown.matches[w] := false;
  end;
  for p: port_t do
    shootdown.snapshot[p] := false;
  end;
end;

ruleset accept: accept_t; handshake: handshake_t; walker: walker_t; host: host_t do
  rule "clock edge"
    inputs_legal(accept, handshake, walker, host)
  ==>
  var
    result_valid: boolean;
    result_entry: entry_t;
    take_command: boolean;
    marking: boolean;
    write_valid: boolean;
    write_entry: entry_t;
    written: refill_t;
    scan_read: boolean;
    was_crossbar: boolean;
    was_crossbar_port: port_t;
    was_e3: lookup_t;
    was_e4: lookup_t;
    was_ready: boolean;
    was_ways: array [way_t] of way_record_t;
    was_state: shootdown_state_t;
    q: page_t;
    p: port_t;
    done: boolean;
    target: way_t;
    found: boolean;
    granted: boolean;
  begin
    -- decode inputs
    result_valid := walker >= ENTRIES & walker < 2*ENTRIES;
    if result_valid then
      result_entry := walker - ENTRIES;
    end;
    take_command := shootdown.state = SD_COMMAND;
    marking := take_command & !SKIP_MARK_OLD;
    was_state := shootdown.state;
    was_crossbar := crossbar;
    if crossbar then
      was_crossbar_port := crossbar_port;
    end;
    was_e3 := e3;
    was_e4 := e4;
    was_ready := ready;
    was_ways := ways;

    -- pick the refill write or scan read of this edge
    write_valid := false;
    scan_read := false;
    written.valid := false;
    if !was_crossbar then
      for e: entry_t do
        if !write_valid & entries[e].state = ENTRY_FILL then
          write_valid := true;
          write_entry := e;
        end;
      end;
      if !write_valid & shootdown.state = SD_INVALIDATE & shootdown.kind = KIND_PAGE then
        scan_read := true;
      end;
    end;

    -- E5 result of the lookup in e4
    if was_e4.valid then
      p := was_e4.port;
      q := slots[p].page;
      done := false;

      -- hit in the ways read at E3
      if was_e4.hit then
        respond(p, was_e4.stale, false);
        done := true;
      end;

      -- refill written after the read
      if !done & !NO_REFILL_BYPASS & was_e4.seen.valid & was_e4.seen.page = q then
        respond(p, was_e4.seen.stale, false);
        done := true;
      end;

      -- refill held in the miss queue, written at this edge or later
      for e: entry_t do
        if !done & entries[e].state = ENTRY_FILL & entries[e].page = q
           & !NO_REFILL_BYPASS
           & (!IGNORE_PENDING_REFILL | (write_valid & write_entry = e)) then
          respond(p, entries[e].stale, false);
          done := true;
        end;
      end;

      -- walk completing in this cycle
      if !done & result_valid & !NO_COMPLETION_BYPASS then
        if entries[result_entry].page = q
           & (OLD_WALK_BYPASS | !(entries[result_entry].old | marking)) then
          respond(p, entries[result_entry].stale, entries[result_entry].old | marking);
          done := true;
        end;
      end;

      -- join a walk of the same page
      for e: entry_t do
        if !done & (entries[e].state = ENTRY_WALK | entries[e].state = ENTRY_READ)
           & entries[e].page = q & !(entries[e].old | marking) then
          if result_valid & result_entry = e then
            error "miss joins a miss-queue entry that is being freed";
          end;
          entries[e].waiters[p] := true;
          done := true;
        end;
      end;

      -- start a walk
      for e: entry_t do
        if !done & entries[e].state = ENTRY_FREE then
          entries[e].state := ENTRY_WALK;
          entries[e].page := q;
          entries[e].old := false;
          entries[e].stale := false;
          entries[e].waiters[p] := true;
          done := true;
        end;
      end;
      if !done then
        error "miss with a full miss queue";
      end;
    end;

    -- mark walks and refills old
    if marking then
      for e: entry_t do
        if entries[e].state = ENTRY_FILL & !(write_valid & write_entry = e) then
          free_entry(e);
        elsif entries[e].state = ENTRY_WALK | entries[e].state = ENTRY_READ then
          entries[e].old := true;
        end;
      end;
    end;

    -- walker step
    if walker < ENTRIES then
      entries[walker].state := ENTRY_READ;
      entries[walker].stale := false;
    elsif result_valid then
      for r: port_t do
        if entries[result_entry].waiters[r] then
          respond(r, entries[result_entry].stale, entries[result_entry].old);
        end;
      end;
      if entries[result_entry].old then
        free_entry(result_entry);
      else
        entries[result_entry].state := ENTRY_FILL;
        for r: port_t do
          entries[result_entry].waiters[r] := false;
        end;
      end;
    end;

    -- invalidate
    if was_state = SD_INVALIDATE & shootdown.kind = KIND_ALL then
      for w: way_t do
        ways[w].valid := false;
        undefine ways[w].page;
        undefine ways[w].stale;
      end;
    end;
    if was_state = SD_SCAN then
      for w: way_t do
        if shootdown.matches[w] then
          ways[w].valid := false;
          undefine ways[w].page;
          undefine ways[w].stale;
          shootdown.matches[w] := false;
        end;
      end;
    end;

    -- refill write, after a scan clear of the same edge
    if write_valid then
      if entries[write_entry].state = ENTRY_FILL then
        found := false;
        for w: way_t do
          if !found & !ways[w].valid then
            target := w;
            found := true;
          end;
        end;
        if !found then
          target := victim;
        end;
        ways[target].valid := true;
        ways[target].page := entries[write_entry].page;
        ways[target].stale := entries[write_entry].stale;
        victim := (target + 1) % WAYS;
        written.valid := true;
        written.page := entries[write_entry].page;
        written.stale := entries[write_entry].stale;
        free_entry(write_entry);
      end;
    end;

    -- scan read of the page command
    if scan_read then
      for w: way_t do
        shootdown.matches[w] := ways[w].valid & ways[w].page = shootdown.page;
      end;
    end;

    -- E4 compare and E3 read
    e4 := was_e3;
    if was_e3.valid & written.valid then
      e4.seen := written;
    end;
    clear_lookup(e3);
    if was_crossbar then
      e3.valid := true;
      e3.port := was_crossbar_port;
      e3.hit := false;
      q := slots[was_crossbar_port].page;
      for w: way_t do
        if !e3.hit & was_ways[w].valid & was_ways[w].page = q then
          e3.hit := true;
          e3.stale := was_ways[w].stale;
        end;
      end;
    end;

    -- E2 crossbar grant
    crossbar := false;
    undefine crossbar_port;
    granted := false;
    if was_ready & !(HOLD_GRANTS_DURING_COMMAND & was_state != SD_IDLE & was_state != SD_COMMAND) then
      for i: port_t do
        if !granted & slots[(round_robin + i) % PORTS].state = SLOT_ISSUE then
          granted := true;
          p := (round_robin + i) % PORTS;
          crossbar := true;
          crossbar_port := p;
          slots[p].state := SLOT_BANK;
          round_robin := (p + 1) % PORTS;
        end;
      end;
    end;

    -- port accepts a request
    if accept < PORTS*PAGES then
      p := accept / PAGES;
      slots[p].state := SLOT_ISSUE;
      slots[p].page := accept % PAGES;
      slots[p].late := was_state = SD_DRAIN | was_state = SD_ACK;
    end;

    -- response handshake
    if handshake < PORTS then
      if slots[handshake].data.stale & (was_state = SD_IDLE | was_state = SD_ACK) then
        error "stale translation returned after the acknowledge";
      end;
      if slots[handshake].data.old & slots[handshake].late then
        error "request accepted after the invalidation answered by an old walk";
      end;
      shootdown.snapshot[handshake] := false;
      slots[handshake].state := SLOT_FREE;
      undefine slots[handshake].page;
      undefine slots[handshake].late;
      undefine slots[handshake].data;
    end;

    -- shootdown sequence
    switch was_state
      case SD_COMMAND:
        for r: port_t do
          if slots[r].state != SLOT_FREE then
            slots[r].late := false;
          end;
        end;
        shootdown.state := SD_INVALIDATE;
      case SD_INVALIDATE:
        if shootdown.kind = KIND_ALL then
          for r: port_t do
            shootdown.snapshot[r] := slots[r].state != SLOT_FREE;
          end;
          shootdown.state := SD_DRAIN;
        elsif scan_read then
          shootdown.state := SD_SCAN;
        end;
      case SD_SCAN:
        for r: port_t do
          shootdown.snapshot[r] := slots[r].state != SLOT_FREE;
        end;
        shootdown.state := SD_DRAIN;
      case SD_DRAIN:
        if !old_walks() & forall r: port_t do !shootdown.snapshot[r] endforall then
          shootdown.state := SD_ACK;
        end;
      case SD_ACK:
        shootdown.state := SD_IDLE;
        undefine shootdown.kind;
        undefine shootdown.page;
    end;

    -- host changes a descriptor and sends a command
    if host < PAGES then
      q := host;
      for w: way_t do
        if ways[w].valid & ways[w].page = q then
          ways[w].stale := true;
        end;
      end;
      for e: entry_t do
        if (entries[e].state = ENTRY_READ | entries[e].state = ENTRY_FILL) & entries[e].page = q then
          entries[e].stale := true;
        end;
      end;
      if e3.valid & e3.hit & slots[e3.port].page = q then
        e3.stale := true;
      end;
      if e4.valid & e4.hit & slots[e4.port].page = q then
        e4.stale := true;
      end;
      if e4.valid & e4.seen.valid & e4.seen.page = q then
        e4.seen.stale := true;
      end;
      for r: port_t do
        if slots[r].state = SLOT_RESPONSE & slots[r].page = q then
          slots[r].data.stale := true;
        end;
      end;
      shootdown.state := SD_COMMAND;
      shootdown.page := q;
      if FLASH_COMMANDS then
        shootdown.kind := KIND_ALL;
      else
        shootdown.kind := KIND_PAGE;
      end;
    end;

    -- register ready for the next grant
    ready := !fill_pending()
             & !(shootdown.state = SD_INVALIDATE & shootdown.kind = KIND_PAGE)
             & busy_entries() + lookups_in_flight() < ENTRIES;
  end;
end;

invariant "page held in one way"
  forall v: way_t do
    forall w: way_t do
      v = w | !ways[v].valid | !ways[w].valid | ways[v].page != ways[w].page
    endforall
  endforall;

liveness "every request answered and the command acknowledged"
  !CHECK_LIVENESS
  | (shootdown.state = SD_IDLE & forall p: port_t do slots[p].state = SLOT_FREE endforall);
