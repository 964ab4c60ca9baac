-- CONSTANTS

const
  ENGINES: 2;
  SLOTS: 4;                      -- link-word slots of one engine buffer
  MAX_COUNT: 2;                  -- SLOTS / 2, so two whole patterns fit
  MAX_WORDS: 4;                  -- ENGINES * MAX_COUNT
  PATTERNS: 4;
  BANK_HEADERS: 2;
  HEADER_DEPTH: 2;
  LINK_DEPTH: 2;

  -- rule variants, each kept to show the counterexample it gives
  CORRECT: 0;
  CREDIT_PER_DECODED_SLOT: 1;
  START_ON_LAST_ROUTE: 2;
  WRITE_OWNED_BANK: 3;
  CREDIT_ONLY_IF_UNREAD: 4;
  VARIANT: CORRECT;

-- TYPES

type
  Engine: 0..ENGINES-1;
  Slot: 0..SLOTS-1;
  Count: 1..MAX_COUNT;
  WordIndex: 0..MAX_COUNT-1;
  LinkIndex: 0..MAX_WORDS-1;
  Pattern: 0..PATTERNS-1;
  PatternCount: 0..PATTERNS;
  Bank: 0..1;
  HeaderCount: 0..BANK_HEADERS;
  Owner: enum { SOFTWARE, HARDWARE };

  Counts: array [Engine] of Count;

  Header: record
    pattern: Pattern;
    count: Counts;
  end;

  HeaderBank: record
    owner: Owner;
    committed: HeaderCount;      -- 0 until COMMIT
    first: Pattern;              -- pattern of header 0
    header: array [0..BANK_HEADERS-1] of Header;
  end;

  LinkWord: record
    pattern: Pattern;
    engine: Engine;
    index: WordIndex;
  end;

  BufferWord: record
    pattern: Pattern;
    index: WordIndex;
  end;

  Decoder: record
    busy: boolean;
    pattern: Pattern;
    count: Count;
    first: Slot;
    read: 0..2*MAX_COUNT;        -- SRAM words read so far
  end;

  EngineState: record
    flight: array [0..SLOTS-1] of BufferWord;   -- routed, not yet written
    in_flight: 0..SLOTS;
    slot: array [Slot] of BufferWord;
    full: array [Slot] of boolean;
    write: Slot;
    next_first: Slot;
    decoder: Decoder;
    returning: 0..SLOTS+1;       -- credits on their way to the router
  end;

-- STATE

var
  bank: array [Bank] of HeaderBank;

  plan: array [Pattern] of Counts;          -- what software wrote, as the controller knows it
  sw_next: PatternCount;
  sw_bank: Bank;
  sw_written: HeaderCount;

  fetch_bank: Bank;
  fetch_index: HeaderCount;

  queue: array [0..HEADER_DEPTH-1] of Header;
  queued: 0..HEADER_DEPTH;
  routed: 0..HEADER_DEPTH;                  -- leading entries with every word sent

  sent_pattern: PatternCount;               -- controller position
  sent_word: LinkIndex;
  link: array [0..LINK_DEPTH-1] of LinkWord;
  link_size: 0..LINK_DEPTH;

  route_word: LinkIndex;
  credit: array [Engine] of 0..SLOTS+1;

  engine: array [Engine] of EngineState;

  started: PatternCount;

-- FUNCTIONS

function total(count: Counts): 0..MAX_WORDS;
var sum: 0..MAX_WORDS;
begin
  sum := 0;
  for e: Engine do
    sum := sum + count[e];
  end;
  return sum;
end;

-- Even interleave: engine and per-engine index of link word `word`.
function interleave(count: Counts; word: LinkIndex): LinkWord;
var
  deficit: array [Engine] of -MAX_WORDS*MAX_WORDS..MAX_WORDS*MAX_WORDS;
  given: array [Engine] of 0..MAX_COUNT;
  last: array [Engine] of -4..MAX_WORDS;
  sum: 0..MAX_WORDS;
  pick: -1..ENGINES-1;
  result: LinkWord;
begin
  sum := total(count);
  for e: Engine do
    deficit[e] := 0;
    given[e] := 0;
    last[e] := -4;
  end;

  for w := 0 to word do
    for e: Engine do
      deficit[e] := deficit[e] + count[e];
    end;

    pick := -1;
    for e: Engine do
      if given[e] < count[e] & w - last[e] > 3 then
        if pick = -1 then
          pick := e;
        elsif deficit[e] > deficit[pick] then
          pick := e;
        end;
      end;
    end;

    if pick = -1 then
      for e: Engine do
        if given[e] < count[e] then
          if pick = -1 then
            pick := e;
          elsif deficit[e] > deficit[pick] then
            pick := e;
          end;
        end;
      end;
    end;

    deficit[pick] := deficit[pick] - sum;
    given[pick] := given[pick] + 1;
    last[pick] := w;
  end;

  undefine result;
  result.engine := pick;
  result.index := given[pick] - 1;
  return result;
end;

function routed_to(count: Counts; word: LinkIndex): Engine;
var result: LinkWord;
begin
  result := interleave(count, word);
  return result.engine;
end;

function occupied(e: Engine): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if engine[e].full[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function landed(p: Pattern): boolean;
begin
  for e: Engine do
    for i := 0 to SLOTS-1 do
      if i < engine[e].in_flight then
        if engine[e].flight[i].pattern = p then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function finished(): boolean;
begin
  return started = PATTERNS
    & bank[0].owner = SOFTWARE & bank[1].owner = SOFTWARE
    & forall e: Engine do !engine[e].decoder.busy & engine[e].returning = 0 end;
end;

procedure free_slot(e: Engine; s: Slot);
begin
  engine[e].full[s] := false;
  undefine engine[e].slot[s];
  engine[e].returning := engine[e].returning + 1;
end;

-- SOFTWARE

-- The core judges a header write by the bank owner in the cycle it takes
-- the access, so software may write eagerly and retry on SLVERR.
ruleset c0: Count; c1: Count do
  rule "software writes header"
    sw_next < PATTERNS & sw_written < BANK_HEADERS
  ==>
  begin
    if bank[sw_bank].owner = SOFTWARE | VARIANT = WRITE_OWNED_BANK then
      if sw_written = 0 then
        bank[sw_bank].first := sw_next;
      end;
      bank[sw_bank].header[sw_written].pattern := sw_next;
      bank[sw_bank].header[sw_written].count[0] := c0;
      bank[sw_bank].header[sw_written].count[1] := c1;
      plan[sw_next][0] := c0;
      plan[sw_next][1] := c1;
      sw_next := sw_next + 1;
      sw_written := sw_written + 1;
    end;
  end;
end;

rule "software commits bank"
  sw_written > 0
==>
begin
  assert bank[sw_bank].owner = SOFTWARE "commit of a bank the hardware owns";
  bank[sw_bank].owner := HARDWARE;
  bank[sw_bank].committed := sw_written;
  sw_bank := 1 - sw_bank;
  sw_written := 0;
end;

-- HEADER FETCH

rule "fetch reads header"
  fetch_index < bank[fetch_bank].committed & queued < HEADER_DEPTH
==>
begin
  assert bank[fetch_bank].owner = HARDWARE "fetch reads a bank software owns";
  queue[queued] := bank[fetch_bank].header[fetch_index];
  queued := queued + 1;
  fetch_index := fetch_index + 1;
end;

rule "fetch releases bank"
  bank[fetch_bank].committed > 0 & fetch_index = bank[fetch_bank].committed
==>
begin
  bank[fetch_bank].owner := SOFTWARE;
  bank[fetch_bank].committed := 0;
  undefine bank[fetch_bank].first;
  undefine bank[fetch_bank].header;
  fetch_bank := 1 - fetch_bank;
  fetch_index := 0;
end;

-- CONTROLLER

rule "controller sends link word"
  sent_pattern < sw_next & link_size < LINK_DEPTH
==>
var word: LinkWord;
begin
  word := interleave(plan[sent_pattern], sent_word);
  word.pattern := sent_pattern;
  link[link_size] := word;
  link_size := link_size + 1;

  if sent_word = total(plan[sent_pattern]) - 1 then
    undefine plan[sent_pattern];
    sent_pattern := sent_pattern + 1;
    sent_word := 0;
  else
    sent_word := sent_word + 1;
  end;
end;

-- ROUTER

rule "router sends word to engine"
  routed < queued & link_size > 0
  & credit[routed_to(queue[routed].count, route_word)] > 0
==>
var
  expect: LinkWord;
  e: Engine;
begin
  expect := interleave(queue[routed].count, route_word);
  expect.pattern := queue[routed].pattern;
  assert link[0] = expect "link word out of order";
  e := expect.engine;

  credit[e] := credit[e] - 1;
  engine[e].flight[engine[e].in_flight].pattern := expect.pattern;
  engine[e].flight[engine[e].in_flight].index := expect.index;
  engine[e].in_flight := engine[e].in_flight + 1;

  for i := 1 to LINK_DEPTH-1 do
    link[i-1] := link[i];
  end;
  undefine link[LINK_DEPTH-1];
  link_size := link_size - 1;

  if route_word = total(queue[routed].count) - 1 then
    routed := routed + 1;
    route_word := 0;
  else
    route_word := route_word + 1;
  end;
end;

ruleset e: Engine do
  rule "router takes credit"
    engine[e].returning > 0
  ==>
  begin
    engine[e].returning := engine[e].returning - 1;
    assert credit[e] < SLOTS "credit returned beyond the buffer size";
    credit[e] := credit[e] + 1;
  end;
end;

-- ENGINES

ruleset e: Engine do
  rule "engine writes word"
    engine[e].in_flight > 0
  ==>
  var s: Slot;
  begin
    s := engine[e].write;
    assert !engine[e].full[s] "slot overwritten before it was read";
    engine[e].slot[s] := engine[e].flight[0];
    engine[e].full[s] := true;
    engine[e].write := (s + 1) % SLOTS;

    for i := 1 to SLOTS-1 do
      engine[e].flight[i-1] := engine[e].flight[i];
    end;
    undefine engine[e].flight[SLOTS-1];
    engine[e].in_flight := engine[e].in_flight - 1;
  end;

  rule "decoder reads SRAM word"
    engine[e].decoder.busy & engine[e].decoder.read < 2 * engine[e].decoder.count
  ==>
  var s: Slot;
  begin
    alias d: engine[e].decoder do
      s := (d.first + d.read / 2) % SLOTS;
      assert engine[e].full[s] "decoder reads an empty slot";
      assert engine[e].slot[s].pattern = d.pattern & engine[e].slot[s].index = d.read / 2
        "decoder reads a word of another pattern or position";
      d.read := d.read + 1;
      if d.read % 2 = 0 then
        free_slot(e, s);
      end;
    end;
  end;

  -- Pattern ends after its L-th token, with 1 to 2 * count SRAM words read.
  rule "decoder ends pattern"
    engine[e].decoder.busy & engine[e].decoder.read > 0
  ==>
  var s: Slot;
  begin
    alias d: engine[e].decoder do
      for i := 0 to MAX_COUNT-1 do
        if i < d.count & 2 * i + 1 >= d.read then
          s := (d.first + i) % SLOTS;
          assert engine[e].full[s] "skipped slot is empty";
          if VARIANT != CREDIT_ONLY_IF_UNREAD | 2 * i >= d.read then
            free_slot(e, s);
          end;
        end;
      end;
      undefine d;
      d.busy := false;
    end;
  end;

  -- Underrun: tokens remain after the last word of the count.
  rule "decoder underruns"
    engine[e].decoder.busy & engine[e].decoder.read = 2 * engine[e].decoder.count
  ==>
  begin
    if VARIANT = CREDIT_PER_DECODED_SLOT then
      engine[e].returning := engine[e].returning + 1;
    end;
    undefine engine[e].decoder;
    engine[e].decoder.busy := false;
  end;
end;

-- SEQUENCER

rule "sequencer starts pattern"
  routed > 0
  & forall e: Engine do !engine[e].decoder.busy end
  & (VARIANT = START_ON_LAST_ROUTE | landed(queue[0].pattern))
==>
begin
  assert queue[0].pattern = started "pattern started out of header order";

  for e: Engine do
    alias d: engine[e].decoder do
      d.busy := true;
      d.pattern := queue[0].pattern;
      d.count := queue[0].count[e];
      d.first := engine[e].next_first;
      d.read := 0;
      engine[e].next_first := (engine[e].next_first + d.count) % SLOTS;
    end;
  end;

  for i := 1 to HEADER_DEPTH-1 do
    queue[i-1] := queue[i];
  end;
  undefine queue[HEADER_DEPTH-1];
  queued := queued - 1;
  routed := routed - 1;
  started := started + 1;
end;

rule "run complete"
  finished()
==>
begin
end;

-- START STATE

startstate
begin
  for b: Bank do
    bank[b].owner := SOFTWARE;
    bank[b].committed := 0;
    undefine bank[b].first;
    undefine bank[b].header;
  end;

  undefine plan;
  sw_next := 0;
  sw_bank := 0;
  sw_written := 0;

  fetch_bank := 0;
  fetch_index := 0;

  undefine queue;
  queued := 0;
  routed := 0;

  sent_pattern := 0;
  sent_word := 0;
  undefine link;
  link_size := 0;

  route_word := 0;
  for e: Engine do
    credit[e] := SLOTS;
    undefine engine[e];
    engine[e].in_flight := 0;
    for s: Slot do
      engine[e].full[s] := false;
    end;
    engine[e].write := 0;
    engine[e].next_first := 0;
    engine[e].decoder.busy := false;
    engine[e].returning := 0;
  end;

  started := 0;
end;

-- PROPERTIES

invariant "credits plus words in flight plus occupied slots equal the buffer"
  forall e: Engine do
    credit[e] + engine[e].in_flight + occupied(e) + engine[e].returning = SLOTS
  end;

invariant "committed headers are unchanged until fetched"
  forall b: Bank do
    bank[b].owner = HARDWARE ->
      forall h: 0..BANK_HEADERS-1 do
        (h >= fetch_index | b != fetch_bank) & h < bank[b].committed ->
          bank[b].header[h].pattern = bank[b].first + h
      end
  end;

invariant "next pattern never waits for a slot while one runs"
  (routed = 0 & queued > 0 & link_size > 0
   & exists e: Engine do engine[e].decoder.busy end)
  ->
  (credit[routed_to(queue[0].count, route_word)]
   + engine[routed_to(queue[0].count, route_word)].returning > 0);

invariant "every credit is back at the end of the run"
  finished()
  ->
  (queued = 0 & link_size = 0 & sent_pattern = PATTERNS
   & forall e: Engine do credit[e] = SLOTS & engine[e].in_flight = 0 end);

liveness "every committed pattern completes"
  finished();
