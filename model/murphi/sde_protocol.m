-- CONSTANTS

const
  ENGINES: 2;
  SLOTS: 4;                      -- link-word slots of one engine buffer
  MAX_COUNT: 2;                  -- SLOTS / 2, so two whole patterns fit
  MAX_WORDS: 4;                  -- ENGINES * MAX_COUNT
  PATTERNS: 3;
  BANK_HEADERS: 2;
  HEADER_DEPTH: 2;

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
    first: Pattern;              -- pattern of header 0, set at COMMIT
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
    read: 0..MAX_COUNT;          -- slots read in full
  end;

  EngineState: record
    flight: array [0..SLOTS-1] of BufferWord;   -- routed, not yet written
    in_flight: 0..SLOTS;
    slot: array [Slot] of BufferWord;
    full: array [Slot] of boolean;
    next_first: Slot;
    decoder: Decoder;
    returning: 0..SLOTS+1;       -- credits on their way to the router
  end;

-- STATE

var
  bank: array [Bank] of HeaderBank;

  plan: array [Pattern] of Counts;          -- what software wrote, as the controller knows it
  software_pattern: PatternCount;
  software_bank: Bank;
  software_written: HeaderCount;

  fetch_bank: Bank;
  fetch_index: HeaderCount;

  queue: array [0..HEADER_DEPTH-1] of Header;
  queued: 0..HEADER_DEPTH;
  routed: 0..HEADER_DEPTH;                  -- leading entries with every word sent

  sent_pattern: PatternCount;               -- controller position
  sent_word: LinkIndex;
  link: LinkWord;                           -- link FIFO cut to one entry
  link_full: boolean;

  route_word: LinkIndex;
  credit: array [Engine] of 0..SLOTS+1;

  engine: array [Engine] of EngineState;

  started: PatternCount;

  order: array [Count] of array [Count] of array [LinkIndex] of LinkWord;   -- constant after start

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

-- Engine and engine word index of link word `word` in the even interleave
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
begin
  return order[count[0]][count[1]][word].engine;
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
    software_pattern < PATTERNS & software_written < BANK_HEADERS
  ==>
  begin
    if bank[software_bank].owner = SOFTWARE | VARIANT = WRITE_OWNED_BANK then
      bank[software_bank].header[software_written].pattern := software_pattern;
      bank[software_bank].header[software_written].count[0] := c0;
      bank[software_bank].header[software_written].count[1] := c1;
      plan[software_pattern][0] := c0;
      plan[software_pattern][1] := c1;
      software_pattern := software_pattern + 1;
      software_written := software_written + 1;
    end;
  end;
end;

rule "software commits bank"
  software_written > 0
==>
begin
  assert bank[software_bank].owner = SOFTWARE "commit of a bank the hardware owns";
  bank[software_bank].owner := HARDWARE;
  bank[software_bank].committed := software_written;
  bank[software_bank].first := software_pattern - software_written;
  software_bank := 1 - software_bank;
  software_written := 0;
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
  sent_pattern < software_pattern & !link_full
==>
begin
  link := order[plan[sent_pattern][0]][plan[sent_pattern][1]][sent_word];
  link.pattern := sent_pattern;
  link_full := true;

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
  routed < queued & link_full
  & credit[routed_to(queue[routed].count, route_word)] > 0
==>
var
  expect: LinkWord;
  e: Engine;
begin
  expect := order[queue[routed].count[0]][queue[routed].count[1]][route_word];
  expect.pattern := queue[routed].pattern;
  assert link = expect "link word out of order";
  e := expect.engine;

  credit[e] := credit[e] - 1;
  engine[e].flight[engine[e].in_flight].pattern := expect.pattern;
  engine[e].flight[engine[e].in_flight].index := expect.index;
  engine[e].in_flight := engine[e].in_flight + 1;

  undefine link;
  link_full := false;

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
  -- Slots are kept relative to the write address, which is always slot 0,
  -- so that rotations of one buffer state count as one state.
  rule "engine writes word"
    engine[e].in_flight > 0
  ==>
  begin
    assert !engine[e].full[0] "slot overwritten before it was read or skipped";
    for i := 1 to SLOTS-1 do
      engine[e].slot[i-1] := engine[e].slot[i];
      engine[e].full[i-1] := engine[e].full[i];
    end;
    engine[e].slot[SLOTS-1] := engine[e].flight[0];
    engine[e].full[SLOTS-1] := true;
    engine[e].next_first := (engine[e].next_first + SLOTS - 1) % SLOTS;
    if engine[e].decoder.busy then
      engine[e].decoder.first := (engine[e].decoder.first + SLOTS - 1) % SLOTS;
    end;

    for i := 1 to SLOTS-1 do
      engine[e].flight[i-1] := engine[e].flight[i];
    end;
    undefine engine[e].flight[SLOTS-1];
    engine[e].in_flight := engine[e].in_flight - 1;
  end;

  rule "decoder reads link word"
    engine[e].decoder.busy & engine[e].decoder.read < engine[e].decoder.count
  ==>
  var s: Slot;
  begin
    alias d: engine[e].decoder do
      s := (d.first + d.read) % SLOTS;
      assert engine[e].full[s] "decoder reads an empty slot";
      assert engine[e].slot[s].pattern = d.pattern & engine[e].slot[s].index = d.read
        "decoder reads a word of another pattern or position";
      d.read := d.read + 1;
      free_slot(e, s);
    end;
  end;

  -- The L-th token can end in the low half of a slot, whose high half is
  -- then never read. That slot returns its credit at the switch like an
  -- unread one.
  ruleset half: boolean do
    rule "decoder ends pattern"
      engine[e].decoder.busy
      & (half -> engine[e].decoder.read < engine[e].decoder.count)
      & (!half -> engine[e].decoder.read > 0)
    ==>
    var s: Slot;
    begin
      alias d: engine[e].decoder do
        for i := 0 to MAX_COUNT-1 do
          if i >= d.read & i < d.count then
            s := (d.first + i) % SLOTS;
            assert engine[e].full[s] "skipped slot is empty";
            if half & i = d.read then
              assert engine[e].slot[s].pattern = d.pattern & engine[e].slot[s].index = i
                "decoder reads a word of another pattern or position";
              if VARIANT != CREDIT_ONLY_IF_UNREAD then
                free_slot(e, s);
              end;
            else
              free_slot(e, s);
            end;
          end;
        end;
        undefine d;
        d.busy := false;
      end;
    end;
  end;

  -- Tokens left after the last word of the count
  rule "decoder underruns"
    engine[e].decoder.busy & engine[e].decoder.read = engine[e].decoder.count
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

-- A pattern whose words are all written stands for the rule that its last
-- word was routed D cycles before the start.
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
var count: Counts;
begin
  for b: Bank do
    bank[b].owner := SOFTWARE;
    bank[b].committed := 0;
    undefine bank[b].first;
    undefine bank[b].header;
  end;

  undefine plan;
  software_pattern := 0;
  software_bank := 0;
  software_written := 0;

  fetch_bank := 0;
  fetch_index := 0;

  undefine queue;
  queued := 0;
  routed := 0;

  sent_pattern := 0;
  sent_word := 0;
  undefine link;
  link_full := false;

  route_word := 0;
  for e: Engine do
    credit[e] := SLOTS;
    undefine engine[e];
    engine[e].in_flight := 0;
    for s: Slot do
      engine[e].full[s] := false;
    end;
    engine[e].next_first := 0;
    engine[e].decoder.busy := false;
    engine[e].returning := 0;
  end;

  started := 0;

  undefine order;
  for c0: Count do
    for c1: Count do
      for w := 0 to MAX_WORDS-1 do
        if w < c0 + c1 then
          count[0] := c0;
          count[1] := c1;
          order[c0][c1][w] := interleave(count, w);
        end;
      end;
    end;
  end;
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
  (routed = 0 & queued > 0 & link_full
   & exists e: Engine do engine[e].decoder.busy end)
  ->
  (credit[routed_to(queue[0].count, route_word)]
   + engine[routed_to(queue[0].count, route_word)].returning > 0);

invariant "every credit is back at the end of the run"
  finished()
  ->
  (queued = 0 & !link_full & sent_pattern = PATTERNS
   & forall e: Engine do credit[e] = SLOTS & engine[e].in_flight = 0 end);

liveness "every committed pattern completes"
  finished();
