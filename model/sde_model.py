import os
from dataclasses import dataclass, field

ENGINES = 16
GROUPS = 4
ENGINES_PER_GROUP = 4
SLICE_BITS = 16
LINK_BITS = 128
LINK_MASK = (1 << LINK_BITS) - 1
MIN_LENGTH = 16
MAX_COUNT = 128
ENGINE_SPACING = 4
START_SPACING = 16
ROUTE_LEAD = 16
ENGINE_CREDITS = 256
CFG_BASE = 0x400

REPEAT = "repeat"
FILL = "fill"
LITERAL = "literal"
TOKEN_BITS = {REPEAT: 1, FILL: 3, LITERAL: 18}


# HEADERS

@dataclass
class Header:
    length: int
    counts: list
    map_select: list = field(default_factory=lambda: [0] * GROUPS)
    continuation: bool = False

    @property
    def total(self):
        return sum(self.counts)

    def words(self):
        word0 = self.length & 0xFFF
        word0 |= int(self.continuation) << 12
        for group, select in enumerate(self.map_select):
            word0 |= (select & 3) << (16 + 2 * group)
        word1 = 0
        word2 = 0
        for engine, count in enumerate(self.counts):
            if engine < 8:
                word1 |= (count & 0xFF) << (8 * engine)
            else:
                word2 |= (count & 0xFF) << (8 * (engine - 8))
        return [word0, word1, word2, 0]

    @classmethod
    def from_words(cls, words):
        word0, word1, word2 = words[0], words[1], words[2]
        counts = [(word1 >> (8 * e)) & 0xFF for e in range(8)]
        counts += [(word2 >> (8 * e)) & 0xFF for e in range(8)]
        selects = [(word0 >> (16 + 2 * g)) & 3 for g in range(GROUPS)]
        return cls(length=word0 & 0xFFF,
                   counts=counts,
                   map_select=selects,
                   continuation=bool((word0 >> 12) & 1))


def header_errors(header, num_maps):
    errors = []
    if header.length < MIN_LENGTH:
        errors.append("length %d below %d" % (header.length, MIN_LENGTH))
    for engine, count in enumerate(header.counts):
        if count == 0 or count > MAX_COUNT:
            errors.append("engine %d count %d" % (engine, count))
    for group, select in enumerate(header.map_select):
        if select >= num_maps:
            errors.append("group %d map select %d" % (group, select))
    return errors


# TOKENS

@dataclass
class Decoded:
    slices: list
    pointers: list            # first stream bit of every token read
    underrun: object = None   # index of the first underrun token


def decode(stream, count, length):
    limit = LINK_BITS * count
    stream &= (1 << limit) - 1
    slices = []
    pointers = []
    previous = 0
    pointer = 0
    for token in range(length):
        kind = None
        if pointer < limit:
            if not (stream >> pointer) & 1:
                kind = REPEAT
            elif pointer + 1 < limit:
                kind = LITERAL if (stream >> (pointer + 1)) & 1 else FILL
        if kind is None or pointer + TOKEN_BITS[kind] > limit:
            # The token reaches past the stream, so it and every later
            # token of the pattern give a zero slice.
            slices.extend([0] * (length - token))
            return Decoded(slices, pointers, token)

        pointers.append(pointer)
        if kind == FILL:
            previous = 0xFFFF if (stream >> (pointer + 2)) & 1 else 0
        elif kind == LITERAL:
            previous = (stream >> (pointer + 2)) & 0xFFFF
        slices.append(previous)
        pointer += TOKEN_BITS[kind]
    return Decoded(slices, pointers)


def token_kind(value, previous):
    if value == previous:
        return REPEAT
    if value in (0, 0xFFFF):
        return FILL
    return LITERAL


def encode(slices):
    stream = 0
    pointer = 0
    previous = 0
    kinds = []
    for value in slices:
        kind = token_kind(value, previous)
        if kind == FILL:
            stream |= (1 | (value & 1) << 2) << pointer
        elif kind == LITERAL:
            stream |= (3 | value << 2) << pointer
        kinds.append(kind)
        pointer += TOKEN_BITS[kind]
        previous = value
    return stream, pointer, kinds


# WORD ORDER

def interleave(counts):
    total = sum(counts)
    deficit = [0] * len(counts)
    sent = [0] * len(counts)
    order = []
    for word in range(total):
        for engine, count in enumerate(counts):
            deficit[engine] += count
        recent = order[-3:]
        left = [e for e in range(len(counts)) if sent[e] < counts[e]]
        candidates = [e for e in left if e not in recent]
        if not candidates:
            candidates = left
        chosen = candidates[0]
        for engine in candidates:
            if deficit[engine] > deficit[chosen]:
                chosen = engine
        order.append(chosen)
        deficit[chosen] -= total
        sent[chosen] += 1
    return order


def naive_interleave(counts):
    # Accumulator rule kept for comparison only. A slot in which no engine
    # is due holds None, and engines still due after slot T-1 are served
    # in further slots.
    total = sum(counts)
    accumulator = [0] * len(counts)
    due = [0] * len(counts)
    slots = []
    served = 0
    slot = 0
    while served < total:
        if slot < total:
            for engine, count in enumerate(counts):
                accumulator[engine] += count
                if accumulator[engine] >= total:
                    accumulator[engine] -= total
                    due[engine] += 1
        pending = [e for e in range(len(counts)) if due[e]]
        if pending:
            due[pending[0]] -= 1
            served += 1
            slots.append(pending[0])
        else:
            slots.append(None)
        slot += 1
    return slots


def route_cycles(slots, spacing=ENGINE_SPACING):
    # One link word a cycle in the given order, held while its engine had a
    # word fewer than spacing cycles before. An empty slot costs a cycle.
    last = {}
    cycle = 0
    for engine in slots:
        if engine is not None:
            if engine in last:
                cycle = max(cycle, last[engine] + spacing)
            last[engine] = cycle
        cycle += 1
    return cycle


def close_pairs(slots, distance):
    words = [e for e in slots if e is not None]
    last = {}
    pairs = 0
    for position, engine in enumerate(words):
        if engine in last and position - last[engine] < distance:
            pairs += 1
        last[engine] = position
    return pairs


def split_streams(order, words):
    streams = [0] * ENGINES
    taken = [0] * ENGINES
    for engine, word in zip(order, words):
        streams[engine] |= (word & LINK_MASK) << (LINK_BITS * taken[engine])
        taken[engine] += 1
    return streams


def join_streams(order, streams):
    taken = [0] * ENGINES
    words = []
    for engine in order:
        words.append((streams[engine] >> (LINK_BITS * taken[engine])) & LINK_MASK)
        taken[engine] += 1
    return words


# MAPS

def maps_from_cfg(writes, num_maps):
    maps = [[[0] * 64 for _ in range(num_maps)] for _ in range(GROUPS)]
    for address, data in writes:
        if not CFG_BASE <= address < 2 * CFG_BASE:
            raise ValueError("address 0x%03x outside the CFG window" % address)
        group = (address >> 8) & 3
        word = (address >> 2) & 63
        select, slot = divmod(word, 16)
        if select >= num_maps:
            continue
        for i in range(4):
            maps[group][select][4 * slot + i] = (data >> (8 * i)) & 63
    return maps


def cfg_from_maps(maps):
    writes = []
    for group, group_maps in enumerate(maps):
        for select, lanes in enumerate(group_maps):
            for slot in range(16):
                data = 0
                for i in range(4):
                    data |= lanes[4 * slot + i] << (8 * i)
                address = CFG_BASE + (group << 8) + ((16 * select + slot) << 2)
                writes.append((address, data))
    return writes


def crossbar(lanes_word, lane_map):
    out = 0
    for channel, lane in enumerate(lane_map):
        out |= ((lanes_word >> lane) & 1) << channel
    return out


# PATTERNS

@dataclass
class Pattern:
    header: Header
    order: list
    decoded: list


@dataclass
class Run:
    channels: list = field(default_factory=list)   # ch_out[255:0] per shift cycle
    firsts: list = field(default_factory=list)
    patterns: list = field(default_factory=list)
    error_mask: int = 0
    header_error: bool = False
    words_used: int = 0


def run(headers, link_words, maps, num_maps):
    result = Run()
    position = 0
    for index, header in enumerate(headers):
        if header_errors(header, num_maps):
            result.header_error = True
            break

        order = interleave(header.counts)
        words = link_words[position:position + len(order)]
        if len(words) < len(order):
            raise ValueError("pattern %d needs %d link words, %d left"
                             % (index, len(order), len(words)))
        position += len(order)
        streams = split_streams(order, words)

        decoded = []
        for engine in range(ENGINES):
            item = decode(streams[engine], header.counts[engine], header.length)
            if item.underrun is not None:
                result.error_mask |= 1 << engine
            decoded.append(item)
        result.patterns.append(Pattern(header, order, decoded))

        for cycle in range(header.length):
            channels = 0
            for group in range(GROUPS):
                lanes_word = 0
                for local in range(ENGINES_PER_GROUP):
                    engine = ENGINES_PER_GROUP * group + local
                    lanes_word |= decoded[engine].slices[cycle] << (SLICE_BITS * local)
                lane_map = maps[group][header.map_select[group]]
                channels |= crossbar(lanes_word, lane_map) << (64 * group)
            result.channels.append(channels)
            result.firsts.append(int(cycle == 0 and not header.continuation))
    result.words_used = position
    return result


# THROUGHPUT ESTIMATE

# Cycles from a sequencer start to the decoder's first token, and from a
# word's release to its credit at the router.
DECODE_DELAY = 4
CREDIT_DELAY = 4


def credit_times(pattern):
    # A word's credit is taken back only once the decoder has moved past its
    # last bit (or at the switch from the pattern), which is later than the
    # engine releases it, so the estimate errs low.
    times = []
    length = pattern.header.length
    for engine in range(ENGINES):
        pointers = pattern.decoded[engine].pointers
        engine_times = []
        token = 0
        for word in range(pattern.header.counts[engine]):
            end = LINK_BITS * (word + 1)
            while token < len(pointers) and pointers[token] < end:
                token += 1
            engine_times.append(token if token < len(pointers) else length)
        times.append(engine_times)
    return times


@dataclass
class Estimate:
    starts: list
    route_ends: list
    shift_cycles: int
    span: int
    link_words: int

    @property
    def shift_pct(self):
        return 100.0 * self.shift_cycles / self.span

    @property
    def compression_ratio(self):
        return 2.0 * self.shift_cycles / self.link_words


def estimate_throughput(patterns, header_queue=4):
    # Link offers a word every cycle. The first pattern starts as early as
    # the start rule allows, so nothing is buffered ahead of it.
    words = []
    for index, pattern in enumerate(patterns):
        taken = [0] * ENGINES
        for engine in pattern.order:
            words.append((index, engine, taken[engine]))
            taken[engine] += 1
    credits = [ENGINE_CREDITS] * ENGINES
    last_sent = [-ENGINE_SPACING] * ENGINES
    returns = {}
    route_ends = [None] * len(patterns)
    starts = []
    next_word = 0
    cycle = 0
    while len(starts) < len(patterns):
        for engine in returns.pop(cycle, []):
            credits[engine] += 1

        if next_word < len(words):
            index, engine, _ = words[next_word]
            if (index < len(starts) + header_queue
                    and credits[engine] > 0
                    and cycle - last_sent[engine] >= ENGINE_SPACING):
                credits[engine] -= 1
                last_sent[engine] = cycle
                next_word += 1
                if next_word == len(words) or words[next_word][0] != index:
                    route_ends[index] = cycle

        index = len(starts)
        ready = route_ends[index] is not None and cycle >= route_ends[index] + ROUTE_LEAD
        if ready and starts:
            previous = patterns[index - 1].header.length
            ready = cycle >= starts[-1] + max(previous, START_SPACING)
        if ready:
            starts.append(cycle)
            times = credit_times(patterns[index])
            for engine in range(ENGINES):
                for token in times[engine]:
                    due = cycle + DECODE_DELAY + token + CREDIT_DELAY
                    returns.setdefault(due, []).append(engine)
        cycle += 1

    shift_cycles = sum(p.header.length for p in patterns)
    span = starts[-1] + patterns[-1].header.length - starts[0]
    return Estimate(starts, route_ends, shift_cycles, span, len(words))


# CASE FILES

CASE_COMMENT = "// generated by model/gen_cases.py, do not edit"


def hex_lines(values, width):
    digits = (width + 3) // 4
    lines = [CASE_COMMENT]
    lines += ["%0*x" % (digits, value) for value in values]
    return "\n".join(lines) + "\n"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                values.append(int(text, 16))
    return values


@dataclass
class CaseInputs:
    headers: list
    sets: list
    cfg: list
    link: list
    num_maps: int


def read_case(directory):
    def path(name):
        return os.path.join(directory, name)

    size = read_hex(path("size.hex"))
    header_words = read_hex(path("headers.hex"))
    headers = [Header.from_words(header_words[i:i + 4])
               for i in range(0, len(header_words), 4)]
    cfg = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path("cfg.hex"))]
    return CaseInputs(headers=headers,
                      sets=read_hex(path("sets.hex")),
                      cfg=cfg,
                      link=read_hex(path("link.hex")),
                      num_maps=size[5])


def case_texts(inputs, result):
    header_words = [word for header in inputs.headers for word in header.words()]
    size = [len(header_words),
            len(inputs.sets),
            len(inputs.cfg),
            len(inputs.link),
            len(result.channels),
            inputs.num_maps,
            result.error_mask,
            len(inputs.headers)]
    cfg = [(address << 32) | data for address, data in inputs.cfg]
    return {
        "size.hex": hex_lines(size, 32),
        "headers.hex": hex_lines(header_words, 64),
        "sets.hex": hex_lines(inputs.sets, 32),
        "cfg.hex": hex_lines(cfg, 64),
        "link.hex": hex_lines(inputs.link, 128),
        "expect.hex": hex_lines(result.channels, 256),
        "firsts.hex": hex_lines(result.firsts, 1),
    }


def run_inputs(inputs):
    maps = maps_from_cfg(inputs.cfg, inputs.num_maps)
    return run(inputs.headers, inputs.link, maps, inputs.num_maps)
