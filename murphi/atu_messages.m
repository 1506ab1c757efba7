-- ATU translation messages

-- Leaves out: large pages and the large-page cache, the walk cache, the
-- walker's level-2 merge, permissions and faults, response tags, and the
-- context shootdown (one context and one set, so it equals the set scan of a
-- page command). A descriptor change is a ghost stale bit on every copy of
-- the old translation, which stands for two descriptor versions.

const
  PORTS: 2;
  PAGES: 2;
  WAYS: 2;
  ENTRIES: 2;

  -- Broken variants, each expected to fail one property
  SKIP_MARK_OLD: false;
  JOIN_OLD_WALK: false;
  NO_MERGE: false;
  KEEP_WAITERS: false;
  DROP_OLD_ANSWERS: false;
  HOLD_REQUESTS_DURING_COMMAND: false;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;

  data_t: record
    stale: boolean;
    old: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_REQUEST, SLOT_WAIT, SLOT_RESPONSE };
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

  entry_state_t: enum { ENTRY_FREE, ENTRY_WALK, ENTRY_READ, ENTRY_RESULT };
  entry_record_t: record
    state: entry_state_t;
    page: page_t;
    old: boolean;
    stale: boolean;
    waiters: array [port_t] of boolean;
  end;

  kind_t: enum { KIND_ALL, KIND_PAGE };
  shootdown_state_t: enum { SD_IDLE, SD_COMMAND, SD_INVALIDATE, SD_DRAIN, SD_ACK };
  shootdown_t: record
    state: shootdown_state_t;
    kind: kind_t;
    page: page_t;
    snapshot: array [port_t] of boolean;
  end;

var
  slots: array [port_t] of slot_t;
  ways: array [way_t] of way_record_t;
  victim: way_t;
  entries: array [entry_t] of entry_record_t;
  shootdown: shootdown_t;

function old_walks(): boolean;
begin
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].old then
      return true;
    end;
  end;
  return false;
end;

function command_active(): boolean;
begin
  return shootdown.state = SD_INVALIDATE | shootdown.state = SD_DRAIN;
end;

procedure free_way(w: way_t);
begin
  ways[w].valid := false;
  undefine ways[w].page;
  undefine ways[w].stale;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := ENTRY_FREE;
  undefine entries[e].page;
  undefine entries[e].old;
  undefine entries[e].stale;
  if !KEEP_WAITERS then
    for p: port_t do
      entries[e].waiters[p] := false;
    end;
  end;
end;

procedure answer(p: port_t; stale: boolean; old: boolean);
begin
  if slots[p].state != SLOT_WAIT then
    error "answer for a slot that is not waiting";
  end;
  slots[p].state := SLOT_RESPONSE;
  slots[p].data.stale := stale;
  slots[p].data.old := old;
end;

procedure refill(page: page_t; stale: boolean);
var
  target: way_t;
  found: boolean;
begin
  -- pick an invalid way first, lowest index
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
  ways[target].page := page;
  ways[target].stale := stale;
  victim := (target + 1) % WAYS;
end;

startstate "reset"
begin
  for p: port_t do
    slots[p].state := SLOT_FREE;
    undefine slots[p].page;
    undefine slots[p].late;
    undefine slots[p].data;
  end;
  for w: way_t do
    free_way(w);
  end;
  victim := 0;
  for e: entry_t do
    free_entry(e);
    for p: port_t do
      entries[e].waiters[p] := false;
    end;
  end;
  shootdown.state := SD_IDLE;
  undefine shootdown.kind;
  undefine shootdown.page;
  for p: port_t do
    shootdown.snapshot[p] := false;
  end;
end;

-- Port sends a request
ruleset p: port_t; q: page_t do
  rule "port sends request"
    slots[p].state = SLOT_FREE
  ==>
  begin
    slots[p].state := SLOT_REQUEST;
    slots[p].page := q;
    slots[p].late := shootdown.state = SD_DRAIN | shootdown.state = SD_ACK;
  end;
end;

-- Bank looks a request up
ruleset p: port_t do
  rule "bank takes request"
    slots[p].state = SLOT_REQUEST
    & !(HOLD_REQUESTS_DURING_COMMAND & command_active())
  ==>
  var
    q: page_t;
    done: boolean;
  begin
    q := slots[p].page;
    done := false;

    -- hit
    for w: way_t do
      if !done & ways[w].valid & ways[w].page = q then
        slots[p].state := SLOT_RESPONSE;
        slots[p].data.stale := ways[w].stale;
        slots[p].data.old := false;
        victim := (w + 1) % WAYS;
        done := true;
      end;
    end;

    -- merge with a walk of the same page
    if !NO_MERGE then
      for e: entry_t do
        if !done & entries[e].state != ENTRY_FREE & entries[e].page = q
           & (JOIN_OLD_WALK | !entries[e].old) then
          entries[e].waiters[p] := true;
          slots[p].state := SLOT_WAIT;
          done := true;
        end;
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
        slots[p].state := SLOT_WAIT;
        done := true;
      end;
    end;

    if !done then
      error "miss with no free miss-queue entry";
    end;
  end;
end;

-- Walker reads the leaf descriptor
ruleset e: entry_t do
  rule "walker reads descriptor"
    entries[e].state = ENTRY_WALK
  ==>
  begin
    entries[e].state := ENTRY_READ;
    entries[e].stale := false;
  end;
end;

ruleset e: entry_t do
  rule "walker returns result"
    entries[e].state = ENTRY_READ
  ==>
  begin
    entries[e].state := ENTRY_RESULT;
  end;
end;

-- Bank takes a walk result
ruleset e: entry_t do
  rule "bank takes result"
    entries[e].state = ENTRY_RESULT
  ==>
  begin
    if !entries[e].old then
      refill(entries[e].page, entries[e].stale);
    end;

    -- answer the waiters
    if !(DROP_OLD_ANSWERS & entries[e].old) then
      for p: port_t do
        if entries[e].waiters[p] then
          answer(p, entries[e].stale, entries[e].old);
        end;
      end;
    end;

    free_entry(e);
  end;
end;

-- Port takes a response
ruleset p: port_t do
  rule "port takes response"
    slots[p].state = SLOT_RESPONSE
  ==>
  begin
    if slots[p].data.stale & (shootdown.state = SD_IDLE | shootdown.state = SD_ACK) then
      error "stale translation returned after the acknowledge";
    end;
    if slots[p].data.old & slots[p].late then
      error "request accepted after the invalidation answered by an old walk";
    end;

    shootdown.snapshot[p] := false;
    slots[p].state := SLOT_FREE;
    undefine slots[p].page;
    undefine slots[p].late;
    undefine slots[p].data;
  end;
end;

-- Change a descriptor and send its command
ruleset q: page_t; k: kind_t do
  rule "host changes descriptor"
    shootdown.state = SD_IDLE
  ==>
  begin
    for w: way_t do
      if ways[w].valid & ways[w].page = q then
        ways[w].stale := true;
      end;
    end;
    for e: entry_t do
      if (entries[e].state = ENTRY_READ | entries[e].state = ENTRY_RESULT)
         & entries[e].page = q then
        entries[e].stale := true;
      end;
    end;
    for p: port_t do
      if slots[p].state = SLOT_RESPONSE & slots[p].page = q then
        slots[p].data.stale := true;
      end;
    end;

    shootdown.state := SD_COMMAND;
    shootdown.kind := k;
    shootdown.page := q;
  end;
end;

-- Take the command and mark walks old
rule "unit takes command"
  shootdown.state = SD_COMMAND
==>
begin
  if !SKIP_MARK_OLD then
    for e: entry_t do
      if entries[e].state != ENTRY_FREE then
        entries[e].old := true;
      end;
    end;
  end;
  for p: port_t do
    if slots[p].state != SLOT_FREE then
      slots[p].late := false;
    end;
  end;
  shootdown.state := SD_INVALIDATE;
end;

-- Invalidate and snapshot busy slots
rule "banks invalidate"
  shootdown.state = SD_INVALIDATE
==>
begin
  for w: way_t do
    if ways[w].valid & (shootdown.kind = KIND_ALL | ways[w].page = shootdown.page) then
      free_way(w);
    end;
  end;
  for p: port_t do
    shootdown.snapshot[p] := slots[p].state != SLOT_FREE;
  end;
  shootdown.state := SD_DRAIN;
end;

rule "unit raises acknowledge"
  shootdown.state = SD_DRAIN
  & forall p: port_t do !shootdown.snapshot[p] endforall
  & !old_walks()
==>
begin
  shootdown.state := SD_ACK;
end;

rule "host takes acknowledge"
  shootdown.state = SD_ACK
==>
begin
  shootdown.state := SD_IDLE;
  undefine shootdown.kind;
  undefine shootdown.page;
end;

invariant "page held in one way"
  forall v: way_t do
    forall w: way_t do
      v = w | !ways[v].valid | !ways[w].valid | ways[v].page != ways[w].page
    endforall
  endforall;

ruleset p: port_t do
  liveness "request answered"
    slots[p].state = SLOT_FREE;
end;

liveness "command acknowledged"
  shootdown.state = SD_IDLE;
