Directed and pair cases of the new rank, each checked against the wrong ranks it must tell apart.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,12 +16,13 @@
 
 
 class Case:
-    def __init__(self, name, cycles, fraction=8, min_stations=2, table=None):
+    def __init__(self, name, cycles, fraction=8, min_stations=2, table=None, unlike=()):
         self.name = name
         self.cycles = cycles
         self.fraction = fraction
         self.min_stations = min_stations
         self.table = table or default_table
+        self.unlike = unlike
 
 
 def default_table(sector, index):
@@ -83,6 +84,50 @@
     return words
 
 
+# Wrong ranks that a rank case must tell from the right one. Each case names
+# those that would change its result words, and the generator checks that
+# they do, so that every decision shows at the result port.
+
+def layer_rank(layers):
+    return lambda slot, word: (-m.quality_of(word), -layers(m.hits_of(word)), m.phi_of(word), slot)
+
+
+def signed(phi):
+    return phi - 256 if phi & 0x80 else phi
+
+
+WRONG_RANKS = {
+    "pt": lambda slot, word: (-m.quality_of(word), -m.pt_of(word), slot),
+    "layers_first": lambda slot, word: (-m.hit_layers(m.hits_of(word)), -m.quality_of(word), m.phi_of(word), slot),
+    "fewer_layers": layer_rank(lambda hits: -m.hit_layers(hits)),
+    "no_layers": layer_rank(lambda hits: 0),
+    "layers_3_bits": layer_rank(lambda hits: m.hit_layers(hits) & 7),
+    "hit_count": layer_rank(lambda hits: bin(hits).count("1")),
+    "higher_phi": lambda slot, word: (-m.quality_of(word), -m.hit_layers(m.hits_of(word)), -m.phi_of(word), slot),
+    "signed_phi": lambda slot, word: (-m.quality_of(word), -m.hit_layers(m.hits_of(word)), signed(m.phi_of(word)), slot),
+    "higher_slot": lambda slot, word: (-m.quality_of(word), -m.hit_layers(m.hits_of(word)), m.phi_of(word), -slot),
+}
+
+
+def result_words(case, key, min_stations):
+    tables = [{index: case.table(sector, index) for index in range(1024)} for sector in range(4)]
+    words = []
+    for number in range(0, len(case.cycles), 2):
+        crossing = m.crossing_from_cycles(case.cycles[number], case.cycles[number + 1])
+        words.append(m.resolve_crossing(crossing, case.fraction, min_stations, tables, key)[2])
+    return words
+
+
+def check_decisions(case):
+    right = result_words(case, m.rank_key, case.min_stations)
+    for name in case.unlike:
+        if name == "no_station_cut":
+            wrong = result_words(case, m.rank_key, 0)
+        else:
+            wrong = result_words(case, WRONG_RANKS[name], case.min_stations)
+        assert wrong != right, "{}: the result words do not tell the rank from '{}'".format(case.name, name)
+
+
 # directed cases
 
 def directed_cases():
@@ -103,17 +148,17 @@
     }, link=2)
     cases.append(Case("dr2_across_beats_link2", crossing_cycles(words)))
 
-    # equal quality and pt: the lower slot wins
+    # equal quality and pt: slot 2 wins with one more layer
     hits = stations_hits([0, 1, 2])
     words = one_link({3: cand(hits, quality=5, pt=64, phi=1),
                       6: cand(hits, quality=5, pt=64, phi=2),
                       2: cand(hits | layers_hits([6], 4), quality=5, pt=64, phi=3)}, link=1)
-    cases.append(Case("tie_quality_pt_lower_slot", crossing_cycles(words)))
+    cases.append(Case("tie_quality_more_layers", crossing_cycles(words)))
 
-    # equal quality: the higher pt wins from a higher slot
+    # equal quality and layers: the lower phi wins over the higher pt
     words = one_link({1: cand(hits, quality=5, pt=64, phi=1),
                       7: cand(hits, quality=5, pt=65, phi=2)})
-    cases.append(Case("tie_quality_higher_pt", crossing_cycles(words)))
+    cases.append(Case("tie_quality_lower_phi_not_pt", crossing_cycles(words)))
 
     # quality beats pt
     words = one_link({0: cand(hits, quality=3, pt=127, phi=1),
@@ -314,6 +359,113 @@
                       1: cand(hits, quality=7, pt=3)})
     cases.append(Case("survivor_without_stations", crossing_cycles(words), fraction=31))
 
+    cases += rank_cases()
+    for case in cases:
+        check_decisions(case)
+    return cases
+
+
+def rank_cases():
+    """Duplicate removal and reassignment decided by hit layers, phi and slot."""
+    cases = []
+
+    # Equal quality: more hit layers win from either slot. The layer that
+    # decides differs from case to case, and here it holds two tubes.
+    words = one_link({2: cand(layers_hits([0, 1, 3, 4, 5, 6]), quality=5, pt=100, phi=0x10, eta=2),
+                      5: cand(layers_hits(range(7)) | layers_hits([2], tube=3), quality=5, pt=10, phi=0x20, eta=5)})
+    cases.append(Case("rank_more_layers_higher_slot", crossing_cycles(words),
+                      unlike=("pt", "fewer_layers", "no_layers")))
+    words = one_link({1: cand(layers_hits(range(6), tube=2), quality=3, pt=5, phi=0x90, eta=1),
+                      6: cand(layers_hits([0, 1, 2, 4, 5], tube=2), quality=3, pt=90, phi=0x05, eta=6)}, link=1)
+    cases.append(Case("rank_more_layers_lower_slot", crossing_cycles(words),
+                      unlike=("pt", "fewer_layers", "no_layers")))
+
+    # quality still ranks first
+    words = one_link({0: cand(layers_hits([0, 2, 4], tube=4), quality=6, pt=1, phi=0xF0, eta=0),
+                      3: cand(layers_hits(range(8), tube=4), quality=5, pt=99, phi=0x01, eta=3)}, link=2)
+    cases.append(Case("rank_quality_over_layers", crossing_cycles(words), unlike=("layers_first",)))
+
+    # equal layers: the lower phi wins from either slot, against pt and hit count
+    more = layers_hits(range(6), tube=1) | layers_hits([2], tube=3)
+    fewer = layers_hits(range(6), tube=1)
+    words = one_link({3: cand(more, quality=4, pt=100, phi=0x41, eta=3),
+                      4: cand(fewer, quality=4, pt=10, phi=0x40, eta=4)}, link=3)
+    cases.append(Case("rank_lower_phi_higher_slot", crossing_cycles(words),
+                      unlike=("pt", "higher_phi", "hit_count")))
+    words = one_link({0: cand(fewer, quality=4, pt=10, phi=0x3F, eta=0),
+                      7: cand(more, quality=4, pt=100, phi=0x40, eta=7)}, link=2)
+    cases.append(Case("rank_lower_phi_lower_slot", crossing_cycles(words),
+                      unlike=("pt", "higher_phi", "hit_count")))
+
+    # phi is unsigned: 0x7F beats 0x80 and 0x00 beats 0xFF, from either slot
+    hits = stations_hits([0, 1, 3], tube=3)
+    for low, high, link in ((0x7F, 0x80, 0), (0x00, 0xFF, 1)):
+        words = one_link({1: cand(hits, quality=2, pt=100, phi=high, eta=1),
+                          2: cand(hits, quality=2, pt=10, phi=low, eta=2)}, link=link)
+        cases.append(Case("rank_phi_{:02x}_over_{:02x}_higher_slot".format(low, high), crossing_cycles(words),
+                          unlike=("pt", "higher_phi", "signed_phi")))
+        words = one_link({4: cand(hits, quality=2, pt=10, phi=low, eta=4),
+                          6: cand(hits, quality=2, pt=100, phi=high, eta=6)}, link=link + 2)
+        cases.append(Case("rank_phi_{:02x}_over_{:02x}_lower_slot".format(low, high), crossing_cycles(words),
+                          unlike=("pt", "higher_phi", "signed_phi")))
+
+    # equal quality, layers and phi: the lowest slot wins
+    hits = stations_hits([1, 2], tube=0) | layers_hits([6], tube=2)
+    words = one_link({2: cand(hits, quality=6, pt=20, phi=0x33, eta=2),
+                      5: cand(hits, quality=6, pt=60, phi=0x33, eta=5),
+                      6: cand(hits, quality=6, pt=100, phi=0x33, eta=6)}, link=1)
+    cases.append(Case("rank_full_tie_lowest_slot", crossing_cycles(words), unlike=("pt", "higher_slot")))
+
+    # A layer count of 0 comes only with an empty bitmap. Eight layers beat
+    # seven, where a 3-bit count would wrap to 0.
+    words = one_link({0: cand(0, quality=7, pt=127, phi=0x00, eta=0),
+                      1: cand(layers_hits(range(8), tube=1), quality=5, pt=10, phi=0x30, eta=1),
+                      2: cand(layers_hits(range(1, 8), tube=1), quality=5, pt=100, phi=0x20, eta=2)}, link=2)
+    cases.append(Case("rank_layers_0_and_8_lower_slot", crossing_cycles(words), min_stations=0,
+                      unlike=("pt", "no_layers", "layers_3_bits")))
+    words = one_link({3: cand(layers_hits([0, 1, 2, 3, 5, 6, 7], tube=4), quality=1, pt=100, phi=0x20, eta=3),
+                      4: cand(layers_hits(range(8), tube=4), quality=1, pt=10, phi=0x30, eta=4)}, link=3)
+    cases.append(Case("rank_layers_8_over_7_higher_slot", crossing_cycles(words),
+                      unlike=("pt", "no_layers", "layers_3_bits")))
+
+    # ten hits in two layers lose to four hits in four layers
+    tubes = m.hit_bits([(layer, tube) for layer in (0, 2) for tube in range(5)])
+    words = one_link({1: cand(tubes, quality=5, pt=120, phi=0x01, eta=1),
+                      6: cand(layers_hits([0, 2, 4, 6]), quality=5, pt=3, phi=0x02, eta=6)})
+    cases.append(Case("rank_layers_not_hits", crossing_cycles(words), unlike=("pt", "no_layers", "hit_count")))
+
+    # Slot 0 has more layers and the lower phi but only two stations, so with
+    # MIN_STATIONS 3 it is empty and removes nothing.
+    words = one_link({0: cand(layers_hits(range(4)), quality=5, pt=50, phi=0x00, eta=0),
+                      1: cand(layers_hits([0, 2, 4]), quality=5, pt=50, phi=0x50, eta=1)}, link=1)
+    cases.append(Case("rank_cut_candidate_more_layers", crossing_cycles(words), min_stations=3,
+                      unlike=("no_station_cut",)))
+
+    # Reassignment between survivors that are not duplicates. First the
+    # example of the interface specification, where slot 0's pattern
+    # becomes 1110.
+    words = one_link({0: m.make_candidate(m.hit_bits([(0, 0), (2, 0), (4, 0), (6, 0)]), pt=100, quality=5),
+                      1: m.make_candidate(m.hit_bits([(0, 0), (1, 0), (2, 4), (3, 0), (5, 0), (7, 0)]),
+                                          pt=20, quality=5)})
+    cases.append(Case("rank_reassign_by_layers", crossing_cycles(words), unlike=("pt", "no_layers")))
+    words = one_link({2: cand(layers_hits([0]) | layers_hits(range(2, 7)), quality=4, pt=100, phi=0x60, eta=2),
+                      5: cand(layers_hits([0]) | layers_hits([1, 2, 3, 4, 7], tube=3), quality=4, pt=1,
+                              phi=0x10, eta=5)}, link=2)
+    cases.append(Case("rank_reassign_by_phi", crossing_cycles(words), unlike=("pt", "higher_phi")))
+    words = one_link({3: cand(layers_hits([0]) | layers_hits(range(2, 7), tube=1), quality=4, pt=1, phi=0x44, eta=3),
+                      4: cand(layers_hits([0]) | layers_hits(range(2, 7), tube=2), quality=4, pt=100, phi=0x44,
+                              eta=4)}, link=3)
+    cases.append(Case("rank_reassign_by_slot", crossing_cycles(words), unlike=("pt", "higher_slot")))
+
+    # The old rank keeps slot 1 (highest pT), which removes both others. The
+    # new one keeps slot 0 (six layers), which removes slot 1, so slot 2, a
+    # duplicate of slot 1 alone, survives with the hits that slot 0 leaves.
+    words = one_link({0: cand(layers_hits(range(6)), quality=5, pt=10, phi=0x70, eta=0),
+                      1: cand(layers_hits(range(4)) | layers_hits([4], tube=1), quality=5, pt=120, phi=0x01, eta=1),
+                      2: cand(layers_hits([3]) | layers_hits([4], tube=1) | layers_hits([6, 7], tube=2),
+                              quality=5, pt=60, phi=0x02, eta=2)})
+    cases.append(Case("rank_old_and_new_disagree", crossing_cycles(words), unlike=("pt",)))
+
     return cases
 
 
@@ -507,6 +659,11 @@
     return m.make_candidate(bitmap(hits), pt=pt, phi=phi, eta=rng.randrange(32), quality=quality)
 
 
+def rank_candidate(rng, hits, key, eta):
+    """Candidate of rank key {quality, ~phi} as quality << 8 | ~phi."""
+    return m.make_candidate(bitmap(hits), pt=rng.randrange(4), phi=~key & 0xFF, eta=eta, quality=key >> 8)
+
+
 def pair_cases(seed):
     rng = random.Random(seed)
     values = list(range(1, 255))
@@ -537,9 +694,11 @@
                     cycles += crossing_cycles(words, [(1, 1)] * 4, [(number, number)] * 4)
         cases.append(Case("pairs_threshold_f{}".format(fraction), cycles, fraction, 1, table))
 
-    # rank: two equal hit sets whose keys differ in one bit, both ways round
+    # Rank: two equal hit sets whose keys {quality, ~phi} differ in one bit,
+    # both ways round. pT is drawn apart from the key, and eta tells the two
+    # candidates apart where phi is equal.
     cycles = []
-    for key_bit in list(range(10)) + [None]:
+    for key_bit in list(range(11)) + [None]:
         for direction in range(2 if key_bit is not None else 1):
             for round_pairs in matchings():
                 for half in range(2):
@@ -547,17 +706,38 @@
                     for sector in range(4):
                         for region, (a, b) in enumerate(round_pairs[2 * half:2 * half + 2]):
                             hits = pick_bits(rng, set(range(20 * region, 20 * region + 20)), rng.randint(2, 8))
-                            key = rng.randrange(4) | rng.randrange(8) << 7
+                            key = rng.randrange(256) | rng.randrange(8) << 8
                             high = key | (1 << key_bit if key_bit is not None else 0)
                             low = key & ~(1 << key_bit) if key_bit is not None else key
                             first, second = (high, low) if direction == 0 else (low, high)
-                            words[sector][a] = key_candidate(rng, hits, first >> 7, first & 0x7F,
-                                                             16 * sector + a)
-                            words[sector][b] = key_candidate(rng, hits, second >> 7, second & 0x7F,
-                                                             16 * sector + b)
+                            words[sector][a] = rank_candidate(rng, hits, first, 8 * sector + a)
+                            words[sector][b] = rank_candidate(rng, hits, second, 8 * sector + b)
                     cycles += crossing_cycles(words, [(1, 1)] * 4, [(key_bit or 0, 0)] * 4)
     cases.append(Case("pairs_rank_bits", cycles, 16, 1, table))
 
+    # Rank by hit layers: one pair a sector across all 40 bits, where the
+    # candidate with more layers holds the other's hits and more. The counts
+    # differ in bit 0, 1 or 2, or are 8 against 7. Quality and phi are equal.
+    cycles = []
+    for fewer, more in ((6, 7), (5, 7), (3, 7), (7, 8)):
+        for direction in range(2):
+            orders = [rng.sample(PAIRS, len(PAIRS)) for _ in range(4)]
+            for number in range(len(PAIRS)):
+                words = idle_words()
+                for sector in range(4):
+                    a, b = orders[sector][number]
+                    layers = rng.sample(range(8), more)
+                    small = set()
+                    for layer in layers[:fewer]:
+                        small |= {5 * layer + tube for tube in rng.sample(range(5), rng.randint(1, 2))}
+                    large = small | {5 * layer + rng.randrange(5) for layer in layers[fewer:]}
+                    key = rng.randrange(256) | rng.randrange(8) << 8
+                    first, second = (large, small) if direction == 0 else (small, large)
+                    words[sector][a] = rank_candidate(rng, first, key, 8 * sector + a)
+                    words[sector][b] = rank_candidate(rng, second, key, 8 * sector + b)
+                cycles += crossing_cycles(words, [(1, 1)] * 4, [(number, 0)] * 4)
+    cases.append(Case("pairs_rank_layers", cycles, 16, 1, table))
+
     # every survivor must reach the eight result words to be seen
     for case in cases:
         for index in range(0, len(case.cycles), 2):
