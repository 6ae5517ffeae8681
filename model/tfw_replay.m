const
  BITS: 2;                      -- replay bits per word
  WORDS: 4;
  MACROS: 2;                    -- word w is in macro w mod 2 at address w / 2
  ADDRESSES: 2;
  IDS: 8;                       -- BITS * WORDS

  -- RULES UNDER CHECK
  -- Each is true in the design. The failure runs set one of them false.
  READ_AFTER_WRITE_BACK: true;  -- a replay reads word 0 on the edge after its write-back
  REPLAY_DROPS_PREFETCH: true;  -- a replay cancels a prefetch read in flight

type
  WordIndex: 0..WORDS-1;
  BitIndex: 0..BITS-1;
  MacroIndex: 0..MACROS-1;
  Address: 0..ADDRESSES-1;
  Id: 0..IDS-1;
  IdCount: 0..IDS;
  Bits: array [BitIndex] of boolean;

  Input: enum { IDLE, PRIMITIVE, BATCH_NEW, BATCH_REPLAY };

  Token: record
    kind: Input;
    id: Id;                     -- primitives only
  end;

  -- A word read out of a macro, with the word that it was read for.
  ReadData: record
    valid: boolean;
    index: WordIndex;
    data: Bits;
  end;

var
  -- SRAMS
  memory: array [MacroIndex] of array [Address] of Bits;
  read_data: array [MacroIndex] of ReadData;

  -- WORD CACHE
  lookup: Token;                                -- oldest token of the lookup queue
  cache_valid: boolean;
  cache_reloading: boolean;                     -- after a replay the next word is word 0
  cache_word: WordIndex;
  cache: Bits;
  prefetch_valid: boolean;
  prefetch: Bits;                               -- the word after the cache word
  prefetch_request: boolean;                    -- read the next word on this edge
  prefetch_load: boolean;                       -- take the read data on this edge
  clearing: boolean;
  clear_address: Address;
  wipe_pending: boolean;

  -- ASSEMBLY AND REFERENCE
  next_id: IdCount;
  seen_count: IdCount;                          -- IDs below it were seen in this batch


function MacroOf(w: WordIndex): MacroIndex;
begin
  return w % MACROS;
end;

function AddressOf(w: WordIndex): Address;
begin
  return w / MACROS;
end;

function WordOf(id: Id): WordIndex;
begin
  return id / BITS;
end;

function NextWord(): WordIndex;
begin
  if cache_reloading then
    return 0;
  end;
  assert cache_word + 1 < WORDS "no word after the last";
  return cache_word + 1;
end;

function Matches(data: Bits; w: WordIndex): boolean;
begin
  for b: BitIndex do
    if data[b] != (w * BITS + b < seen_count) then
      return false;
    end;
  end;
  return true;
end;

function Zero(): Bits;
var
  z: Bits;
begin
  for b: BitIndex do
    z[b] := false;
  end;
  return z;
end;

-- The skip decision of a primitive against the reference.
procedure Decide(id: Id; skip: boolean);
begin
  assert id <= seen_count "primitive IDs are consecutive";
  assert skip = (id < seen_count)
    "skip decision equals an earlier sighting in this batch";
  if id = seen_count then
    seen_count := seen_count + 1;
  end;
end;


-- CLOCK

-- One rule fires per clock edge. Every register takes its next value from
-- the values before the edge. Ready tells whether the pack takes the decision
-- register, and a token is offered only when the lookup stage frees.
ruleset offered: Input; ready: boolean do
  rule "clock"
    offered != PRIMITIVE | next_id < IDS
  ==>
  var
    is_primitive: boolean;
    is_batch: boolean;
    cache_hit: boolean;
    advance: boolean;
    batch_new: boolean;
    batch_replay: boolean;
    leave: boolean;
    move: boolean;
    write_back: boolean;
    w: WordIndex;
    b: BitIndex;
    n_memory: array [MacroIndex] of array [Address] of Bits;
    n_read_data: array [MacroIndex] of ReadData;
    n_prefetch: Bits;
  begin
    -- DECODE
    is_primitive := lookup.kind = PRIMITIVE;
    is_batch := lookup.kind = BATCH_NEW | lookup.kind = BATCH_REPLAY;
    if is_primitive then
      w := WordOf(lookup.id);
      b := lookup.id % BITS;
      cache_hit := cache_valid & cache_word = w;
    else
      cache_hit := false;
    end;
    advance := lookup.kind != IDLE & !clearing & !is_batch & ready
               & (!is_primitive | cache_hit | prefetch_valid);
    batch_new := lookup.kind = BATCH_NEW & !clearing;
    batch_replay := lookup.kind = BATCH_REPLAY & !clearing;
    leave := advance | batch_new | batch_replay;
    move := advance & is_primitive & !cache_hit;
    write_back := cache_valid & (move | batch_replay);
    assert !(clearing & write_back) "one write per macro in a cycle";

    if advance & is_primitive then
      if move then
        assert NextWord() = w "a primitive moves only to the prefetched word";
        Decide(lookup.id, prefetch[b]);
      else
        Decide(lookup.id, cache[b]);
      end;
    end;

    -- SRAM PORTS
    -- A read and a write of one address on one edge return the old word.
    n_memory := memory;
    n_read_data := read_data;
    if prefetch_request then
      n_read_data[MacroOf(NextWord())].valid := true;
      n_read_data[MacroOf(NextWord())].index := NextWord();
      n_read_data[MacroOf(NextWord())].data := memory[MacroOf(NextWord())][AddressOf(NextWord())];
    end;
    if !READ_AFTER_WRITE_BACK & batch_replay then
      n_read_data[0].valid := true;
      n_read_data[0].index := 0;
      n_read_data[0].data := memory[0][0];
    end;
    if clearing then
      for m: MacroIndex do
        n_memory[m][clear_address] := Zero();
      end;
    elsif write_back then
      assert Matches(cache, cache_word) "no bit is lost on write-back";
      n_memory[MacroOf(cache_word)][AddressOf(cache_word)] := cache;
    end;

    -- PREFETCH DATA
    -- The prefetch register loads whenever a load is due, even on a replay
    -- edge, where its valid bit then stays low.
    n_prefetch := prefetch;
    if prefetch_load & !wipe_pending then
      assert read_data[MacroOf(NextWord())].valid
             & read_data[MacroOf(NextWord())].index = NextWord()
        "the prefetch takes the word that was read for it";
      n_prefetch := read_data[MacroOf(NextWord())].data;
    end;

    -- CACHE CONTROL
    if wipe_pending then
      cache_valid := true;
      cache_reloading := false;
      cache_word := 0;
      cache := Zero();
      prefetch_valid := true;
      n_prefetch := Zero();
      prefetch_request := false;
      prefetch_load := false;
    elsif batch_replay then
      cache_valid := false;
      cache_reloading := true;
      undefine cache_word;
      undefine cache;
      prefetch_valid := false;
      prefetch_load := !READ_AFTER_WRITE_BACK | (!REPLAY_DROPS_PREFETCH & prefetch_request);
      prefetch_request := READ_AFTER_WRITE_BACK;
    else
      if advance & is_primitive then
        if move then
          cache := prefetch;
          cache_valid := true;
          cache_reloading := false;
          cache_word := w;
        end;
        cache[b] := true;
      end;
      if prefetch_load then
        assert Matches(n_prefetch, NextWord()) "no read of a stale word";
      end;
      prefetch_valid := (prefetch_valid & !move) | prefetch_load;
      prefetch_load := prefetch_request;
      prefetch_request := move & w + 1 < WORDS;
    end;
    prefetch := n_prefetch;
    if !prefetch_valid then
      undefine prefetch;
    end;

    -- BATCH CLEAR
    if batch_new then
      clearing := true;
      clear_address := 0;
      seen_count := 0;
    elsif clearing then
      if clear_address = ADDRESSES - 1 then
        clearing := false;
        undefine clear_address;
      else
        clear_address := clear_address + 1;
      end;
    end;
    wipe_pending := batch_new;

    memory := n_memory;
    read_data := n_read_data;

    -- INPUT
    if leave | lookup.kind = IDLE then
      undefine lookup;
      lookup.kind := offered;
      switch offered
      case PRIMITIVE:
        lookup.id := next_id;
        next_id := next_id + 1;
      case BATCH_NEW, BATCH_REPLAY:
        next_id := 0;
      end;
    end;
  end;
end;


-- START

-- Reset clears the replay bits as a new batch does, so the model starts
-- from a finished clear.
startstate "reset"
begin
  for m: MacroIndex do
    for a: Address do
      memory[m][a] := Zero();
    end;
    read_data[m].valid := false;
    undefine read_data[m].index;
    undefine read_data[m].data;
  end;
  undefine lookup;
  lookup.kind := IDLE;
  cache_valid := true;
  cache_reloading := false;
  cache_word := 0;
  cache := Zero();
  prefetch_valid := true;
  prefetch := Zero();
  prefetch_request := false;
  prefetch_load := false;
  clearing := false;
  undefine clear_address;
  wipe_pending := false;
  next_id := 0;
  seen_count := 0;
end;


-- PROPERTIES

-- The newest copy of each word is in the cache or in the macro, and holds
-- exactly the IDs seen in this batch. A word that the clear has still to
-- reach, or a cache about to be wiped, counts as zero.
function NewestMatches(w: WordIndex): boolean;
begin
  if cache_valid & cache_word = w & !wipe_pending then
    return Matches(cache, w);
  elsif clearing then
    if AddressOf(w) >= clear_address then
      return Matches(Zero(), w);
    end;
  elsif wipe_pending then
    return Matches(Zero(), w);
  end;
  return Matches(memory[MacroOf(w)][AddressOf(w)], w);
end;

liveness "every token leaves the lookup stage"
  lookup.kind = IDLE;

invariant "no bit is lost"
  forall w: WordIndex do
    NewestMatches(w)
  end;

invariant "a valid prefetch holds the next word as it is now"
  !prefetch_valid | wipe_pending | clearing | Matches(prefetch, NextWord());

cover "a replay writes back word 0 and reloads it"
  lookup.kind = BATCH_REPLAY & !clearing & cache_valid & cache_word = 0;

cover "a replay meets a prefetch read in flight"
  lookup.kind = BATCH_REPLAY & !clearing & (prefetch_request | prefetch_load);

cover "a primitive waits for its prefetched word"
  lookup.kind = PRIMITIVE & !prefetch_valid & !(cache_valid & cache_word = WordOf(lookup.id));

cover "a read returns during a batch clear"
  clearing & prefetch_load;

cover "a batch reaches its last ID"
  seen_count = IDS;
