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

  -- broken variants for the fault runs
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
  Count : 0..16;
  Step : 0..SWEEP_STEPS;

  Key : record
    endpoint : Endpoint;
    page : Page;
  end;

  Status : enum { OK, ACCESS_FAULT, UNROUTED, WALK_FAULT };
  Kind : enum { INV_ENDPOINT, INV_PAGE, DESCRIPTOR_VALID, DESCRIPTOR_INVALID };
  Phase : enum { IDLE, TABLE_WAIT, WRITING, SWEEP, DRAIN, FINISHED };
  Source : enum { NO_SOURCE, LOOKUP_SOURCE, FILL_SOURCE, ANSWER_SOURCE, INVALIDATION_SOURCE };
  OpKind : enum { BUBBLE, LOOKUP, FILL, ANSWER, SWEEP_STEP, TABLE_WRITE };
  Decision : enum { HIT, MERGE, ALLOCATE };
  ContextState : enum { FREE, OPEN, WALKING, DONE, CLOSING };

  Request : record
    accepted : boolean;
    key : Key;
    fault : boolean;
  end;

  Presented : record
    valid : boolean;
    id : RequestId;
    key : Key;
    fault : boolean;
  end;

  Descriptor : record
    current : boolean;
    release : boolean;
  end;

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

  Model : record
    kind : Kind;
    phase : Phase;
    real_step : Step;
    steps_left : Step;
    walk_cache_clear_pending : boolean;
    memory_changed : boolean;
    descriptor : array [Endpoint] of Descriptor;
    request : array [RequestId] of Request;
    presented : Presented;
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
  end;

var
  s : Model;

-- Invalidation scope

function memory_kind(kind : Kind) : boolean;
begin
  return kind = INV_ENDPOINT | kind = INV_PAGE;
end;

-- The invalidation always targets endpoint 0, page 0. Endpoints and pages are
-- interchangeable in the model, so no generality is lost.
function covered(kind : Kind; key : Key) : boolean;
begin
  if kind = INV_PAGE then
    return key.endpoint = 0 & key.page = 0;
  end;
  return key.endpoint = 0;
end;

function invalidation_busy(phase : Phase) : boolean;
begin
  return phase != IDLE & phase != FINISHED;
end;

function walk_cache_blocked(phase : Phase; endpoint : Endpoint) : boolean;
begin
  if FAULT = WALK_CACHE_NOT_BLOCKED then
    return false;
  end;
  return endpoint = 0 & (phase = SWEEP | phase = DRAIN);
end;

-- Pipeline bookkeeping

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
    if s.entry[i].valid & s.entry[i].context = c then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Waiting sources of the P0 slot

function lookup_waiting() : boolean;
begin
  return s.intake_count > issued() & reservations() < OUTPUT_ENTRIES;
end;

function fill_candidate() : 0..CONTEXTS;
begin
  for c : ContextId do
    if s.context[c].state = DONE & !s.context[c].filled & s.context[c].ok
       & (!s.context[c].stale | FAULT = STALE_CONTEXT_FILLS) then
      return c;
    end;
  end;
  return CONTEXTS;
end;

function answer_candidate() : 0..PENDING_ENTRIES;
begin
  if reservations() >= OUTPUT_ENTRIES then
    return PENDING_ENTRIES;
  end;
  for i : EntryId do
    if s.entry[i].valid & s.context[s.entry[i].context].state = DONE
       & (s.entry[i].checked | FAULT = ANSWER_BEFORE_CHECK) then
      return i;
    end;
  end;
  return PENDING_ENTRIES;
end;

function invalidation_waiting() : boolean;
begin
  return s.phase = TABLE_WAIT | (s.phase = SWEEP & s.steps_left > 0);
end;

function other_waiting(source : Source) : boolean;
begin
  switch source
  case FILL_SOURCE:
    return fill_candidate() < CONTEXTS;
  case ANSWER_SOURCE:
    return answer_candidate() < PENDING_ENTRIES;
  case INVALIDATION_SOURCE:
    return invalidation_waiting();
  else
    return false;
  end;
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

function source_index(source : Source) : 0..2;
begin
  switch source
  case FILL_SOURCE:
    return 0;
  case ANSWER_SOURCE:
    return 1;
  else
    return 2;
  end;
end;

-- A lookup that lost the slot in the previous cycle wins. Otherwise the
-- other sources win in rotation.
function grant() : Source;
var
  index : 0..2;
  any_other : boolean;
begin
  any_other := false;
  for k : 0..2 do
    if other_waiting(rotation_source(k)) then
      any_other := true;
    end;
  end;

  if lookup_waiting() & (!any_other | s.lookup_refused) then
    return LOOKUP_SOURCE;
  end;

  for k : 0..2 do
    index := (s.rotation + k) % 3;
    if other_waiting(rotation_source(index)) then
      return rotation_source(index);
    end;
  end;
  return NO_SOURCE;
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

function victim_needed() : boolean;
begin
  return grant() = FILL_SOURCE & lowest_invalid_way() = WAYS;
end;

-- Ghost checks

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
    if k >= 2 & s.stage[k].kind = LOOKUP then
      if s.stage[k].id = r & (k = 3 | s.stage[k].decision = HIT) then
        count := count + 1;
      end;
    end;
    if s.stage[k].kind = ANSWER then
      if s.stage[k].id = r then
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

procedure make_bubble(var op : Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure free_context(var c : Context);
begin
  undefine c;
  c.state := FREE;
end;

procedure free_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

-- Start states

ruleset kind : Kind do
  startstate "reset"
    undefine s;
    s.kind := kind;
    s.phase := IDLE;
    s.steps_left := 0;
    s.walk_cache_clear_pending := false;
    s.memory_changed := false;
    for e : Endpoint do
      s.descriptor[e].current := !(e = 0 & (kind = DESCRIPTOR_VALID | kind = DESCRIPTOR_INVALID));
      s.descriptor[e].release := false;
      s.walk_cache[e].valid := false;
    end;
    for r : RequestId do
      s.request[r].accepted := false;
    end;
    s.presented.valid := false;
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
  end;
end;

-- Request port

ruleset id : RequestId; endpoint : Endpoint; page : Page; fault : boolean do
  rule "present request"
    !s.presented.valid & !s.request[id].accepted
  ==>
    s.presented.valid := true;
    s.presented.id := id;
    s.presented.key.endpoint := endpoint;
    s.presented.key.page := page;
    s.presented.fault := fault;
  end;
end;

-- One core_clk cycle

ruleset respond : boolean; walk : 0..CONTEXTS; walk_ok : boolean; start : Step;
        clear_walk_cache : boolean; victim : Way do
  rule "cycle"
    (respond -> s.output_count > 0)
    & (walk = CONTEXTS -> walk_ok)
    & (walk < CONTEXTS -> s.context[walk].state = WALKING)
    & (start > 0 -> s.phase = IDLE & (start = 1 | s.kind != INV_PAGE))
    & (clear_walk_cache -> s.walk_cache_clear_pending & s.phase = SWEEP)
    & (victim = 0 | victim_needed())
  ==>
  var
    old : Model;
    source : Source;
    lookup_ready : boolean;
    next_lookup : Count;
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
    answer : 0..PENDING_ENTRIES;
    fill : 0..CONTEXTS;
    way : 0..WAYS;
    position : Step;
    use_walk_cache : boolean;
    base : boolean;
    response : Response;
    wanted : Key;
  begin
    old := s;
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

    -- Decide the invalidation edges of this cycle
    marking := (start > 0 & memory_kind(old.kind)) | old.stage[2].kind = TABLE_WRITE;
    memory_after := old.memory_changed | (start > 0 & memory_kind(old.kind));
    if clear_walk_cache then
      s.walk_cache[0].valid := false;
      undefine s.walk_cache[0].current;
      s.walk_cache_clear_pending := false;
    end;

    -- Response port
    if respond then
      response := old.output[0];
      alias r : old.request[response.id] do
        if !r.accepted then
          error "response for a request that is not outstanding";
        end;
        if response.status = OK then
          if response.translation != r.key then
            error "response carries the translation of another page";
          end;
          if old.phase = FINISHED & covered(old.kind, r.key) & !response.current then
            error "translation from before the invalidation left after INV_BUSY cleared";
          end;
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

    -- P3 translate, into the output buffer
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

    -- P2 check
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

        -- Release the context or the entry for a key-shared rule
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

        -- Write the fault code and start the walk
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
              use_walk_cache := old.walk_cache[op.key.endpoint].valid
                & !(op.key.endpoint = 0 & clear_walk_cache)
                & !walk_cache_blocked(old.phase, op.key.endpoint)
                & !(marking & FAULT != WALK_CACHE_NOT_BLOCKED & op.key.endpoint = 0);
              if op.key.endpoint != 0 then
                base := true;
              elsif memory_kind(old.kind) then
                base := memory_after;
              else
                base := op.descriptor_current;
              end;
              c.state := WALKING;
              c.descriptor_current := op.descriptor_current;
              c.full_walk := !use_walk_cache;
              c.upper_current := base;
              if !covered(old.kind, op.key) then
                c.current := true;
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

    -- P1 lookup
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
          -- Take the context of the request ahead, else a context from the CAM
          target := CONTEXTS;
          if op.ahead_match & old.stage[2].kind = LOOKUP then
            if old.stage[2].decision != HIT
               & old.stage[2].key.endpoint = op.key.endpoint then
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

          if free_entry_id = PENDING_ENTRIES
             | (target = CONTEXTS & free_context_id = CONTEXTS) then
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
              alias c : s.context[free_context_id] do
                c.state := OPEN;
                c.key := op.key;
                c.stale := false;
              end;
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
          -- Accept the request from the intake queue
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
      elsif op.kind = SWEEP_STEP then
        for w : Way do
          if op.sweep_match[w] & old.valid[w] then
            s.valid[w] := false;
            undefine s.word[w];
          end;
        end;
      elsif op.kind = ANSWER then
        p2 := op;
      elsif op.kind = TABLE_WRITE then
        s.descriptor[0].current := true;
        s.descriptor[0].release := old.kind = DESCRIPTOR_INVALID;
        p2 := op;
      end;
    end;

    -- P0 issue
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
      if way = WAYS then
        way := victim;
      end;
      s.word[way].tag := old.context[fill].key;
      s.word[way].current := old.context[fill].current;
      s.valid[way] := true;
      s.context[fill].filled := true;

    case ANSWER_SOURCE:
      alias e : old.entry[answer] do
        alias c : old.context[e.context] do
          p0.kind := ANSWER;
          p0.id := e.id;
          p0.drain := false;
          if e.fault then
            p0.status := ACCESS_FAULT;
          elsif !c.ok then
            p0.status := WALK_FAULT;
          else
            p0.status := OK;
            p0.translation := c.key;
            p0.current := c.current;
          end;
        end;
      end;
      free_entry(s.entry[answer]);

    case INVALIDATION_SOURCE:
      if old.phase = TABLE_WAIT then
        p0.kind := TABLE_WRITE;
        s.phase := WRITING;
      else
        p0.kind := SWEEP_STEP;
        if old.kind = INV_PAGE then
          position := 1;
        else
          position := SWEEP_STEPS - old.steps_left + 1;
        end;
        for w : Way do
          p0.sweep_match[w] := false;
          if position = old.real_step & old.valid[w] then
            if old.kind = INV_PAGE then
              p0.sweep_match[w] := old.word[w].tag.endpoint = 0 & old.word[w].tag.page = 0;
            else
              p0.sweep_match[w] := old.word[w].tag.endpoint = 0;
            end;
          end;
        end;
        s.steps_left := old.steps_left - 1;
      end;
    else
    end;

    -- Walk engine result
    if walk < CONTEXTS then
      alias c : s.context[walk] do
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

    -- Close contexts that have filled and answered
    for c : ContextId do
      alias context : s.context[c] do
        if old.context[c].state = CLOSING & context.state = CLOSING then
          if context.closing_left = 1 then
            free_context(context);
          else
            context.closing_left := context.closing_left - 1;
          end;
        elsif context.state = DONE & entries_of(c) = 0
              & (context.filled | context.stale | !context.ok) then
          if FAULT = NO_CLOSING then
            free_context(context);
          else
            context.state := CLOSING;
            context.closing_left := CLOSING_CYCLES;
          end;
        end;
      end;
    end;

    -- Mark stale every context of the region or endpoint
    if marking then
      for c : ContextId do
        if old.context[c].state != FREE & s.context[c].state != FREE then
          if s.context[c].key.endpoint = 0 then
            s.context[c].stale := true;
          end;
        end;
      end;
    end;

    -- Invalidation sequence
    if start > 0 then
      s.real_step := start;
      if memory_kind(old.kind) then
        s.memory_changed := true;
        s.phase := SWEEP;
        s.walk_cache_clear_pending := true;
        if old.kind = INV_PAGE then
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

    -- Start the drain once the sweep, the walk-cache clear and the stale contexts are done
    if old.phase = SWEEP & old.steps_left = 0 & old.stage[1].kind != SWEEP_STEP
       & !old.walk_cache_clear_pending
       & !exists c : ContextId do old.context[c].state != FREE & old.context[c].stale end then
      if FAULT = BUSY_CLEARED_BEFORE_DRAIN then
        s.phase := FINISHED;
      else
        s.phase := DRAIN;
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
    if s.phase = DRAIN then
      if !exists k : Stage do
           (s.stage[k].kind = LOOKUP | s.stage[k].kind = ANSWER) & s.stage[k].drain end
         & !exists k : OutputSlot do k < s.output_count & s.output[k].drain end then
        s.phase := FINISHED;
        undefine s.real_step;
        s.steps_left := 0;
      end;
    end;

    -- Take the presented request into the intake queue
    if old.presented.valid & old.intake_count < INTAKE_DEPTH then
      alias r : s.request[old.presented.id] do
        r.accepted := true;
        r.key := old.presented.key;
        r.fault := old.presented.fault;
      end;
      s.intake[s.intake_count] := old.presented.id;
      s.intake_count := s.intake_count + 1;
      undefine s.presented;
      s.presented.valid := false;
    end;

    -- Arbiter state
    s.lookup_refused := lookup_ready & source != LOOKUP_SOURCE;
    if source = FILL_SOURCE | source = ANSWER_SOURCE | source = INVALIDATION_SOURCE then
      s.rotation := (source_index(source) + 1) % 3;
    end;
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

invariant "no cache or walk holds a translation from before the invalidation once INV_BUSY is clear"
  s.phase = FINISHED ->
    (forall w : Way do
       (s.valid[w] & covered(s.kind, s.word[w].tag)) -> s.word[w].current
     end
     & (s.walk_cache[0].valid -> s.walk_cache[0].current)
     & forall c : ContextId do
         (s.context[c].state != FREE & s.context[c].state != OPEN
          & covered(s.kind, s.context[c].key)) ->
           (!s.context[c].stale & (isundefined(s.context[c].current) | s.context[c].current))
       end);

liveness "every accepted request is answered"
  forall r : RequestId do !s.request[r].accepted end;
