Rank by quality, hit layers and the lower phi in the reference model, with its self-test.

diff -ruN a/model/mor_model.py b/model/mor_model.py
--- a/model/mor_model.py
+++ b/model/mor_model.py
@@ -77,6 +77,11 @@
     return bin(station_pattern(hits)).count("1")
 
 
+def hit_layers(hits):
+    """Layers with at least one of their five tubes hit, 0 to 8."""
+    return sum(1 for layer in range(8) if (hits >> (5 * layer)) & 0x1F)
+
+
 # resolver rules
 
 def is_duplicate(hits_a, hits_b, fraction):
@@ -85,10 +90,14 @@
     return shared >= 1 and 16 * shared >= fraction * smaller
 
 
-def outranks(slot_a, word_a, slot_b, word_b):
-    key_a = (quality_of(word_a), pt_of(word_a), -slot_a)
-    key_b = (quality_of(word_b), pt_of(word_b), -slot_b)
-    return key_a > key_b
+def rank_key(slot, word):
+    """Sort key of the rank, highest first: quality, then hit layers of the
+    received bitmap, then the lower phi (unsigned), then the lower slot."""
+    return (-quality_of(word), -hit_layers(hits_of(word)), phi_of(word), slot)
+
+
+def outranks(slot_a, word_a, slot_b, word_b, key=rank_key):
+    return key(slot_a, word_a) < key(slot_b, word_b)
 
 
 def slot_is_empty(word, beat_valid, min_stations):
@@ -100,12 +109,14 @@
     return (pattern << 6) | (charge_of(word) << 5) | (pt_of(word) >> 2)
 
 
-def resolve_sector(words, beat_valid, fraction, min_stations):
+def resolve_sector(words, beat_valid, fraction, min_stations, key=rank_key):
     """Survivors of one sector's crossing.
 
     words holds the eight slot words, beat_valid the link's valid on beats 0
     and 1. Returns a list of eight entries, None for a slot that does not
     survive, else a dict with the final hits, station pattern and table index.
+    The generator passes other ranks as key, to see that a case depends on
+    the rank it tests.
     """
     assert len(words) == SLOTS
     present = [not slot_is_empty(words[slot], beat_valid[slot // 4], min_stations)
@@ -113,7 +124,7 @@
 
     # rank order, highest first
     order = [slot for slot in range(SLOTS) if present[slot]]
-    order.sort(key=lambda slot: (-quality_of(words[slot]), -pt_of(words[slot]), slot))
+    order.sort(key=lambda slot: key(slot, words[slot]))
 
     # survivor chain
     survivors = []
@@ -179,7 +190,7 @@
         return data
 
 
-def resolve_crossing(crossing, fraction, min_stations, tables):
+def resolve_crossing(crossing, fraction, min_stations, tables, key=rank_key):
     """Result of one accepted crossing.
 
     tables[s] maps a table index to the 8-bit value of sector s. Returns
@@ -190,7 +201,7 @@
     used = set()
     for sector in range(SECTORS):
         survivors = resolve_sector(crossing.words[sector], crossing.valid[sector],
-                                   fraction, min_stations)
+                                   fraction, min_stations, key)
         for slot, survivor in enumerate(survivors):
             if survivor is None:
                 continue
diff -ruN a/model/test_mor_model.py b/model/test_mor_model.py
--- a/model/test_mor_model.py
+++ b/model/test_mor_model.py
@@ -43,13 +43,84 @@
         self.assertFalse(m.is_duplicate(a, a, 31))
 
     def test_rank_order(self):
-        low = m.make_candidate(1, pt=100, quality=3)
-        high = m.make_candidate(1, pt=0, quality=4)
+        low = m.make_candidate(layers(range(8)), pt=100, quality=3)
+        high = m.make_candidate(1, pt=0, quality=4, phi=255)
         self.assertTrue(m.outranks(5, high, 0, low))
         same = m.make_candidate(1, pt=7, quality=4)
         self.assertTrue(m.outranks(2, same, 6, same))
         self.assertFalse(m.outranks(6, same, 2, same))
-        self.assertTrue(m.outranks(7, m.make_candidate(1, pt=8, quality=4), 0, same))
+        self.assertFalse(m.outranks(7, m.make_candidate(1, pt=8, quality=4), 0, same))
+
+    def test_hit_layers(self):
+        self.assertEqual(m.hit_layers(0), 0)
+        self.assertEqual(m.hit_layers((1 << 40) - 1), 8)
+        self.assertEqual(m.hit_layers(layers(range(8), tube=4)), 8)
+        self.assertEqual(m.hit_layers(1 << 39), 1)
+        self.assertEqual(m.hit_layers(0x3FF), 2)
+        self.assertEqual(m.hit_layers(layers([0, 2, 4, 6])), 4)
+
+    def test_rank_by_layers_then_phi(self):
+        seven = layers(range(7))
+        eight = layers(range(8))
+        self.assertTrue(m.outranks(6, m.make_candidate(eight, quality=2, phi=200), 1,
+                                   m.make_candidate(seven, quality=2, pt=127, phi=0)))
+        self.assertFalse(m.outranks(6, m.make_candidate(eight, quality=1), 1,
+                                    m.make_candidate(1, quality=2)))
+
+        # ten hits in two layers lose to four hits in four layers
+        tubes = m.hit_bits([(layer, tube) for layer in (0, 2) for tube in range(5)])
+        self.assertTrue(m.outranks(4, m.make_candidate(layers([0, 2, 4, 6]), quality=5, phi=9), 3,
+                                   m.make_candidate(tubes, quality=5, phi=8)))
+
+        # phi is unsigned
+        for low_phi, high_phi in ((0x7F, 0x80), (0x00, 0xFF)):
+            self.assertTrue(m.outranks(5, m.make_candidate(eight, phi=low_phi), 2,
+                                       m.make_candidate(eight, phi=high_phi)))
+            self.assertFalse(m.outranks(2, m.make_candidate(eight, phi=high_phi), 5,
+                                        m.make_candidate(eight, phi=low_phi)))
+
+    def test_rank_matches_packed_compare(self):
+        # the comparator of a pair, with a on the lower slot
+        def packed(word):
+            return m.quality_of(word) << 12 | m.hit_layers(m.hits_of(word)) << 8 | (~m.phi_of(word) & 0xFF)
+
+        rng = random.Random(3)
+        for _ in range(5000):
+            a, b = sorted(rng.sample(range(8), 2))
+            word_a = m.make_candidate(rng.getrandbits(40) & rng.getrandbits(40), quality=rng.randrange(2),
+                                      phi=rng.choice([0, 0x7F, 0x80, 0xFF, rng.randrange(256)]))
+            word_b = m.make_candidate(rng.getrandbits(40) & rng.getrandbits(40), quality=rng.randrange(2),
+                                      phi=rng.choice([0, 0x7F, 0x80, 0xFF, m.phi_of(word_a)]))
+            self.assertEqual(m.outranks(a, word_a, b, word_b), packed(word_a) >= packed(word_b))
+            self.assertEqual(m.outranks(b, word_b, a, word_a), packed(word_a) < packed(word_b))
+
+    def test_reassignment_by_layers(self):
+        # the interface's example: one shared hit below the threshold
+        words = slots({0: m.make_candidate(m.hit_bits([(0, 0), (2, 0), (4, 0), (6, 0)]),
+                                           quality=5, pt=100),
+                       1: m.make_candidate(1 | 1 << 5 | 1 << 14 | 1 << 15 | 1 << 25 | 1 << 35,
+                                           quality=5, pt=20)})
+        result = m.resolve_sector(words, (1, 1), 8, 2)
+        self.assertEqual(result[1]["pattern"], 0b1111)
+        self.assertEqual(result[0]["final"], m.hits_of(words[0]) & ~1)
+        self.assertEqual(result[0]["pattern"], 0b1110)
+
+    def test_duplicate_kept_by_layers(self):
+        hits = layers(range(4))
+        words = slots({2: m.make_candidate(hits, quality=5, pt=127, phi=0),
+                       6: m.make_candidate(hits | layers([4, 5], tube=1), quality=5, pt=0, phi=255)})
+        result = m.resolve_sector(words, (1, 1), 8, 2)
+        self.assertIsNone(result[2])
+        self.assertEqual(result[6]["pattern"], 0b0111)
+
+    def test_cut_candidate_with_more_layers(self):
+        words = slots({0: m.make_candidate(layers(range(4)), quality=5, phi=0),
+                       1: m.make_candidate(layers([0, 2, 4]), quality=5, phi=255)})
+        result = m.resolve_sector(words, (1, 1), 8, 3)
+        self.assertIsNone(result[0])
+        self.assertEqual(result[1]["final"], layers([0, 2, 4]))
+        result = m.resolve_sector(words, (1, 1), 8, 2)
+        self.assertIsNone(result[1])
 
     def test_removed_candidate_removes_nothing(self):
         a = layers([0, 1, 2, 3])
@@ -128,7 +199,8 @@
                 hits = base & rng.getrandbits(40) if rng.random() < 0.7 else rng.getrandbits(40)
                 if rng.random() < 0.1:
                     hits = 0
-                words.append(m.make_candidate(hits, pt=rng.randrange(4), quality=rng.randrange(3)))
+                words.append(m.make_candidate(hits, pt=rng.randrange(4), phi=rng.randrange(3),
+                                              quality=rng.randrange(3)))
             beats = (rng.random() < 0.9, rng.random() < 0.9)
             fraction = rng.randrange(32)
             min_stations = rng.randrange(6)
