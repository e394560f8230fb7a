Rank by quality, then hit layers, then the lower phi, in place of quality and pT.

diff -ruN a/rtl/mor_rank.sv b/rtl/mor_rank.sv
--- a/rtl/mor_rank.sv
+++ b/rtl/mor_rank.sv
@@ -2,13 +2,16 @@
 
 module mor_rank (
   input  logic [2:0] quality_a,
-  input  logic [6:0] pt_a,
+  input  logic [3:0] layers_a,
+  input  logic [7:0] phi_a,
   input  logic [2:0] quality_b,
-  input  logic [6:0] pt_b,
+  input  logic [3:0] layers_b,
+  input  logic [7:0] phi_b,
   output logic       a_outranks_b
 );
 
-  // Quality, then pT; a full tie goes to the lower slot
-  assign a_outranks_b = {quality_a, pt_a} >= {quality_b, pt_b};
+  // Quality, then hit layers, then the lower phi; a full tie goes to the
+  // lower slot
+  assign a_outranks_b = {quality_a, layers_a, ~phi_a} >= {quality_b, layers_b, ~phi_b};
 
 endmodule
diff -ruN a/rtl/mor_sector.sv b/rtl/mor_sector.sv
--- a/rtl/mor_sector.sv
+++ b/rtl/mor_sector.sv
@@ -181,7 +181,7 @@
   logic [SLOTS-1:0][63:0] words;
   logic [SLOTS-1:0][39:0] hits;
   logic [SLOTS-1:0][2:0]  quality;
-  logic [SLOTS-1:0][6:0]  pt;
+  logic [SLOTS-1:0][7:0]  phi;
   logic [SLOTS-1:0][21:0] details;
   logic [SLOTS-1:0][5:0]  count;
   logic [SLOTS-1:0]       live;
@@ -209,7 +209,7 @@
   // Candidate fields
   for (genvar s = 0; s < SLOTS; s++) begin : g_fields
     assign hits[s] = words[s][39:0];
-    assign pt[s] = words[s][46:40];
+    assign phi[s] = words[s][54:47];
     assign quality[s] = words[s][62:60];
     assign details[s] = {words[s][46:42], words[s][54:47], words[s][59:55], words[s][62:60], words[s][63]};
   end
@@ -217,7 +217,7 @@
   mor_sector_pairs #(.SLOTS(SLOTS)) u_pairs (
     .hits     (hits),
     .quality  (quality),
-    .pt       (pt),
+    .phi      (phi),
     .shared   (shared),
     .outranks (outranks)
   );
diff -ruN a/rtl/mor_sector_layers.sv b/rtl/mor_sector_layers.sv
--- a/rtl/mor_sector_layers.sv
+++ b/rtl/mor_sector_layers.sv
@@ -0,0 +1,19 @@
+// Hit layers of one candidate: layers with at least one of their five tubes hit
+
+module mor_sector_layers (
+  input  logic [39:0] hits,
+  output logic [3:0]  layers
+);
+
+  logic [7:0] layer_hit;
+
+  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
+    assign layer_hit[layer] = |hits[5*layer +: 5];
+  end
+
+  mor_popcount #(.WIDTH(8)) u_count (
+    .bits  (layer_hit),
+    .count (layers)
+  );
+
+endmodule
diff -ruN a/rtl/mor_sector_pairs.sv b/rtl/mor_sector_pairs.sv
--- a/rtl/mor_sector_pairs.sv
+++ b/rtl/mor_sector_pairs.sv
@@ -1,7 +1,8 @@
 // Pair terms of one crossing. For every pair of slots we count the hits that
 // both bitmaps hold and decide which of the two ranks higher, in one cycle.
-// Pair p of slots a < b sits at the place that pair_index gives, and its rank
-// bit is set when a outranks b.
+// The rank takes each slot's count of hit layers, formed here beside the
+// pairs. Pair p of slots a < b sits at the place that pair_index gives, and
+// its rank bit is set when a outranks b.
 
 module mor_sector_pairs #(
   parameter  int SLOTS = 8,
@@ -9,7 +10,7 @@
 ) (
   input  logic [SLOTS-1:0][39:0] hits,
   input  logic [SLOTS-1:0][2:0]  quality,
-  input  logic [SLOTS-1:0][6:0]  pt,
+  input  logic [SLOTS-1:0][7:0]  phi,
   output logic [PAIRS-1:0][5:0]  shared,
   output logic [PAIRS-1:0]       outranks
 );
@@ -18,6 +19,15 @@
     return a * SLOTS - a * (a + 1) / 2 + b - a - 1;
   endfunction
 
+  logic [SLOTS-1:0][3:0] layers;
+
+  for (genvar s = 0; s < SLOTS; s++) begin : g_layers
+    mor_sector_layers u_layers (
+      .hits   (hits[s]),
+      .layers (layers[s])
+    );
+  end
+
   for (genvar a = 0; a < SLOTS; a++) begin : g_a
     for (genvar b = a + 1; b < SLOTS; b++) begin : g_b
       localparam int P = pair_index(a, b);
@@ -30,9 +40,11 @@
 
       mor_rank u_rank (
         .quality_a    (quality[a]),
-        .pt_a         (pt[a]),
+        .layers_a     (layers[a]),
+        .phi_a        (phi[a]),
         .quality_b    (quality[b]),
-        .pt_b         (pt[b]),
+        .layers_b     (layers[b]),
+        .phi_b        (phi[b]),
         .a_outranks_b (outranks[P])
       );
     end
