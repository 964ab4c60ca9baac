-- CONSTANTS

const
  SLOTS: 8;                      -- link-word slots, cut down from 256
  MAX_COUNT: 4;                  -- SLOTS / 2
  SPACING: 4;                    -- cycles between two words to one engine
  PIPE_DEPTH: 2;                 -- hub register and partition input register
  STAGING: 2;                    -- link words
  PREFETCH: 4;                   -- SRAM words
  MIN_LENGTH: 16;                -- shift cycles of the shortest pattern
  START_DELAY: 16;               -- D
  HEADER_DEPTH: 2;
  IDS: 3;                        -- pattern ids, reused modulo IDS

  -- rule variants, each kept to show the counterexample it gives
  CORRECT: 0;
  READS_ALWAYS_FIRST: 1;
  HEAD_AFTER_WRITE: 2;
  HEAD_CREDIT_AT_READ: 3;
  VARIANT: CORRECT;

-- TYPES

type
  Slot: 0..SLOTS-1;
  Count: 1..MAX_COUNT;
  Id: 0..IDS-1;
  WordIndex: 0..MAX_COUNT-1;
  SramIndex: 0..2*MAX_COUNT-1;
  Fill: enum { EMPTY, LOW, BOTH };

  LinkWord: record
    id: Id;
    index: WordIndex;
  end;

  SramWord: record
    id: Id;
    word: SramIndex;
  end;

-- STATE

var
  credit: 0..SLOTS;
  wait: 0..SPACING-1;                        -- cycles until the next word may go
  routing: boolean;
  route_id: Id;
  route_index: 0..MAX_COUNT;
  ahead: 0..HEADER_DEPTH;                    -- header FIFO entries not yet started
  count: array [Id] of Count;
  routed_ago: array [Id] of 0..START_DELAY+PIPE_DEPTH;   -- from the pattern's last word on the link

  pipe: array [0..PIPE_DEPTH-1] of LinkWord;
  pipe_valid: array [0..PIPE_DEPTH-1] of boolean;

  staging: array [0..STAGING-1] of LinkWord;
  staged: 0..STAGING;
  low_written: boolean;                      -- first SRAM word of staging[0] written

  fill: array [Slot] of Fill;
  content: array [Slot] of LinkWord;

  start_id: Id;                              -- next pattern to start
  next_first: Slot;                          -- its first slot
  head: 0..2;                                -- SRAM words of it in the head buffer

  decoding: boolean;
  run_id: Id;
  run_first: Slot;
  run_count: Count;
  elapsed: 0..MIN_LENGTH;                    -- tokens decoded
  since: 0..4;                               -- tokens since the window last moved
  short_gap: boolean;                        -- last move came 3 tokens after the one before
  window: 0..2*MAX_COUNT;                    -- pattern SRAM word in the low half
  drained: boolean;                          -- window holds the last words
  fetched: 0..2*MAX_COUNT;                   -- next pattern SRAM word to read
  prefetch: array [0..PREFETCH-1] of SramWord;
  prefetched: 0..PREFETCH;

  pending: 0..SLOTS;                         -- credits queued for cr_return
  credit_pipe: array [0..1] of boolean;      -- cr_return register and hub register


-- FUNCTIONS

function occupied(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if fill[s] != EMPTY then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_pipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if pipe_valid[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function returning(): 0..SLOTS+2;
var n: 0..SLOTS+2;
begin
  n := pending;
  for i := 0 to 1 do
    if credit_pipe[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_slot(s: Slot);
begin
  fill[s] := EMPTY;
  undefine content[s];
  pending := pending + 1;
end;

-- SRAM word of a pattern, by the pattern's first slot
function sram_ready(first: Slot; word: SramIndex): boolean;
var s: Slot;
begin
  s := (first + word / 2) % SLOTS;
  if word % 2 = 0 then
    return fill[s] != EMPTY;
  else
    return fill[s] = BOTH;
  end;
end;

procedure sram_read(first: Slot; id: Id; word: SramIndex; release: boolean);
var s: Slot;
begin
  s := (first + word / 2) % SLOTS;
  assert sram_ready(first, word) "SRAM word read before it was written";
  assert content[s].id = id & content[s].index = word / 2
    "SRAM word of another pattern or position";
  if word % 2 = 1 & release then
    free_slot(s);
  end;
end;

-- CYCLE

ruleset send: boolean; move: boolean; finish: boolean; new_count: Count do
  rule "cycle"
    (send -> routing & route_index < count[route_id] & credit > 0 & wait = 0)
    & (move -> decoding & !drained & (since >= 3 | (since = 2 & !short_gap)) & !finish)
    & (finish -> decoding & elapsed + 1 >= MIN_LENGTH)
  ==>
  var
    read_wanted: boolean;
    head_wanted: boolean;
    write_wanted: boolean;
    head_ready: boolean;
    write_first: boolean;
    arrive: boolean;
    word: LinkWord;
    s: Slot;
    advance: boolean;
    written: LinkWord;
  begin
    -- PORT REQUESTS
    -- Taken from the registers at the start of the cycle. No read is issued
    -- for a pattern in its last token cycle.
    read_wanted := decoding & !finish & fetched < 2 * run_count & prefetched < PREFETCH;
    head_wanted := head < 2 & ahead > 0 & sram_ready(next_first, 1);
    write_wanted := staged > 0;
    head_ready := head = 2;

    -- A write goes before the reads while staging holds more than one link
    -- word (three or four SRAM words).
    write_first := 2 * staged - (low_written ? 1 : 0) > 2 & VARIANT != READS_ALWAYS_FIRST;
    if VARIANT = HEAD_AFTER_WRITE & write_wanted then
      head_wanted := false;
    end;
    advance := false;

    -- CREDIT RETURN
    if credit_pipe[1] then
      credit := credit + 1;
    end;
    credit_pipe[1] := credit_pipe[0];
    credit_pipe[0] := pending > 0;
    if pending > 0 then
      pending := pending - 1;
    end;

    -- DECODER
    if decoding then
      if elapsed < MIN_LENGTH then
        elapsed := elapsed + 1;
      end;
      if !drained & since < 4 then
        since := since + 1;
      end;

      -- Moves past the last word lead to an underrun and need no read, so
      -- the window state is dropped once it holds the last word.
      if move then
        assert prefetched > 0 "decoder waits for a word inside a pattern";
        assert prefetch[0].id = run_id & prefetch[0].word = window + 2
          "window takes a word of another pattern or position";
        for i := 1 to PREFETCH-1 do
          prefetch[i-1] := prefetch[i];
        end;
        undefine prefetch[PREFETCH-1];
        prefetched := prefetched - 1;
        window := window + 1;
        short_gap := since = 3;
        since := 0;
        if window + 2 >= 2 * run_count then
          drained := true;
          undefine window;
          undefine since;
          undefine short_gap;
        end;
      end;

      -- Every slot of the pattern that has not returned its credit returns
      -- it at the switch, including one whose low word alone was read.
      if finish then
        for i := 0 to MAX_COUNT-1 do
          if i < run_count & 2 * i + 1 >= fetched then
            s := (run_first + i) % SLOTS;
            assert fill[s] = BOTH "skipped slot not written";
            free_slot(s);
          end;
        end;
        decoding := false;
        undefine run_id;
        undefine run_first;
        undefine run_count;
        undefine elapsed;
        undefine since;
        undefine short_gap;
        undefine window;
        undefine drained;
        undefine fetched;
        undefine prefetch;
        prefetched := 0;
      end;
    end;

    -- PORT
    -- Read data is registered, so it reaches the window no earlier than
    -- the next cycle.
    if write_first then
      write_wanted := true;
    elsif read_wanted then
      write_wanted := false;
      sram_read(run_first, run_id, fetched, true);
      prefetch[prefetched].id := run_id;
      prefetch[prefetched].word := fetched;
      prefetched := prefetched + 1;
      fetched := fetched + 1;
    elsif head_wanted then
      write_wanted := false;
      sram_read(next_first, start_id, head, VARIANT = HEAD_CREDIT_AT_READ);
      head := head + 1;
    end;

    if write_wanted then
      if !low_written then
        assert fill[0] = EMPTY "slot overwritten before it was read or skipped";
        fill[0] := LOW;
        content[0] := staging[0];
        low_written := true;
      else
        fill[0] := BOTH;
        low_written := false;
        advance := true;
        for i := 1 to STAGING-1 do
          staging[i-1] := staging[i];
        end;
        undefine staging[STAGING-1];
        staged := staged - 1;
      end;
    end;

    -- WRITE PATH
    arrive := pipe_valid[PIPE_DEPTH-1];
    word := pipe[PIPE_DEPTH-1];
    for i := PIPE_DEPTH-1 to 1 by -1 do
      pipe[i] := pipe[i-1];
      pipe_valid[i] := pipe_valid[i-1];
    end;
    undefine pipe[0];
    pipe_valid[0] := false;

    if arrive then
      assert staged < STAGING "write staging overflow";
      staging[staged] := word;
      staged := staged + 1;
    end;

    -- ROUTER
    for i: Id do
      if !isundefined(routed_ago[i]) then
        if routed_ago[i] < START_DELAY + PIPE_DEPTH then
          routed_ago[i] := routed_ago[i] + 1;
        end;
      end;
    end;
    if wait > 0 then
      wait := wait - 1;
    end;

    if send then
      pipe[0].id := route_id;
      pipe[0].index := route_index;
      pipe_valid[0] := true;
      credit := credit - 1;
      route_index := route_index + 1;
      wait := SPACING - 1;
    end;

    -- This engine's last word also closes the pattern on the link, which
    -- leaves the least time between the last write and the start.
    if routing & route_index = count[route_id] then
      routing := false;
      routed_ago[route_id] := 0;
    end;

    if !routing & ahead < HEADER_DEPTH & isundefined(count[(route_id + 1) % IDS]) then
      route_id := (route_id + 1) % IDS;
      count[route_id] := new_count;
      route_index := 0;
      routing := true;
      ahead := ahead + 1;
    end;

    -- START
    -- Start and link word pass the same number of registers, so the rule
    -- "last word routed D cycles before the start" is applied here at the
    -- window load. A start can follow the last token in the same cycle.
    if !decoding & ahead > 0 & !(routing & route_id = start_id)
       & routed_ago[start_id] >= START_DELAY + PIPE_DEPTH then
      assert head_ready "head buffer not loaded at the start";
      if VARIANT != HEAD_CREDIT_AT_READ then
        free_slot(next_first);
      end;
      decoding := true;
      run_id := start_id;
      run_first := next_first;
      run_count := count[start_id];
      elapsed := 0;
      since := 0;
      short_gap := true;
      window := 0;
      drained := run_count = 1;
      if drained then
        undefine window;
        undefine since;
        undefine short_gap;
      end;
      fetched := 2;
      prefetched := 0;

      next_first := (next_first + run_count) % SLOTS;
      head := 0;
      undefine count[start_id];
      undefine routed_ago[start_id];
      start_id := (start_id + 1) % IDS;
      ahead := ahead - 1;
    end;

    -- SLOT FRAME
    -- Slots are kept relative to the write address, which is always slot 0,
    -- so that rotations of one buffer state count as one state.
    if advance then
      written := content[0];
      for i := 1 to SLOTS-1 do
        fill[i-1] := fill[i];
        content[i-1] := content[i];
      end;
      fill[SLOTS-1] := BOTH;
      content[SLOTS-1] := written;
      next_first := (next_first + SLOTS - 1) % SLOTS;
      if decoding then
        run_first := (run_first + SLOTS - 1) % SLOTS;
      end;
    end;
  end;
end;

-- START STATE

startstate
begin
  credit := SLOTS;
  wait := 0;
  routing := false;
  route_id := IDS - 1;
  route_index := 0;
  ahead := 0;
  undefine count;
  undefine routed_ago;

  undefine pipe;
  for i := 0 to PIPE_DEPTH-1 do
    pipe_valid[i] := false;
  end;

  undefine staging;
  staged := 0;
  low_written := false;

  for s: Slot do
    fill[s] := EMPTY;
  end;
  undefine content;

  start_id := 0;
  next_first := 0;
  head := 0;

  decoding := false;
  undefine run_id;
  undefine run_first;
  undefine run_count;
  undefine elapsed;
  undefine since;
  undefine short_gap;
  undefine window;
  undefine drained;
  undefine fetched;
  undefine prefetch;
  prefetched := 0;

  pending := 0;
  credit_pipe[0] := false;
  credit_pipe[1] := false;

end;

-- PROPERTIES

invariant "credits plus words in flight plus occupied slots equal the buffer"
  credit + in_pipe() + staged - (low_written ? 1 : 0) + occupied() + returning() = SLOTS;

