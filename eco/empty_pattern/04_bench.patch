Check that no partition lane is valid at pattern 0000, and describe the release 1.1 cases and cross check.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,8 +35,11 @@
 the first reset, in every run, each crossing that their framing accepts must
 give ``out_first`` on output beat 0 exactly 8 cycles after its input beat 0
 and not on beat 1, ``out_crossing`` and ``out_link_valid`` on both beats, and
-zero index and info in every lane without ``out_valid``. Every output is zero
-in a cycle that carries no accepted crossing. The interface gives no rule for
+zero index and info in every lane without ``out_valid``. A lane with
+``out_valid`` must hold a station pattern other than 0000 in its index. Only
+the first three lanes that break this are reported, to leave most of the
+error limit to the result checks. Every output is zero in a cycle that
+carries no accepted crossing. The interface gives no rule for
 crossings already accepted when the partition's reset falls, so each of their
 beats still due may show in full or be zero, but nothing else.
 
@@ -83,9 +86,10 @@
      - The duplicate and limit cases listed in ``tests/cases/directed.cases.txt``,
        then the sort: in every sector each slot at each of the eight places
        and all eight tied, and merges of two and of four sectors with ties
-       between sectors, and last the rank cases (``rank_*``, see below). The
-       fast ``cfg_clk`` lets the STATUS polls catch PAUSED while the pipeline
-       drains.
+       between sectors, then the rank cases (``rank_*``) and last the cases
+       of survivors left without a station (``empty_*``,
+       ``one_station_kept_*``), both described below. The fast ``cfg_clk``
+       lets the STATUS polls catch PAUSED while the pipeline drains.
    * - ``+test=pairs``
      - 9.7 ns
      - Every slot pair of every sector at the duplicate threshold: with
@@ -124,7 +128,10 @@
        ``cfg_rst_n`` alone in traffic with a read in flight; an access in
        the first ``cfg_clk`` cycle after each reset ends; both resets
        together. Every ``rst_n`` and ``cfg_rst_n`` here is at its minimum
-       length, and the run starts with both together at theirs.
+       length, and the run starts with both together at theirs. The vector
+       stream begins with six crossings that leave a survivor at pattern
+       0000 on every link, so the resets that fall during the stream meet
+       such crossings in the pipeline.
    * - ``+test=resets +part=transfer``
      - 50 ns
      - ``rst_n`` at its minimum length falling 0.05 ns before each ``clk``
@@ -187,6 +194,13 @@
   covers it);
 - ``scan_out``, ``test_mode`` and ``scan_en``, which stay low (the scan
   simulation covers them);
+- which lanes of the bench's own partitions hold a result, and their index
+  and info, beyond zero without ``out_valid`` and a station pattern other
+  than 0000 with it. Those partitions run at the default thresholds while
+  the cases choose their own, so their lanes are not compared with the
+  model. A lane dropped or changed in a partition is seen only through the
+  result port of ``dut``, and only when it ranks among the eight results;
+- the SRAM read of a lane without a result, which changes no port;
 - the ports of the partitions inside ``dut``. The bench's own four are
   checked in their place, so how the top connects them shows only at the
   result port;
@@ -209,7 +223,10 @@
 ``NAME.expect.hex`` the result beat due 16 cycles later when the cycle is a
 beat of an accepted crossing, with the model's framing flags in bits 146:144.
 ``NAME.cases.txt`` lists the cases by name. The bench loads only the table
-entries that a case reads and that it has not loaded already.
+entries that a case reads and that it has not loaded already. The setup also
+lists the entries that the case's survivors left at pattern 0000 would have
+read before release 1.1, so that a lookup made for one of them in error
+gives a known pT.
 
 The model's own test is ``python3 -m unittest discover -s model``.
 
@@ -251,6 +268,64 @@
 same result words. The cut case is checked against the same crossing
 without the cut.
 
+Survivors left without a station
+--------------------------------
+
+From release 1.1, a survivor whose hits all went to higher survivors by
+reassignment has station pattern 0000 and gives no result. Its lane is zero,
+and the sort never sees it. It is still a survivor for duplicate removal, so
+it still removes a lower candidate that is its duplicate. A survivor left
+with one station keeps its place whatever MIN_STATIONS is, because the
+station cut applies to the received hits.
+
+No crossing can leave every survivor at 0000. The highest survivor of a
+sector is outranked by no other, so it keeps every hit it received, and a
+slot without hits never survives. ``empty_all_but_*`` are the nearest cases,
+in which only the highest one or two survivors of each sector give a result.
+With DUP_FRACTION 0 no survivor can be left at 0000 at all, because any
+shared hit makes a duplicate.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cases
+     - What they hold
+   * - ``empty_pattern_slot_0`` to ``_7``
+     - a survivor left at 0000 in each slot, on the link of its slot number
+       modulo 4, so that every lane of both beats is covered. The slot in the
+       same lane on the other beat keeps a survivor that loses one hit. Even
+       slots use DUP_FRACTION 16 (four hits, two shared with each of two
+       higher survivors), odd slots DUP_FRACTION 8 (three hits, one shared
+       with each of three)
+   * - ``empty_pattern_every_link``
+     - the same on all four links at once, at the default thresholds
+   * - ``one_station_kept_min_2``, ``_min_4``
+     - a survivor left with one station, station 3 on beat 0 with
+       MIN_STATIONS 2 and station 0 on beat 1 with MIN_STATIONS 4, kept both
+       times
+   * - ``empty_all_but_highest_f31``
+     - DUP_FRACTION 31, where the highest slot of each sector holds all 40
+       hits and the 28 others are left at 0000
+   * - ``empty_all_but_two_f16``
+     - DUP_FRACTION 16, two survivors in each sector that take the hits of
+       the six others
+   * - ``empty_removes_its_duplicate``
+     - a survivor left at 0000 that removes a candidate which is its
+       duplicate and no other's
+   * - ``empty_sort_above_every_muon``, ``empty_sort_level_with_eighth``
+     - nine muons that keep their stations and one survivor left at 0000
+       whose entry at pattern 0000 would rank it above every muon, or level
+       with the eighth from a lower sector, and push the eighth out
+   * - ``survivor_without_stations``, ``fraction_17``, ``fraction_31``,
+       ``hits40_fraction_31``, ``eight_identical_fraction_31``
+     - earlier cases in which a lower survivor is left at 0000
+
+The generator checks these cases against the rule before release 1.1, and
+the one-station cases against a station cut applied after reassignment. It
+checks ``empty_removes_its_duplicate`` also against the same crossing without
+the survivor left at 0000, and stops if any of these gives the same result
+words.
+
 The ECO testbench is this bench as patched in the build folder, with the
 patched model and RTL beside it. It reads the vectors that the patched
 generator writes into ``tests/cases`` of the same copy. ``make
@@ -260,6 +335,42 @@
 passes only on the patched one, with each failure shown by the bench's own
 result-beat mismatches.
 
+Release 1.1 is a second set of patches on top of the rank ECO's, with its
+own copy of the sources. ``make eco2-bench-cross`` runs the rank ECO's bench
+and the release 1.1 bench each on the rank ECO's RTL and on the release 1.1
+RTL, with the directed, pairs and resets (traffic) runs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bench
+     - RTL
+     - Must pass
+     - Must fail
+   * - rank ECO
+     - rank ECO
+     - directed, pairs, resets
+     -
+   * - rank ECO
+     - release 1.1
+     - pairs, resets
+     - directed
+   * - release 1.1
+     - release 1.1
+     - directed, pairs, resets
+     -
+   * - release 1.1
+     - rank ECO
+     -
+     - directed, resets
+
+The rank ECO's pairs and reset vectors leave no survivor at 0000 among the
+eight results, so they still pass on the release 1.1 RTL. Its directed run
+fails there on ``survivor_without_stations`` and four other cases with
+DUP_FRACTION 17 or 31. A failure must show result-beat mismatches and no
+errors of other kinds, except the lane check of the release 1.1 bench
+described above.
+
 Running
 -------
 
@@ -284,3 +395,11 @@
 In the ECO copy, all nine runs pass on the patched RTL in Verilator (about
 5 s together) and in that simulator. A random start state has not been tried
 on the patched RTL.
+
+In the release 1.1 copy, all nine runs pass on its RTL in Verilator (about 7 s
+together), also from a random start state, and in that simulator. On the
+rank ECO's RTL every run of this bench but the workload fails. The pairs,
+regport and framing runs fail there on the partition lane check alone,
+because the random candidates of idle crossings leave survivors at 0000 in
+the bench's own partitions. The workload run passes, because its idle
+crossings carry no candidates and its traffic leaves no survivor at 0000.
diff -ruN a/tb/tb_mor_top.sv b/tb/tb_mor_top.sv
--- a/tb/tb_mor_top.sv
+++ b/tb/tb_mor_top.sv
@@ -152,6 +152,7 @@
   int sector_crossings_checked = 0;
   int sector_flight_shown = 0;
   int sector_flight_cleared = 0;
+  int sector_empty_lanes = 0;
 
   // vectors
   logic [StimBits-1:0] stim_mem [MaxCycles];
@@ -235,6 +236,8 @@
       $display("BENCH PASS");
       $finish;
     end else begin
+      if (sector_empty_lanes > 0)
+        $display("partition lanes valid with station pattern 0000: %0d", sector_empty_lanes);
       $display("BENCH FAIL %0d errors, %0d beats, %0d accesses and %0d partition beats 0 checked",
                errors, beats_checked, accesses, sector_crossings_checked);
       $fatal(1, "BENCH FAIL");
@@ -684,7 +687,7 @@
            && sector_valid[link] === 4'd0 && sector_index[link] === '0 && sector_info[link] === '0;
   endfunction
 
-  // a lane without a survivor is zero
+  // a lane without a result is zero
   function automatic bit sector_lanes_clean(int link);
     for (int lane = 0; lane < 4; lane++) begin
       if (sector_valid[link][lane] === 1'b1) continue;
@@ -725,6 +728,20 @@
       end
       sector_beats_checked++;
       if (shown && observed[13] === 1'b1) sector_crossings_checked++;
+      check_sector_patterns(link);
+    end
+  endfunction
+
+  // A survivor left at station pattern 0000 gives no result, so a valid lane
+  // always has a station. Only the first three are reported, to leave the
+  // result checks most of the error limit.
+  function automatic void check_sector_patterns(int link);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (sector_valid[link][lane] !== 1'b1 || sector_index[link][10 * lane + 6 +: 4] !== 4'd0) continue;
+      sector_empty_lanes++;
+      if (sector_empty_lanes <= 3)
+        fail($sformatf("partition %0d lane %0d: valid with station pattern 0000, index %03x info %05x",
+                       link, lane, sector_index[link][10 * lane +: 10], sector_info[link][17 * lane +: 17]));
     end
   endfunction
 
