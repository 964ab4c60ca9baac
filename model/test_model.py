import functools
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import sde_model as model  # noqa: E402

CASES = os.path.join(gen_cases.REPO, "tests", "cases")


@functools.lru_cache(maxsize=None)
def built(name):
    return gen_cases.build_case(name)


def literal(value, pointer):
    return (3 | value << 2) << pointer


def fill(bit, pointer):
    return (1 | bit << 2) << pointer


def single_pattern(length, streams, counts, select=(0, 0, 0, 0), continuation=False):
    header = model.Header(length, counts, list(select), continuation)
    return header, model.join_streams(model.interleave(counts), streams)


def identity_maps():
    return [[list(range(64)), list(range(64))] for _ in range(model.GROUPS)]


# TOKENS

class TokenTests(unittest.TestCase):

    def test_tokens_at_chosen_offsets(self):
        stream = literal(0x8001, 62)        # crosses the SRAM word boundary
        stream |= fill(1, 80)
        stream |= fill(0, 84)
        stream |= literal(0xBEEF, 120)      # crosses the link word boundary
        decoded = model.decode(stream, 2, 101)
        expected = [0] * 62 + [0x8001, 0xFFFF, 0xFFFF, 0x0000] + [0] * 33 + [0xBEEF, 0xBEEF]
        self.assertEqual(decoded.slices, expected)
        self.assertIsNone(decoded.underrun)
        self.assertEqual([decoded.pointers[t] for t in (61, 62, 63, 64, 65, 66, 99, 100)],
                         [61, 62, 80, 83, 84, 87, 120, 138])

    def test_literal_bit_order(self):
        decoded = model.decode(literal(0x0001, 0) | literal(0x8000, 18), 1, 3)
        self.assertEqual(decoded.slices, [0x0001, 0x8000, 0x8000])
        decoded = model.decode(0b11 | 0b1 << 2, 1, 1)
        self.assertEqual(decoded.slices, [0x0001])

    def test_underrun_cuts_to_zero(self):
        stream = literal(0x1234, 0) | 0b11 << 126
        decoded = model.decode(stream, 1, 120)
        self.assertEqual(decoded.underrun, 109)
        self.assertEqual(decoded.slices, [0x1234] * 109 + [0] * 11)

    def test_underrun_edges(self):
        # literal ending on bit 127 is legal, the token after it is not
        stream = literal(0x4321, 110)
        self.assertIsNone(model.decode(stream, 1, 111).underrun)
        self.assertEqual(model.decode(stream, 1, 112).underrun, 111)

        # repeat on bit 127 is legal
        self.assertIsNone(model.decode(0, 1, 128).underrun)
        self.assertEqual(model.decode(0, 1, 129).underrun, 128)

        # only the first bit of a fill or literal inside the stream
        self.assertEqual(model.decode(1 << 127, 1, 128).underrun, 127)

        # fill reaching one bit past the end
        self.assertEqual(model.decode(fill(1, 126), 1, 127).underrun, 126)

    def test_bits_beyond_count_are_ignored(self):
        stream = literal(0x00F0, 0) | literal(0x0F00, 126)
        decoded = model.decode(stream, 1, 110)
        self.assertEqual(decoded.underrun, 109)
        self.assertEqual(decoded.slices, [0x00F0] * 109 + [0])
        decoded = model.decode(stream, 2, 110)
        self.assertEqual(decoded.slices, [0x00F0] * 109 + [0x0F00])

    def test_encoder_choice(self):
        _, bits, kinds = model.encode([0x0000, 0xFFFF, 0xFFFF, 0x0000, 0x1234, 0x1234])
        self.assertEqual(kinds, ["repeat", "fill", "repeat", "fill", "literal", "repeat"])
        self.assertEqual(bits, 1 + 3 + 1 + 3 + 18 + 1)

    def test_round_trip(self):
        rng = gen_cases.Random(11)
        for _ in range(300):
            length = rng.between(16, 300)
            slices = gen_cases.random_slices(rng, length, rng.between(length, 18 * length))
            stream, bits, _ = model.encode(slices)
            count = (bits + 127) // 128
            self.assertEqual(model.decode(stream, count, length).slices, slices)

    def test_first_token_repeat_after_pattern(self):
        counts = [1] * model.ENGINES
        first = [literal(0xA5A5, 0)] * model.ENGINES
        second = [0] * model.ENGINES
        header0, words0 = single_pattern(16, first, counts)
        header1, words1 = single_pattern(16, second, counts, continuation=True)
        result = model.run([header0, header1], words0 + words1, identity_maps(), 2)
        self.assertEqual(result.channels[:16], [int("a5a5" * 16, 16)] * 16)
        self.assertEqual(result.channels[16:], [0] * 16)
        self.assertEqual(result.firsts, [1] + [0] * 31)


# HEADERS AND MAPS

class HeaderTests(unittest.TestCase):

    def test_fields(self):
        header = model.Header(1000, list(range(1, 17)), [1, 0, 1, 1], True)
        self.assertEqual(header.words(),
                         [0x5113E8, 0x0807060504030201, 0x100F0E0D0C0B0A09, 0])
        back = model.Header.from_words(header.words())
        self.assertEqual(back, header)

    def test_malformed(self):
        legal = model.Header(16, [128] + [1] * 15, [1, 1, 0, 0])
        self.assertEqual(model.header_errors(legal, 2), [])
        self.assertEqual(model.header_errors(model.Header(4095, [1] * 16), 1), [])
        for header, num_maps in [(model.Header(15, [1] * 16), 2),
                                 (model.Header(16, [0] + [1] * 15), 2),
                                 (model.Header(16, [1] * 15 + [129]), 2),
                                 (model.Header(16, [1] * 16, [0, 0, 2, 0]), 2),
                                 (model.Header(16, [1] * 16, [0, 1, 0, 0]), 1)]:
            self.assertNotEqual(model.header_errors(header, num_maps), [], header)

    def test_run_stops_at_malformed(self):
        counts = [1] * model.ENGINES
        good, words = single_pattern(16, [0] * 16, counts)
        bad = model.Header(16, counts, [0, 0, 0, 3])
        result = model.run([good, bad, good], words * 3, identity_maps(), 2)
        self.assertTrue(result.header_error)
        self.assertEqual(len(result.channels), 16)
        self.assertEqual(result.words_used, 16)

    def test_map_words(self):
        writes = [(0x400 + (2 << 8) + ((16 + 3) << 2), 0x3F201001)]
        maps = model.maps_from_cfg(writes, 2)
        self.assertEqual(maps[2][1][12:16], [1, 16, 32, 63])
        self.assertEqual(model.maps_from_cfg([(0x400 + (33 << 2), 0x01010101)], 2),
                         model.maps_from_cfg([], 2))
        rng = gen_cases.Random(5)
        maps = [[gen_cases.permutation(rng) for _ in range(2)] for _ in range(4)]
        self.assertEqual(model.maps_from_cfg(model.cfg_from_maps(maps), 2), maps)

    def test_crossbar(self):
        lane_map = [63 - j for j in range(64)]
        self.assertEqual(model.crossbar(1, lane_map), 1 << 63)
        lane_map = [5] * 64
        self.assertEqual(model.crossbar(1 << 5, lane_map), (1 << 64) - 1)


# WORD ORDER

def random_counts(rng):
    style = rng.below(4)
    if style == 0:
        return [rng.between(1, 128) for _ in range(16)]
    if style == 1:
        counts = [rng.between(1, 8) for _ in range(16)]
        counts[rng.below(16)] = rng.between(64, 128)
        return counts
    if style == 2:
        return [rng.between(40, 80) for _ in range(16)]
    return [1 if rng.below(3) else rng.between(1, 128) for _ in range(16)]


def spacing_faults(order, counts):
    faults = []
    last = {}
    sent = [0] * len(counts)
    for word, engine in enumerate(order):
        if engine in last and word - last[engine] < 4:
            recent = order[max(0, word - 3):word]
            others = [e for e in range(len(counts))
                      if e != engine and sent[e] < counts[e] and e not in recent]
            if others:
                faults.append((word, engine, others))
        last[engine] = word
        sent[engine] += 1
    return faults


class InterleaveTests(unittest.TestCase):

    def test_small_example(self):
        counts = [4] + [1] * 15
        self.assertEqual(model.interleave(counts),
                         [0, 1, 2, 3, 4, 5, 0, 6, 7, 8, 9, 10, 0, 11, 12, 13, 14, 15, 0])
        self.assertEqual(model.interleave([1] * 16), list(range(16)))

    def test_counts_and_spacing(self):
        rng = gen_cases.Random(21)
        for _ in range(1500):
            counts = random_counts(rng)
            order = model.interleave(counts)
            self.assertEqual(len(order), sum(counts))
            self.assertEqual([order.count(e) for e in range(16)], counts)
            self.assertEqual(spacing_faults(order, counts), [], counts)

    def test_order_depends_only_on_header(self):
        rng = gen_cases.Random(31)
        for _ in range(20):
            counts = random_counts(rng)
            streams = [rng.bits(128 * c) for c in counts]
            header, words = single_pattern(16, streams, counts)
            reference = model.run([header], words, identity_maps(), 2)
            before = []
            before_words = []
            for _ in range(rng.between(1, 3)):
                other = random_counts(rng)
                item, item_words = single_pattern(16, [rng.bits(128 * c) for c in other], other)
                before.append(item)
                before_words += item_words
            result = model.run(before + [header], before_words + words, identity_maps(), 2)
            self.assertEqual(result.patterns[-1].order, reference.patterns[0].order)
            self.assertEqual(result.channels[-16:], reference.channels)
            self.assertEqual(model.interleave(counts), reference.patterns[0].order)


class NaiveRuleTests(unittest.TestCase):

    def test_word_without_engine(self):
        slots = model.naive_interleave([1] * 16)
        self.assertIsNone(slots[0])
        self.assertIsNone(slots[1])
        empty = [w for w in range(16) if slots[w] is None]
        print("\nsixteen counts of 1, accumulator rule: words %d to %d have no engine"
              % (empty[0], empty[-1]))
        self.assertNotIn(None, model.interleave([1] * 16))

    def test_bunching(self):
        counts = [60] * 15 + [76]
        total = sum(counts)
        self.assertEqual(total, 976)
        naive = model.naive_interleave(counts)
        deficit = model.interleave(counts)
        figures = {}
        for name, slots in (("accumulator", naive), ("deficit", deficit)):
            figures[name] = (model.close_pairs(slots, 2),
                             model.close_pairs(slots, 4),
                             model.route_cycles(slots))
            print("\nL = T = 976, %-11s rule: back-to-back pairs %d, pairs under 4 words %d, "
                  "routing cycles %d" % ((name,) + figures[name]), end="")
        print()
        self.assertEqual(figures["deficit"], (0, 0, total))
        self.assertGreater(figures["accumulator"][0], 0)
        self.assertGreater(figures["accumulator"][2], total)


# CASES

def case_files(directory):
    if not os.path.isdir(directory):
        raise AssertionError("no case folder %s" % directory)
    # Only folders with a size file are model cases; the flow keeps its own
    # bad inputs beside them.
    return sorted(name for name in os.listdir(directory)
                  if os.path.isfile(os.path.join(directory, name, "size.hex")))


class WorkloadTests(unittest.TestCase):

    def test_throughput_estimate(self):
        case = built("workload")
        estimate = model.estimate_throughput(case.result.patterns)
        ratios = []
        for engine in range(model.ENGINES):
            words = sum(p.header.counts[engine] for p in case.patterns)
            ratios.append(16 * estimate.shift_cycles / (128 * words))
        print("\nworkload: %d shift cycles, %d link words, ratio %.3f, engines %.2f to %.2f, "
              "estimated shift_pct %.2f over %d cycles"
              % (estimate.shift_cycles, estimate.link_words, estimate.compression_ratio,
                 min(ratios), max(ratios), estimate.shift_pct, estimate.span))
        self.assertLessEqual(estimate.compression_ratio, 2.0)
        self.assertGreaterEqual(estimate.shift_pct, 99.0)
        self.assertLessEqual(min(ratios), 1.7)
        self.assertGreaterEqual(max(ratios), 2.5)
        self.assertTrue(8000 <= estimate.shift_cycles <= 15000)

    def test_workload_shape(self):
        case = built("workload")
        self.assertGreaterEqual(len(case.sets), 3)
        self.assertTrue(any(p.header.continuation for p in case.patterns))
        self.assertEqual(case.result.error_mask, 0)


class CaseTests(unittest.TestCase):

    def test_committed_cases_regenerate(self):
        self.assertEqual(case_files(CASES), sorted(gen_cases.BUILDERS))
        for name in gen_cases.BUILDERS:
            folder = os.path.join(CASES, name)
            texts = built(name).texts()
            self.assertEqual(sorted(os.listdir(folder)), sorted(texts))
            for file_name, text in texts.items():
                with open(os.path.join(folder, file_name)) as handle:
                    self.assertTrue(handle.read() == text, "%s/%s differs" % (name, file_name))

    def test_committed_cases_replay(self):
        for name in gen_cases.BUILDERS:
            folder = os.path.join(CASES, name)
            inputs = model.read_case(folder)
            texts = model.case_texts(inputs, model.run_inputs(inputs))
            for file_name in ("size.hex", "expect.hex", "firsts.hex"):
                with open(os.path.join(folder, file_name)) as handle:
                    self.assertTrue(handle.read() == texts[file_name],
                                    "%s/%s does not follow from its inputs" % (name, file_name))

    def test_token_coverage(self):
        case = built("tokens")
        seen = [set() for _ in range(model.ENGINES)]
        position = 0
        for pattern in case.result.patterns:
            words = case.inputs.link[position:position + len(pattern.order)]
            position += len(pattern.order)
            streams = model.split_streams(pattern.order, words)
            for engine in range(model.ENGINES):
                for pointer in pattern.decoded[engine].pointers:
                    opcode = (streams[engine] >> pointer) & 7
                    if not opcode & 1:
                        kind = "repeat"
                    elif opcode & 2:
                        kind = "literal"
                    else:
                        kind = "fill%d" % (opcode >> 2)
                    seen[engine].add((kind, pointer % 64))
        for engine in range(model.ENGINES):
            self.assertEqual(len(seen[engine]), 4 * 64, "engine %d" % engine)
        literal_only = [p for p in case.patterns
                        if all(k == "literal" for s in p.slices for k in model.encode(s)[2])]
        self.assertGreaterEqual(len(literal_only), 1)

    def test_case_shapes(self):
        short = built("short")
        lengths = [p.header.length for p in short.patterns]
        self.assertIn([16] * 8, [lengths[i:i + 8] for i in range(len(lengths))])
        spare = 0
        for plan in short.patterns:
            for engine in range(model.ENGINES):
                used = (model.encode(plan.slices[engine])[1] + 127) // 128
                spare = max(spare, plan.header.counts[engine] - used)
        self.assertGreaterEqual(spare, 3)

        late = built("late128")
        self.assertGreaterEqual(len(late.patterns), 2)
        for pattern in late.result.patterns:
            self.assertEqual(pattern.header.counts, [128] * 16)
            for decoded in pattern.decoded:
                quarter = decoded.pointers[len(decoded.pointers) // 4]
                self.assertLess(quarter, 128 * 128 // 16)

        maps = built("maps")
        for group in range(model.GROUPS):
            selects = [p.header.map_select[group] for p in maps.patterns]
            self.assertTrue(all(a != b for a, b in zip(selects, selects[1:])))
            self.assertEqual(set(selects), set(range(gen_cases.NUM_MAPS)))
            for lane_map in maps.maps[group]:
                self.assertNotEqual(lane_map, list(range(64)))

        underrun = built("underrun")
        first = underrun.result.patterns[0]
        self.assertEqual(first.header.counts[5], 1)
        self.assertEqual(first.header.length, 16)
        self.assertEqual(first.decoded[5].underrun, 7)
        self.assertTrue(underrun.result.error_mask & 1 << 5)
        for pattern in underrun.result.patterns[3:]:
            self.assertTrue(all(d.underrun is None for d in pattern.decoded))


if __name__ == "__main__":
    unittest.main(verbosity=2)
