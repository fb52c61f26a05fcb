-- ------------------------------------------------------------------
-- pipeline.m  Lookup pipeline, miss queue and migration by cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  REQUESTS     : 3;
  ENTRIES      : 2;
  WAYS         : 2;
  KEYS         : 3;
  EPOCHS       : 2;
  FRONT_STAGES : 3;
  AGE_LIMIT    : 1;
  USES         : 2;
  MIGRATED_KEY : 0;

type
  request_t : 0..REQUESTS-1;
  entry_t   : 0..ENTRIES-1;
  way_t     : 0..WAYS-1;
  key_t     : 0..KEYS-1;
  epoch_t   : 0..EPOCHS-1;
  version_t : 0..1;
  count_t   : 0..REQUESTS;
  age_t     : 0..AGE_LIMIT;
  front_t   : 0..FRONT_STAGES-1;
  bank_t    : 4..7;

  request_state_t : enum { R_IDLE, R_PIPE, R_REPLAY, R_HELD, R_LINKED,
                           R_FULL, R_ELEMENT, R_DONE };

  entry_state_t   : enum { E_FREE, E_OUT, E_FILLED, E_INSTALLING };

  access_t        : enum { A_NONE, A_LOOKUP, A_READ };

  engine_state_t  : enum { M_IDLE, M_WANT_READ, M_READING, M_WANT_WRITE };

  operation_t     : enum { OP_INSTALL, OP_INVALIDATE, OP_MIGRATE_INSTALL };

  phase_t         : enum { P_IDLE, P_HELD, P_DRAINING, P_INSTALLING };

  command_t       : enum { C_NONE, C_START, C_COMMIT };

  request_record : record
    state   : request_state_t;
    epoch   : epoch_t;
    version : version_t;
    entry   : entry_t;
  end;

  slot_record : record
    valid   : boolean;
    request : request_t;
  end;

  -- held is the stage-7 outcome and is set only in stage 7
  access_record : record
    kind    : access_t;
    request : request_t;
    epoch   : epoch_t;
    hit     : boolean;
    version : version_t;
    held    : boolean;
  end;

  way_record : record
    valid   : boolean;
    key     : key_t;
    version : version_t;
  end;

  entry_record : record
    state   : entry_state_t;
    key     : key_t;
    stale   : boolean;
    fault   : boolean;
    version : version_t;
  end;

  engine_record : record
    state   : engine_state_t;
    op      : operation_t;
    entry   : entry_t;
    target  : way_t;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- scenario, fixed at the start
  request_key       : array [request_t] of key_t;
  key_mapped        : array [key_t] of boolean;
  migration_allowed : boolean;

  -- request table and requesters
  request           : array [request_t] of request_record;
  answered          : array [request_t] of boolean;
  uses              : array [request_t] of 0..USES;

  -- front end, issue queue of depth 1, bank stages 4 to 7
  front             : array [front_t] of slot_record;
  issue             : slot_record;
  bank              : array [bank_t] of access_record;

  -- arbitration
  replay_wait       : age_t;
  maintenance_wait  : age_t;
  replay_turn       : boolean;

  -- one set of the tag and data memories
  way               : array [way_t] of way_record;
  victim            : way_t;

  -- miss queue with the walker's snapshot, and maintenance engine
  entry             : array [entry_t] of entry_record;
  engine            : engine_record;

  -- migration controller
  phase             : phase_t;
  hold_active       : boolean;
  invalidate_queued : boolean;
  install_queued    : boolean;
  migration_started : boolean;
  migration_done    : boolean;
  table_version     : version_t;
  current_epoch     : epoch_t;
  epoch_count       : array [epoch_t] of count_t;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

procedure clear_access(var a : access_record);
begin
  a.kind := A_NONE;
  undefine a.request;
  undefine a.epoch;
  undefine a.hit;
  undefine a.version;
  undefine a.held;
end;

procedure clear_slot(var s : slot_record);
begin
  s.valid := false;
  undefine s.request;
end;

procedure clear_request(r : request_t);
begin
  undefine request[r].epoch;
  undefine request[r].version;
  undefine request[r].entry;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].key;
  undefine entry[e].stale;
  undefine entry[e].fault;
  undefine entry[e].version;
end;

procedure idle_engine();
begin
  engine.state := M_IDLE;
  undefine engine.op;
  undefine engine.entry;
  undefine engine.target;
end;

procedure mark_stale(k : key_t);
begin
  for e : entry_t do
    if entry[e].state != E_FREE & entry[e].key = k then
      entry[e].stale := true;
    end;
  end;
end;

function replay_pending() : boolean;
begin
  return exists r : request_t do request[r].state = R_REPLAY endexists;
end;

function counted(p : epoch_t) : count_t;
var n : count_t;
begin
  n := 0;
  for b : bank_t do
    if bank[b].kind = A_LOOKUP & bank[b].epoch = p then
      n := n + 1;
    end;
  end;
  for r : request_t do
    if request[r].state = R_ELEMENT & request[r].epoch = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_free_entry() : boolean;
begin
  return exists e : entry_t do entry[e].state = E_FREE endexists;
end;

-- Way holding the key, else an invalid way, else the victim
function choose_way(k : key_t) : way_t;
begin
  for w : way_t do
    if way[w].valid & way[w].key = k then
      return w;
    end;
  end;
  for w : way_t do
    if !way[w].valid then
      return w;
    end;
  end;
  return victim;
end;

function key_present(k : key_t) : boolean;
begin
  return exists w : way_t do way[w].valid & way[w].key = k endexists;
end;

-- Response of stage 8, with the checks on the returned mapping
procedure respond(r : request_t; mapped : boolean; version : version_t; epoch : epoch_t);
begin
  assert !answered[r] "request answered twice";
  answered[r] := true;
  if mapped & request_key[r] = MIGRATED_KEY & version = 0 then
    assert epoch = 0 "old mapping read in the migration epoch";
  end;
  if mapped & request_key[r] = MIGRATED_KEY & version = 1 then
    assert epoch = current_epoch "new mapping with an old epoch";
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

-- ------------------------------------------------------------------
-- Start
-- ------------------------------------------------------------------

-- Scenario 0: three keys, all mapped. Scenario 1: three keys, the last
-- without a mapping. Scenario 2: two requests of the migrated key and
-- one of another key, with one migration.
ruleset scenario : 0..2 do
  startstate "reset"
  begin
    migration_allowed := (scenario = 2);
    request_key[0] := 0;
    request_key[1] := (scenario = 2 ? 0 : 1);
    request_key[2] := (scenario = 2 ? 1 : 2);
    key_mapped[0]  := true;
    key_mapped[1]  := true;
    key_mapped[2]  := (scenario != 1);

    for r : request_t do
      request[r].state := R_IDLE;
      clear_request(r);
      answered[r] := false;
    end;
    for r : request_t do
      uses[r] := 0;
    end;

    for f : front_t do
      clear_slot(front[f]);
    end;
    clear_slot(issue);
    for b : bank_t do
      clear_access(bank[b]);
    end;

    replay_wait      := 0;
    maintenance_wait := 0;
    replay_turn      := true;

    for w : way_t do
      way[w].valid := false;
      undefine way[w].key;
      undefine way[w].version;
    end;
    victim := 0;

    for e : entry_t do
      free_entry(e);
    end;
    idle_engine();

    phase             := P_IDLE;
    hold_active       := false;
    invalidate_queued := false;
    install_queued    := false;
    migration_started := false;
    migration_done    := false;
    table_version     := 0;
    current_epoch     := 0;
    for p : epoch_t do
      epoch_count[p] := 0;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- One clock edge
-- ------------------------------------------------------------------

-- The choices are what the ports bring at this edge: a request, a fill
-- for entry fill-1, a completion for request completion-1 and an APB
-- command. Every other change follows from the registers before the edge.
ruleset accept : 0..REQUESTS; fill : 0..ENTRIES; completion : 0..REQUESTS; command : command_t do
rule "clock edge"
  (accept = 0 | ((request[accept-1].state = R_IDLE | request[accept-1].state = R_DONE)
                 & uses[accept-1] < USES))
  & (fill = 0 | entry[fill-1].state = E_OUT)
  & (completion = 0 | request[completion-1].state = R_ELEMENT)
  & (command != C_START | (migration_allowed & phase = P_IDLE & !migration_started))
  & (command != C_COMMIT | phase = P_HELD)
==>
var
  grant_new         : boolean;
  grant_replay      : boolean;
  grant_maintenance : boolean;
  replay_request    : request_t;
  found             : boolean;
  want_replay       : boolean;
  want_maintenance  : boolean;
  aged_replay       : boolean;
  aged_maintenance  : boolean;
  released          : array [entry_t] of boolean;
  fault_release     : array [entry_t] of boolean;
  allocate          : boolean;
  allocate_entry    : entry_t;
  allocate_key      : key_t;
  link_entry        : entry_t;
  linked            : boolean;
  r                 : request_t;
  k                 : key_t;
  e                 : entry_t;
  w                 : way_t;
  granted           : access_record;
  issue_full        : boolean;
  held_before       : array [request_t] of boolean;
  linked_now        : array [request_t] of boolean;
  hold_before       : boolean;
  free_before       : boolean;
  pending_taken     : boolean;
begin
  hold_before := hold_active;
  free_before := any_free_entry();
  for q : request_t do
    held_before[q] := (request[q].state = R_HELD);
    linked_now[q]  := false;
  end;
  for f : entry_t do
    released[f]      := false;
    fault_release[f] := false;
  end;
  allocate := false;

  -- Bank arbitration ------------------------------------------------
  found := false;
  for q : request_t do
    if !found & request[q].state = R_REPLAY then
      found := true;
      replay_request := q;
    end;
  end;
  want_replay      := found;
  want_maintenance := (engine.state = M_WANT_READ | engine.state = M_WANT_WRITE);
  aged_replay      := want_replay & replay_wait = AGE_LIMIT;
  aged_maintenance := want_maintenance & maintenance_wait = AGE_LIMIT;

  grant_new         := false;
  grant_replay      := false;
  grant_maintenance := false;
  if aged_replay & aged_maintenance then
    grant_replay      := replay_turn;
    grant_maintenance := !replay_turn;
  elsif aged_replay then
    grant_replay := true;
  elsif aged_maintenance then
    grant_maintenance := true;
  elsif issue.valid then
    grant_new := true;
  elsif want_replay & want_maintenance then
    grant_replay      := replay_turn;
    grant_maintenance := !replay_turn;
  elsif want_replay then
    grant_replay := true;
  elsif want_maintenance then
    grant_maintenance := true;
  end;
  cover "aged access takes the bank before a new lookup"
    issue.valid & (grant_replay | grant_maintenance);

  if grant_replay then
    replay_turn := false;
  elsif grant_maintenance then
    replay_turn := true;
  end;

  if !want_replay | grant_replay then
    replay_wait := 0;
  elsif replay_wait < AGE_LIMIT then
    replay_wait := replay_wait + 1;
  end;
  if !want_maintenance | grant_maintenance then
    maintenance_wait := 0;
  elsif maintenance_wait < AGE_LIMIT then
    maintenance_wait := maintenance_wait + 1;
  end;

  -- Access captured by the macros at this edge ----------------------
  clear_access(granted);
  if grant_new | grant_replay then
    if grant_new then
      r := issue.request;
      clear_slot(issue);
    else
      r := replay_request;
    end;
    k := request_key[r];
    request[r].state := R_PIPE;
    granted.kind    := A_LOOKUP;
    granted.request := r;
    granted.epoch   := current_epoch;
    granted.hit     := key_present(k);
    if granted.hit then
      w := choose_way(k);
      granted.version := way[w].version;
      cover "held key read with its old mapping"
        hold_active & k = MIGRATED_KEY & way[w].version = 0;
    end;
    cover "lookup reads the set between an install read and its write"
      engine.state != M_IDLE & engine.op = OP_INSTALL
      & entry[engine.entry].key = k & engine.state != M_WANT_READ;
    epoch_count[current_epoch] := epoch_count[current_epoch] + 1;

  elsif grant_maintenance & engine.state = M_WANT_READ then
    granted.kind := A_READ;
    engine.state := M_READING;

  elsif grant_maintenance then
    w := engine.target;
    if engine.op != OP_INVALIDATE & way[w].valid & w = victim then
      victim := (victim + 1) % WAYS;
    end;
    switch engine.op
    case OP_INSTALL:
      e := engine.entry;
      cover "install evicts a valid way" way[w].valid;
      way[w].valid   := true;
      way[w].key     := entry[e].key;
      way[w].version := entry[e].version;
      released[e]    := true;
    case OP_INVALIDATE:
      way[w].valid := false;
      undefine way[w].key;
      undefine way[w].version;
    case OP_MIGRATE_INSTALL:
      for q : request_t do
        if request_key[q] = MIGRATED_KEY & request[q].state = R_ELEMENT then
          assert request[q].version = 1 "new mapping installed with an old element in flight";
        end;
      end;
      for b : bank_t do
        if bank[b].kind = A_LOOKUP & request_key[bank[b].request] = MIGRATED_KEY & bank[b].hit then
          assert bank[b].version = 1 "new mapping installed with an old lookup in flight";
        end;
      end;
      way[w].valid   := true;
      way[w].key     := MIGRATED_KEY;
      way[w].version := 1;
      hold_active    := false;
      phase          := P_IDLE;
      migration_done := true;
      install_queued := false;
    end;
    idle_engine();
  end;

  -- Fill port -------------------------------------------------------
  if fill != 0 then
    e := fill - 1;
    if entry[e].stale then
      cover "stale fill replays its waiters"
        exists q : request_t do request[q].state = R_LINKED & request[q].entry = e endexists;
      released[e] := true;
    elsif entry[e].fault then
      released[e]      := true;
      fault_release[e] := true;
    else
      entry[e].state := E_FILLED;
    end;
  end;

  -- A filled entry that turned stale installs nothing
  for f : entry_t do
    if entry[f].state = E_FILLED & entry[f].stale & !(fill = f + 1) then
      released[f] := true;
    end;
  end;

  -- Maintenance decision at stage 7 from the read at stage 4 --------
  if bank[6].kind = A_READ then
    assert engine.state = M_READING "maintenance read without a reading engine";
    switch engine.op
    case OP_INSTALL:
      e := engine.entry;
      if key_present(entry[e].key) then
        cover "install skipped because the key is present" true;
        released[e] := true;
        idle_engine();
      else
        engine.state  := M_WANT_WRITE;
        engine.target := choose_way(entry[e].key);
      end;
    case OP_INVALIDATE:
      if key_present(MIGRATED_KEY) then
        engine.state  := M_WANT_WRITE;
        engine.target := choose_way(MIGRATED_KEY);
      else
        idle_engine();
      end;
    case OP_MIGRATE_INSTALL:
      engine.state  := M_WANT_WRITE;
      engine.target := choose_way(MIGRATED_KEY);
    end;
  end;

  cover "two entries released at one edge"
    forall f : entry_t do released[f] endforall;

  -- Stage 8: response, held result or miss --------------------------
  if bank[7].kind = A_LOOKUP then
    r := bank[7].request;
    k := request_key[r];
    -- A miss whose stage-7 result was loaded at the start's edge would
    -- otherwise walk for the held key, so stage 8 compares the hold too.
    if bank[7].held | (!bank[7].hit & hold_before & k = MIGRATED_KEY) then
      cover "miss of a key held after stage 7 waits on the hold" !bank[7].held;
      epoch_count[bank[7].epoch] := epoch_count[bank[7].epoch] - 1;
      request[r].state := R_HELD;
      cover "held result waits for the hold" hold_active;

    elsif bank[7].hit then
      respond(r, true, bank[7].version, bank[7].epoch);

    else
      epoch_count[bank[7].epoch] := epoch_count[bank[7].epoch] - 1;
      linked := false;
      for f : entry_t do
        if !linked & entry[f].state != E_FREE & entry[f].key = k then
          linked     := true;
          link_entry := f;
        end;
      end;
      if linked & released[link_entry] then
        cover "miss meets the release of its entry and replays" true;
        request[r].state := R_REPLAY;
      elsif linked then
        request[r].state := R_LINKED;
        request[r].entry := link_entry;
        linked_now[r]    := true;
      else
        for f : entry_t do
          if !allocate & entry[f].state = E_FREE then
            allocate       := true;
            allocate_entry := f;
            allocate_key   := k;
          end;
        end;
        if allocate then
          assert !(hold_before & k = MIGRATED_KEY) "walk requested for a held key";
          request[r].state := R_LINKED;
          request[r].entry := allocate_entry;
          linked_now[r]    := true;
        else
          cover "miss finds the miss queue full" true;
          request[r].state := R_FULL;
        end;
      end;
    end;
  end;

  -- Releases reach the waiters linked before this edge --------------
  for f : entry_t do
    if released[f] then
      for q : request_t do
        if request[q].state = R_LINKED & request[q].entry = f & !linked_now[q] then
          if fault_release[f] then
            cover "fault fill ends its waiters with status 3" true;
            respond(q, false, 0, 0);
          else
            request[q].state := R_REPLAY;
            undefine request[q].entry;
          end;
        end;
      end;
      free_entry(f);
    end;
  end;

  -- Misses waiting for an entry replay while one is free
  if free_before then
    for q : request_t do
      if request[q].state = R_FULL then
        request[q].state := R_REPLAY;
      end;
    end;
  end;

  -- Held requests replay once the hold is clear
  for q : request_t do
    if held_before[q] & !hold_before then
      request[q].state := R_REPLAY;
    end;
  end;

  -- Bank stages 5 to 7 ----------------------------------------------
  bank[7] := bank[6];
  if bank[7].kind = A_LOOKUP then
    bank[7].held := hold_before & request_key[bank[7].request] = MIGRATED_KEY;
    if !bank[7].held & bank[7].hit & request_key[bank[7].request] = MIGRATED_KEY & migration_started then
      assert bank[7].version = 1 "old mapping given as a result after the migration start";
    end;
  elsif bank[7].kind != A_NONE then
    clear_access(bank[7]);
  end;
  bank[6] := bank[5];
  bank[5] := bank[4];
  bank[4] := granted;

  -- Stage 3 into the issue queue, or marked for replay --------------
  issue_full := issue.valid & !grant_new;
  if front[2].valid then
    r := front[2].request;
    if issue_full then
      cover "issue queue full, request marked for replay" true;
      request[r].state := R_REPLAY;
    else
      issue := front[2];
    end;
  end;
  front[2] := front[1];
  front[1] := front[0];
  clear_slot(front[0]);
  if accept != 0 then
    r := accept - 1;
    front[0].valid   := true;
    front[0].request := r;
    request[r].state := R_PIPE;
    answered[r]      := false;
    uses[r]          := uses[r] + 1;
  end;

  -- Maintenance engine takes its next operation ---------------------
  pending_taken := false;
  if engine.state = M_IDLE then
    if invalidate_queued then
      engine.state := M_WANT_READ;
      engine.op    := OP_INVALIDATE;
      invalidate_queued := false;
      pending_taken := true;
    elsif install_queued & phase = P_INSTALLING then
      engine.state := M_WANT_READ;
      engine.op    := OP_MIGRATE_INSTALL;
      pending_taken := true;
    else
      for f : entry_t do
        if !pending_taken & entry[f].state = E_FILLED & !entry[f].stale & !released[f] then
          assert !(hold_active & entry[f].key = MIGRATED_KEY) "fill for a held key taken for install";
          engine.state   := M_WANT_READ;
          engine.op      := OP_INSTALL;
          engine.entry   := f;
          entry[f].state := E_INSTALLING;
          pending_taken  := true;
        end;
      end;
    end;
  end;

  -- Completion port -------------------------------------------------
  if completion != 0 then
    r := completion - 1;
    if epoch_count[request[r].epoch] = 0 then
      error "completion for an epoch that counts zero";
    end;
    cover "completion while draining" phase = P_DRAINING;
    epoch_count[request[r].epoch] := epoch_count[request[r].epoch] - 1;
    request[r].state := R_DONE;
    clear_request(r);
  end;

  -- Migration controller --------------------------------------------
  if phase = P_DRAINING & !invalidate_queued
     & !(engine.state != M_IDLE & engine.op = OP_INVALIDATE)
     & forall p : epoch_t do p = current_epoch | epoch_count[p] = 0 endforall then
    phase          := P_INSTALLING;
    install_queued := true;
  end;

  switch command
  case C_START:
    hold_active       := true;
    mark_stale(MIGRATED_KEY);
    invalidate_queued := true;
    current_epoch     := current_epoch + 1;
    phase             := P_HELD;
    migration_started := true;
  case C_COMMIT:
    mark_stale(MIGRATED_KEY);
    phase := P_DRAINING;
  else
  end;

  -- Miss-queue entry taken at stage 8, with the walker's snapshot. A
  -- start at the same edge must mark it too, or its walk would install
  -- the old mapping while the key is held.
  if allocate then
    k := allocate_key;
    entry[allocate_entry].state   := E_OUT;
    entry[allocate_entry].key     := k;
    entry[allocate_entry].stale   := (command = C_START & k = MIGRATED_KEY);
    entry[allocate_entry].fault   := !key_mapped[k];
    entry[allocate_entry].version := (k = MIGRATED_KEY ? table_version : 0);
  end;

  if command = C_COMMIT then
    table_version := 1;
  end;
end;
end;

-- ------------------------------------------------------------------
-- Checks
-- ------------------------------------------------------------------

invariant "no key in two ways"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].key != way[w].key
  endforall endforall;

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

invariant "epoch count matches lookups and elements"
  forall p : epoch_t do epoch_count[p] = counted(p) endforall;

invariant "migrated key holds only the new mapping once installed"
  forall w : way_t do
    (migration_done & way[w].valid & way[w].key = MIGRATED_KEY) -> way[w].version = 1
  endforall;

liveness "every request answered and completed"
  forall r : request_t do
    request[r].state = R_IDLE | (request[r].state = R_DONE & answered[r])
  endforall;
