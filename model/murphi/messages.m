-- ------------------------------------------------------------------
-- messages.m  Walk, fill, invalidation and migration messages
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  KEYS         : 2;
  REQUESTS     : 3;
  ENTRIES      : 2;
  EPOCHS       : 2;
  VERSIONS     : 2;
  MIGRATED_KEY : 0;
  CHANGED_KEY  : 1;

type
  key_t     : 0..KEYS-1;
  request_t : 0..REQUESTS-1;
  entry_t   : scalarset(ENTRIES);
  epoch_t   : 0..EPOCHS-1;
  version_t : 0..VERSIONS-1;
  count_t   : 0..REQUESTS;

  request_state_t : enum { R_IDLE, R_QUEUED, R_GRANTED, R_HELD, R_LINKED,
                           R_FULL, R_ELEMENT, R_DONE };

  entry_state_t   : enum { E_FREE, E_OUT, E_FILLED, E_INSTALLING };

  phase_t         : enum { P_IDLE, P_HELD, P_DRAINING, P_INSTALLING };

  operation_t     : enum { OP_NONE, OP_INSTALL, OP_INVALIDATE_KEY,
                           OP_SWEEP, OP_MIGRATE_INVALIDATE,
                           OP_MIGRATE_INSTALL };

  -- Floor is kept from acceptance to the response, epoch and version
  -- from the grant to the result and while an element is in flight.
  request_record : record
    state   : request_state_t;
    floor   : version_t;
    epoch   : epoch_t;
    hit     : boolean;
    version : version_t;
    entry   : entry_t;
    older   : boolean;
  end;

  entry_record : record
    state   : entry_state_t;
    key     : key_t;
    stale   : boolean;
    version : version_t;
  end;

  walk_record : record
    active  : boolean;
    key     : key_t;
    fault   : boolean;
    version : version_t;
  end;

  line_record : record
    present : boolean;
    version : version_t;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- scenario, fixed at the start
  request_key        : array [request_t] of key_t;
  migration_allowed  : boolean;
  table_change_allowed : boolean;

  -- requesters
  request            : array [request_t] of request_record;
  answered           : array [request_t] of boolean;

  -- miss queue, walker and cache
  entry              : array [entry_t] of entry_record;
  walk               : array [entry_t] of walk_record;
  cache              : array [key_t] of line_record;
  table_version      : array [key_t] of version_t;
  table_mapped       : array [key_t] of array [version_t] of boolean;

  -- maintenance engine
  operation          : operation_t;
  operation_entry    : entry_t;
  operation_key      : key_t;

  -- background invalidations
  invalidate_pending : boolean;
  invalidate_key     : key_t;
  invalidate_version : version_t;
  sweep_pending      : boolean;
  sweep_version      : array [key_t] of version_t;

  -- migration controller
  phase              : phase_t;
  hold_active        : boolean;
  migrate_invalidate : boolean;
  migration_started  : boolean;
  migration_done     : boolean;
  current_epoch      : epoch_t;
  epoch_count        : array [epoch_t] of count_t;

  -- software issues each command at most once
  key_invalidated    : boolean;
  all_invalidated    : boolean;

  -- oldest table version that a newly accepted request may see
  floor              : array [key_t] of version_t;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

function max_version(a : version_t; b : version_t) : version_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function counted(p : epoch_t) : count_t;
var n : count_t;
begin
  n := 0;
  for r : request_t do
    if (request[r].state = R_GRANTED | request[r].state = R_ELEMENT)
       & request[r].epoch = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_older_lookup() : boolean;
begin
  return exists r : request_t do
    request[r].state = R_GRANTED & request[r].older
  endexists;
end;

function waiters(e : entry_t) : boolean;
begin
  return exists r : request_t do
    request[r].state = R_LINKED & request[r].entry = e
  endexists;
end;

procedure clear_request(r : request_t);
begin
  undefine request[r].floor;
  undefine request[r].epoch;
  undefine request[r].hit;
  undefine request[r].version;
  undefine request[r].entry;
  undefine request[r].older;
end;

procedure end_lookup(r : request_t);
begin
  undefine request[r].epoch;
  undefine request[r].hit;
  undefine request[r].version;
  undefine request[r].older;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].key;
  undefine entry[e].stale;
  undefine entry[e].version;
end;

procedure mark_stale(k : key_t);
begin
  for e : entry_t do
    if entry[e].state != E_FREE & entry[e].key = k then
      entry[e].stale := true;
    end;
  end;
end;

procedure release(e : entry_t);
begin
  for r : request_t do
    if request[r].state = R_LINKED & request[r].entry = e then
      request[r].state := R_QUEUED;
      undefine request[r].entry;
    end;
  end;
  free_entry(e);
end;

procedure respond(r : request_t; mapped : boolean; version : version_t; epoch : epoch_t);
var k : key_t;
begin
  k := request_key[r];
  assert !answered[r] "request answered twice";
  answered[r] := true;

  assert version >= request[r].floor
    "response older than an invalidation that ended before acceptance";

  if k = MIGRATED_KEY & migration_started then
    assert mapped & version = 1 "old mapping returned after the migration start";
  end;

  if mapped & k = MIGRATED_KEY & version = 0 then
    assert epoch = 0 "old mapping read in the migration epoch";
  end;
  if mapped & k = MIGRATED_KEY & version = 1 then
    assert epoch = current_epoch "new mapping with an old epoch";
    cover "new mapping answered" true;
  end;
  if !mapped then
    cover "fault fill answered with status 3" true;
  end;

  clear_request(r);
  if mapped then
    request[r].state   := R_ELEMENT;
    request[r].epoch   := epoch;
    request[r].version := version;
  else
    request[r].state := R_DONE;
  end;
end;

-- A maintenance write comes after the results of all lookups granted
-- before its read, because a read-modify-write is longer than a lookup.
procedure start_operation(o : operation_t);
begin
  assert operation = OP_NONE "maintenance engine busy";
  operation := o;
  for r : request_t do
    if request[r].state = R_GRANTED then
      request[r].older := true;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Start
-- ------------------------------------------------------------------

-- Scenario 0: two requests of the migrated key and one of the other.
-- Scenarios 1 and 2: two requests of the changed key, whose table goes
-- from mapped to unmapped (1) or from unmapped to mapped (2).
ruleset scenario : 0..2 do
  startstate "reset"
  begin
    migration_allowed    := (scenario = 0);
    table_change_allowed := (scenario != 0);
    request_key[0] := MIGRATED_KEY;
    request_key[1] := (scenario = 0 ? MIGRATED_KEY : CHANGED_KEY);
    request_key[2] := CHANGED_KEY;

    for r : request_t do
      request[r].state := R_IDLE;
      clear_request(r);
      answered[r] := false;
    end;

    for e : entry_t do
      free_entry(e);
      walk[e].active := false;
      undefine walk[e].key;
      undefine walk[e].fault;
      undefine walk[e].version;
    end;

    for k : key_t do
      cache[k].present := false;
      undefine cache[k].version;
      table_version[k] := 0;
      floor[k] := 0;
      undefine sweep_version[k];
    end;
    table_mapped[MIGRATED_KEY][0] := true;
    table_mapped[MIGRATED_KEY][1] := true;
    table_mapped[CHANGED_KEY][0]  := (scenario != 2);
    table_mapped[CHANGED_KEY][1]  := (scenario != 1);

    operation := OP_NONE;
    undefine operation_entry;
    undefine operation_key;

    invalidate_pending := false;
    undefine invalidate_key;
    undefine invalidate_version;
    sweep_pending      := false;

    phase              := P_IDLE;
    hold_active        := false;
    migrate_invalidate := false;
    migration_started  := false;
    migration_done     := false;
    current_epoch      := 0;
    for p : epoch_t do
      epoch_count[p] := 0;
    end;

    key_invalidated := false;
    all_invalidated := false;
  end;
end;

-- ------------------------------------------------------------------
-- Requesters and completion sources
-- ------------------------------------------------------------------

ruleset r : request_t do
  -- Two requests of one key are alike, so the second waits for the first
  rule "accept request"
    request[r].state = R_IDLE
    & (r = 0 | request_key[r] != request_key[r-1] | request[r-1].state != R_IDLE)
  ==>
  begin
    request[r].state := R_QUEUED;
    request[r].floor := floor[request_key[r]];
  end;

  rule "completion"
    request[r].state = R_ELEMENT
  ==>
  begin
    if epoch_count[request[r].epoch] = 0 then
      error "completion for an epoch that counts zero";
    end;
    cover "completion while draining" phase = P_DRAINING;
    epoch_count[request[r].epoch] := epoch_count[request[r].epoch] - 1;
    request[r].state := R_DONE;
    clear_request(r);
  end;
end;

-- ------------------------------------------------------------------
-- Lookups
-- ------------------------------------------------------------------

ruleset r : request_t do
  rule "bank grant"
    request[r].state = R_QUEUED
  ==>
  var k : key_t;
  begin
    k := request_key[r];
    request[r].state := R_GRANTED;
    request[r].epoch := current_epoch;
    request[r].older := false;
    request[r].hit   := cache[k].present;
    if cache[k].present then
      request[r].version := cache[k].version;
      cover "held key read with its old mapping"
        hold_active & k = MIGRATED_KEY & cache[k].version = 0;
    end;
    epoch_count[current_epoch] := epoch_count[current_epoch] + 1;
  end;

  rule "lookup result"
    request[r].state = R_GRANTED
  ==>
  var k : key_t;
  var e : entry_t;
  var found : boolean;
  begin
    k := request_key[r];

    if hold_active & k = MIGRATED_KEY then
      epoch_count[request[r].epoch] := epoch_count[request[r].epoch] - 1;
      end_lookup(r);
      request[r].state := R_HELD;

    elsif request[r].hit then
      respond(r, true, request[r].version, request[r].epoch);

    else
      epoch_count[request[r].epoch] := epoch_count[request[r].epoch] - 1;
      end_lookup(r);

      found := false;
      for f : entry_t do
        if !found & entry[f].state != E_FREE & entry[f].key = k then
          found := true;
          e := f;
          cover "miss joins an entry" true;
          cover "miss joins a stale entry" entry[f].stale;
        end;
      end;

      for f : entry_t do
        if !found & entry[f].state = E_FREE then
          assert !(hold_active & k = MIGRATED_KEY) "walk requested for a held key";
          assert !walk[f].active "walk identifier reused while out";
          found := true;
          e := f;
          entry[f].state  := E_OUT;
          entry[f].key    := k;
          entry[f].stale  := false;
          walk[f].active  := true;
          walk[f].key     := k;
          walk[f].version := table_version[k];
          walk[f].fault   := !table_mapped[k][table_version[k]];
        end;
      end;

      if found then
        request[r].state := R_LINKED;
        request[r].entry := e;
      else
        request[r].state := R_FULL;
      end;
    end;
  end;

  rule "held request replays"
    request[r].state = R_HELD & !hold_active
  ==>
  begin
    request[r].state := R_QUEUED;
  end;

  rule "waiting miss replays"
    request[r].state = R_FULL
    & exists e : entry_t do entry[e].state = E_FREE endexists
  ==>
  begin
    request[r].state := R_QUEUED;
  end;
end;

-- ------------------------------------------------------------------
-- Walker, answering in any order
-- ------------------------------------------------------------------

ruleset e : entry_t do
  rule "walker sends fill"
    walk[e].active
  ==>
  begin
    if entry[e].state != E_OUT then
      error "fill for an entry without a walk out";
    end;
    if entry[e].key != walk[e].key then
      error "fill key differs from the entry";
    end;

    if entry[e].stale then
      cover "stale fill with fault replays its waiters"
        walk[e].fault & waiters(e);
      cover "stale fault fill has a waiter that a fault would answer wrongly"
        walk[e].fault
        & exists r : request_t do
            request[r].state = R_LINKED & request[r].entry = e
            & request[r].floor > walk[e].version
          endexists;
      cover "stale fill of the held key" hold_active & entry[e].key = MIGRATED_KEY;
      release(e);

    elsif walk[e].fault then
      for r : request_t do
        if request[r].state = R_LINKED & request[r].entry = e then
          respond(r, false, walk[e].version, 0);
        end;
      end;
      free_entry(e);

    else
      entry[e].state   := E_FILLED;
      entry[e].version := walk[e].version;
    end;

    walk[e].active := false;
    undefine walk[e].key;
    undefine walk[e].fault;
    undefine walk[e].version;
  end;
end;

-- ------------------------------------------------------------------
-- Miss queue towards the maintenance engine
-- ------------------------------------------------------------------

ruleset e : entry_t do
  rule "stale fill dropped before install"
    entry[e].state = E_FILLED & entry[e].stale
  ==>
  begin
    release(e);
  end;

  rule "install taken"
    entry[e].state = E_FILLED & !entry[e].stale & operation = OP_NONE
  ==>
  begin
    assert !(hold_active & entry[e].key = MIGRATED_KEY) "fill for a held key taken for install";
    start_operation(OP_INSTALL);
    operation_entry := e;
    entry[e].state  := E_INSTALLING;
  end;
end;

-- ------------------------------------------------------------------
-- Maintenance engine, one read-modify-write at a time
-- ------------------------------------------------------------------

rule "key invalidation taken"
  invalidate_pending & operation = OP_NONE
==>
begin
  start_operation(OP_INVALIDATE_KEY);
  operation_key := invalidate_key;
end;

rule "sweep taken"
  sweep_pending & operation = OP_NONE
==>
begin
  start_operation(OP_SWEEP);
end;

rule "migration invalidation taken"
  migrate_invalidate & operation = OP_NONE
==>
begin
  start_operation(OP_MIGRATE_INVALIDATE);
  operation_key := MIGRATED_KEY;
end;

rule "migration install taken"
  phase = P_INSTALLING & operation = OP_NONE
==>
begin
  start_operation(OP_MIGRATE_INSTALL);
  operation_key := MIGRATED_KEY;
end;

rule "maintenance write"
  operation != OP_NONE & !any_older_lookup()
==>
var e : entry_t;
var k : key_t;
begin
  switch operation

  case OP_INSTALL:
    e := operation_entry;
    k := entry[e].key;
    assert entry[e].version >= floor[k] "fill older than an ended invalidation installed";
    if k = MIGRATED_KEY & migration_started & !migrate_invalidate then
      assert entry[e].version = 1 "old mapping installed after the migration invalidation";
    end;
    cover "install taken before the start written while held"
      hold_active & k = MIGRATED_KEY;
    if cache[k].present then
      cover "install skipped because the key is present" true;
    else
      cache[k].present := true;
      cache[k].version := entry[e].version;
    end;
    release(e);

  case OP_INVALIDATE_KEY:
    k := operation_key;
    cache[k].present := false;
    undefine cache[k].version;
    floor[k] := max_version(floor[k], invalidate_version);
    invalidate_pending := false;
    undefine invalidate_key;
    undefine invalidate_version;

  case OP_SWEEP:
    for j : key_t do
      cache[j].present := false;
      undefine cache[j].version;
      floor[j] := max_version(floor[j], sweep_version[j]);
      undefine sweep_version[j];
    end;
    sweep_pending := false;

  case OP_MIGRATE_INVALIDATE:
    cache[MIGRATED_KEY].present := false;
    undefine cache[MIGRATED_KEY].version;
    migrate_invalidate := false;

  case OP_MIGRATE_INSTALL:
    for r : request_t do
      if request_key[r] = MIGRATED_KEY & request[r].state = R_ELEMENT then
        assert request[r].version = 1 "new mapping installed with an old element in flight";
      end;
      if request_key[r] = MIGRATED_KEY & request[r].state = R_GRANTED & request[r].hit then
        assert request[r].version = 1 "new mapping installed with an old lookup in flight";
      end;
    end;
    cover "new mapping installed with a request held"
      exists r : request_t do request[r].state = R_HELD endexists;
    cache[MIGRATED_KEY].present := true;
    cache[MIGRATED_KEY].version := 1;
    hold_active    := false;
    phase          := P_IDLE;
    migration_done := true;

  else
    error "maintenance write without an operation";
  end;

  operation := OP_NONE;
  undefine operation_entry;
  undefine operation_key;
end;

-- ------------------------------------------------------------------
-- Migration controller
-- ------------------------------------------------------------------

rule "drain done"
  phase = P_DRAINING & !migrate_invalidate
  & forall p : epoch_t do p = current_epoch | epoch_count[p] = 0 endforall
==>
begin
  phase := P_INSTALLING;
end;

-- ------------------------------------------------------------------
-- Software
-- ------------------------------------------------------------------

ruleset k : key_t do
  rule "software invalidates key"
    !key_invalidated
  ==>
  begin
    key_invalidated    := true;
    mark_stale(k);
    invalidate_pending := true;
    invalidate_key     := k;
    invalidate_version := table_version[k];
  end;
end;

rule "software invalidates all"
  !all_invalidated
==>
begin
  all_invalidated := true;
  for k : key_t do
    mark_stale(k);
    sweep_version[k] := table_version[k];
  end;
  sweep_pending := true;
end;

rule "software changes table"
  table_change_allowed & table_version[CHANGED_KEY] = 0
==>
begin
  table_version[CHANGED_KEY] := 1;
end;

rule "software starts migration"
  migration_allowed & phase = P_IDLE & !migration_started
==>
begin
  cover "migration starts with an old element in flight"
    exists r : request_t do
      request_key[r] = MIGRATED_KEY & request[r].state = R_ELEMENT
    endexists;
  hold_active        := true;
  mark_stale(MIGRATED_KEY);
  migrate_invalidate := true;
  current_epoch      := current_epoch + 1;
  phase              := P_HELD;
  migration_started  := true;
end;

rule "software writes new mapping"
  phase = P_HELD & table_version[MIGRATED_KEY] = 0
==>
begin
  table_version[MIGRATED_KEY] := 1;
end;

rule "software commits migration"
  phase = P_HELD & table_version[MIGRATED_KEY] = 1
==>
begin
  mark_stale(MIGRATED_KEY);
  phase := P_DRAINING;
end;

-- ------------------------------------------------------------------
-- Checks
-- ------------------------------------------------------------------

invariant "epoch count matches lookups and elements"
  forall p : epoch_t do epoch_count[p] = counted(p) endforall;

invariant "every waiter is linked to a busy entry of its key"
  forall r : request_t do
    request[r].state = R_LINKED ->
      (entry[request[r].entry].state != E_FREE & entry[request[r].entry].key = request_key[r])
  endforall;

invariant "one miss-queue entry a key"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].state != E_FREE & entry[f].state != E_FREE)
      -> entry[e].key != entry[f].key
  endforall endforall;

invariant "cache never older than an ended invalidation"
  forall k : key_t do
    cache[k].present -> cache[k].version >= floor[k]
  endforall;

invariant "migrated key holds only the new mapping after its invalidation"
  (migration_started & !migrate_invalidate & cache[MIGRATED_KEY].present)
    -> cache[MIGRATED_KEY].version = 1;

cover "maintenance write waits for an older lookup"
  operation != OP_NONE & any_older_lookup();

cover "request waits on the hold" exists r : request_t do request[r].state = R_HELD endexists;

liveness "every request answered and completed"
  forall r : request_t do request[r].state = R_DONE & answered[r] endforall;
