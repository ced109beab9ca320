-- Autunite-IOMMU lookup pipeline

const
  ENDPOINTS : 1;
  PAGES : 2;
  WAYS : 2;
  CONTEXTS : 2;
  PENDING_ENTRIES : 2;
  REQUESTS : 3;
  INTAKE_DEPTH : 2;
  OUTPUT_ENTRIES : 2;
  CLOSING_CYCLES : 2;
  SWEEP_STEPS : 2;
  -- The longest wait in the default run is 12 cycles
  STALL_LIMIT : 16;

  -- Both together do not fit in one run, so the second run has access-key
  -- faults and no invalidation

  KEY_FAULTS : false;
  INVALIDATIONS : true;

  -- broken variants
  FAULT : 0;
  NO_FORWARD_COMPARE : 1;
  BUSY_CLEARED_BEFORE_DRAIN : 2;
  STALE_CONTEXT_FILLS : 3;
  STALL_IN_P1 : 4;
  ANSWER_BEFORE_CHECK : 5;
  PAGE_MATCH_KEPT : 6;
  WALK_CACHE_NOT_BLOCKED : 7;
  NO_CLOSING : 8;

type
  Endpoint : 0..ENDPOINTS-1;
  Page : 0..PAGES-1;
  Way : 0..WAYS-1;
  ContextId : 0..CONTEXTS-1;
  EntryId : 0..PENDING_ENTRIES-1;
  RequestId : scalarset(REQUESTS);
  IntakeSlot : 0..INTAKE_DEPTH-1;
  IntakeCount : 0..INTAKE_DEPTH;
  OutputSlot : 0..OUTPUT_ENTRIES-1;
  OutputCount : 0..OUTPUT_ENTRIES;
  Stage : 1..3;
  Count : 0..15;
  Step : 0..SWEEP_STEPS;

  Key : record
    endpoint : Endpoint;
    page : Page;
  end;

  Status : enum { OK, ACCESS_FAULT, UNROUTED, WALK_FAULT };
  Kind : enum { INV_ENDPOINT, INV_PAGE, DESCRIPTOR_VALID, DESCRIPTOR_INVALID };
  Phase : enum { IDLE, TABLE_WAIT, WRITING, SWEEP, DRAIN };
  Source : enum { NO_SOURCE, LOOKUP_SOURCE, FILL_SOURCE, ANSWER_SOURCE, INVALIDATION_SOURCE };
  OpKind : enum { BUBBLE, LOOKUP, ANSWER, SWEEP_STEP, TABLE_WRITE };
  Decision : enum { HIT, MERGE, ALLOCATE };
  ContextState : enum { FREE, OPEN, WALKING, DONE, CLOSING };

  Request : record
    accepted : boolean;
    key : Key;
    fault : boolean;
  end;

  Port : record
    valid : boolean;
    id : RequestId;
    key : Key;
    fault : boolean;
  end;

  Descriptor : record
    current : boolean;
    release : boolean;
  end;

  -- Operation in P1 to P3
  Op : record
    kind : OpKind;
    id : RequestId;
    key : Key;
    tag_match : array [Way] of boolean;
    tag_current : array [Way] of boolean;
    page_match : array [ContextId] of boolean;
    ahead_match : boolean;
    decision : Decision;
    context : ContextId;
    entry : EntryId;
    release : boolean;
    descriptor_current : boolean;
    status : Status;
    translation : Key;
    current : boolean;
    sweep_match : array [Way] of boolean;
    drain : boolean;
  end;

  Response : record
    id : RequestId;
    status : Status;
    translation : Key;
    current : boolean;
    drain : boolean;
  end;

  Word : record
    tag : Key;
    current : boolean;
  end;

  Context : record
    state : ContextState;
    key : Key;
    stale : boolean;
    descriptor_current : boolean;
    full_walk : boolean;
    upper_current : boolean;
    current : boolean;
    ok : boolean;
    filled : boolean;
    closing_left : 0..CLOSING_CYCLES;
    held : boolean;
  end;

  Entry : record
    valid : boolean;
    id : RequestId;
    context : ContextId;
    checked : boolean;
    fault : boolean;
  end;

  WalkCacheEntry : record
    valid : boolean;
    current : boolean;
  end;

  -- A translation is current when it was made from tables read after the
  -- change that the running invalidation stands for. The bit is false before
  -- an invalidation starts and for keys that it does not cover.
  Model : record
    phase : Phase;
    kind : Kind;
    steps_left : Step;
    walk_cache_clear_pending : boolean;
    memory_changed : boolean;
    descriptor : array [Endpoint] of Descriptor;
    request : array [RequestId] of Request;
    port : Port;
    intake : array [IntakeSlot] of RequestId;
    intake_count : IntakeCount;
    stage : array [Stage] of Op;
    output : array [OutputSlot] of Response;
    output_count : OutputCount;
    word : array [Way] of Word;
    valid : array [Way] of boolean;
    context : array [ContextId] of Context;
    entry : array [EntryId] of Entry;
    walk_cache : array [Endpoint] of WalkCacheEntry;
    lookup_refused : boolean;
    rotation : 0..2;
    fill_last : ContextId;
    answer_last : EntryId;
    choice_open : boolean;
    stall : 0..STALL_LIMIT;
  end;

var
  s : Model;

-- Invalidation scope

function memory_kind(kind : Kind) : boolean;
begin
  return kind = INV_ENDPOINT | kind = INV_PAGE;
end;

-- Every invalidation targets endpoint 0 and page 0. Endpoints and pages are
-- interchangeable in the model, so this loses no case.
function covered(kind : Kind; key : Key) : boolean;
begin
  if kind = INV_PAGE then
    return key.endpoint = 0 & key.page = 0;
  end;
  return key.endpoint = 0;
end;

function walk_cache_blocked(phase : Phase; endpoint : Endpoint) : boolean;
begin
  if FAULT = WALK_CACHE_NOT_BLOCKED then
    return false;
  end;
  return endpoint = 0 & (phase = SWEEP | phase = DRAIN);
end;

function kind_of(start : 0..4) : Kind;
begin
  switch start
  case 1:
    return INV_ENDPOINT;
  case 2:
    return INV_PAGE;
  case 3:
    return DESCRIPTOR_VALID;
  else
    return DESCRIPTOR_INVALID;
  end;
end;

-- Slot sources

function issued() : Count;
begin
  if s.stage[1].kind = LOOKUP then
    return 1;
  end;
  return 0;
end;

function reservations() : Count;
var
  count : Count;
begin
  count := s.output_count;
  for k : Stage do
    if s.stage[k].kind = LOOKUP | s.stage[k].kind = ANSWER then
      count := count + 1;
    end;
  end;
  return count;
end;

function lookup_waiting() : boolean;
begin
  return s.intake_count > issued() & reservations() < OUTPUT_ENTRIES;
end;

-- Take contexts and entries in turn, from the one after the last granted.
-- The last-granted number is kept only while a context or entry waits for
-- the slot. Once none waits it is undefined. When two or more wait again
-- while it is undefined, the "choose" rule sets it to any context or entry
-- before the next cycle. While it is undefined at most one waits, and that
-- one is the candidate whatever the number.

-- A context whose fill waits for the slot
function fill_waiting(c : ContextId) : boolean;
begin
  return s.context[c].state = DONE & !s.context[c].filled & s.context[c].ok
         & (!s.context[c].stale | FAULT = STALE_CONTEXT_FILLS);
end;

-- An entry whose answer waits for the slot, apart from the output buffer.
-- Answer an entry only after its request has left P2. The P2 check writes
-- the fault code and may release the request, which removes the entry.
function answer_waiting(i : EntryId) : boolean;
begin
  if !s.entry[i].valid then
    return false;
  end;
  return s.context[s.entry[i].context].state = DONE
         & (s.entry[i].checked | FAULT = ANSWER_BEFORE_CHECK);
end;

function fills_waiting() : Count;
var
  count : Count;
begin
  count := 0;
  for c : ContextId do
    if fill_waiting(c) then
      count := count + 1;
    end;
  end;
  return count;
end;

function answers_waiting() : Count;
var
  count : Count;
begin
  count := 0;
  for i : EntryId do
    if answer_waiting(i) then
      count := count + 1;
    end;
  end;
  return count;
end;

function fill_candidate() : 0..CONTEXTS;
var
  last : ContextId;
  c : ContextId;
begin
  if isundefined(s.fill_last) then
    last := CONTEXTS - 1;
  else
    last := s.fill_last;
  end;
  for offset : 1..CONTEXTS do
    c := (last + offset) % CONTEXTS;
    if fill_waiting(c) then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function answer_candidate() : 0..PENDING_ENTRIES;
var
  last : EntryId;
  i : EntryId;
begin
  if reservations() >= OUTPUT_ENTRIES then
    return PENDING_ENTRIES;
  end;
  if isundefined(s.answer_last) then
    last := PENDING_ENTRIES - 1;
  else
    last := s.answer_last;
  end;
  for offset : 1..PENDING_ENTRIES do
    i := (last + offset) % PENDING_ENTRIES;
    if answer_waiting(i) then
      return i;
    end;
  end;
  return PENDING_ENTRIES;
end;

function invalidation_waiting() : boolean;
begin
  return s.phase = TABLE_WAIT | (s.phase = SWEEP & s.steps_left > 0);
end;

function rotation_source(index : 0..2) : Source;
begin
  switch index
  case 0:
    return FILL_SOURCE;
  case 1:
    return ANSWER_SOURCE;
  else
    return INVALIDATION_SOURCE;
  end;
end;

function source_waiting(source : Source) : boolean;
begin
  switch source
  case FILL_SOURCE:
    return fill_candidate() < CONTEXTS;
  case ANSWER_SOURCE:
    return answer_candidate() < PENDING_ENTRIES;
  else
    return invalidation_waiting();
  end;
end;

-- A lookup that was refused the slot in the previous cycle wins it now.
-- Otherwise the other sources take the slot in rotation.
function grant() : Source;
var
  index : 0..2;
  other : boolean;
begin
  other := false;
  for k : 0..2 do
    if source_waiting(rotation_source(k)) then
      other := true;
    end;
  end;

  if lookup_waiting() & (!other | s.lookup_refused) then
    return LOOKUP_SOURCE;
  end;

  for k : 0..2 do
    index := (s.rotation + k) % 3;
    if source_waiting(rotation_source(index)) then
      return rotation_source(index);
    end;
  end;
  return NO_SOURCE;
end;

-- A source that has forgotten its last-granted number while two or more of
-- its contexts or entries wait. The cycle rule keeps the result in
-- choice_open, a function of the other fields that adds no state, so that
-- the guards read one bit.
function fill_choice_open() : boolean;
begin
  return isundefined(s.fill_last) & fills_waiting() >= 2;
end;

function answer_choice_open() : boolean;
begin
  return isundefined(s.answer_last) & answers_waiting() >= 2;
end;

function lowest_invalid_way() : 0..WAYS;
begin
  for w : Way do
    if !s.valid[w] then
      return w;
    end;
  end;
  return WAYS;
end;

function mergeable(c : Context) : boolean;
begin
  return c.state != FREE & !c.stale;
end;

function entries_of(c : ContextId) : Count;
var
  count : Count;
begin
  count := 0;
  for i : EntryId do
    if s.entry[i].valid then
      if s.entry[i].context = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Checks

function places(r : RequestId) : Count;
var
  count : Count;
begin
  count := 0;
  for k : IntakeSlot do
    if k < s.intake_count then
      if s.intake[k] = r then
        count := count + 1;
      end;
    end;
  end;
  for k : Stage do
    if s.stage[k].kind = ANSWER | (s.stage[k].kind = LOOKUP & k >= 2) then
      if s.stage[k].id = r & (k = 3 | s.stage[k].kind = ANSWER | s.stage[k].decision = HIT) then
        count := count + 1;
      end;
    end;
  end;
  for i : EntryId do
    if s.entry[i].valid then
      if s.entry[i].id = r then
        count := count + 1;
      end;
    end;
  end;
  for k : OutputSlot do
    if k < s.output_count then
      if s.output[k].id = r then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function old_translation_present() : boolean;
begin
  for w : Way do
    if s.valid[w] then
      if covered(s.kind, s.word[w].tag) & !s.word[w].current then
        return true;
      end;
    end;
  end;
  if s.walk_cache[0].valid then
    if !s.walk_cache[0].current then
      return true;
    end;
  end;
  for c : ContextId do
    if s.context[c].state = WALKING | s.context[c].state = DONE | s.context[c].state = CLOSING
       | (s.context[c].state = FREE & s.context[c].held) then
      if covered(s.kind, s.context[c].key) & !isundefined(s.context[c].current) then
        if !s.context[c].current then
          return true;
        end;
      end;
    end;
  end;
  for k : Stage do
    alias op : s.stage[k] do
      if op.kind = LOOKUP & k = 1 then
        if covered(s.kind, op.key) then
          for w : Way do
            if op.tag_match[w] & s.valid[w] & !op.tag_current[w] then
              return true;
            end;
          end;
        end;
      elsif (op.kind = LOOKUP & k >= 2) | op.kind = ANSWER then
        if !isundefined(op.current) then
          if covered(s.kind, op.translation) & !op.current then
            return true;
          end;
        end;
      end;
    end;
  end;
  for k : OutputSlot do
    if k < s.output_count then
      if s.output[k].status = OK then
        if covered(s.kind, s.output[k].translation) & !s.output[k].current then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure make_bubble(var op : Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure free_context(var c : Context);
begin
  undefine c;
  c.state := FREE;
  c.held := false;
end;

procedure free_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

-- Clear every current bit when INV_BUSY clears, so that the next
-- invalidation starts from the same states
procedure forget_changes();
begin
  s.memory_changed := false;
  for e : Endpoint do
    s.descriptor[e].current := false;
    if s.walk_cache[e].valid then
      s.walk_cache[e].current := false;
    end;
  end;
  for w : Way do
    if s.valid[w] then
      s.word[w].current := false;
    end;
  end;
  for c : ContextId do
    if s.context[c].state != OPEN & (s.context[c].state != FREE | s.context[c].held) then
      s.context[c].descriptor_current := false;
      s.context[c].upper_current := false;
      if !isundefined(s.context[c].current) then
        s.context[c].current := false;
      end;
    end;
  end;
  for k : Stage do
    alias op : s.stage[k] do
      if op.kind = LOOKUP & k = 1 then
        for w : Way do
          op.tag_current[w] := false;
        end;
      end;
      if op.kind = LOOKUP & k = 2 then
        op.descriptor_current := false;
      end;
      if op.kind != BUBBLE & !isundefined(op.current) then
        op.current := false;
      end;
    end;
  end;
  for k : OutputSlot do
    if k < s.output_count then
      if s.output[k].status = OK then
        s.output[k].current := false;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
  undefine s;
  s.phase := IDLE;
  s.steps_left := 0;
  s.walk_cache_clear_pending := false;
  s.memory_changed := false;
  for e : Endpoint do
    s.descriptor[e].current := false;
    s.descriptor[e].release := false;
    s.walk_cache[e].valid := false;
  end;
  for r : RequestId do
    s.request[r].accepted := false;
  end;
  s.port.valid := false;
  s.intake_count := 0;
  for k : Stage do
    make_bubble(s.stage[k]);
  end;
  s.output_count := 0;
  for w : Way do
    s.valid[w] := false;
  end;
  for c : ContextId do
    free_context(s.context[c]);
  end;
  for i : EntryId do
    free_entry(s.entry[i]);
  end;
  s.lookup_refused := false;
  s.rotation := 0;
  undefine s.fill_last;
  undefine s.answer_last;
  s.choice_open := false;
  s.stall := 0;
end;

-- Request port

ruleset id : RequestId; endpoint : Endpoint; page : Page; fault : boolean do
  rule "request"
    !s.choice_open & !s.port.valid & !s.request[id].accepted
    & s.intake_count < INTAKE_DEPTH & (fault -> KEY_FAULTS)
  ==>
    s.port.valid := true;
    s.port.id := id;
    s.port.key.endpoint := endpoint;
    s.port.key.page := page;
    s.port.fault := fault;
  end;
end;

-- One core_clk cycle
-- The walk input is 0 for none, then one value per context for a walk that
-- returns a leaf, then one per context for a walk that ends in a fault. The
-- invalidation input is 0 for none, 1 to 4 for a start of each kind and 5 for
-- the end of the walk-cache clear.

ruleset respond : boolean; walk : 0..2*CONTEXTS; invalidation : 0..5 do
  rule "cycle"
    !s.choice_open
    & (respond -> s.output_count > 0)
    & (walk > 0 -> s.context[(walk - 1) % CONTEXTS].state = WALKING)
    & (invalidation >= 1 & invalidation <= 4 -> s.phase = IDLE & INVALIDATIONS)
    & (invalidation = 5 -> s.walk_cache_clear_pending)
  ==>
  var
    old : Model;
    kind : Kind;
    source : Source;
    lookup_ready : boolean;
    next_lookup : Count;
    fill : 0..CONTEXTS;
    answer : 0..PENDING_ENTRIES;
    way : 0..WAYS;
    p0 : Op;
    p2 : Op;
    p3 : Op;
    cancel : boolean;
    stall : boolean;
    marking : boolean;
    memory_after : boolean;
    opened : array [ContextId] of boolean;
    released : array [ContextId] of boolean;
    hit_way : 0..WAYS;
    target : 0..CONTEXTS;
    free_context_id : 0..CONTEXTS;
    free_entry_id : 0..PENDING_ENTRIES;
    use_walk_cache : boolean;
    base : boolean;
    response : Response;
    waiting_on_environment : boolean;
    start : 0..4;
    clear_walk_cache : boolean;
    walk_context : 0..CONTEXTS;
    walk_ok : boolean;
  begin
    -- Decode the inputs
    old := s;
    if invalidation <= 4 then
      start := invalidation;
    else
      start := 0;
    end;
    clear_walk_cache := invalidation = 5;
    if walk = 0 then
      walk_context := CONTEXTS;
    else
      walk_context := (walk - 1) % CONTEXTS;
    end;
    walk_ok := walk <= CONTEXTS;

    -- Sample the slot sources
    source := grant();
    lookup_ready := lookup_waiting();
    fill := fill_candidate();
    answer := answer_candidate();
    way := lowest_invalid_way();
    next_lookup := issued();
    cancel := false;
    stall := false;
    for c : ContextId do
      opened[c] := false;
      released[c] := false;
    end;

    -- Take the invalidation events of this edge
    if start > 0 then
      kind := kind_of(start);
    elsif old.phase != IDLE then
      kind := old.kind;
    end;
    marking := (start > 0 & memory_kind(kind)) | old.stage[2].kind = TABLE_WRITE;
    memory_after := old.memory_changed | (start > 0 & memory_kind(kind));
    if clear_walk_cache then
      s.walk_cache[0].valid := false;
      undefine s.walk_cache[0].current;
      s.walk_cache_clear_pending := false;
    end;

    -- Hand the head response to the port
    if respond then
      response := old.output[0];
      alias r : old.request[response.id] do
        if !r.accepted then
          error "response for a request that is not outstanding";
        end;
        if response.status = OK & response.translation != r.key then
          error "response carries the translation of another page";
        end;
        if r.fault & (response.status = OK | response.status = WALK_FAULT) then
          error "access fault lost";
        end;
        if !r.fault & response.status = ACCESS_FAULT then
          error "access fault on a request that passes its key";
        end;
      end;
      undefine s.request[response.id];
      s.request[response.id].accepted := false;
      for k : OutputSlot do
        if k + 1 < old.output_count then
          s.output[k] := old.output[k + 1];
        end;
      end;
      s.output_count := old.output_count - 1;
      undefine s.output[s.output_count];
    end;

    -- Translate in P3 and fill the output buffer
    if old.stage[3].kind = ANSWER & isundefined(old.stage[3].status) then
      alias c : old.context[old.stage[3].context] do
        if !(c.state = DONE | c.state = CLOSING | (c.state = FREE & c.held)) then
          error "answer reads its context after the context was reused";
        end;
        if c.ok then
          old.stage[3].status := OK;
          old.stage[3].translation := c.key;
          old.stage[3].current := c.current;
        else
          old.stage[3].status := WALK_FAULT;
        end;
      end;
    end;
    if old.stage[3].kind = LOOKUP | old.stage[3].kind = ANSWER then
      if s.output_count = OUTPUT_ENTRIES then
        error "output buffer overflow";
      end;
      alias slot : s.output[s.output_count] do
        slot.id := old.stage[3].id;
        slot.status := old.stage[3].status;
        if old.stage[3].status = OK then
          slot.translation := old.stage[3].translation;
          slot.current := old.stage[3].current;
        end;
        slot.drain := old.stage[3].drain;
      end;
      s.output_count := s.output_count + 1;
    end;

    -- Check in P2
    make_bubble(p3);
    alias op : old.stage[2] do
      if op.kind = ANSWER then
        p3 := op;
      elsif op.kind = LOOKUP then
        if op.decision = HIT | op.release then
          p3.kind := LOOKUP;
          p3.id := op.id;
          p3.drain := op.drain;
          if op.release then
            p3.status := UNROUTED;
          elsif old.request[op.id].fault then
            p3.status := ACCESS_FAULT;
          else
            p3.status := OK;
            p3.translation := op.translation;
            p3.current := op.current;
          end;
        end;

        -- Release for a rule of the key
        if op.decision != HIT & op.release then
          if s.entry[op.entry].valid then
            if s.entry[op.entry].id = op.id then
              free_entry(s.entry[op.entry]);
            end;
          end;
          if op.decision = ALLOCATE then
            if old.context[op.context].state != OPEN then
              error "released context is not open";
            end;
            free_context(s.context[op.context]);
            released[op.context] := true;
          end;
        end;

        -- Write the fault code, start the walk
        if op.decision != HIT & !op.release then
          if op.decision = MERGE & old.context[op.context].state = FREE then
            error "request merged into a context that was freed";
          end;
          if s.entry[op.entry].valid then
            if s.entry[op.entry].id = op.id then
              s.entry[op.entry].checked := true;
              s.entry[op.entry].fault := old.request[op.id].fault;
            end;
          end;
          if op.decision = ALLOCATE then
            alias c : s.context[op.context] do
              -- The engine reads after this edge, so a mark at this edge blocks it
              use_walk_cache := old.walk_cache[op.key.endpoint].valid
                & !(op.key.endpoint = 0 & clear_walk_cache)
                & !walk_cache_blocked(old.phase, op.key.endpoint)
                & !(marking & op.key.endpoint = 0 & FAULT != WALK_CACHE_NOT_BLOCKED);
              if old.phase = IDLE & start = 0 then
                base := false;
              elsif memory_kind(kind) then
                base := memory_after;
              else
                base := op.descriptor_current;
              end;
              c.state := WALKING;
              c.descriptor_current := op.descriptor_current;
              c.full_walk := !use_walk_cache;
              c.upper_current := base;
              if old.phase = IDLE & start = 0 then
                c.current := false;
              elsif !covered(kind, op.key) then
                c.current := false;
              elsif use_walk_cache then
                c.current := base & old.walk_cache[op.key.endpoint].current;
              else
                c.current := base;
              end;
              c.filled := false;
            end;
          end;
        end;
      end;
    end;

    -- Look up in P1
    make_bubble(p2);
    alias op : old.stage[1] do
      if op.kind = LOOKUP then
        p2 := op;
        p2.descriptor_current := old.descriptor[op.key.endpoint].current;
        p2.release := old.descriptor[op.key.endpoint].release;
        undefine p2.tag_match;
        undefine p2.tag_current;
        undefine p2.page_match;
        undefine p2.ahead_match;

        hit_way := WAYS;
        for w : Way do
          if hit_way = WAYS & op.tag_match[w] & old.valid[w] then
            hit_way := w;
          end;
        end;

        if hit_way < WAYS then
          p2.decision := HIT;
          p2.translation := op.key;
          p2.current := op.tag_current[hit_way];
        else
          -- Try the forward compare, then the CAM
          target := CONTEXTS;
          if op.ahead_match & old.stage[2].kind = LOOKUP then
            if old.stage[2].decision != HIT & old.stage[2].key.endpoint = op.key.endpoint then
              if mergeable(old.context[old.stage[2].context]) then
                target := old.stage[2].context;
              end;
            end;
          end;
          for c : ContextId do
            if target = CONTEXTS & op.page_match[c] & mergeable(old.context[c]) then
              if old.context[c].key.endpoint = op.key.endpoint then
                target := c;
              end;
            end;
          end;

          free_entry_id := PENDING_ENTRIES;
          for i : EntryId do
            if free_entry_id = PENDING_ENTRIES & !old.entry[i].valid then
              free_entry_id := i;
            end;
          end;
          free_context_id := CONTEXTS;
          for c : ContextId do
            if free_context_id = CONTEXTS & old.context[c].state = FREE then
              free_context_id := c;
            end;
          end;

          if free_entry_id = PENDING_ENTRIES | (target = CONTEXTS & free_context_id = CONTEXTS) then
            if FAULT = STALL_IN_P1 then
              stall := true;
            else
              cancel := true;
            end;
          else
            if target < CONTEXTS then
              p2.decision := MERGE;
              p2.context := target;
              if old.context[target].state = CLOSING then
                s.context[target].state := DONE;
                undefine s.context[target].closing_left;
              end;
            else
              p2.decision := ALLOCATE;
              p2.context := free_context_id;
              opened[free_context_id] := true;
              undefine s.context[free_context_id];
              s.context[free_context_id].state := OPEN;
              s.context[free_context_id].key := op.key;
              s.context[free_context_id].stale := false;
            end;
            p2.entry := free_entry_id;
            alias e : s.entry[free_entry_id] do
              e.valid := true;
              e.id := op.id;
              e.context := p2.context;
              e.checked := false;
              e.fault := false;
            end;
          end;
        end;

        if cancel | stall then
          make_bubble(p2);
        else
          -- Pop the intake queue
          if old.intake[0] != op.id then
            error "lookup in P1 is not the head of the intake queue";
          end;
          for k : IntakeSlot do
            if k + 1 < old.intake_count then
              s.intake[k] := old.intake[k + 1];
            end;
          end;
          s.intake_count := old.intake_count - 1;
          undefine s.intake[s.intake_count];
        end;
      elsif op.kind = ANSWER then
        p2 := op;
      elsif op.kind = SWEEP_STEP then
        for w : Way do
          if op.sweep_match[w] & old.valid[w] then
            s.valid[w] := false;
            undefine s.word[w];
          end;
        end;
      elsif op.kind = TABLE_WRITE then
        s.descriptor[0].current := true;
        s.descriptor[0].release := kind = DESCRIPTOR_INVALID;
        p2 := op;
      end;
    end;

    -- Grant the P0 slot
    make_bubble(p0);
    if stall then
      source := NO_SOURCE;
    end;
    switch source
    case LOOKUP_SOURCE:
      p0.kind := LOOKUP;
      p0.id := old.intake[next_lookup];
      p0.key := old.request[p0.id].key;
      p0.drain := false;
      for w : Way do
        p0.tag_match[w] := false;
        p0.tag_current[w] := false;
        if old.valid[w] then
          if old.word[w].tag = p0.key then
            p0.tag_match[w] := true;
            p0.tag_current[w] := old.word[w].current;
          end;
        end;
      end;
      for c : ContextId do
        p0.page_match[c] := false;
        if old.context[c].state != FREE then
          p0.page_match[c] := old.context[c].key.page = p0.key.page;
        end;
        -- The CAM also compares the key left in a free context. Take that
        -- old key as matching, so that only the clear below hides it.
        if opened[c] then
          p0.page_match[c] := true;
        end;
        if (opened[c] | released[c]) & FAULT != PAGE_MATCH_KEPT then
          p0.page_match[c] := false;
        end;
      end;
      p0.ahead_match := false;
      if old.stage[1].kind = LOOKUP & FAULT != NO_FORWARD_COMPARE then
        p0.ahead_match := old.stage[1].key.page = p0.key.page;
      end;
      if cancel then
        make_bubble(p0);
      end;

    case FILL_SOURCE:
      if old.context[fill].stale then
        error "stale context fills the translation cache";
      end;
      -- With two pages in two ways a fill never finds the set full. Where a
      -- sweep step clears the same way at this edge, the fill wins.
      if way = WAYS then
        way := 0;
      end;
      s.word[way].tag := old.context[fill].key;
      s.word[way].current := old.context[fill].current;
      s.valid[way] := true;
      s.context[fill].filled := true;
      s.fill_last := fill;

    case ANSWER_SOURCE:
      alias e : old.entry[answer] do
          p0.kind := ANSWER;
          p0.id := e.id;
          p0.context := e.context;
          p0.drain := false;
          if e.fault then
            p0.status := ACCESS_FAULT;
          end;
      end;
      free_entry(s.entry[answer]);
      s.answer_last := answer;

    case INVALIDATION_SOURCE:
      if old.phase = TABLE_WAIT then
        p0.kind := TABLE_WRITE;
        s.phase := WRITING;
      else
        -- The first step sweeps the modelled set
        p0.kind := SWEEP_STEP;
        for w : Way do
          p0.sweep_match[w] := false;
          if old.steps_left = SWEEP_STEPS | kind = INV_PAGE then
            if old.valid[w] & old.word[w].tag.endpoint = 0 then
              p0.sweep_match[w] := kind != INV_PAGE | old.word[w].tag.page = 0;
            end;
          end;
        end;
        s.steps_left := old.steps_left - 1;
      end;
    else
    end;

    -- Return a walk
    if walk_context < CONTEXTS then
      alias c : s.context[walk_context] do
        c.state := DONE;
        c.ok := walk_ok;
        if !walk_ok then
          undefine c.current;
        elsif c.full_walk & !walk_cache_blocked(old.phase, c.key.endpoint) then
          s.walk_cache[c.key.endpoint].valid := true;
          s.walk_cache[c.key.endpoint].current := c.upper_current;
        end;
      end;
    end;

    -- Close and free contexts
    for c : ContextId do
      alias context : s.context[c] do
        if old.context[c].state = FREE & old.context[c].held & context.state = FREE then
          free_context(context);
        elsif old.context[c].state = CLOSING & context.state = CLOSING then
          if context.closing_left = 1 then
            -- Keep the registers for one cycle, in which the last answer
            -- reads them in P3
            context.state := FREE;
            context.held := true;
            undefine context.closing_left;
          else
            context.closing_left := context.closing_left - 1;
          end;
        elsif context.state = DONE then
          if entries_of(c) = 0 & (context.filled | context.stale | !context.ok) then
            if FAULT = NO_CLOSING then
              context.state := FREE;
              context.held := true;
            else
              context.state := CLOSING;
              context.closing_left := CLOSING_CYCLES;
            end;
          end;
        end;
      end;
    end;

    -- Mark contexts stale
    if marking then
      for c : ContextId do
        if old.context[c].state != FREE & s.context[c].state != FREE then
          if s.context[c].key.endpoint = 0 then
            s.context[c].stale := true;
          end;
        end;
      end;
    end;

    -- Step the invalidation
    if start > 0 then
      s.kind := kind;
      if memory_kind(kind) then
        s.memory_changed := true;
        s.phase := SWEEP;
        s.walk_cache_clear_pending := true;
        if kind = INV_PAGE then
          s.steps_left := 1;
        else
          s.steps_left := SWEEP_STEPS;
        end;
      else
        s.phase := TABLE_WAIT;
      end;
    end;
    if old.stage[2].kind = TABLE_WRITE then
      s.phase := SWEEP;
      s.steps_left := SWEEP_STEPS;
      s.walk_cache_clear_pending := true;
    end;

    -- Advance the pipeline
    if stall then
      s.stage[1] := old.stage[1];
    else
      s.stage[1] := p0;
    end;
    s.stage[2] := p2;
    s.stage[3] := p3;

    -- Start the drain
    if old.phase = SWEEP & old.steps_left = 0 & old.stage[1].kind != SWEEP_STEP
       & !old.walk_cache_clear_pending
       & !exists c : ContextId do old.context[c].state != FREE & old.context[c].stale end then
      s.phase := DRAIN;
      if FAULT != BUSY_CLEARED_BEFORE_DRAIN then
        for k : Stage do
          if k >= 2 & (s.stage[k].kind = LOOKUP | s.stage[k].kind = ANSWER) then
            s.stage[k].drain := true;
          end;
        end;
        for k : OutputSlot do
          if k < s.output_count then
            s.output[k].drain := true;
          end;
        end;
      end;
    end;

    -- Clear INV_BUSY
    if s.phase = DRAIN then
      if !exists k : Stage do
           (s.stage[k].kind = LOOKUP | s.stage[k].kind = ANSWER) & s.stage[k].drain end
         & !exists k : OutputSlot do k < s.output_count & s.output[k].drain end then
        if old_translation_present() then
          error "translation from before the invalidation can be used after INV_BUSY cleared";
        end;
        s.phase := IDLE;
        undefine s.kind;
        s.steps_left := 0;
        forget_changes();
      end;
    end;

    -- Take the request
    if old.port.valid then
      alias r : s.request[old.port.id] do
        r.accepted := true;
        r.key := old.port.key;
        r.fault := old.port.fault;
      end;
      s.intake[s.intake_count] := old.port.id;
      s.intake_count := s.intake_count + 1;
      undefine s.port;
      s.port.valid := false;
    end;

    -- Update the arbiter
    s.lookup_refused := lookup_ready & source != LOOKUP_SOURCE;
    if source = FILL_SOURCE then
      s.rotation := 1;
    elsif source = ANSWER_SOURCE then
      s.rotation := 2;
    elsif source = INVALIDATION_SOURCE then
      s.rotation := 0;
    end;

    -- Forget a last-granted number that no waiting context or entry needs
    if fills_waiting() = 0 then
      undefine s.fill_last;
    end;
    if answers_waiting() = 0 then
      undefine s.answer_last;
    end;
    s.choice_open := fill_choice_open() | answer_choice_open();

    -- Count the cycles without a response in which neither rsp_ready nor a
    -- walk holds the block up
    waiting_on_environment := (old.output_count > 0 & !respond)
      | exists c : ContextId do old.context[c].state = WALKING end;
    if respond | !exists r : RequestId do s.request[r].accepted end then
      s.stall := 0;
    elsif !waiting_on_environment then
      if old.stall = STALL_LIMIT then
        error "accepted request not answered within STALL_LIMIT cycles";
      end;
      s.stall := old.stall + 1;
    end;
  end;
end;

-- Choose a forgotten last-granted number
-- A source may have granted any of its contexts or entries last, so each
-- choice is one rule. A source whose number is kept takes choice 0 only.

ruleset fill_choice : ContextId; answer_choice : EntryId do
  rule "choose"
    s.choice_open
    & (fill_choice = 0 | fill_choice_open())
    & (answer_choice = 0 | answer_choice_open())
  ==>
  begin
    if fill_choice_open() then
      s.fill_last := fill_choice;
    end;
    if answer_choice_open() then
      s.answer_last := answer_choice;
    end;
    s.choice_open := false;
  end;
end;

-- Properties

invariant "every accepted request is held in exactly one place"
  forall r : RequestId do
    s.request[r].accepted -> places(r) = 1
  end
  & forall r : RequestId do
    !s.request[r].accepted -> places(r) = 0
  end;

invariant "no tag sits in two valid ways of one set"
  forall w1 : Way do forall w2 : Way do
    (w1 < w2 & s.valid[w1] & s.valid[w2]) -> s.word[w1].tag != s.word[w2].tag
  end end;
