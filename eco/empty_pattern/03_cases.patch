Directed and reset cases of survivors left at pattern 0000, each checked against the rules it must tell apart.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -109,12 +109,55 @@
 }
 
 
-def result_words(case, key, min_stations):
+# Wrong versions of rule 7. keep_empty is the rule before release 1.1.
+
+def keep_empty(pattern, min_stations):
+    return True
+
+
+WRONG_RESULT_RULES = {
+    "keep_empty": keep_empty,
+    "cut_after_reassignment": lambda pattern, min_stations: bin(pattern).count("1") >= max(min_stations, 1),
+}
+
+
+def without_emptied(crossing, fraction, min_stations):
+    """The crossing with the words of survivors left at pattern 0000 taken
+    out, as a resolver would see it if such a survivor removed nothing."""
+    words = []
+    for sector in range(4):
+        survivors = m.resolve_sector(crossing.words[sector], crossing.valid[sector], fraction, min_stations)
+        words.append([0 if entry is not None and not entry["gives_result"] else word
+                      for word, entry in zip(crossing.words[sector], survivors)])
+    return m.Crossing(words, crossing.valid, crossing.crossing)
+
+
+def survivor_patterns(case):
+    """{(crossing, link, slot): station pattern} of every survivor of a case."""
+    patterns = {}
+    for number in range(0, len(case.cycles), 2):
+        crossing = m.crossing_from_cycles(case.cycles[number], case.cycles[number + 1])
+        for link in range(4):
+            survivors = m.resolve_sector(crossing.words[link], crossing.valid[link], case.fraction,
+                                         case.min_stations)
+            for slot, entry in enumerate(survivors):
+                if entry is not None:
+                    patterns[(number // 2, link, slot)] = entry["pattern"]
+    return patterns
+
+
+def emptied_places(case):
+    return {place for place, pattern in survivor_patterns(case).items() if pattern == 0}
+
+
+def result_words(case, key, min_stations, result_rule=m.gives_result, emptied_removes=True):
     tables = [{index: case.table(sector, index) for index in range(1024)} for sector in range(4)]
     words = []
     for number in range(0, len(case.cycles), 2):
         crossing = m.crossing_from_cycles(case.cycles[number], case.cycles[number + 1])
-        words.append(m.resolve_crossing(crossing, case.fraction, min_stations, tables, key)[2])
+        if not emptied_removes:
+            crossing = without_emptied(crossing, case.fraction, min_stations)
+        words.append(m.resolve_crossing(crossing, case.fraction, min_stations, tables, key, result_rule)[2])
     return words
 
 
@@ -123,9 +166,13 @@
     for name in case.unlike:
         if name == "no_station_cut":
             wrong = result_words(case, m.rank_key, 0)
+        elif name == "emptied_removes_nothing":
+            wrong = result_words(case, m.rank_key, case.min_stations, emptied_removes=False)
+        elif name in WRONG_RESULT_RULES:
+            wrong = result_words(case, m.rank_key, case.min_stations, WRONG_RESULT_RULES[name])
         else:
             wrong = result_words(case, WRONG_RANKS[name], case.min_stations)
-        assert wrong != right, "{}: the result words do not tell the rank from '{}'".format(case.name, name)
+        assert wrong != right, "{}: the result words do not tell the rule from '{}'".format(case.name, name)
 
 
 # directed cases
@@ -353,13 +400,14 @@
         cases.append(Case("sort_merge_every_sector_{}".format(order), crossing_cycles(words),
                           fraction=31, min_stations=1, table=sort_table))
 
-    # survivor left with no station keeps its place
+    # survivor left with no station gives no result
     hits = stations_hits([0, 1, 2, 3], tube=2)
     words = one_link({0: cand(hits, quality=2, pt=9, charge=1),
                       1: cand(hits, quality=7, pt=3)})
-    cases.append(Case("survivor_without_stations", crossing_cycles(words), fraction=31))
+    cases.append(Case("survivor_without_stations", crossing_cycles(words), fraction=31, unlike=("keep_empty",)))
 
     cases += rank_cases()
+    cases += empty_pattern_cases()
     for case in cases:
         check_decisions(case)
     return cases
@@ -469,6 +517,158 @@
     return cases
 
 
+def emptied_link(slot, fraction, tag=0):
+    """One link's slots with the survivor of `slot` left at pattern 0000.
+
+    The survivors that take its hits sit in the three slots after it, and
+    the slot in the same lane on the other beat holds a survivor that loses
+    one hit and keeps four stations. With DUP_FRACTION 16 the emptied
+    candidate shares two of its four hits with each of two survivors, with
+    DUP_FRACTION 8 one of its three hits with each of three.
+    """
+    stations = [(slot + step) % 4 for step in range(3)]
+    if fraction == 16:
+        emptied = m.hit_bits([(2 * stations[0], 0), (2 * stations[0] + 1, 0),
+                              (2 * stations[1], 1), (2 * stations[1] + 1, 1)])
+        tubes = (0, 1)
+    else:
+        emptied = m.hit_bits([(2 * stations[0], 0), (2 * stations[1] + 1, 1), (2 * stations[2], 2)])
+        tubes = (0, 1, 2)
+    phi = 0x40 * (tag % 4) + 8 * slot
+    words = {slot: cand(emptied, quality=3, pt=4 * slot + 2, phi=phi, eta=slot, charge=tag % 2),
+             slot ^ 4: cand(layers_hits(range(1, 8), tube=3) | layers_hits([0]), quality=1,
+                            pt=4 * slot + 3, phi=phi + 1, eta=16 + slot)}
+    for number, tube in enumerate(tubes):
+        words[(slot + 1 + number) % 8] = cand(layers_hits(range(8), tube), quality=6 - number,
+                                              pt=40 + 8 * number + tag, phi=phi + 2 + number,
+                                              eta=24 + number)
+    return words
+
+
+def empty_pattern_cases():
+    """Survivors that reassignment leaves at station pattern 0000.
+
+    No crossing can leave every survivor empty. The highest survivor of a
+    sector is outranked by no survivor, so it keeps every hit it received,
+    and a slot with no hit is empty and never survives. The nearest case
+    leaves the highest survivor of each sector alone with a result.
+    """
+    cases = []
+
+    # each lane on each beat, the other beat of the lane keeping a result
+    for slot in range(8):
+        fraction = 16 if slot % 2 == 0 else 8
+        words = one_link(emptied_link(slot, fraction, slot), link=slot % 4)
+        cases.append(Case("empty_pattern_slot_{}".format(slot), crossing_cycles(words), fraction=fraction,
+                          unlike=("keep_empty",)))
+        assert emptied_places(cases[-1]) == {(0, slot % 4, slot)}
+        assert survivor_patterns(cases[-1])[(0, slot % 4, slot ^ 4)] == 0b1111
+
+    # all four links at once, at default thresholds
+    words = [[0] * 8 for _ in range(4)]
+    for link in range(4):
+        for slot, word in emptied_link((3 * link + 1) % 8, 8, link).items():
+            words[link][slot] = word
+    cases.append(Case("empty_pattern_every_link", crossing_cycles(words), unlike=("keep_empty",)))
+    assert emptied_places(cases[-1]) == {(0, link, (3 * link + 1) % 8) for link in range(4)}
+
+    # Slots 1 and 3 each take three layers of slot 2 without being its
+    # duplicate, so slot 2 keeps station 3 alone.
+    words = one_link({1: cand(layers_hits([0, 1, 2]) | layers_hits(range(3, 8), tube=3), quality=6, pt=20, phi=0x21),
+                      3: cand(layers_hits([3, 4, 5]) | layers_hits([0, 1, 2, 6, 7], tube=4), quality=5, pt=30,
+                              phi=0x23),
+                      2: cand(layers_hits(range(8)), quality=4, pt=90, phi=0x22, eta=2)}, link=1)
+    cases.append(Case("one_station_kept_min_2", crossing_cycles(words), min_stations=2,
+                      unlike=("cut_after_reassignment",)))
+    assert survivor_patterns(cases[-1])[(0, 1, 2)] == 0b1000
+
+    # The same on beat 1 with MIN_STATIONS 4, where slot 5 keeps station 0
+    words = one_link({0: cand(layers_hits(range(2, 8)) | layers_hits([0, 1], tube=2), quality=6, pt=20, phi=0x30),
+                      5: cand(layers_hits(range(8)), quality=5, pt=90, phi=0x35, eta=5)}, link=3)
+    cases.append(Case("one_station_kept_min_4", crossing_cycles(words), fraction=16, min_stations=4,
+                      unlike=("cut_after_reassignment",)))
+    assert survivor_patterns(cases[-1])[(0, 3, 5)] == 0b0001
+
+    # With DUP_FRACTION 31 nothing is a duplicate. The highest slot of each
+    # sector holds all 40 hits and the seven others hold parts of them.
+    words = []
+    for link in range(4):
+        top = (3 * link + 2) % 8
+        slots = []
+        for slot in range(8):
+            if slot == top:
+                slots.append(cand((1 << 40) - 1, quality=7, pt=100 + link, phi=0x80 + 8 * link, eta=slot))
+            else:
+                hits = stations_hits([slot % 4, (slot + 1 + link % 3) % 4], tube=(slot + link) % 5)
+                slots.append(cand(hits, quality=slot % 7, pt=10 * slot + link, phi=8 * link + slot, eta=slot))
+        words.append(slots)
+    cases.append(Case("empty_all_but_highest_f31", crossing_cycles(words), fraction=31, unlike=("keep_empty",)))
+    assert len(emptied_places(cases[-1])) == 28 and len(survivor_patterns(cases[-1])) == 32
+
+    # With DUP_FRACTION 16 two survivors of each sector take the hits of the
+    # other six, each of which holds one hit of both
+    words = []
+    for link in range(4):
+        first = (link + 3) % 8
+        second = (link + 6) % 8
+        slots = []
+        rest = 0
+        for slot in range(8):
+            if slot == first:
+                slots.append(cand(layers_hits(range(8), tube=link), quality=6, pt=60 + link, phi=0x90 + link))
+            elif slot == second:
+                slots.append(cand(layers_hits(range(8), tube=link + 1), quality=5, pt=70 + link, phi=0xA0 + link))
+            else:
+                layer_a = (rest + link) % 8
+                layer_b = (layer_a + 3) % 8
+                slots.append(cand(m.hit_bits([(layer_a, link), (layer_b, link + 1)]), quality=4, pt=4 * rest + link,
+                                  phi=0x10 * link + slot, eta=slot))
+                rest += 1
+        words.append(slots)
+    cases.append(Case("empty_all_but_two_f16", crossing_cycles(words), fraction=16, min_stations=1,
+                      unlike=("keep_empty",)))
+    assert len(emptied_places(cases[-1])) == 24 and len(survivor_patterns(cases[-1])) == 32
+
+    # Slot 0 is emptied by slots 2 and 5 and still removes slot 6, which is
+    # its duplicate and no other's
+    emptied = m.hit_bits([(0, 0), (1, 0), (4, 1), (5, 1)])
+    words = one_link({2: cand(layers_hits(range(8), tube=0), quality=6, pt=50, phi=0x52),
+                      5: cand(layers_hits(range(8), tube=1), quality=5, pt=60, phi=0x55),
+                      0: cand(emptied, quality=3, pt=70, phi=0x50),
+                      6: cand(emptied | layers_hits([6, 7], tube=4), quality=2, pt=80, phi=0x56)}, link=2)
+    cases.append(Case("empty_removes_its_duplicate", crossing_cycles(words), fraction=16,
+                      unlike=("keep_empty", "emptied_removes_nothing")))
+    assert emptied_places(cases[-1]) == {(0, 2, 0)} and (0, 2, 6) not in survivor_patterns(cases[-1])
+
+    # Nine muons keep their stations and one survivor is emptied. Its entry
+    # at pattern 0000 would put it above every muon, or level with the
+    # eighth from a lower sector, and push the eighth out.
+    def sort_table(top):
+        return lambda sector, index: top if index >> 6 == 0 else 0x10 + 6 * (index & 0x1F)
+
+    def sort_crossing(emptied_sector):
+        words = idle_words()
+        codes = {0: [9, 7, 5], 1: [8, 2], 2: [6, 3], 3: [4, 1]}
+        if emptied_sector == 3:
+            codes[3] = [4, 2]
+            codes[1] = [8, 1]
+        for sector, sector_codes in codes.items():
+            for number, code in enumerate(sector_codes):
+                words[sector][2 * number + 1] = cand(layers_hits(range(8), tube=number), quality=6 - number,
+                                                     pt=code << 2, phi=0x10 * sector + number, eta=code)
+        words[emptied_sector][6] = cand(m.hit_bits([(2, 0), (3, 0), (6, 1), (7, 1)]), quality=2, pt=0x7C,
+                                        phi=0xEE, eta=0x1F)
+        return words
+
+    cases.append(Case("empty_sort_above_every_muon", crossing_cycles(sort_crossing(3)), fraction=16,
+                      table=sort_table(0xF8), unlike=("keep_empty",)))
+    cases.append(Case("empty_sort_level_with_eighth", crossing_cycles(sort_crossing(0)), fraction=16,
+                      table=sort_table(0x10 + 6 * 2), unlike=("keep_empty",)))
+    for case, sector in zip(cases[-2:], (3, 0)):
+        assert emptied_places(case) == {(0, sector, 6)} and len(survivor_patterns(case)) == 10
+    return cases
+
+
 # random traffic
 
 def random_hits(rng, tracks):
@@ -772,6 +972,26 @@
     return [clean, early, missing, late, every]
 
 
+# The reset runs cut into the first crossings of this stream, so those carry
+# survivors left at pattern 0000 on every link.
+
+def resets_case():
+    case = random_cases("resets_", 301, [("traffic", 16, 8, 2)], charges=(0,))[0]
+    cycles = []
+    for number in range(6):
+        words = idle_words()
+        for link in range(4):
+            for slot, word in emptied_link((number + 3 * link) % 8, 8, number + link).items():
+                words[link][slot] = word
+        cycles += crossing_cycles(words)
+    case.cycles = cycles + case.cycles
+    case.unlike = ("keep_empty",)
+    check_decisions(case)
+    assert {place[:2] for place in emptied_places(case) if place[0] < 6} == {(number, link) for number in range(6)
+                                                                       for link in range(4)}
+    return case
+
+
 # files
 
 def hex_word(value, bits):
@@ -803,6 +1023,11 @@
     for number, case in enumerate(cases):
         records, used, state = m.run_stream(case.cycles, case.fraction, case.min_stations, None)
         assert state == m.EXPECT_BEAT0, case.name
+
+        # Also load the entries that survivors without a result would have
+        # read before release 1.1, so that a lookup made for one of them
+        # gives a known pT.
+        used |= m.run_stream(case.cycles, case.fraction, case.min_stations, None, result_rule=keep_empty)[1]
         tables = [dict() for _ in range(4)]
         for sector, index in sorted(used):
             tables[sector][index] = case.table(sector, index)
@@ -850,7 +1075,7 @@
                                                     ("thresholds", 160, 12, 3)]),
         "directed": directed_cases(),
         "framing": framing_cases(),
-        "resets": random_cases("resets_", 301, [("traffic", 16, 8, 2)], charges=(0,)),
+        "resets": [resets_case()],
         "pairs": pair_cases(401),
     }
     for name, cases in sets.items():
