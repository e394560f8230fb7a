Give no result for a survivor left at station pattern 0000 in the reference model, with its self-test.

diff -ruN a/model/mor_model.py b/model/mor_model.py
--- a/model/mor_model.py
+++ b/model/mor_model.py
@@ -109,14 +109,22 @@
     return (pattern << 6) | (charge_of(word) << 5) | (pt_of(word) >> 2)
 
 
-def resolve_sector(words, beat_valid, fraction, min_stations, key=rank_key):
+def gives_result(pattern, min_stations):
+    """A survivor gives a result unless reassignment left it no station.
+    MIN_STATIONS plays no part here, because it cuts on the received hits."""
+    return pattern != 0
+
+
+def resolve_sector(words, beat_valid, fraction, min_stations, key=rank_key, result_rule=gives_result):
     """Survivors of one sector's crossing.
 
     words holds the eight slot words, beat_valid the link's valid on beats 0
     and 1. Returns a list of eight entries, None for a slot that does not
-    survive, else a dict with the final hits, station pattern and table index.
-    The generator passes other ranks as key, to see that a case depends on
-    the rank it tests.
+    survive, else a dict with the final hits, station pattern, table index
+    and whether the survivor gives a result. A survivor without a result
+    still removes its duplicates. The generator passes other ranks as key
+    and other rules as result_rule, to see that a case depends on the rule
+    it tests.
     """
     assert len(words) == SLOTS
     present = [not slot_is_empty(words[slot], beat_valid[slot // 4], min_stations)
@@ -145,6 +153,7 @@
             "final": final,
             "pattern": pattern,
             "index": table_index(pattern, words[slot]),
+            "gives_result": result_rule(pattern, min_stations),
         }
     return result
 
@@ -190,20 +199,21 @@
         return data
 
 
-def resolve_crossing(crossing, fraction, min_stations, tables, key=rank_key):
+def resolve_crossing(crossing, fraction, min_stations, tables, key=rank_key, result_rule=gives_result):
     """Result of one accepted crossing.
 
     tables[s] maps a table index to the 8-bit value of sector s. Returns
     (res_valid, res_crossing, [eight result words], used) where used is a set
-    of (sector, index) pairs that the lookup read.
+    of (sector, index) pairs that the lookup read. A survivor without a result
+    is not looked up and not sorted.
     """
     entries = []
     used = set()
     for sector in range(SECTORS):
         survivors = resolve_sector(crossing.words[sector], crossing.valid[sector],
-                                   fraction, min_stations, key)
+                                   fraction, min_stations, key, result_rule)
         for slot, survivor in enumerate(survivors):
-            if survivor is None:
+            if survivor is None or not survivor["gives_result"]:
                 continue
             used.add((sector, survivor["index"]))
             table_pt = tables[sector].get(survivor["index"]) if tables is not None else None
@@ -296,7 +306,7 @@
     return Crossing(words, valid, crossing)
 
 
-def run_stream(cycles, fraction, min_stations, tables, state=EXPECT_BEAT0):
+def run_stream(cycles, fraction, min_stations, tables, state=EXPECT_BEAT0, result_rule=gives_result):
     """Expected result beats for a stream of link cycles.
 
     Every crossing is taken as accepted (PAUSE clear). Returns one record a
@@ -316,7 +326,7 @@
         elif role == 1:
             crossing = crossing_from_cycles(cycles[pending], cycle)
             res_valid, res_crossing, words, crossing_used = resolve_crossing(
-                crossing, fraction, min_stations, tables)
+                crossing, fraction, min_stations, tables, result_rule=result_rule)
             used |= crossing_used
             beats = result_beats(res_valid, res_crossing, words)
             records[pending] = ({**records[pending][0], "beat0": True}, beats[0])
diff -ruN a/model/test_mor_model.py b/model/test_mor_model.py
--- a/model/test_mor_model.py
+++ b/model/test_mor_model.py
@@ -141,9 +141,62 @@
                        1: m.make_candidate(hits, quality=7, pt=3)})
         result = m.resolve_sector(words, (1, 1), 31, 2)
         self.assertEqual(result[1]["pattern"], 0b1111)
+        self.assertTrue(result[1]["gives_result"])
         self.assertEqual(result[0]["final"], 0)
         self.assertEqual(result[0]["pattern"], 0)
         self.assertEqual(result[0]["index"], 1 << 5 | 9 >> 2)
+        self.assertFalse(result[0]["gives_result"])
+
+    def test_empty_pattern_example(self):
+        # DUP_FRACTION 16: four hits, two shared with each of two better survivors
+        words = slots({2: m.make_candidate(layers(range(8), tube=0), quality=6, phi=1),
+                       5: m.make_candidate(layers(range(8), tube=1), quality=5, phi=2),
+                       0: m.make_candidate(m.hit_bits([(0, 0), (1, 0), (4, 1), (5, 1)]), quality=3, phi=3)})
+        result = m.resolve_sector(words, (1, 1), 16, 2)
+        self.assertEqual(result[0]["pattern"], 0)
+        self.assertFalse(result[0]["gives_result"])
+        self.assertTrue(result[2]["gives_result"] and result[5]["gives_result"])
+
+        crossing = m.Crossing([words, [0] * 8, [0] * 8, [0] * 8], [(1, 1)] * 4, [(9, 9)] * 4)
+        tables = [{index: 0xFF if index < 64 else 0x10 for index in range(1024)} for _ in range(4)]
+        _, _, result_words, used = m.resolve_crossing(crossing, 16, 2, tables)
+        self.assertEqual([(word >> 15) & 0xFF for word in result_words[:2]], [1, 2])
+        self.assertEqual(result_words[2:], [0] * 6)
+        self.assertEqual(used, {(0, 0b1111 << 6)})
+
+        # release 1.0 kept it, at index 0 and ahead of both
+        _, _, result_words, used = m.resolve_crossing(crossing, 16, 2, tables,
+                                                      result_rule=lambda pattern, stations: True)
+        self.assertEqual([(word >> 15) & 0xFF for word in result_words[:3]], [3, 1, 2])
+        self.assertEqual(result_words[0] & 0xF, 0)
+        self.assertIn((0, 0), used)
+
+    def test_empty_survivor_still_removes(self):
+        # slot 6 is a duplicate of the emptied slot 0 alone
+        emptied = m.hit_bits([(0, 0), (1, 0), (4, 1), (5, 1)])
+        words = slots({2: m.make_candidate(layers(range(8), tube=0), quality=6),
+                       5: m.make_candidate(layers(range(8), tube=1), quality=5),
+                       0: m.make_candidate(emptied, quality=3),
+                       6: m.make_candidate(emptied | layers([6, 7], tube=4), quality=2)})
+        result = m.resolve_sector(words, (1, 1), 16, 2)
+        self.assertFalse(result[0]["gives_result"])
+        self.assertIsNone(result[6])
+
+    def test_one_station_survivor_kept(self):
+        # DUP_FRACTION 8: slots 1 and 3 each take three of slot 6's layers
+        words = slots({1: m.make_candidate(layers([0, 1, 2]) | layers(range(3, 8), tube=3), quality=6),
+                       3: m.make_candidate(layers([3, 4, 5]) | layers([0, 1, 2, 6, 7], tube=4), quality=5),
+                       6: m.make_candidate(layers(range(8)), quality=4)})
+        result = m.resolve_sector(words, (1, 1), 8, 2)
+        self.assertEqual(result[6]["pattern"], 0b1000)
+        self.assertTrue(result[6]["gives_result"])
+
+        # MIN_STATIONS 4 cuts on the received hits only
+        words = slots({0: m.make_candidate(layers(range(6)) | layers([6, 7], tube=2), quality=6),
+                       4: m.make_candidate(layers(range(8)), quality=5)})
+        result = m.resolve_sector(words, (1, 1), 16, 4)
+        self.assertEqual(result[4]["pattern"], 0b1000)
+        self.assertTrue(result[4]["gives_result"])
 
     def test_empty_slots(self):
         hits = layers(range(8))
@@ -206,6 +259,12 @@
             min_stations = rng.randrange(6)
             result = m.resolve_sector(words, beats, fraction, min_stations)
             alive = {slot for slot in range(8) if result[slot] is not None}
+            for slot in alive:
+                self.assertEqual(result[slot]["gives_result"], result[slot]["pattern"] != 0)
+
+            # the highest survivor keeps every hit, so a sector never loses all its results
+            if alive:
+                self.assertTrue(any(result[slot]["gives_result"] for slot in alive))
             for a in range(8):
                 present = not m.slot_is_empty(words[a], beats[a // 4], min_stations)
                 killed = any(m.outranks(b, words[b], a, words[a])
