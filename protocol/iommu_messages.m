-- Autunite-IOMMU translation messages

const
  ENDPOINTS : 1;
  PAGES : 2;
  WAYS : 2;
  CONTEXTS : 2;
  PENDING_ENTRIES : 2;
  REQUESTS : 2;
  PIPE_DEPTH : 3;
  OUTPUT_DEPTH : 2;
  SWEEP_STEPS : 2;

  -- broken variants
  FAULT : 0;
  BUSY_CLEARED_BEFORE_DRAIN : 1;
  STALE_CONTEXT_FILLS : 2;
  FREE_BEFORE_FILL_PASSES : 3;
  WALK_CACHE_NOT_BLOCKED : 4;
  ANSWER_KEEPS_ENTRY : 5;
  WAIT_IN_P1 : 6;
  MARK_DURING_LOOKUP : 7;
  ALL_SKIPS_CONTEXTS : 8;
  ALL_SKIPS_WAYS : 9;
  ALL_WALK_CACHE_LOOKUP_OPEN : 10;
  ALL_WALK_CACHE_FILL_OPEN : 11;

type
  Endpoint : 0..ENDPOINTS-1;
  Page : 0..PAGES-1;
  Way : 0..WAYS-1;
  ContextId : 0..CONTEXTS-1;
  EntryId : 0..PENDING_ENTRIES-1;
  RequestId : scalarset(REQUESTS);
  PipeSlot : 0..PIPE_DEPTH-1;
  PipeCount : 0..PIPE_DEPTH;
  OutputSlot : 0..OUTPUT_DEPTH-1;
  OutputCount : 0..OUTPUT_DEPTH;
  Step : 0..SWEEP_STEPS;
  Count : 0..7;

  Key : record
    endpoint : Endpoint;
    page : Page;
  end;

  Kind : enum { INV_ENDPOINT, INV_PAGE, INV_ALL, DESCRIPTOR_VALID, DESCRIPTOR_INVALID };
  Phase : enum { IDLE, TABLE_WAIT, WRITING, STARTING, SWEEP, DRAIN };
  RequestState : enum { FREE_ID, QUEUED, IN_PIPE, WAITING, ANSWERING, RESPONDING };
  ContextState : enum { FREE, WALKING, DONE, CLOSING };
  Status : enum { OK, UNROUTED, WALK_FAULT };

  -- P0 to P1 channel and output buffer
  MessageType : enum { LOOKUP_RESULT, ANSWER, FILL, SWEEP_STEP, DESCRIPTOR_WRITE, DRAIN_MARK, RESPONSE };
  WalkMessage : enum { NO_WALK_MESSAGE, WALK_READ, WALK_RETURN };

  Message : record
    message : MessageType;
    id : RequestId;
    key : Key;
    match : array [Way] of boolean;
    match_current : array [Way] of boolean;
    context : ContextId;
    status : Status;
    translation : Key;
    current : boolean;
  end;

  Request : record
    state : RequestState;
    key : Key;
  end;

  Context : record
    state : ContextState;
    key : Key;
    stale : boolean;
    filled : boolean;
    fill_passed : boolean;
    answers_in_flight : Count;
    walk : WalkMessage;
    ok : boolean;
    current : boolean;
    upper_current : boolean;
    full_walk : boolean;
  end;

  Entry : record
    valid : boolean;
    id : RequestId;
    context : ContextId;
  end;

  Word : record
    tag : Key;
    current : boolean;
  end;

  WalkCacheEntry : record
    valid : boolean;
    current : boolean;
  end;

  Descriptor : record
    current : boolean;
    release : boolean;
  end;

var
  request : array [RequestId] of Request;
  pipe : array [PipeSlot] of Message;
  pipe_count : PipeCount;
  output : array [OutputSlot] of Message;
  output_count : OutputCount;
  word : array [Way] of Word;
  valid : array [Way] of boolean;
  context : array [ContextId] of Context;
  entry : array [EntryId] of Entry;
  walk_cache : array [Endpoint] of WalkCacheEntry;
  descriptor : array [Endpoint] of Descriptor;
  memory_changed : boolean;
  phase : Phase;
  kind : Kind;
  start_in_flight : boolean;
  steps_left : Step;
  walk_cache_clear_in_flight : boolean;

-- Invalidation scope

function memory_kind(k : Kind) : boolean;
begin
  return k = INV_ENDPOINT | k = INV_PAGE | k = INV_ALL;
end;

function covered(key : Key) : boolean;
begin
  if phase = IDLE then
    return false;
  end;
  if kind = INV_ALL then
    return true;
  elsif kind = INV_PAGE then
    return key.endpoint = 0 & key.page = 0;
  end;
  return key.endpoint = 0;
end;

-- Invalidate all matches every endpoint where the others match endpoint 0.
-- The broken variants drop the match for the other endpoints in one place.
function endpoint_matched(endpoint : Endpoint; skip : 0..11) : boolean;
begin
  return endpoint = 0 | (kind = INV_ALL & FAULT != skip);
end;

function walk_cache_blocked(endpoint : Endpoint; fill : boolean) : boolean;
begin
  if FAULT = WALK_CACHE_NOT_BLOCKED | !(phase = SWEEP | phase = DRAIN) then
    return false;
  elsif fill then
    return endpoint_matched(endpoint, ALL_WALK_CACHE_FILL_OPEN);
  end;
  return endpoint_matched(endpoint, ALL_WALK_CACHE_LOOKUP_OPEN);
end;

-- Data read now is newer than the invalidation
function changed(descriptor_current : boolean) : boolean;
begin
  if phase = IDLE then
    return false;
  elsif memory_kind(kind) then
    return memory_changed;
  end;
  return descriptor_current;
end;

procedure push_pipe(m : Message);
begin
  if pipe_count = PIPE_DEPTH then
    error "P0 to P1 channel overflow";
  end;
  pipe[pipe_count] := m;
  pipe_count := pipe_count + 1;
end;

procedure pop_pipe();
begin
  for k : PipeSlot do
    if k + 1 < pipe_count then
      pipe[k] := pipe[k + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure push_output(m : Message);
begin
  if output_count = OUTPUT_DEPTH then
    error "output buffer overflow";
  end;
  output[output_count] := m;
  output_count := output_count + 1;
end;

procedure pop_output();
begin
  for k : OutputSlot do
    if k + 1 < output_count then
      output[k] := output[k + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];
end;

procedure respond(id : RequestId; status : Status; translation : Key; current : boolean);
var
  m : Message;
begin
  undefine m;
  m.message := RESPONSE;
  m.id := id;
  m.status := status;
  if status = OK then
    m.translation := translation;
    m.current := current;
  end;
  push_output(m);
  request[id].state := RESPONDING;
end;

function entries_of(c : ContextId) : Count;
var
  count : Count;
begin
  count := 0;
  for i : EntryId do
    if entry[i].valid then
      if entry[i].context = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_context(c : ContextId);
begin
  undefine context[c];
  context[c].state := FREE;
  context[c].walk := NO_WALK_MESSAGE;
end;

-- A closing context is freed only when its fill and its answers have passed
-- P1. This stands in for the two Closing cycles of the pipeline.
procedure settle(c : ContextId);
begin
  alias x : context[c] do
    if x.state = DONE & entries_of(c) = 0 & (x.filled | x.stale | !x.ok) then
      x.state := CLOSING;
    end;
    if x.state = CLOSING & x.answers_in_flight = 0
       & (!x.filled | x.fill_passed | FAULT = FREE_BEFORE_FILL_PASSES) then
      free_context(c);
    end;
  end;
end;

function old_translation_present() : boolean;
begin
  for w : Way do
    if valid[w] then
      if covered(word[w].tag) & !word[w].current then
        return true;
      end;
    end;
  end;
  for e : Endpoint do
    if walk_cache[e].valid & (e = 0 | kind = INV_ALL) then
      if !walk_cache[e].current then
        return true;
      end;
    end;
  end;
  for c : ContextId do
    if context[c].state = DONE | context[c].state = CLOSING then
      if context[c].ok & covered(context[c].key) & !context[c].current then
        return true;
      end;
    end;
    if context[c].walk = WALK_RETURN then
      if context[c].ok & covered(context[c].key) & !context[c].current then
        return true;
      end;
    end;
  end;
  for k : PipeSlot do
    if k < pipe_count & pipe[k].message = LOOKUP_RESULT then
      if covered(pipe[k].key) then
        for w : Way do
          if pipe[k].match[w] & valid[w] & !pipe[k].match_current[w] then
            return true;
          end;
        end;
      end;
    end;
  end;
  for k : OutputSlot do
    if k < output_count & output[k].message = RESPONSE then
      if output[k].status = OK then
        if covered(output[k].translation) & !output[k].current then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Clear every current bit when INV_BUSY clears, so that the next
-- invalidation starts from the same states
procedure forget_changes();
begin
  memory_changed := false;
  for e : Endpoint do
    descriptor[e].current := false;
    if walk_cache[e].valid then
      walk_cache[e].current := false;
    end;
  end;
  for w : Way do
    if valid[w] then
      word[w].current := false;
    end;
  end;
  for c : ContextId do
    if context[c].state != FREE then
      if !isundefined(context[c].current) then
        context[c].current := false;
      end;
      if !isundefined(context[c].upper_current) then
        context[c].upper_current := false;
      end;
    end;
  end;
  for k : PipeSlot do
    if k < pipe_count & pipe[k].message = LOOKUP_RESULT then
      for w : Way do
        pipe[k].match_current[w] := false;
      end;
    end;
  end;
  for k : OutputSlot do
    if k < output_count & output[k].message = RESPONSE then
      if output[k].status = OK then
        output[k].current := false;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
  for r : RequestId do
    undefine request[r];
    request[r].state := FREE_ID;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine output;
  output_count := 0;
  undefine word;
  for w : Way do
    valid[w] := false;
  end;
  for c : ContextId do
    free_context(c);
  end;
  for i : EntryId do
    undefine entry[i];
    entry[i].valid := false;
  end;
  for e : Endpoint do
    undefine walk_cache[e];
    walk_cache[e].valid := false;
    descriptor[e].current := false;
    descriptor[e].release := false;
  end;
  memory_changed := false;
  phase := IDLE;
  undefine kind;
  start_in_flight := false;
  steps_left := 0;
  walk_cache_clear_in_flight := false;
end;

-- Request handshake

ruleset id : RequestId; endpoint : Endpoint; page : Page do
  rule "request"
    request[id].state = FREE_ID
  ==>
    request[id].state := QUEUED;
    request[id].key.endpoint := endpoint;
    request[id].key.page := page;
  end;
end;

-- P0 lookup

ruleset id : RequestId do
  rule "issue lookup"
    request[id].state = QUEUED & pipe_count < PIPE_DEPTH
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.message := LOOKUP_RESULT;
    m.id := id;
    m.key := request[id].key;

    -- Read the ways
    for w : Way do
      m.match[w] := false;
      m.match_current[w] := false;
      if valid[w] then
        if word[w].tag = m.key then
          m.match[w] := true;
          m.match_current[w] := word[w].current;
        end;
      end;
    end;
    push_pipe(m);
    request[id].state := IN_PIPE;
  end;
end;

-- P0 fill

ruleset c : ContextId; victim : Way do
  rule "issue fill"
    context[c].state = DONE & pipe_count < PIPE_DEPTH
    & (!isundefined(context[c].ok) & context[c].ok)
    & !context[c].filled
    & (!context[c].stale | FAULT = STALE_CONTEXT_FILLS)
    & (victim = 0 | (valid[0] & valid[WAYS - 1]))
  ==>
  var
    m : Message;
    way : 0..WAYS;
  begin
    if context[c].stale then
      error "stale context fills the translation cache";
    end;

    -- Write the lowest invalid way
    way := WAYS;
    for w : Way do
      if way = WAYS & !valid[w] then
        way := w;
      end;
    end;
    if way = WAYS then
      way := victim;
    end;
    word[way].tag := context[c].key;
    word[way].current := context[c].current;
    valid[way] := true;
    context[c].filled := true;

    undefine m;
    m.message := FILL;
    m.context := c;
    push_pipe(m);
  end;
end;

-- P0 answer

ruleset i : EntryId do
  rule "issue answer"
    entry[i].valid & pipe_count < PIPE_DEPTH
    & context[entry[i].context].state = DONE
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.message := ANSWER;
    m.id := entry[i].id;
    m.context := entry[i].context;
    push_pipe(m);
    request[entry[i].id].state := ANSWERING;
    context[entry[i].context].answers_in_flight := context[entry[i].context].answers_in_flight + 1;
    if FAULT != ANSWER_KEEPS_ENTRY then
      undefine entry[i];
      entry[i].valid := false;
    end;
  end;
end;

-- P0 sweep step and table write

rule "issue sweep step"
  phase = SWEEP & steps_left > 0 & pipe_count < PIPE_DEPTH
==>
var
  m : Message;
begin
  undefine m;
  m.message := SWEEP_STEP;
  for w : Way do
    m.match[w] := false;
    if steps_left = SWEEP_STEPS | kind = INV_PAGE then
      if valid[w] then
        m.match[w] := endpoint_matched(word[w].tag.endpoint, ALL_SKIPS_WAYS)
          & (kind != INV_PAGE | word[w].tag.page = 0);
      end;
    end;
  end;
  push_pipe(m);
  steps_left := steps_left - 1;
end;

rule "issue descriptor write"
  phase = TABLE_WAIT & pipe_count < PIPE_DEPTH
==>
var
  m : Message;
begin
  undefine m;
  m.message := DESCRIPTOR_WRITE;
  push_pipe(m);
  phase := WRITING;
end;

-- P1 delivery

rule "deliver lookup result"
  pipe_count > 0 & pipe[0].message = LOOKUP_RESULT & output_count < OUTPUT_DEPTH
==>
var
  m : Message;
  hit : 0..WAYS;
  target : 0..CONTEXTS;
  free_context_id : 0..CONTEXTS;
  free_entry_id : 0..PENDING_ENTRIES;
begin
  m := pipe[0];
  if request[m.id].state != IN_PIPE then
    error "lookup result for a request that is not in the pipeline";
  end;

  -- Check the valid bits, the contexts and the entries
  hit := WAYS;
  for w : Way do
    if hit = WAYS & m.match[w] & valid[w] then
      hit := w;
    end;
  end;

  target := CONTEXTS;
  free_context_id := CONTEXTS;
  for c : ContextId do
    if context[c].state != FREE then
      if target = CONTEXTS & !context[c].stale & context[c].key = m.key then
        target := c;
      end;
    elsif free_context_id = CONTEXTS then
      free_context_id := c;
    end;
  end;
  free_entry_id := PENDING_ENTRIES;
  for i : EntryId do
    if free_entry_id = PENDING_ENTRIES & !entry[i].valid then
      free_entry_id := i;
    end;
  end;

  -- Decide
  if descriptor[m.key.endpoint].release then
    pop_pipe();
    respond(m.id, UNROUTED, m.key, false);
  elsif hit < WAYS then
    pop_pipe();
    respond(m.id, OK, m.key, m.match_current[hit]);
  elsif free_entry_id = PENDING_ENTRIES | (target = CONTEXTS & free_context_id = CONTEXTS) then
    -- Cancel and replay
    if FAULT != WAIT_IN_P1 then
      pop_pipe();
      request[m.id].state := QUEUED;
    end;
  else
    pop_pipe();
    if target = CONTEXTS then
      -- Allocate
      target := free_context_id;
      alias x : context[target] do
        undefine x;
        x.state := WALKING;
        x.key := m.key;
        x.stale := false;
        x.filled := false;
        x.fill_passed := false;
        x.answers_in_flight := 0;
        x.walk := WALK_READ;
        x.upper_current := changed(descriptor[m.key.endpoint].current);
      end;
    elsif context[target].state = CLOSING then
      -- Merge, back to Done if closing
      context[target].state := DONE;
    end;
    entry[free_entry_id].valid := true;
    entry[free_entry_id].id := m.id;
    entry[free_entry_id].context := target;
    request[m.id].state := WAITING;
  end;
end;

rule "deliver answer"
  pipe_count > 0 & pipe[0].message = ANSWER & output_count < OUTPUT_DEPTH
==>
var
  m : Message;
begin
  m := pipe[0];
  pop_pipe();
  alias x : context[m.context] do
    if (x.state != DONE & x.state != CLOSING) | x.answers_in_flight = 0 then
      error "answer for a context that is no longer there";
    end;
    if request[m.id].state != ANSWERING then
      error "answer for a request that is not waiting for it";
    end;
    if x.ok then
      respond(m.id, OK, x.key, x.current);
    else
      respond(m.id, WALK_FAULT, x.key, false);
    end;
    x.answers_in_flight := x.answers_in_flight - 1;
  end;
  settle(m.context);
end;

rule "deliver fill"
  pipe_count > 0 & pipe[0].message = FILL
==>
var
  c : ContextId;
begin
  c := pipe[0].context;
  pop_pipe();
  if context[c].state = FREE then
    if FAULT != FREE_BEFORE_FILL_PASSES then
      error "fill passed P1 after its context was freed";
    end;
  else
    if !context[c].filled | context[c].fill_passed then
      error "fill passed P1 for a context that has no fill in flight";
    end;
    context[c].fill_passed := true;
    settle(c);
  end;
end;

rule "deliver sweep step"
  pipe_count > 0 & pipe[0].message = SWEEP_STEP
==>
begin
  if phase != SWEEP then
    error "sweep step outside an invalidation";
  end;
  for w : Way do
    if pipe[0].match[w] & valid[w] then
      valid[w] := false;
      undefine word[w];
    end;
  end;
  pop_pipe();
end;

rule "deliver descriptor write"
  pipe_count > 0 & pipe[0].message = DESCRIPTOR_WRITE
==>
begin
  if phase != WRITING then
    error "descriptor write without a table access";
  end;
  pop_pipe();
  descriptor[0].current := true;
  descriptor[0].release := kind = DESCRIPTOR_INVALID;
  phase := STARTING;
  start_in_flight := true;
end;

rule "deliver drain mark"
  pipe_count > 0 & pipe[0].message = DRAIN_MARK & output_count < OUTPUT_DEPTH
==>
var
  m : Message;
begin
  if phase != DRAIN then
    error "drain mark outside a drain";
  end;
  m := pipe[0];
  pop_pipe();
  push_output(m);
end;

-- Response port

rule "response"
  output_count > 0 & output[0].message = RESPONSE
==>
begin
  alias m : output[0] do
    if request[m.id].state != RESPONDING then
      error "response for a request that is not outstanding";
    end;
    if m.status = OK & m.translation != request[m.id].key then
      error "response carries the translation of another page";
    end;
    undefine request[m.id];
    request[m.id].state := FREE_ID;
  end;
  pop_output();
end;

rule "clear INV_BUSY"
  output_count > 0 & output[0].message = DRAIN_MARK
==>
begin
  if phase != DRAIN then
    error "drain mark reached the port outside a drain";
  end;
  pop_output();
  if old_translation_present() then
    error "translation from before the invalidation can be used after INV_BUSY cleared";
  end;
  phase := IDLE;
  undefine kind;
  forget_changes();
end;

-- Walk engine and memory

ruleset c : ContextId; ok : boolean do
  rule "walk read"
    context[c].walk = WALK_READ
  ==>
  var
    use_walk_cache : boolean;
  begin
    if context[c].state != WALKING then
      error "walk read for a context that is not walking";
    end;
    alias x : context[c] do
      use_walk_cache := walk_cache[x.key.endpoint].valid & !walk_cache_blocked(x.key.endpoint, false);
      x.upper_current := x.upper_current & changed(true);
      x.full_walk := !use_walk_cache;
      x.ok := ok;
      if !ok | !covered(x.key) then
        x.current := false;
      elsif use_walk_cache then
        x.current := x.upper_current & walk_cache[x.key.endpoint].current;
      else
        x.current := x.upper_current;
      end;
      x.walk := WALK_RETURN;
    end;
  end;
end;

ruleset c : ContextId do
  rule "walk return"
    context[c].walk = WALK_RETURN
  ==>
  begin
    alias x : context[c] do
      if x.state != WALKING then
        error "walk return for a context that is not walking";
      end;
      x.state := DONE;
      x.walk := NO_WALK_MESSAGE;
      if x.ok & x.full_walk & !walk_cache_blocked(x.key.endpoint, true) then
        walk_cache[x.key.endpoint].valid := true;
        walk_cache[x.key.endpoint].current := x.upper_current;
      end;
      if !x.ok then
        undefine x.current;
      end;
      undefine x.upper_current;
      undefine x.full_walk;
    end;
    settle(c);
  end;
end;

-- Invalidation start and descriptor write

-- Invalidate all is the same as by endpoint with one endpoint, so it is
-- left out of such runs.
ruleset k : Kind do
  rule "start invalidation"
    phase = IDLE & (k = INV_ALL -> ENDPOINTS > 1)
  ==>
    kind := k;
    if memory_kind(k) then
      -- Software rewrites the tables in memory, then writes INV_CMD
      memory_changed := true;
      phase := STARTING;
      start_in_flight := true;
    else
      phase := TABLE_WAIT;
    end;
  end;
end;

-- Hold the mark while a lookup result is in the channel. In the pipeline the
-- only lookup between its read and its decision decides at the marking edge.
rule "mark stale"
  start_in_flight
  & (FAULT = MARK_DURING_LOOKUP
     | !exists k : PipeSlot do k < pipe_count & pipe[k].message = LOOKUP_RESULT end)
==>
begin
  if phase != STARTING then
    error "invalidation start while another is running";
  end;
  start_in_flight := false;

  -- Mark the contexts of the endpoint, the region or all
  for c : ContextId do
    if context[c].state != FREE then
      if endpoint_matched(context[c].key.endpoint, ALL_SKIPS_CONTEXTS) then
        context[c].stale := true;
      end;
    end;
  end;

  -- Start the sweep and the walk-cache clear
  phase := SWEEP;
  if kind = INV_PAGE then
    steps_left := 1;
  else
    steps_left := SWEEP_STEPS;
  end;
  walk_cache_clear_in_flight := true;
  for c : ContextId do
    settle(c);
  end;
end;

rule "clear walk cache"
  walk_cache_clear_in_flight
==>
begin
  if phase != SWEEP & phase != DRAIN then
    error "walk-cache clear outside an invalidation";
  end;
  walk_cache_clear_in_flight := false;

  -- Clear the region's set for a page, else the whole walk cache
  for e : Endpoint do
    if e = 0 | kind != INV_PAGE then
      undefine walk_cache[e];
      walk_cache[e].valid := false;
    end;
  end;
end;

rule "start drain"
  phase = SWEEP & steps_left = 0 & !walk_cache_clear_in_flight
  & !exists k : PipeSlot do k < pipe_count & pipe[k].message = SWEEP_STEP end
  & !exists c : ContextId do context[c].state != FREE & context[c].stale end
  & pipe_count < PIPE_DEPTH
==>
var
  m : Message;
begin
  phase := DRAIN;
  if FAULT = BUSY_CLEARED_BEFORE_DRAIN then
    if old_translation_present() then
      error "translation from before the invalidation can be used after INV_BUSY cleared";
    end;
    phase := IDLE;
    undefine kind;
    forget_changes();
  else
    undefine m;
    m.message := DRAIN_MARK;
    push_pipe(m);
  end;
end;

-- Properties

invariant "every request in flight is held by exactly one message or entry"
  forall r : RequestId do
    (request[r].state = WAITING ->
       exists i : EntryId do entry[i].valid & entry[i].id = r end)
    & ((request[r].state = IN_PIPE | request[r].state = ANSWERING) ->
       exists k : PipeSlot do k < pipe_count & (pipe[k].message = LOOKUP_RESULT | pipe[k].message = ANSWER)
         & pipe[k].id = r end)
    & (request[r].state = RESPONDING ->
       exists k : OutputSlot do k < output_count & output[k].message = RESPONSE & output[k].id = r end)
  end;

invariant "no tag sits in two valid ways of one set"
  forall w1 : Way do forall w2 : Way do
    (w1 < w2 & valid[w1] & valid[w2]) -> word[w1].tag != word[w2].tag
  end end;

liveness "every request is answered"
  forall r : RequestId do request[r].state = FREE_ID end;
