#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sde_model as model  # noqa: E402

NUM_MAPS = 3
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MASK64 = (1 << 64) - 1

SEEDS = {
    "workload": 0x5DE00001,
    "tokens": 0x5DE00002,
    "maps": 0x5DE00003,
    "short": 0x5DE00004,
    "late128": 0x5DE00005,
    "underrun": 0x5DE00006,
}


# RANDOM SOURCE

class Random:
    # SplitMix64, so that the cases do not depend on the Python version.
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, width):
        value = 0
        for shift in range(0, width, 64):
            value |= self.next64() << shift
        return value & ((1 << width) - 1)

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items


# SLICE SEQUENCES

SPECIAL_LITERALS = [0x0001, 0x8000, 0xFFFE, 0x7FFF, 0x5555, 0xAAAA, 0x00FF, 0xFF00]


def literal_value(rng, previous):
    while True:
        if rng.below(8) == 0:
            value = SPECIAL_LITERALS[rng.below(len(SPECIAL_LITERALS))]
        else:
            value = rng.bits(16)
        if value not in (0, 0xFFFF, previous):
            return value


def fill_value(rng, previous):
    if previous == 0:
        return 0xFFFF
    if previous == 0xFFFF:
        return 0
    return 0xFFFF if rng.below(2) else 0


def slices_for_kinds(rng, kinds):
    slices = []
    previous = 0
    for kind in kinds:
        if kind == model.FILL:
            previous = fill_value(rng, previous)
        elif kind == model.LITERAL:
            previous = literal_value(rng, previous)
        slices.append(previous)
    return slices


def plan_kinds(rng, length, bits, fill_share, arrangement="mixed"):
    # Token mix for length slices that takes at most bits stream bits and
    # comes within one bit of it where the mix allows.
    extra = bits - length
    fills = min(fill_share * length // 100, extra // 2)
    literals = min((extra - 2 * fills) // 17, length - fills)
    rest = extra - 2 * fills - 17 * literals
    fills = min(fills + rest // 2, length - literals)
    repeats = length - fills - literals
    if repeats < 0 or extra < 0:
        raise ValueError("no token mix gives %d slices in %d bits" % (length, bits))

    cheap = [model.REPEAT] * repeats + [model.FILL] * fills
    if arrangement == "late":
        return rng.shuffle(cheap) + [model.LITERAL] * literals
    return rng.shuffle(cheap + [model.LITERAL] * literals)


def random_slices(rng, length, bits, fill_share=15, arrangement="mixed"):
    return slices_for_kinds(rng, plan_kinds(rng, length, bits, fill_share, arrangement))


COVERAGE_TOKENS = {
    "literal": model.LITERAL,
    "fill0": model.FILL,
    "fill1": model.FILL,
    "repeat": model.REPEAT,
}


def coverage_slices(rng):
    # Walk the stream and place every token kind (fills of both values) at
    # every bit offset of a 64-bit SRAM word.
    kinds = list(COVERAGE_TOKENS)
    wanted = {(kind, offset) for kind in kinds for offset in range(64)}
    slices = []
    previous = 0
    pointer = 0
    while wanted:
        offset = pointer % 64
        allowed = [k for k in kinds
                   if (k, offset) in wanted
                   and not (k == "fill0" and previous == 0)
                   and not (k == "fill1" and previous == 0xFFFF)]
        if allowed:
            kind = allowed[rng.below(len(allowed))]
        elif previous in (0, 0xFFFF):
            kind = "literal"
        else:
            kind = "repeat"
        wanted.discard((kind, offset))

        if kind == "fill0":
            previous = 0
        elif kind == "fill1":
            previous = 0xFFFF
        elif kind == "literal":
            previous = literal_value(rng, previous)
        slices.append(previous)
        pointer += model.TOKEN_BITS[COVERAGE_TOKENS[kind]]
    return slices


def extend_slices(rng, slices, length):
    previous = slices[-1] if slices else 0
    while len(slices) < length:
        choice = rng.below(4)
        if choice == 0:
            previous = literal_value(rng, previous)
        elif choice == 1:
            previous = fill_value(rng, previous)
        slices.append(previous)
    return slices


# PATTERNS

class PatternPlan:
    def __init__(self, rng, length, slices, counts=None, map_select=None, continuation=False):
        self.slices = slices
        self.streams = []
        self.underrun = []
        final_counts = []
        for engine in range(model.ENGINES):
            stream, bits, _ = model.encode(slices[engine])
            count = counts[engine] if counts else (bits + model.LINK_BITS - 1) // model.LINK_BITS
            limit = model.LINK_BITS * count
            if bits > limit:
                stream &= (1 << limit) - 1
                self.underrun.append(engine)
            else:
                # Padding and whole unused words carry random bits, which
                # the decoder must never read.
                stream |= rng.bits(limit - bits) << bits
            self.streams.append(stream)
            final_counts.append(count)
        self.header = model.Header(length=length,
                                   counts=final_counts,
                                   map_select=list(map_select or [0] * model.GROUPS),
                                   continuation=continuation)

    def link_words(self):
        return model.join_streams(model.interleave(self.header.counts), self.streams)

    def expected_slices(self, engine):
        wanted = self.slices[engine]
        limit = model.LINK_BITS * self.header.counts[engine]
        pointer = 0
        previous = 0
        for token, value in enumerate(wanted):
            pointer += model.TOKEN_BITS[model.token_kind(value, previous)]
            previous = value
            if pointer > limit:
                return wanted[:token] + [0] * (len(wanted) - token)
        return wanted


def simple_maps():
    return [[list(range(64)), list(range(63, -1, -1))] for _ in range(model.GROUPS)]


def permutation(rng):
    return rng.shuffle(list(range(64)))


class Case:
    def __init__(self, name, patterns, sets, maps):
        self.name = name
        self.patterns = patterns
        self.sets = sets
        self.maps = maps
        link = [word for plan in patterns for word in plan.link_words()]
        self.inputs = model.CaseInputs(headers=[plan.header for plan in patterns],
                                       sets=sets,
                                       cfg=model.cfg_from_maps(maps),
                                       link=link,
                                       num_maps=NUM_MAPS)
        self.result = model.run_inputs(self.inputs)
        self.check()

    def check(self):
        if sum(self.sets) != len(self.patterns) or max(self.sets) > 64:
            raise ValueError("%s: commit sets do not cover the patterns" % self.name)
        if self.result.header_error or self.result.words_used != len(self.inputs.link):
            raise ValueError("%s: malformed header or unused link words" % self.name)
        expected_mask = 0
        for index, plan in enumerate(self.patterns):
            decoded = self.result.patterns[index].decoded
            for engine in range(model.ENGINES):
                if decoded[engine].slices != plan.expected_slices(engine):
                    raise ValueError("%s: pattern %d engine %d decodes wrongly"
                                     % (self.name, index, engine))
            for engine in plan.underrun:
                expected_mask |= 1 << engine
        if expected_mask != self.result.error_mask:
            raise ValueError("%s: underrun mask differs" % self.name)

    def texts(self):
        return model.case_texts(self.inputs, self.result)


# CASES

def workload_case(rng):
    length = 1000
    target_total = length + 2
    ratios = [1.6 * (2.6 / 1.6) ** (i / 15) for i in range(model.ENGINES)]
    rng.shuffle(ratios)
    maps = [[permutation(rng) for _ in range(NUM_MAPS)] for _ in range(model.GROUPS)]

    patterns = []
    for index in range(12):
        wanted = [length / (8 * r * (1 + (rng.below(41) - 20) / 1000)) for r in ratios]
        counts = [round(w) for w in wanted]
        while sum(counts) != target_total:
            residual = [w - c for w, c in zip(wanted, counts)]
            if sum(counts) < target_total:
                engine = residual.index(max(residual))
                counts[engine] += 1
            else:
                engine = residual.index(min(residual))
                counts[engine] -= 1

        slices = []
        for engine in range(model.ENGINES):
            bits = model.LINK_BITS * counts[engine] - rng.below(100)
            slices.append(random_slices(rng, length, bits, fill_share=rng.between(8, 20)))

        # A scan load of 2000 bits goes as a pattern and its continuation.
        if index % 2 == 0:
            select = [rng.below(NUM_MAPS) for _ in range(model.GROUPS)]
        patterns.append(PatternPlan(rng, length, slices,
                                    counts=counts,
                                    map_select=select,
                                    continuation=index % 2 == 1))
    return Case("workload", patterns, [4, 4, 4], maps)


def tokens_case(rng):
    patterns = []
    for index in range(4):
        if index % 2 == 0:
            slices = [coverage_slices(rng) for _ in range(model.ENGINES)]
            length = max(len(s) for s in slices)
            slices = [extend_slices(rng, s, length) for s in slices]
            select = [0, 1, 0, 1] if index else [0] * model.GROUPS
        else:
            # All literals: 64 of them fill nine link words exactly, 100
            # leave padding behind the last one.
            length = 64 if index == 1 else 100
            slices = [slices_for_kinds(rng, [model.LITERAL] * length)
                      for _ in range(model.ENGINES)]
            select = [0] * model.GROUPS
        patterns.append(PatternPlan(rng, length, slices,
                                    map_select=select,
                                    continuation=index == 3))
    return Case("tokens", patterns, [2, 2], simple_maps())


def maps_case(rng):
    maps = []
    for group in range(model.GROUPS):
        first = permutation(rng)
        if group == 0:
            second = list(range(63, -1, -1))
        elif group == 1:
            second = [(lane + 16) % 64 for lane in range(64)]
        else:
            # Lanes taken with repeats, so some channels share a lane.
            second = [rng.below(64) for _ in range(64)]
        maps.append([first, second])

    patterns = []
    for index in range(8):
        length = rng.between(48, 160)
        slices = [random_slices(rng, length, 8 * length + rng.between(-2 * length, 2 * length))
                  for _ in range(model.ENGINES)]
        select = [(index + group) % NUM_MAPS for group in range(model.GROUPS)]
        patterns.append(PatternPlan(rng, length, slices,
                                    map_select=select,
                                    continuation=rng.below(4) == 0))
    return Case("maps", patterns, [4, 4], maps)


FALLBACK_HEADERS = [
    (100, {7: 128, 13: 128, 15: 128, 14: 58}),
    (100, {9: 128}),
    (100, {0: 128, 10: 128, 3: 6}),
    (120, {2: 16, 5: 16, 11: 16, 3: 8}),
]


def short_case(rng):
    patterns = []
    for index in range(26):
        padded = 16 <= index < 22
        length = rng.between(16, 24) if padded else 16
        slices = [random_slices(rng, length, rng.between(length, 128)) for _ in range(model.ENGINES)]
        counts = None
        if padded:
            counts = []
            for engine in range(model.ENGINES):
                _, bits, _ = model.encode(slices[engine])
                counts.append((bits + 127) // 128 + rng.between(3, 8))
        select = [rng.below(NUM_MAPS) for _ in range(model.GROUPS)]
        patterns.append(PatternPlan(rng, length, slices,
                                    counts=counts,
                                    map_select=select,
                                    continuation=rng.below(4) == 0))

    # FALLBACK HEADERS
    # Near the end of these patterns only engines chosen for the previous
    # three words have words left. The last pattern reads its first words
    # right behind them, so a word sent to the wrong engine shows there too.
    for length, big in FALLBACK_HEADERS:
        counts = [big.get(engine, 1) for engine in range(model.ENGINES)]
        slices = []
        for engine in range(model.ENGINES):
            bits = max(length, min(model.LINK_BITS * counts[engine], 18 * length) - rng.below(16))
            slices.append(random_slices(rng, length, bits, fill_share=5, arrangement="late"))
        patterns.append(PatternPlan(rng, length, slices,
                                    counts=counts,
                                    map_select=[rng.below(NUM_MAPS) for _ in range(model.GROUPS)]))
    length = 160
    slices = [random_slices(rng, length, rng.between(length, 8 * length)) for _ in range(model.ENGINES)]
    patterns.append(PatternPlan(rng, length, slices,
                                map_select=[rng.below(NUM_MAPS) for _ in range(model.GROUPS)]))

    # CREDIT-BOUND PATTERNS
    # Engine 6 alone at a count of 128, almost all literals, back to back.
    # Its words arrive much faster than it decodes them, so the router fills
    # its buffer and then waits on every credit.
    length = 960
    for _ in range(4):
        slices = [random_slices(rng, length, rng.between(length, 1200))
                  for _ in range(model.ENGINES)]
        limit = model.LINK_BITS * model.MAX_COUNT
        slices[6] = random_slices(rng, length, limit - rng.below(100), fill_share=0)
        counts = [None] * model.ENGINES
        for engine in range(model.ENGINES):
            _, bits, _ = model.encode(slices[engine])
            counts[engine] = (bits + model.LINK_BITS - 1) // model.LINK_BITS
        counts[6] = model.MAX_COUNT
        patterns.append(PatternPlan(rng, length, slices, counts=counts))
    return Case("short", patterns, [12, 14, 9], simple_maps())


def late128_case(rng):
    patterns = []
    for length in (1200, 1150, 1200):
        limit = model.LINK_BITS * model.MAX_COUNT
        slices = [random_slices(rng, length, limit - rng.below(100),
                                fill_share=5, arrangement="late")
                  for _ in range(model.ENGINES)]
        patterns.append(PatternPlan(rng, length, slices,
                                    counts=[model.MAX_COUNT] * model.ENGINES))
    return Case("late128", patterns, [2, 1], simple_maps())


STRADDLING_TOKENS = {
    0: (1, 17, model.LITERAL),
    1: (2, 9, model.LITERAL),
    2: (3, 3, model.LITERAL),
    4: (4, 2, model.FILL),
    6: (3, 16, model.LITERAL),
    7: (2, 1, model.FILL),
    8: (4, 12, model.LITERAL),
}


def straddling_slices(rng, length, first_bit, kind):
    # Tokens that take exactly first_bit bits, then one of the given kind.
    # A literal keeps a 1 in a data bit inside the stream, so it decodes to
    # a nonzero slice whatever the design holds beyond the stream.
    literals = first_bit // 18 - 1
    rest = first_bit - 18 * literals
    kinds = rng.shuffle([model.LITERAL] * literals + [model.FILL] * (rest // 3)
                        + [model.REPEAT] * (rest % 3))
    slices = slices_for_kinds(rng, kinds)
    previous = slices[-1]
    if kind == model.FILL:
        slices.append(fill_value(rng, previous))
    else:
        inside = min(16, model.LINK_BITS - (first_bit + 2) % model.LINK_BITS)
        value = literal_value(rng, previous)
        while value & ((1 << inside) - 1) == 0 or value in (0xFFFF, previous):
            value = literal_value(rng, previous) | 1
        slices.append(value)
    return extend_slices(rng, slices, length)


def underrun_case(rng):
    patterns = []

    # Engine 5 with one link word and sixteen literals runs out at token 7.
    slices = [random_slices(rng, 16, rng.between(16, 128)) for _ in range(model.ENGINES)]
    slices[5] = slices_for_kinds(rng, [model.LITERAL] * 16)
    counts = [1] * model.ENGINES
    patterns.append(PatternPlan(rng, 16, slices, counts=counts))

    # Engine 3 ends its last literal on the last stream bit, which is legal.
    # The engines of STRADDLING_TOKENS run out in a token that begins in the
    # last SRAM word of the stream.
    length = 40
    slices = [random_slices(rng, length, rng.between(length, 400)) for _ in range(model.ENGINES)]
    kinds = [model.REPEAT] * 22 + [model.FILL] * 6 + [model.LITERAL] * 11
    slices[3] = slices_for_kinds(rng, rng.shuffle(kinds) + [model.LITERAL])
    for engine, (count, back, kind) in STRADDLING_TOKENS.items():
        slices[engine] = straddling_slices(rng, length, model.LINK_BITS * count - back, kind)
    counts = [None] * model.ENGINES
    for engine in range(model.ENGINES):
        if engine in STRADDLING_TOKENS:
            counts[engine] = STRADDLING_TOKENS[engine][0]
        else:
            _, bits, _ = model.encode(slices[engine])
            counts[engine] = (bits + model.LINK_BITS - 1) // model.LINK_BITS
    patterns.append(PatternPlan(rng, length, slices, counts=counts))

    # Engine 10 runs out inside a fill, engine 12 with its pointer exactly at
    # the end of the stream, engine 13 with only a token's first bit inside.
    length = 24
    slices = [random_slices(rng, length, rng.between(length, 300)) for _ in range(model.ENGINES)]
    seven = [model.LITERAL] * 7
    slices[10] = slices_for_kinds(rng, seven + [model.FILL] + [model.REPEAT] * 16)
    slices[12] = slices_for_kinds(rng, seven + [model.REPEAT] * 2 + [model.LITERAL] * 15)
    slices[13] = slices_for_kinds(rng, seven + [model.REPEAT] + [model.LITERAL] * 16)
    counts = [1 if engine in (10, 12, 13) else None for engine in range(model.ENGINES)]
    for engine in range(model.ENGINES):
        if counts[engine] is None:
            _, bits, _ = model.encode(slices[engine])
            counts[engine] = (bits + 127) // 128
    patterns.append(PatternPlan(rng, length, slices, counts=counts, map_select=[1, 0, 1, 0]))

    for length in (16, 200):
        slices = [random_slices(rng, length, 8 * length) for _ in range(model.ENGINES)]
        patterns.append(PatternPlan(rng, length, slices))
    return Case("underrun", patterns, [3, 2], simple_maps())


BUILDERS = {
    "workload": workload_case,
    "tokens": tokens_case,
    "maps": maps_case,
    "short": short_case,
    "late128": late128_case,
    "underrun": underrun_case,
}


def build_case(name):
    return BUILDERS[name](Random(SEEDS[name]))


def write_case(case, directory):
    folder = os.path.join(directory, case.name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in case.texts().items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the committed test cases.")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    args = parser.parse_args()
    for name in args.cases:
        case = build_case(name)
        write_case(case, args.out)
        print("%-9s patterns %3d  link words %5d  shift cycles %5d  error mask %04x"
              % (name, len(case.patterns), len(case.inputs.link),
                 len(case.result.channels), case.result.error_mask))


if __name__ == "__main__":
    main()
