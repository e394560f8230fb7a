"""Self-test of the reference model: python3 -m unittest discover model"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mor_model as m  # noqa: E402


def layers(layer_list, tube=0):
    return m.hit_bits([(layer, tube) for layer in layer_list])


def slots(assignments):
    words = [0] * 8
    for slot, word in assignments.items():
        words[slot] = word
    return words


class ResolverRules(unittest.TestCase):

    def test_station_cut_before_chain(self):
        # the review's DR-2 crossing
        words = slots({0: m.make_candidate(m.hit_bits([(0, 2), (1, 2)]), quality=6),
                       1: m.make_candidate(layers(range(8), tube=2), quality=4)})
        result = m.resolve_sector(words, (1, 1), 8, 2)
        self.assertIsNone(result[0])
        self.assertEqual(result[1]["pattern"], 0b1111)

    def test_duplicate_threshold(self):
        a = layers(range(8))
        b = layers(range(4)) | layers(range(4, 8), tube=1)
        self.assertTrue(m.is_duplicate(a, b, 8))
        self.assertFalse(m.is_duplicate(a, b, 9))
        self.assertTrue(m.is_duplicate(a, layers([0]) | layers(range(1, 8), 3), 0))
        self.assertFalse(m.is_duplicate(a, layers(range(8), 1), 0))
        self.assertTrue(m.is_duplicate(a, layers(range(4)), 16))
        self.assertFalse(m.is_duplicate(a, layers(range(4)), 17))
        self.assertFalse(m.is_duplicate(a, a, 31))

    def test_rank_order(self):
        low = m.make_candidate(1, pt=100, quality=3)
        high = m.make_candidate(1, pt=0, quality=4)
        self.assertTrue(m.outranks(5, high, 0, low))
        same = m.make_candidate(1, pt=7, quality=4)
        self.assertTrue(m.outranks(2, same, 6, same))
        self.assertFalse(m.outranks(6, same, 2, same))
        self.assertTrue(m.outranks(7, m.make_candidate(1, pt=8, quality=4), 0, same))

    def test_removed_candidate_removes_nothing(self):
        a = layers([0, 1, 2, 3])
        b = a | layers([4, 5, 6, 7], tube=1)
        c = layers([4, 5, 6, 7], tube=1) | layers([0, 1, 2, 3], tube=2)
        words = slots({2: m.make_candidate(c, quality=3),
                       5: m.make_candidate(b, quality=5),
                       7: m.make_candidate(a, quality=7)})
        result = m.resolve_sector(words, (1, 1), 8, 2)
        self.assertIsNone(result[5])
        self.assertEqual(result[7]["pattern"], 0b0011)
        self.assertEqual(result[2]["final"], c)
        self.assertEqual(result[2]["pattern"], 0b1111)

    def test_reassignment_and_empty_pattern(self):
        hits = layers(range(8))
        words = slots({0: m.make_candidate(hits, quality=2, pt=9, charge=1),
                       1: m.make_candidate(hits, quality=7, pt=3)})
        result = m.resolve_sector(words, (1, 1), 31, 2)
        self.assertEqual(result[1]["pattern"], 0b1111)
        self.assertEqual(result[0]["final"], 0)
        self.assertEqual(result[0]["pattern"], 0)
        self.assertEqual(result[0]["index"], 1 << 5 | 9 >> 2)

    def test_empty_slots(self):
        hits = layers(range(8))
        words = [m.make_candidate(hits, quality=slot % 8) for slot in range(8)]
        words[3] = m.make_candidate(0, quality=7, pt=127)
        result = m.resolve_sector(words, (1, 0), 31, 2)
        self.assertTrue(all(result[slot] is None for slot in (3, 4, 5, 6, 7)))
        self.assertEqual(sum(entry is not None for entry in result), 3)
        result = m.resolve_sector(words, (1, 1), 31, 5)
        self.assertTrue(all(entry is None for entry in result))

    def test_table_index(self):
        word = m.make_candidate(1, pt=0b1011011, charge=1)
        self.assertEqual(m.table_index(0b1010, word), 0b1010_1_10110)

    def test_result_word_fields(self):
        word = m.make_candidate(1, pt=127, phi=0xA5, eta=0x13, quality=6, charge=1)
        self.assertEqual(m.result_word(word, 0xC3, 2, 0b0110),
                         1 << 31 | 0xC3 << 23 | 0xA5 << 15 | 0x13 << 10 | 6 << 7 | 1 << 6
                         | 2 << 4 | 0b0110)

    def test_sort_ties(self):
        hits = layers(range(8))
        words = [[0] * 8 for _ in range(4)]
        words[2][1] = m.make_candidate(hits, quality=1, pt=4, phi=21)
        words[1][6] = m.make_candidate(hits, quality=1, pt=4, phi=16)
        words[1][5] = m.make_candidate(layers(range(8), 3), quality=1, pt=4, phi=15)
        crossing = m.Crossing(words, [(1, 1)] * 4, [(k, k) for k in range(4)])
        tables = [{index: 0x40 for index in range(1024)} for _ in range(4)]
        valid, number, result, _ = m.resolve_crossing(crossing, 31, 2, tables)
        self.assertEqual((valid, number), (1, 0))
        self.assertEqual([(word >> 15) & 0xFF for word in result[:3]], [15, 16, 21])
        self.assertEqual(result[3:], [0] * 5)

    def test_crossing_number(self):
        words = [[0] * 8 for _ in range(4)]
        crossing = m.Crossing(words, [(0, 0), (0, 1), (1, 1), (0, 0)],
                              [(1, 2), (3, 4), (5, 6), (7, 8)])
        self.assertEqual(m.resolve_crossing(crossing, 8, 2, None)[:2], (1, 4))
        crossing = m.Crossing(words, [(0, 0)] * 4, [(1, 2)] * 4)
        self.assertEqual(m.resolve_crossing(crossing, 8, 2, None)[:2], (0, 0))


class ChainProperties(unittest.TestCase):
    """Rules 5 and 6 checked on random sectors from their own wording."""

    def test_random_sectors(self):
        rng = random.Random(5)
        for _ in range(3000):
            base = rng.getrandbits(40)
            words = []
            for _ in range(8):
                hits = base & rng.getrandbits(40) if rng.random() < 0.7 else rng.getrandbits(40)
                if rng.random() < 0.1:
                    hits = 0
                words.append(m.make_candidate(hits, pt=rng.randrange(4), quality=rng.randrange(3)))
            beats = (rng.random() < 0.9, rng.random() < 0.9)
            fraction = rng.randrange(32)
            min_stations = rng.randrange(6)
            result = m.resolve_sector(words, beats, fraction, min_stations)
            alive = {slot for slot in range(8) if result[slot] is not None}
            for a in range(8):
                present = not m.slot_is_empty(words[a], beats[a // 4], min_stations)
                killed = any(m.outranks(b, words[b], a, words[a])
                             and m.is_duplicate(m.hits_of(words[a]), m.hits_of(words[b]), fraction)
                             for b in alive)
                self.assertEqual(a in alive, present and not killed)
                if a in alive:
                    higher = 0
                    for b in alive:
                        if m.outranks(b, words[b], a, words[a]):
                            higher |= m.hits_of(words[b])
                    self.assertEqual(result[a]["final"], m.hits_of(words[a]) & ~higher)


class FramingTable(unittest.TestCase):

    def test_rows(self):
        framing = m.Framing()
        self.assertEqual(framing.step(0), (None, False, False))
        self.assertEqual(framing.step(1), (0, False, False))
        self.assertEqual(framing.step(0), (1, False, False))
        self.assertEqual(framing.step(1), (0, False, False))
        self.assertEqual(framing.step(1), (0, True, True))
        self.assertEqual(framing.step(0), (1, False, False))
        self.assertEqual(framing.step(0), (0, True, False))
        self.assertEqual(framing.step(0), (1, False, False))

    def test_discarded_crossing_has_no_result(self):
        zero = [0] * 4
        cycles = [m.LinkCycle(strobe, [1] * 4, zero, zero) for strobe in (1, 1, 0, 1, 0)]
        records, _, state = m.run_stream(cycles, 8, 2, [dict() for _ in range(4)])
        self.assertEqual([flags["beat0"] for flags, _ in records], [False, True, False, True, False])
        self.assertEqual([flags["error"] for flags, _ in records], [False, True, False, False, False])
        self.assertEqual(state, m.EXPECT_BEAT0)


class RegisterFile(unittest.TestCase):

    def test_reset_values(self):
        registers = m.Registers()
        self.assertEqual(registers.access(0, m.ADDR_ID, 0, True), m.ID_VALUE)
        self.assertEqual(registers.access(0, m.ADDR_CTRL, 0, True), 1)
        self.assertEqual(registers.access(0, m.ADDR_THRESH, 0, False), 0x208)
        self.assertEqual(registers.access(0, m.ADDR_STATUS, 0, True), 1)

    def test_rejection_and_clear(self):
        registers = m.Registers()
        self.assertEqual(registers.access(1, m.ADDR_THRESH, 0x51F, False), 0)
        self.assertEqual(registers.access(0, m.ADDR_THRESH, 0, False), 0x208)
        self.assertEqual(registers.access(0, m.ADDR_STATUS, 0, False), m.STATUS_REJECTED)
        registers.frame_event()
        registers.access(1, m.ADDR_STATUS, m.STATUS_REJECTED, False)
        self.assertEqual(registers.access(0, m.ADDR_STATUS, 0, True),
                         m.STATUS_PAUSED | m.STATUS_FRAME_ERROR)
        registers.access(1, m.ADDR_THRESH, 0xFFFFFFFF, True)
        self.assertEqual(registers.access(0, m.ADDR_THRESH, 0, False), 0x71F)

    def test_table(self):
        registers = m.Registers()
        address = m.ADDR_TABLE + 0x400 * 3 + 0x3FF
        registers.access(1, address, 0xABCDEF5A, True)
        self.assertEqual(registers.access(0, address, 0, True), 0x5A5A)
        self.assertEqual(registers.access(0, address, 0, False), 0)
        self.assertEqual(registers.rejected, 1)
        self.assertEqual(registers.access(0, 0x2000, 0, True), 0)
        self.assertEqual(registers.access(0, 0x9003, 0, True), 0)


if __name__ == "__main__":
    unittest.main()
