Read the vectors from tests/cases of the bench's own tree, and describe the rank cases and the ECO runs.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,10 @@
 ``tb_mor_top`` drives ``mor_top`` (instance ``dut``) through its ports only and
 checks every result beat and every register access against the reference
 model in ``model/``. The model writes the vectors in ``tests/cases`` and the
-bench reads them with ``$readmemh``, so it must run from the repository root.
+bench reads them with ``$readmemh`` from ``tests/cases`` in the tree that holds
+its own source file, as the simulator names that file. Built from relative
+paths, it must therefore run from the root of that tree. ``+cases=DIR`` reads
+the vectors from another folder.
 
 The bench drives the link and register inputs on the falling edge of their
 clock and samples the outputs there too. A cycle number in a message counts
@@ -80,8 +83,9 @@
      - The duplicate and limit cases listed in ``tests/cases/directed.cases.txt``,
        then the sort: in every sector each slot at each of the eight places
        and all eight tied, and merges of two and of four sectors with ties
-       between sectors. The fast ``cfg_clk`` lets the STATUS polls catch
-       PAUSED while the pipeline drains.
+       between sectors, and last the rank cases (``rank_*``, see below). The
+       fast ``cfg_clk`` lets the STATUS polls catch PAUSED while the pipeline
+       drains.
    * - ``+test=pairs``
      - 9.7 ns
      - Every slot pair of every sector at the duplicate threshold: with
@@ -89,9 +93,12 @@
        F times the smaller count, and pairs one shared hit short of it, with
        the smaller count on either side. Two large shared sets that together
        cover all 40 bits catch a lost shared hit anywhere. Then pairs of equal
-       hits whose rank keys differ in one bit of quality or pt, both ways
-       round, and with equal keys. Each crossing keeps at most eight
-       survivors, so every decision shows in the result words.
+       hits whose rank keys differ in one bit of quality or phi, both ways
+       round, and with equal keys, with pT drawn apart from the key. Last,
+       pairs in which one candidate holds the other's hits in more layers,
+       with layer counts of 6 and 7, 5 and 7, 3 and 7, and 8 and 7, both ways
+       round. Each crossing keeps at most eight survivors, so every decision
+       shows in the result words.
    * - ``+test=regport``
      - 50 ns, four ``clk`` periods in the STATUS clear
      - Reset values, ID, CTRL, THRESH bit by bit, read-only and reserved bits,
@@ -206,6 +213,53 @@
 
 The model's own test is ``python3 -m unittest discover -s model``.
 
+Rank cases
+----------
+
+Each ``rank_*`` case of the directed set turns on one step of the rank order
+(the interface specification, Resolver rules), in duplicate removal or in
+reassignment between survivors that are not duplicates:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cases
+     - Decided by
+   * - ``rank_more_layers_*``, ``rank_layers_8_over_7_*``, ``rank_layers_0_and_8_*``
+     - more hit layers, on the higher and on the lower slot, including 8
+       layers against 7 with an empty slot of quality 7 beside them
+   * - ``rank_quality_over_layers``
+     - quality ahead of layers
+   * - ``rank_layers_not_hits``
+     - ten hits in two layers against four hits in four layers
+   * - ``rank_lower_phi_*``, ``rank_phi_7f_over_80_*``, ``rank_phi_00_over_ff_*``
+     - the lower phi as an unsigned number, on either slot
+   * - ``rank_full_tie_lowest_slot``
+     - the lowest of three slots with equal quality, layers and phi
+   * - ``rank_cut_candidate_more_layers``
+     - the station cut (MIN_STATIONS 3) ahead of a candidate with more layers
+   * - ``rank_reassign_by_layers``, ``_by_phi``, ``_by_slot``
+     - which survivor keeps a shared hit (``_by_layers`` is the example of
+       the interface specification, in which slot 0's pattern becomes 1110)
+   * - ``rank_old_and_new_disagree``
+     - a chain in which the old rank and the new one keep different
+       candidates
+
+The generator checks each of these cases against the wrong ranks that it
+lists, such as pT in place of layers, a 3-bit layer count, a hit count,
+signed or higher phi and the higher slot, and stops if one of them gives the
+same result words. The cut case is checked against the same crossing
+without the cut.
+
+The ECO testbench is this bench as patched in the build folder, with the
+patched model and RTL beside it. It reads the vectors that the patched
+generator writes into ``tests/cases`` of the same copy. ``make
+eco-bench-cross`` runs the directed and pairs runs four ways: the frozen
+bench on the frozen RTL and on the patched RTL, and this bench on both. It
+passes when the frozen bench passes only on the frozen RTL and this bench
+passes only on the patched one, with each failure shown by the bench's own
+result-beat mismatches.
+
 Running
 -------
 
@@ -226,3 +280,7 @@
 All nine runs pass on the RTL committed beside this bench, in Verilator (about
 6 s together) and in that simulator, also from a random start state. There is
 no listed miss.
+
+In the ECO copy, all nine runs pass on the patched RTL in Verilator (about
+5 s together) and in that simulator. A random start state has not been tried
+on the patched RTL.
diff -ruN a/tb/tb_mor_top.sv b/tb/tb_mor_top.sv
--- a/tb/tb_mor_top.sv
+++ b/tb/tb_mor_top.sv
@@ -948,12 +948,30 @@
 
   // vectors
 
+  // The vectors are read from tests/cases in the tree that holds this file,
+  // so the patched copy of the ECO reads the vectors of its own generator.
+  // +cases=DIR reads another folder.
+  function automatic string cases_folder();
+    string folder;
+    int slashes;
+    if ($value$plusargs("cases=%s", folder)) return {folder, "/"};
+    folder = `__FILE__;
+    slashes = 0;
+    for (int index = folder.len() - 1; index >= 0; index--) begin
+      if (folder[index] == "/") slashes++;
+      if (slashes == 2) return {folder.substr(0, index), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_vectors(string name);
     int position;
+    string folder;
+    folder = cases_folder();
     for (int index = 0; index < MaxSetup; index++) setup_mem[index] = '0;
-    $readmemh({"tests/cases/", name, ".setup.hex"}, setup_mem);
-    $readmemh({"tests/cases/", name, ".stim.hex"}, stim_mem);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
+    $readmemh({folder, name, ".setup.hex"}, setup_mem);
+    $readmemh({folder, name, ".stim.hex"}, stim_mem);
+    $readmemh({folder, name, ".expect.hex"}, expect_mem);
     stim_count = setup_mem[0];
     case_count = setup_mem[1];
     if (stim_count <= 0 || stim_count > MaxCycles || case_count <= 0 || case_count > 256) begin
@@ -965,7 +983,7 @@
       case_offset[number] = position;
       position += 4 + setup_mem[position + 3];
     end
-    $display("vectors %s: %0d cases, %0d cycles", name, case_count, stim_count);
+    $display("vectors %s%s: %0d cases, %0d cycles", folder, name, case_count, stim_count);
   endtask
 
   function automatic logic [31:0] case_thresh(int number);
