const
  SLOTS: 3;
  BEATS: 2;                     -- beats per vertex
  REFERENCES: 1;                -- slots per index word
  VARY_DEPTH: 2;                -- varying skid
  TOPO_DEPTH: 2;                -- topology port register and skid
  TOKEN_DEPTH: 1;               -- tokens between assembly and the pack
  IDS: 2;                       -- primitive IDs per batch
  MAX_AGE: 3;                   -- a window age of MAX_AGE matches no reference
  MAX_USES: 9;

  -- SCOPE
  QUERIES: true;
  BATCHES: false;
  POINTS_AND_LINE_STRIPS: false;

  -- RULES UNDER CHECK
  -- Each is true in the design. The failure runs set one of them false.
  BEAT_ORDER: true;             -- a beat waits for the older words that name its slot
  HEAD_COMPARE: true;           -- the compare includes the word at the head of assembly
  RELEASE_RULE: true;           -- the tiler reuses a held slot only after its release
  END_RULE: true;               -- no beat of the next capture before the end acknowledgement
  SKID_CHECK: true;             -- a reference takes no use while its beat is in the skid
  USE_PER_PRIMITIVE: true;      -- one use per vertex per primitive, not per reference
  HELD_CHECK: true;             -- a beat waits while assembly holds its slot

type
  SlotIndex: scalarset(SLOTS);
  BeatIndex: 0..BEATS-1;
  ReferenceIndex: 0..REFERENCES-1;
  ReferenceCount: 1..REFERENCES;
  PrimitiveId: 0..IDS-1;
  Age: 0..MAX_AGE;
  UseCount: 0..MAX_USES;
  Tag: 0..TOPO_DEPTH;
  HeldCount: 0..2;
  VertexIndex: 0..2;
  VertexCount: 1..3;

  Topology: enum { POINTS, LINE_LIST, LINE_STRIP, TRIANGLE_LIST, TRIANGLE_STRIP, TRIANGLE_FAN };
  WordKind: enum { WORD_INDEX, WORD_DRAW, WORD_BATCH_NEW, WORD_BATCH_REPLAY, WORD_CONFIG, WORD_BEGIN, WORD_END, WORD_QUERY };
  TokenKind: enum { PRIMITIVE, TOKEN_BATCH_NEW, TOKEN_BATCH_REPLAY, TOKEN_QUERY, TOKEN_END };
  ResponseKind: enum { QUERY_RESULT, END_ACK };
  Phase: enum { OUTSIDE, CAPTURE, ENDING };

  -- Ages count the vertices that the tiler has sent to a slot since the one
  -- meant, so a reference of age 0 names the newest.
  Reference: record
    slot: SlotIndex;
    age: Age;
  end;

  Vertex: record
    slot: SlotIndex;
    age: Age;
    carries: boolean;           -- holds one use of its slot
  end;

  Beat: record
    slot: SlotIndex;
    index: BeatIndex;
    age: Age;
    tag: Tag;                   -- words accepted ahead of it and not yet assembled
  end;

  Word: record
    kind: WordKind;
    count: ReferenceCount;
    references: array [ReferenceIndex] of Reference;
    restart: array [ReferenceIndex] of boolean;
    topology: Topology;
  end;

  Assembly: record
    topology: Topology;
    held_count: HeldCount;
    held: array [0..1] of Vertex;
  end;

  Token: record
    kind: TokenKind;
    size: VertexCount;
    vertices: array [VertexIndex] of Vertex;
    id: PrimitiveId;
  end;

var
  -- TILER
  phase: Phase;
  sendable: array [SlotIndex] of boolean;     -- every beat of the slot's vertex accepted in this capture
  vertex_open: boolean;
  vertex_slot: SlotIndex;
  vertex_beat: BeatIndex;
  tiler_view: Assembly;                       -- assembly as the tiler sees it after its own words
  query_outstanding: boolean;
  query_after_end: boolean;

  -- VARYING CHANNEL AND WINDOW
  vary_open: boolean;
  skid: array [0..VARY_DEPTH-1] of Beat;
  skid_count: 0..VARY_DEPTH;
  window: array [SlotIndex] of array [BeatIndex] of Age;
  uses: array [SlotIndex] of UseCount;

  -- TOPOLOGY CHANNEL AND ASSEMBLY
  words: array [0..TOPO_DEPTH-1] of Word;
  word_count: 0..TOPO_DEPTH;
  position: ReferenceIndex;                   -- next reference of the head word
  reserved: boolean;                          -- a use taken early, only without SKID_CHECK
  assembly: Assembly;
  next_id: PrimitiveId;
  end_pending: boolean;

  -- REPLAY AND PACK
  tokens: array [0..TOKEN_DEPTH-1] of Token;
  token_count: 0..TOKEN_DEPTH;
  expected_id: PrimitiveId;

  -- RESPONSES
  response_valid: boolean;      -- one response register
  response: ResponseKind;


-- USE COUNTS

procedure TakeUse(slot: SlotIndex);
begin
  assert uses[slot] < MAX_USES "use count bound of the model";
  uses[slot] := uses[slot] + 1;
end;

procedure ReturnUse(slot: SlotIndex);
begin
  assert uses[slot] > 0 "use returned that was never taken";
  uses[slot] := uses[slot] - 1;
end;


-- ASSEMBLY

function Needed(topology: Topology): HeldCount;
begin
  switch topology
  case POINTS:
    return 0;
  case LINE_LIST, LINE_STRIP:
    return 1;
  else
    return 2;
  end;
end;

procedure Hold(var a: Assembly; v: Vertex);
begin
  a.held[a.held_count] := v;
  a.held_count := a.held_count + 1;
end;

-- Counting is false for the tiler's own view, which holds no uses.
procedure Unhold(v: Vertex; counting: boolean);
begin
  if counting & v.carries then
    ReturnUse(v.slot);
  end;
end;

procedure Discard(var a: Assembly; counting: boolean);
begin
  for i: 0..1 do
    if i < a.held_count then
      Unhold(a.held[i], counting);
    end;
  end;
  a.held_count := 0;
  undefine a.held;
end;

-- Moves the use that a reference carries to the first primitive that reads it.
procedure Pass(var held: Vertex; var p: Token; k: VertexIndex);
begin
  p.vertices[k] := held;
  held.carries := false;
end;

procedure Advance(var a: Assembly; v: Vertex; counting: boolean; var p: Token; var formed: boolean);
var
  shifted: Vertex;
  kept: Vertex;
begin
  formed := a.held_count = Needed(a.topology);
  if !formed then
    Hold(a, v);
    return;
  end;

  undefine p;
  p.kind := PRIMITIVE;
  p.size := Needed(a.topology) + 1;
  for i: 0..1 do
    if i < a.held_count then
      Pass(a.held[i], p, i);
    end;
  end;
  p.vertices[a.held_count] := v;
  kept := v;
  kept.carries := false;

  switch a.topology
  case POINTS:
  case LINE_LIST, TRIANGLE_LIST:
    Discard(a, counting);
  case LINE_STRIP:
    Discard(a, counting);
    Hold(a, kept);
  case TRIANGLE_STRIP:
    shifted := a.held[1];
    Unhold(a.held[0], counting);
    a.held_count := 0;
    undefine a.held;
    Hold(a, shifted);
    Hold(a, kept);
  case TRIANGLE_FAN:
    Unhold(a.held[1], counting);
    a.held_count := 1;
    undefine a.held[1];
    Hold(a, kept);
  end;
end;

function HeldBy(a: Assembly; slot: SlotIndex): boolean;
begin
  for i: 0..1 do
    if i < a.held_count then
      if a.held[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A beat accepted before the head word and not yet written.
function BeatPending(slot: SlotIndex): boolean;
begin
  for i: 0..VARY_DEPTH-1 do
    if i < skid_count then
      if skid[i].slot = slot & skid[i].tag = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A word accepted before the beat and not yet assembled names its slot. The
-- words ahead of a beat are the first tag entries of the topology queue.
function OlderWordNames(b: Beat): boolean;
begin
  for i: 0..TOPO_DEPTH-1 do
    if i < b.tag & (HEAD_COMPARE | i > 0) then
      if words[i].kind = WORD_INDEX then
        for j: ReferenceIndex do
          if j < words[i].count then
            if words[i].references[j].slot = b.slot then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function HeadReady(): boolean;
begin
  return word_count > 0 & !end_pending;
end;

function HeadIsIndex(): boolean;
begin
  return HeadReady() & words[0].kind = WORD_INDEX;
end;

function HeadSlot(): SlotIndex;
begin
  return words[0].references[position].slot;
end;


-- QUEUES

procedure PopWord();
begin
  for i: 0..TOPO_DEPTH-1 do
    if i + 1 < word_count then
      words[i] := words[i + 1];
    end;
  end;
  word_count := word_count - 1;
  undefine words[word_count];
  position := 0;

  -- the beat order tags count words still ahead of each beat
  for i: 0..VARY_DEPTH-1 do
    if i < skid_count then
      if skid[i].tag > 0 then
        skid[i].tag := skid[i].tag - 1;
      end;
    end;
  end;
end;

procedure PushWord(w: Word);
begin
  words[word_count] := w;
  word_count := word_count + 1;
end;

procedure PushToken(t: Token);
begin
  tokens[token_count] := t;
  token_count := token_count + 1;
end;

procedure PopToken();
begin
  for i: 0..TOKEN_DEPTH-1 do
    if i + 1 < token_count then
      tokens[i] := tokens[i + 1];
    end;
  end;
  token_count := token_count - 1;
  undefine tokens[token_count];
end;

procedure PopBeat();
begin
  for i: 0..VARY_DEPTH-1 do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

procedure Respond(r: ResponseKind);
begin
  response := r;
  response_valid := true;
end;

procedure NextReference();
begin
  if position + 1 = words[0].count then
    PopWord();
  else
    position := position + 1;
  end;
end;


-- AGES

procedure Older(var age: Age);
begin
  if age < MAX_AGE then
    assert age < MAX_AGE - 1 "age bound of the model";
    age := age + 1;
  end;
end;

-- The tiler sends a new vertex to a slot. Everything in flight that names the
-- slot now names an older vertex.
procedure Renew(slot: SlotIndex);
begin
  for b: BeatIndex do
    if window[slot][b] < MAX_AGE then
      window[slot][b] := window[slot][b] + 1;
    end;
  end;

  for i: 0..VARY_DEPTH-1 do
    if i < skid_count then
      if skid[i].slot = slot then
        Older(skid[i].age);
      end;
    end;
  end;

  for i: 0..TOPO_DEPTH-1 do
    if i < word_count then
      if words[i].kind = WORD_INDEX then
        for j: ReferenceIndex do
          if j < words[i].count then
            if words[i].references[j].slot = slot then
              Older(words[i].references[j].age);
            end;
          end;
        end;
      end;
    end;
  end;

  for i: 0..1 do
    if i < assembly.held_count then
      if assembly.held[i].slot = slot then
        Older(assembly.held[i].age);
      end;
    end;
  end;

  for i: 0..TOKEN_DEPTH-1 do
    if i < token_count then
      if tokens[i].kind = PRIMITIVE then
        for k: VertexIndex do
          if k < tokens[i].size then
            if tokens[i].vertices[k].slot = slot then
              Older(tokens[i].vertices[k].age);
            end;
          end;
        end;
      end;
    end;
  end;

end;


-- DEAD CONTENTS

function InFlight(slot: SlotIndex; age: Age): boolean;
begin
  for i: 0..TOPO_DEPTH-1 do
    if i < word_count then
      if words[i].kind = WORD_INDEX then
        for j: ReferenceIndex do
          if j < words[i].count then
            if words[i].references[j].slot = slot & words[i].references[j].age = age then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  for i: 0..1 do
    if i < assembly.held_count then
      if assembly.held[i].slot = slot & assembly.held[i].age = age then
        return true;
      end;
    end;
  end;
  for i: 0..TOKEN_DEPTH-1 do
    if i < token_count then
      if tokens[i].kind = PRIMITIVE then
        for k: VertexIndex do
          if k < tokens[i].size then
            if tokens[i].vertices[k].slot = slot & tokens[i].vertices[k].age = age then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Whether anything can still compare an age of this slot: a reference in
-- flight, or the tiler naming its newest vertex later.
function Relevant(slot: SlotIndex; age: Age): boolean;
begin
  return InFlight(slot, age)
         | (age = 0 & (sendable[slot] | (vertex_open & vertex_slot = slot)));
end;

-- Ages that nothing can compare any more are set to MAX_AGE, so that states
-- differing only in dead contents are one state.
procedure Tidy();
begin
  for s: SlotIndex do
    for b: BeatIndex do
      if window[s][b] < MAX_AGE then
        if !Relevant(s, window[s][b]) then
          window[s][b] := MAX_AGE;
        end;
      end;
    end;
  end;
  for i: 0..VARY_DEPTH-1 do
    if i < skid_count then
      if skid[i].age < MAX_AGE then
        if !Relevant(skid[i].slot, skid[i].age) then
          skid[i].age := MAX_AGE;
        end;
      end;
    end;
  end;
end;


-- TILER

function TilerBeatPhase(): boolean;
begin
  return phase = CAPTURE | (!END_RULE & phase = ENDING);
end;

function VaryReady(): boolean;
begin
  return vary_open & skid_count < VARY_DEPTH;
end;

function TopoReady(): boolean;
begin
  return word_count < TOPO_DEPTH & !end_pending;
end;

procedure SendBeat();
var
  b: Beat;
begin
  b.slot := vertex_slot;
  b.index := vertex_beat;
  b.age := 0;
  b.tag := word_count;
  skid[skid_count] := b;
  skid_count := skid_count + 1;
  if vertex_beat = BEATS - 1 then
    vertex_open := false;
    undefine vertex_slot;
    undefine vertex_beat;
    sendable[b.slot] := true;
  else
    vertex_beat := vertex_beat + 1;
  end;
end;

ruleset slot: SlotIndex do
  rule "tiler starts a vertex"
    TilerBeatPhase() & !vertex_open & VaryReady()
    & (!RELEASE_RULE | !HeldBy(tiler_view, slot))
  ==>
  begin
    Renew(slot);
    sendable[slot] := false;
    vertex_open := true;
    vertex_slot := slot;
    vertex_beat := 0;
    SendBeat();
    Tidy();
  end;
end;

rule "tiler sends a beat"
  TilerBeatPhase() & vertex_open & VaryReady()
==>
begin
  SendBeat();
end;

procedure SendIndex(count: ReferenceCount; first: SlotIndex; second: SlotIndex;
                    restart_first: boolean; restart_second: boolean);
var
  w: Word;
  v: Vertex;
  p: Token;
  formed: boolean;
begin
  undefine w;
  w.kind := WORD_INDEX;
  w.count := count;
  w.references[0].slot := first;
  w.references[0].age := 0;
  w.restart[0] := restart_first;
  if count = 2 then
    w.references[1].slot := second;
    w.references[1].age := 0;
    w.restart[1] := restart_second;
  end;
  PushWord(w);

  for j: ReferenceIndex do
    if j < count then
      if w.restart[j] then
        Discard(tiler_view, false);
      end;
      v.slot := w.references[j].slot;
      v.age := 0;
      v.carries := false;
      Advance(tiler_view, v, false, p, formed);
    end;
  end;
end;

ruleset first: SlotIndex; restart_first: boolean do
  rule "tiler sends a one-slot index word"
    phase = CAPTURE & TopoReady() & sendable[first]
  ==>
  begin
    SendIndex(1, first, first, restart_first, false);
  end;
end;

ruleset first: SlotIndex; second: SlotIndex; restart_first: boolean; restart_second: boolean do
  rule "tiler sends a two-slot index word"
    REFERENCES = 2 & phase = CAPTURE & TopoReady() & sendable[first] & sendable[second]
  ==>
  begin
    SendIndex(2, first, second, restart_first, restart_second);
  end;
end;

ruleset topology: Topology do
  rule "tiler sends a draw word"
    phase = CAPTURE & TopoReady()
    & (POINTS_AND_LINE_STRIPS | (topology != POINTS & topology != LINE_STRIP))
  ==>
  var
    w: Word;
  begin
    undefine w;
    w.kind := WORD_DRAW;
    w.topology := topology;
    PushWord(w);
    Discard(tiler_view, false);
    tiler_view.topology := topology;
  end;
end;

ruleset replay: boolean do
  rule "tiler sends a batch word"
    BATCHES & phase = CAPTURE & TopoReady()
  ==>
  var
    w: Word;
  begin
    undefine w;
    w.kind := replay ? WORD_BATCH_REPLAY : WORD_BATCH_NEW;
    PushWord(w);
  end;
end;

rule "tiler sends an end"
  phase = CAPTURE & TopoReady() & !vertex_open
==>
var
  w: Word;
begin
  undefine w;
  w.kind := WORD_END;
  PushWord(w);
  Discard(tiler_view, false);
  phase := ENDING;
  for s: SlotIndex do
    sendable[s] := false;
  end;
  Tidy();
end;

rule "tiler sends a query"
  QUERIES & TopoReady() & !query_outstanding
==>
var
  w: Word;
begin
  undefine w;
  w.kind := WORD_QUERY;
  PushWord(w);
  query_outstanding := true;
  query_after_end := phase = ENDING;
end;

rule "tiler sends a config word"
  phase = OUTSIDE & TopoReady()
==>
var
  w: Word;
begin
  undefine w;
  w.kind := WORD_CONFIG;
  PushWord(w);
end;

rule "tiler sends a begin"
  phase = OUTSIDE & TopoReady()
==>
var
  w: Word;
begin
  undefine w;
  w.kind := WORD_BEGIN;
  PushWord(w);
  phase := CAPTURE;
end;

rule "tiler takes a response"
  response_valid
==>
var
  r: ResponseKind;
begin
  r := response;
  response_valid := false;
  undefine response;
  switch r
  case QUERY_RESULT:
    assert query_outstanding "query result without a query";
    query_outstanding := false;
    undefine query_after_end;
  case END_ACK:
    assert phase = ENDING "end acknowledgement without an end";
    assert !query_outstanding | query_after_end "end acknowledged ahead of an earlier query";
    if query_outstanding then
      query_after_end := false;
    end;
    phase := OUTSIDE;
  end;
end;


-- INTAKE

rule "intake writes a beat"
  skid_count > 0
  & (!BEAT_ORDER | !OlderWordNames(skid[0]))
  & uses[skid[0].slot] = 0
  & (!HELD_CHECK | !HeldBy(assembly, skid[0].slot))
==>
var
  old: Age;
begin
  old := window[skid[0].slot][skid[0].index];
  assert old = skid[0].age | !InFlight(skid[0].slot, old)
    "no vertex is overwritten while a reference in flight needs it";
  window[skid[0].slot][skid[0].index] := skid[0].age;
  PopBeat();
end;


-- ASSEMBLY

rule "assembly applies a restart"
  HeadIsIndex() & words[0].restart[position]
==>
begin
  Discard(assembly, true);
  words[0].restart[position] := false;
  Tidy();
end;

-- Only with SKID_CHECK false: the reference joins the count before it waits.
rule "assembly reserves a use early"
  !SKID_CHECK & HeadIsIndex() & !words[0].restart[position]
  & BeatPending(HeadSlot()) & !reserved
==>
begin
  TakeUse(HeadSlot());
  reserved := true;
end;

rule "assembly takes a reference"
  HeadIsIndex() & !words[0].restart[position]
  & !BeatPending(HeadSlot())
  & (assembly.held_count < Needed(assembly.topology) | token_count < TOKEN_DEPTH)
==>
var
  v: Vertex;
  p: Token;
  formed: boolean;
begin
  v.slot := HeadSlot();
  v.age := words[0].references[position].age;
  v.carries := !USE_PER_PRIMITIVE;
  if reserved then
    ReturnUse(v.slot);
    reserved := false;
  end;
  if v.carries then
    TakeUse(v.slot);
  end;

  Advance(assembly, v, true, p, formed);
  if formed then
    p.id := next_id;
    next_id := (next_id + 1) % IDS;
    if USE_PER_PRIMITIVE then
      for k: VertexIndex do
        if k < p.size then
          p.vertices[k].carries := true;
          TakeUse(p.vertices[k].slot);
        end;
      end;
    end;
    PushToken(p);
  end;
  NextReference();
  Tidy();
end;

rule "assembly decodes a draw word"
  HeadReady() & words[0].kind = WORD_DRAW
==>
begin
  Discard(assembly, true);
  assembly.topology := words[0].topology;
  PopWord();
  Tidy();
end;

rule "assembly decodes a begin"
  HeadReady() & words[0].kind = WORD_BEGIN
==>
begin
  vary_open := true;
  PopWord();
end;

-- A new declaration changes the compaction, so every vertex already in the
-- window becomes unreadable.
rule "assembly decodes a config word"
  HeadReady() & words[0].kind = WORD_CONFIG
==>
begin
  for s: SlotIndex do
    for b: BeatIndex do
      window[s][b] := MAX_AGE;
    end;
  end;
  PopWord();
end;

rule "assembly decodes a marker"
  HeadReady()
  & (words[0].kind = WORD_END | words[0].kind = WORD_QUERY
     | words[0].kind = WORD_BATCH_NEW | words[0].kind = WORD_BATCH_REPLAY)
  & token_count < TOKEN_DEPTH
==>
var
  t: Token;
begin
  undefine t;
  switch words[0].kind
  case WORD_END:
    Discard(assembly, true);
    t.kind := TOKEN_END;
    end_pending := true;
    vary_open := false;
  case WORD_QUERY:
    t.kind := TOKEN_QUERY;
    t.id := next_id;
  case WORD_BATCH_NEW:
    t.kind := TOKEN_BATCH_NEW;
    next_id := 0;
  case WORD_BATCH_REPLAY:
    t.kind := TOKEN_BATCH_REPLAY;
    next_id := 0;
  end;
  PushToken(t);
  PopWord();
  Tidy();
end;


-- REPLAY AND PACK

-- The skip decision is free here. Its correctness is the replay model's.
-- A primitive's vertices are read in one step. Reading them one by one adds
-- nothing, because a slot named twice keeps a use until its last read.
ruleset skip: boolean do
  rule "pack takes a token"
    token_count > 0
    & (tokens[0].kind = PRIMITIVE | !skip)
    & (tokens[0].kind != TOKEN_QUERY & tokens[0].kind != TOKEN_END | !response_valid)
  ==>
  var
    t: Token;
  begin
    t := tokens[0];
    PopToken();
    switch t.kind
    case PRIMITIVE:
      for k: VertexIndex do
        if k < t.size then
          if !skip then
            for b: BeatIndex do
              assert window[t.vertices[k].slot][b] = t.vertices[k].age
                "primitive reads the vertex that the tiler meant";
            end;
          end;
          if t.vertices[k].carries then
            ReturnUse(t.vertices[k].slot);
          end;
        end;
      end;
      assert t.id = expected_id "primitives complete in topology order";
      expected_id := (expected_id + 1) % IDS;
    case TOKEN_BATCH_NEW, TOKEN_BATCH_REPLAY:
      expected_id := 0;
    case TOKEN_QUERY:
      assert t.id = expected_id "query counts exactly the primitives ahead of it";
      Respond(QUERY_RESULT);
    case TOKEN_END:
      Respond(END_ACK);
      end_pending := false;
    end;
    Tidy();
  end;
end;


-- START

startstate "reset"
begin
  phase := OUTSIDE;
  for s: SlotIndex do
    sendable[s] := false;
    uses[s] := 0;
    for b: BeatIndex do
      window[s][b] := MAX_AGE;
    end;
  end;
  vertex_open := false;
  undefine vertex_slot;
  undefine vertex_beat;
  tiler_view.topology := TRIANGLE_LIST;
  tiler_view.held_count := 0;
  undefine tiler_view.held;
  query_outstanding := false;
  undefine query_after_end;

  vary_open := false;
  undefine skid;
  skid_count := 0;

  undefine words;
  word_count := 0;
  position := 0;
  reserved := false;
  assembly := tiler_view;
  next_id := 0;
  end_pending := false;

  undefine tokens;
  token_count := 0;
  expected_id := 0;

  response_valid := false;
  undefine response;
end;


-- PROPERTIES

function UsesInFlight(slot: SlotIndex): UseCount;
var
  n: 0..MAX_USES*4;
begin
  n := 0;
  for i: 0..1 do
    if i < assembly.held_count then
      if assembly.held[i].slot = slot then
        if assembly.held[i].carries then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: 0..TOKEN_DEPTH-1 do
    if i < token_count then
      if tokens[i].kind = PRIMITIVE then
        for k: VertexIndex do
          if k < tokens[i].size then
            if tokens[i].vertices[k].slot = slot & tokens[i].vertices[k].carries then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  if reserved then
    if HeadSlot() = slot then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every use count equals the uses in flight"
  forall s: SlotIndex do
    uses[s] = UsesInFlight(s)
  end;

cover "a word still names the old vertex of a reused slot"
  exists i: 0..TOPO_DEPTH-1 do
    i < word_count & words[i].kind = WORD_INDEX
    & exists j: ReferenceIndex do
        j < words[i].count & words[i].references[j].age > 0
      end
  end;

cover "a beat waits for an earlier word that names its slot"
  skid_count > 0 & OlderWordNames(skid[0]) & uses[skid[0].slot] = 0;

cover "a beat may be written ahead of an earlier word"
  skid_count > 0 & skid[0].tag > 0 & !OlderWordNames(skid[0])
  & uses[skid[0].slot] = 0 & !HeldBy(assembly, skid[0].slot);

cover "a beat waits for a held vertex that no older word names"
  skid_count > 0 & skid[0].tag > 0 & !OlderWordNames(skid[0])
  & uses[skid[0].slot] = 0 & HeldBy(assembly, skid[0].slot);

cover "a reference waits for its beat in the skid"
  HeadIsIndex() & !words[0].restart[position] & BeatPending(HeadSlot());

cover "a new vertex of an open list slot waits for the word that releases it"
  (assembly.topology = TRIANGLE_LIST | assembly.topology = LINE_LIST)
  & assembly.held_count > 0
  & exists i: 0..VARY_DEPTH-1 do
      i < skid_count & HeldBy(assembly, skid[i].slot)
    end;

cover "a held strip or fan vertex is in a primitive in flight and still held"
  (assembly.topology = TRIANGLE_STRIP | assembly.topology = TRIANGLE_FAN)
  & token_count > 0 & tokens[0].kind = PRIMITIVE
  & exists k: VertexIndex do
      exists i: 0..1 do
        k < tokens[0].size & i < assembly.held_count
        & tokens[0].vertices[k].slot = assembly.held[i].slot
        & tokens[0].vertices[k].age = assembly.held[i].age
      end
    end;

cover "a beat is accepted between an end and its decode"
  phase = ENDING & skid_count > 0;
