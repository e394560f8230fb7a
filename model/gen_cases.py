#!/usr/bin/env python3
"""Writes the testbench's vector files in tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mor_model as m  # noqa: E402

STIM_BITS = 1092
EXPECT_BITS = 148
LINK_BITS = 272


class Case:
    def __init__(self, name, cycles, fraction=8, min_stations=2, table=None):
        self.name = name
        self.cycles = cycles
        self.fraction = fraction
        self.min_stations = min_stations
        self.table = table or default_table


def default_table(sector, index):
    return (0x3B * index + 0x51 * sector + 0x17) & 0xFF


# link cycles

def idle_words():
    return [[0] * 8 for _ in range(4)]


def crossing_cycles(words, valid=None, crossing=None):
    """The two link cycles of one crossing.

    words[k] holds link k's eight slot words. valid[k] and crossing[k] are
    pairs for beats 0 and 1; by default a link is valid when it has a
    nonzero word and carries crossing number 0x100 + k.
    """
    if valid is None:
        valid = [(1, 1) if any(words[k]) else (0, 0) for k in range(4)]
    if crossing is None:
        crossing = [(0x100 + k, 0x100 + k) for k in range(4)]
    cycles = []
    for beat in range(2):
        data = []
        for link in range(4):
            value = 0
            for lane in range(4):
                value |= words[link][4 * beat + lane] << (64 * lane)
            data.append(value)
        cycles.append(m.LinkCycle(1 if beat == 0 else 0,
                                  [valid[k][beat] for k in range(4)],
                                  [crossing[k][beat] for k in range(4)],
                                  data))
    return cycles


def stations_hits(stations, tube=0):
    """One hit in each layer of the given stations."""
    bits = []
    for station in stations:
        bits += [(2 * station, tube), (2 * station + 1, tube)]
    return m.hit_bits(bits)


def layers_hits(layers, tube=0):
    return m.hit_bits([(layer, tube) for layer in layers])


def cand(hits, pt=40, quality=4, phi=0x11, eta=0x05, charge=0):
    return m.make_candidate(hits, pt=pt, phi=phi, eta=eta, quality=quality, charge=charge)


def one_link(slots, link=0):
    words = idle_words()
    for slot, word in slots.items():
        words[link][slot] = word
    return words


# directed cases

def directed_cases():
    cases = []
    all_layers = list(range(8))

    # DR-2: the one-station slot 0 is cut before the chain, so slot 1 survives
    words = one_link({
        0: cand(m.hit_bits([(0, 2), (1, 2)]), quality=6, pt=50),
        1: cand(layers_hits(all_layers, tube=2), quality=4, pt=30),
    })
    cases.append(Case("dr2_station_cut_before_chain", crossing_cycles(words)))

    # the same pair across the two beats and on link 2
    words = one_link({
        5: cand(m.hit_bits([(0, 2), (1, 2)]), quality=6, pt=50),
        2: cand(layers_hits(all_layers, tube=2), quality=4, pt=30),
    }, link=2)
    cases.append(Case("dr2_across_beats_link2", crossing_cycles(words)))

    # equal quality and pt: the lower slot wins
    hits = stations_hits([0, 1, 2])
    words = one_link({3: cand(hits, quality=5, pt=64, phi=1),
                      6: cand(hits, quality=5, pt=64, phi=2),
                      2: cand(hits | layers_hits([6], 4), quality=5, pt=64, phi=3)}, link=1)
    cases.append(Case("tie_quality_pt_lower_slot", crossing_cycles(words)))

    # equal quality: the higher pt wins from a higher slot
    words = one_link({1: cand(hits, quality=5, pt=64, phi=1),
                      7: cand(hits, quality=5, pt=65, phi=2)})
    cases.append(Case("tie_quality_higher_pt", crossing_cycles(words)))

    # quality beats pt
    words = one_link({0: cand(hits, quality=3, pt=127, phi=1),
                      4: cand(hits, quality=4, pt=0, phi=2)})
    cases.append(Case("quality_over_pt", crossing_cycles(words)))

    # chain: B is removed by A, so C (a duplicate of B only) survives whole
    hits_a = layers_hits([0, 1, 2, 3], tube=0)
    hits_b = hits_a | layers_hits([4, 5, 6, 7], tube=1)
    hits_c = layers_hits([4, 5, 6, 7], tube=1) | layers_hits([0, 1, 2, 3], tube=2)
    words = one_link({2: cand(hits_c, quality=3, phi=3),
                      5: cand(hits_b, quality=5, phi=2),
                      7: cand(hits_a, quality=7, phi=1)})
    cases.append(Case("chain_removed_does_not_remove", crossing_cycles(words)))

    # chain of four where C and D alternate
    hits_d = layers_hits([0, 1, 2, 3], tube=2) | layers_hits([4, 5], tube=4)
    words = one_link({0: cand(hits_a, quality=7, phi=1),
                      1: cand(hits_b, quality=6, phi=2),
                      2: cand(hits_c, quality=5, phi=3),
                      3: cand(hits_d, quality=4, phi=4)}, link=3)
    cases.append(Case("chain_of_four", crossing_cycles(words)))

    # reassignment: survivors that are not duplicates lose shared hits
    hits_a = layers_hits(all_layers, tube=0)
    hits_b = layers_hits([0, 1], tube=0) | layers_hits([2, 3, 4, 5, 6, 7], tube=3)
    hits_c = layers_hits([2, 3], tube=3) | layers_hits([4, 5, 6, 7], tube=4)
    words = one_link({4: cand(hits_a, quality=6, phi=1),
                      0: cand(hits_b, quality=5, phi=2),
                      1: cand(hits_c, quality=4, phi=3)})
    cases.append(Case("reassign_shared_hits", crossing_cycles(words)))

    # DUP_FRACTION 0: one shared hit is enough
    hits_a = layers_hits(all_layers, tube=1)
    hits_b = layers_hits([0], tube=1) | layers_hits(range(1, 8), tube=3)
    hits_c = layers_hits(all_layers, tube=4)
    words = one_link({0: cand(hits_a, quality=6, phi=1),
                      1: cand(hits_b, quality=5, phi=2),
                      2: cand(hits_c, quality=4, phi=3)})
    cases.append(Case("fraction_0", crossing_cycles(words), fraction=0))

    # DUP_FRACTION 16: only a subset (shared equals the smaller count)
    hits_a = layers_hits(all_layers, tube=1)
    hits_b = layers_hits([0, 1, 2, 3], tube=1)
    hits_c = layers_hits([4, 5, 6], tube=1) | layers_hits([7], tube=2)
    words = one_link({0: cand(hits_a, quality=6, phi=1),
                      1: cand(hits_b, quality=5, phi=2),
                      2: cand(hits_c, quality=4, phi=3)})
    cases.append(Case("fraction_16", crossing_cycles(words), fraction=16))

    # DUP_FRACTION 17 and 31: nothing is a duplicate, reassignment still runs
    hits = stations_hits([0, 1, 2, 3])
    words = one_link({0: cand(hits, quality=6, phi=1),
                      1: cand(hits, quality=6, phi=2),
                      2: cand(hits | layers_hits([7], 3), quality=1, phi=3)})
    cases.append(Case("fraction_17", crossing_cycles(words), fraction=17))
    cases.append(Case("fraction_31", crossing_cycles(words), fraction=31))

    # F times the count at its limits: 31 x 40 and 16 x 40
    full = (1 << 40) - 1
    words = one_link({0: cand(full, quality=2, pt=100, phi=1),
                      1: cand(full, quality=3, pt=10, phi=2),
                      6: cand(full ^ 1, quality=3, pt=10, phi=3)})
    cases.append(Case("hits40_fraction_16", crossing_cycles(words), fraction=16))
    cases.append(Case("hits40_fraction_31", crossing_cycles(words), fraction=31))
    cases.append(Case("hits40_fraction_15", crossing_cycles(words), fraction=15))

    # MIN_STATIONS 0, 4 and 7
    words = one_link({0: cand(layers_hits([0], 0), quality=6, phi=1),
                      1: cand(0, quality=7, phi=2),
                      2: cand(stations_hits([3], 3), quality=5, phi=3),
                      3: cand(stations_hits([0, 1, 2], 1), quality=7, phi=4),
                      4: cand(stations_hits([0, 1, 2, 3], 1), quality=2, phi=5)})
    cases.append(Case("min_stations_0", crossing_cycles(words), min_stations=0))
    cases.append(Case("min_stations_4", crossing_cycles(words), min_stations=4))
    cases.append(Case("min_stations_7", crossing_cycles(words), min_stations=7))
    cases.append(Case("min_stations_3", crossing_cycles(words), min_stations=3))

    # all slots empty on valid links
    words = idle_words()
    cases.append(Case("all_empty_valid_links",
                      crossing_cycles(words, valid=[(1, 1)] * 4,
                                      crossing=[(0x7FF, 0x7FF), (1, 1), (2, 2), (3, 3)])))

    # only link 3 valid, no survivor
    words = one_link({0: cand(layers_hits([0], 0), quality=6)}, link=3)
    cases.append(Case("link3_valid_no_survivor",
                      crossing_cycles(words, valid=[(0, 0), (0, 0), (0, 0), (1, 1)],
                                      crossing=[(5, 5), (6, 6), (7, 7), (0xABC, 0xABC)])))

    # no link valid, data on the ports all the same
    words = [[cand(stations_hits([0, 1, 2, 3], tube=slot % 5), quality=7) for slot in range(8)]
             for _ in range(4)]
    cases.append(Case("no_link_valid",
                      crossing_cycles(words, valid=[(0, 0)] * 4,
                                      crossing=[(0xFFF, 0xFFF)] * 4)))

    # eight identical candidates on one link, then on every link
    word = cand(stations_hits([0, 1, 2]), quality=5, pt=77, phi=0x5A, eta=0x1B, charge=1)
    words = one_link({slot: word for slot in range(8)}, link=2)
    cases.append(Case("eight_identical", crossing_cycles(words)))
    words = [[word] * 8 for _ in range(4)]
    cases.append(Case("eight_identical_every_link", crossing_cycles(words)))
    cases.append(Case("eight_identical_fraction_31", crossing_cycles(words), fraction=31))

    # one beat invalid
    words = [[cand(stations_hits([0, 1, 2, 3], tube=slot % 5) | (1 << (35 + link)),
                   quality=slot % 8, pt=slot * 9 + link, phi=slot + 16 * link)
              for slot in range(8)] for link in range(4)]
    cases.append(Case("beat1_invalid",
                      crossing_cycles(words, valid=[(1, 0), (1, 1), (1, 0), (1, 1)],
                                      crossing=[(0x010, 0x011), (0x020, 0x021),
                                                (0x030, 0x031), (0x040, 0x041)])))
    cases.append(Case("beat0_invalid",
                      crossing_cycles(words, valid=[(0, 1), (0, 0), (1, 0), (0, 1)],
                                      crossing=[(0x010, 0x011), (0x020, 0x021),
                                                (0x030, 0x031), (0x040, 0x041)])))
    cases.append(Case("lowest_valid_link_is_2",
                      crossing_cycles(words, valid=[(0, 0), (0, 0), (0, 1), (1, 1)],
                                      crossing=[(0x010, 0x011), (0x020, 0x021),
                                                (0x030, 0x031), (0x040, 0x041)])))

    # sort ties: equal table pt goes to the lower sector, then the lower slot
    def tie_table(sector, index):
        return 0x80 if index & 0x20 else 0x40 + sector

    words = []
    for link in range(4):
        slots = []
        for slot in range(8):
            hits = stations_hits([slot % 4, (slot + 1) % 4], tube=slot % 5)
            slots.append(cand(hits, quality=slot % 3, pt=4 * slot + 1, phi=slot + 8 * link,
                              charge=1 if (slot + link) % 3 == 0 else 0))
        words.append(slots)
    cases.append(Case("sort_ties", crossing_cycles(words), fraction=31, table=tie_table))

    # every field at its extremes, table pt 0 and 255
    def edge_table(sector, index):
        return 0 if sector == 1 else 0xFF

    words = idle_words()
    words[1][7] = m.make_candidate(stations_hits([0, 3], 4), pt=127, phi=255, eta=31,
                                   quality=7, charge=1)
    words[3][0] = m.make_candidate(stations_hits([1, 2], 0), pt=0, phi=0, eta=0,
                                   quality=0, charge=0)
    cases.append(Case("field_extremes", crossing_cycles(words), table=edge_table))

    # sort: every slot at every place of every sector. Slot j hits bit j of
    # each station, so all survivors keep pattern 1111 and the table entry
    # follows the pT code alone.
    def sort_table(sector, index):
        code = index & 0x1F
        return 0x5A if code == 0 else 0xF0 - 0x18 * (code - 1)

    def sort_word(sector, slot, code):
        hits = 0
        for station in range(4):
            hits |= 1 << (10 * station + slot)
        return m.make_candidate(hits, pt=code << 2 | (slot * 3) % 4, phi=0x10 * sector + slot,
                                eta=slot + 8, quality=(slot * 5 + sector) % 8)

    for sector in range(4):
        for shift in range(8):
            words = idle_words()
            for slot in range(8):
                words[sector][slot] = sort_word(sector, slot, (slot + shift) % 8 + 1)
            cases.append(Case("sort_sector_{}_shift_{}".format(sector, shift), crossing_cycles(words),
                              fraction=31, min_stations=1, table=sort_table))
        words = idle_words()
        for slot in range(8):
            words[sector][slot] = sort_word(sector, slot, 0)
        cases.append(Case("sort_sector_{}_ties".format(sector), crossing_cycles(words),
                          fraction=31, min_stations=1, table=sort_table))

    # merge: two sectors interleaved or tied, then two survivors in every sector
    for low in range(4):
        for high in range(low + 1, 4):
            for layout in range(2):
                words = idle_words()
                for slot in range(4):
                    codes = (2 * slot + 1, 2 * slot + 2) if layout == 0 else (slot + 5, slot + 5)
                    words[low][slot] = sort_word(low, slot, codes[0])
                    words[high][7 - slot] = sort_word(high, 7 - slot, codes[1] if layout == 0 else 8 - slot)
                cases.append(Case("sort_merge_{}_{}_{}".format(low, high, layout), crossing_cycles(words),
                                  fraction=31, min_stations=1, table=sort_table))
    for order in range(4):
        words = idle_words()
        for sector in range(4):
            for slot in range(2):
                words[sector][3 * slot + order] = sort_word(sector, 3 * slot + order,
                                                            (sector + order + 4 * slot) % 8 + 1)
        cases.append(Case("sort_merge_every_sector_{}".format(order), crossing_cycles(words),
                          fraction=31, min_stations=1, table=sort_table))

    # survivor left with no station keeps its place
    hits = stations_hits([0, 1, 2, 3], tube=2)
    words = one_link({0: cand(hits, quality=2, pt=9, charge=1),
                      1: cand(hits, quality=7, pt=3)})
    cases.append(Case("survivor_without_stations", crossing_cycles(words), fraction=31))

    return cases


# random traffic

def random_hits(rng, tracks):
    choice = rng.random()
    if choice < 0.04:
        return 0
    if choice < 0.08:
        return rng.getrandbits(40)
    if choice < 0.10:
        return (1 << 40) - 1
    if tracks and choice < 0.75:
        base = rng.choice(tracks)
        hits = 0
        for bit in range(40):
            if base >> bit & 1 and rng.random() < 0.8:
                hits |= 1 << bit
        if rng.random() < 0.5:
            hits |= m.hit_bits([(rng.randrange(8), rng.randrange(5))])
        return hits
    layers = rng.sample(range(8), rng.randint(1, 8))
    return m.hit_bits([(layer, rng.randrange(5)) for layer in layers])


def random_crossing(rng, pt_high, charges, quality_span, number):
    words = []
    valid = []
    crossing = []
    for link in range(4):
        tracks = [random_hits(rng, []) for _ in range(rng.randint(1, 3))]
        filled = rng.choice([0, 2, 4, 6, 8, 8, 8])
        slots = []
        for slot in range(8):
            word = m.make_candidate(random_hits(rng, tracks),
                                    pt=pt_high[link] << 2 | rng.randrange(4),
                                    phi=rng.randrange(256),
                                    eta=rng.randrange(32),
                                    quality=rng.randrange(quality_span),
                                    charge=rng.choice(charges))
            if slot >= filled and rng.random() < 0.8:
                word &= ~((1 << 40) - 1) if rng.random() < 0.5 else 0
            slots.append(word)
        words.append(slots)
        roll = rng.random()
        if roll < 0.08:
            valid.append((0, 0))
        elif roll < 0.14:
            valid.append((1, 0))
        elif roll < 0.20:
            valid.append((0, 1))
        else:
            valid.append((1, 1))
        own = number if rng.random() < 0.7 else rng.getrandbits(12)
        crossing.append((own, own if rng.random() < 0.8 else rng.getrandbits(12)))
    return crossing_cycles(words, valid, crossing)


def random_table(rng, values):
    cache = {}

    def table(sector, index):
        key = (sector, index)
        if key not in cache:
            cache[key] = rng.choice(values)
        return cache[key]
    return table


def random_cases(prefix, seed, segments, charges=(0, 1)):
    """Random crossings in segments that share one table.

    Each link keeps pt[6:2] and the table is shared, so that the testbench
    loads few entries. segments lists (name, crossings, fraction, min_stations).
    """
    rng = random.Random(seed)
    pt_high = [rng.randrange(32) for _ in range(4)]
    values = [rng.randrange(256) for _ in range(12)] + [0, 255]
    table = random_table(rng, values)
    number = rng.getrandbits(12)
    cases = []
    for name, crossings, fraction, min_stations in segments:
        cycles = []
        for _ in range(crossings):
            cycles += random_crossing(rng, pt_high, charges, rng.choice([2, 8]), number)
            number = (number + 1) & 0xFFF
        cases.append(Case(prefix + name, cycles, fraction, min_stations, table))
    return cases


def workload_case(seed, crossings):
    """Steady traffic shaped like physics: a few muons a sector with ghosts."""
    rng = random.Random(seed)
    pt_high = [rng.randrange(32) for _ in range(4)]
    cycles = []
    number = rng.getrandbits(12)
    for _ in range(crossings):
        words = []
        for link in range(4):
            slots = []
            for _ in range(rng.choice([0, 1, 1, 2, 2, 3])):
                track = m.hit_bits([(layer, rng.randrange(5)) for layer in range(8)
                                    if rng.random() < 0.9])
                quality = rng.randint(3, 7)
                pt = pt_high[link] << 2 | rng.randrange(4)
                phi = rng.randrange(256)
                eta = rng.randrange(32)
                charge = rng.randrange(2)
                slots.append(m.make_candidate(track, pt, phi, eta, quality, charge))
                for _ in range(rng.choice([0, 1, 2])):
                    ghost = 0
                    for bit in range(40):
                        if track >> bit & 1 and rng.random() < 0.7:
                            ghost |= 1 << bit
                    ghost |= m.hit_bits([(rng.randrange(8), rng.randrange(5))])
                    slots.append(m.make_candidate(ghost, pt, phi ^ rng.randrange(4), eta,
                                                  rng.randint(0, quality), charge))
            slots = slots[:8]
            rng.shuffle(slots)
            words.append(slots + [0] * (8 - len(slots)))
        cycles += crossing_cycles(words, [(1, 1)] * 4, [(number, number)] * 4)
        number = (number + 1) & 0xFFF
    values = list(range(16, 240, 7))
    return Case("workload", cycles, 8, 2, random_table(rng, values))


# pair stress: every slot pair of every sector at the duplicate threshold

PAIRS = [(a, b) for a in range(8) for b in range(a + 1, 8)]


def matchings():
    """The 28 pairs as 7 rounds of 4 disjoint pairs."""
    rounds = []
    for round_number in range(7):
        pairs = [(7, round_number)]
        for step in range(1, 4):
            pairs.append(((round_number + step) % 7, (round_number - step) % 7))
        rounds.append([tuple(sorted(pair)) for pair in pairs])
    return rounds


def pick_bits(rng, pool, count):
    chosen = rng.sample(sorted(pool), count)
    return set(chosen)


def bitmap(bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return value


def threshold_pair(rng, fraction, kind, half):
    """Hit sets (smaller, larger) of a pair placed at the duplicate threshold.

    'at' makes 16*shared equal F times the smaller count, so one shared hit
    less clears the duplicate; 'below' makes it one shared hit short.
    """
    everything = set(range(40))
    if fraction == 16 and kind == "at":
        shared = set(range(20)) if half == 0 else set(range(20, 40))
        shared = pick_bits(rng, shared, rng.randint(17, 20))
        extra = pick_bits(rng, everything - shared, rng.randint(1, 6))
        return shared, shared | extra
    if fraction == 16:
        shared = pick_bits(rng, everything, 1)
        own = pick_bits(rng, everything - shared, 1)
        extra = pick_bits(rng, everything - shared - own, rng.randint(2, 4))
        return shared | own, shared | extra
    while True:
        small = rng.randint(2, 26) if fraction == 8 else (16 if kind == "at" else rng.randint(4, 24))
        if kind == "at":
            if (fraction * small) % 16:
                continue
            shared_count = fraction * small // 16
        else:
            shared_count = -(-fraction * small // 16) - 1
        large = rng.randint(small + 1, 40 - small + shared_count) if 40 - small + shared_count > small else None
        if shared_count >= 1 and large is not None:
            break
    shared = pick_bits(rng, everything, shared_count)
    own = pick_bits(rng, everything - shared, small - shared_count)
    extra = pick_bits(rng, everything - shared - own, large - shared_count)
    return shared | own, shared | extra


def key_candidate(rng, hits, quality, pt, phi):
    return m.make_candidate(bitmap(hits), pt=pt, phi=phi, eta=rng.randrange(32), quality=quality)


def pair_cases(seed):
    rng = random.Random(seed)
    values = list(range(1, 255))
    table = random_table(rng, values)
    cases = []

    # one pair a sector across all 40 bits, at and just below the threshold
    plans = [(16, [("at", 0), ("at", 1), ("below", 0)]), (8, [("at", 0), ("below", 0)]),
             (5, [("at", 0), ("below", 0)])]
    for fraction, kinds in plans:
        cycles = []
        for kind, half in kinds:
            for flip in range(2 if fraction != 16 else 1):
                orders = [rng.sample(PAIRS, len(PAIRS)) for _ in range(4)]
                for number in range(len(PAIRS)):
                    words = idle_words()
                    for sector in range(4):
                        a, b = orders[sector][number]
                        smaller, larger = threshold_pair(rng, fraction, kind, half)
                        assert m.is_duplicate(bitmap(smaller), bitmap(larger), fraction) == (kind == "at")
                        assert len(smaller) < len(larger)
                        if (number + sector + flip) % 2:
                            smaller, larger = larger, smaller
                        words[sector][a] = key_candidate(rng, smaller, rng.randrange(8), rng.randrange(4),
                                                         16 * sector + a)
                        words[sector][b] = key_candidate(rng, larger, rng.randrange(8), rng.randrange(4),
                                                         16 * sector + b)
                    cycles += crossing_cycles(words, [(1, 1)] * 4, [(number, number)] * 4)
        cases.append(Case("pairs_threshold_f{}".format(fraction), cycles, fraction, 1, table))

    # rank: two equal hit sets whose keys differ in one bit, both ways round
    cycles = []
    for key_bit in list(range(10)) + [None]:
        for direction in range(2 if key_bit is not None else 1):
            for round_pairs in matchings():
                for half in range(2):
                    words = idle_words()
                    for sector in range(4):
                        for region, (a, b) in enumerate(round_pairs[2 * half:2 * half + 2]):
                            hits = pick_bits(rng, set(range(20 * region, 20 * region + 20)), rng.randint(2, 8))
                            key = rng.randrange(4) | rng.randrange(8) << 7
                            high = key | (1 << key_bit if key_bit is not None else 0)
                            low = key & ~(1 << key_bit) if key_bit is not None else key
                            first, second = (high, low) if direction == 0 else (low, high)
                            words[sector][a] = key_candidate(rng, hits, first >> 7, first & 0x7F,
                                                             16 * sector + a)
                            words[sector][b] = key_candidate(rng, hits, second >> 7, second & 0x7F,
                                                             16 * sector + b)
                    cycles += crossing_cycles(words, [(1, 1)] * 4, [(key_bit or 0, 0)] * 4)
    cases.append(Case("pairs_rank_bits", cycles, 16, 1, table))

    # every survivor must reach the eight result words to be seen
    for case in cases:
        for index in range(0, len(case.cycles), 2):
            crossing = m.crossing_from_cycles(case.cycles[index], case.cycles[index + 1])
            survivors = sum(entry is not None
                            for sector in range(4)
                            for entry in m.resolve_sector(crossing.words[sector], crossing.valid[sector],
                                                          case.fraction, case.min_stations))
            assert survivors <= 8, (case.name, index)
    return cases


# framing streams

def strobe_pattern(case, strobes):
    """Replaces the strobes of a case's cycles by the given list."""
    assert len(strobes) == len(case.cycles)
    for cycle, strobe in zip(case.cycles, strobes):
        cycle.strobe = strobe
    return case


def framing_cases():
    clean, early, missing, late, every = random_cases(
        "", 11, [("framing_clean", 8, 8, 2), ("strobe_early", 6, 8, 2),
                 ("strobe_missing", 5, 8, 2), ("strobe_late", 6, 8, 2),
                 ("strobe_every_cycle", 4, 8, 2)], charges=(0,))
    strobe_pattern(early, [1, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 0])
    strobe_pattern(missing, [1, 0, 0, 0, 1, 0, 0, 0, 1, 0])
    strobe_pattern(late, [1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 1, 0])
    strobe_pattern(every, [1, 1, 1, 1, 1, 1, 1, 0])
    return [clean, early, missing, late, every]


# files

def hex_word(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def stim_word(cycle):
    word = cycle.strobe << 1088
    for link in range(4):
        group = cycle.valid[link] << 268 | cycle.crossing[link] << 256 | cycle.data[link]
        word |= group << (LINK_BITS * link)
    return word


def expect_word(flags, beat):
    word = 0
    if beat is not None:
        first, valid, crossing, data = beat
        word = first << 141 | valid << 140 | crossing << 128 | data
    word |= int(flags["beat0"]) << 144 | int(flags["beat1"]) << 145 | int(flags["error"]) << 146
    return word


def write_set(folder, name, cases):
    setup = []
    stim = []
    expect = []
    listing = []
    for number, case in enumerate(cases):
        records, used, state = m.run_stream(case.cycles, case.fraction, case.min_stations, None)
        assert state == m.EXPECT_BEAT0, case.name
        tables = [dict() for _ in range(4)]
        for sector, index in sorted(used):
            tables[sector][index] = case.table(sector, index)
        records, _, _ = m.run_stream(case.cycles, case.fraction, case.min_stations, tables)
        thresh = case.fraction | case.min_stations << 8
        entries = [(sector, index, tables[sector][index]) for sector, index in sorted(used)]
        setup += [thresh, len(stim), len(case.cycles), len(entries)]
        setup += [sector << 20 | index << 8 | value for sector, index, value in entries]
        for cycle, (flags, beat) in zip(case.cycles, records):
            stim.append(stim_word(cycle))
            expect.append(expect_word(flags, beat))
        listing.append("{:3d} {:<36s} thresh {:03x} cycles {:4d} table entries {:3d}".format(
            number, case.name, thresh, len(case.cycles), len(entries)))

    note = "// {} from model/gen_cases.py; regenerate with python3 model/gen_cases.py\n"
    with open(os.path.join(folder, name + ".setup.hex"), "w") as out:
        out.write(note.format("Cases, thresholds and table entries"))
        out.write(hex_word(len(stim), 32) + "\n")
        out.write(hex_word(len(cases), 32) + "\n")
        out.writelines(hex_word(word, 32) + "\n" for word in setup)
    with open(os.path.join(folder, name + ".stim.hex"), "w") as out:
        out.write(note.format("Link cycles"))
        out.writelines(hex_word(word, STIM_BITS) + "\n" for word in stim)
    with open(os.path.join(folder, name + ".expect.hex"), "w") as out:
        out.write(note.format("Expected result beats"))
        out.writelines(hex_word(word, EXPECT_BITS) + "\n" for word in expect)
    with open(os.path.join(folder, name + ".cases.txt"), "w") as out:
        out.write("Case list of {}, written by model/gen_cases.py\n".format(name))
        out.writelines(line + "\n" for line in listing)
    return len(stim)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sets = {
        "workload": [workload_case(7, 320)],
        "random_1": random_cases("random_1_", 101, [("default", 160, 8, 2),
                                                    ("thresholds", 160, 5, 1)]),
        "random_2": random_cases("random_2_", 201, [("default", 160, 8, 2),
                                                    ("thresholds", 160, 12, 3)]),
        "directed": directed_cases(),
        "framing": framing_cases(),
        "resets": random_cases("resets_", 301, [("traffic", 16, 8, 2)], charges=(0,)),
        "pairs": pair_cases(401),
    }
    for name, cases in sets.items():
        count = write_set(args.out, name, cases)
        print("{:<10s} {:3d} cases {:5d} cycles".format(name, len(cases), count))


if __name__ == "__main__":
    main()
