Give no result for a survivor whose station pattern is 0000.

diff -ruN a/rtl/mor_sector_lanes.sv b/rtl/mor_sector_lanes.sv
--- a/rtl/mor_sector_lanes.sv
+++ b/rtl/mor_sector_lanes.sv
@@ -1,6 +1,8 @@
 // Output lanes of one beat. Beat 0 shows slots 0 to 3 and beat 1 the rest,
-// and a lane without a survivor is zero. Each slot's details are packed as
-// {pt[6:2], phi, eta, quality, charge}.
+// and a lane without a survivor is zero. A survivor whose hits were all
+// given to higher-ranked survivors has station pattern 0000 and is shown as
+// no survivor. Each slot's details are packed as {pt[6:2], phi, eta,
+// quality, charge}.
 
 module mor_sector_lanes #(
   parameter int SLOTS = 8
@@ -15,6 +17,12 @@
   output logic [3:0][16:0]       info
 );
 
+  logic [SLOTS-1:0] result;
+
+  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
+    assign result[k] = survive[k] & (|pattern[k]);
+  end
+
   for (genvar j = 0; j < 4; j++) begin : g_lane
     logic        shown;
     logic [3:0]  lane_pattern;
@@ -22,11 +30,11 @@
 
     // Slot j on beat 0, slot 4+j on beat 1
     if (j + 4 < SLOTS) begin : g_both
-      assign shown = (first & survive[j]) | (second & survive[j+4]);
+      assign shown = (first & result[j]) | (second & result[j+4]);
       assign lane_pattern = first ? pattern[j] : pattern[j+4];
       assign lane_details = first ? details[j] : details[j+4];
     end else begin : g_early_only
-      assign shown = first & survive[j];
+      assign shown = first & result[j];
       assign lane_pattern = pattern[j];
       assign lane_details = details[j];
     end
