diff -ruN a/tb/avezzano_tmo_tb.sv b/tb/avezzano_tmo_tb.sv
--- a/tb/avezzano_tmo_tb.sv
+++ b/tb/avezzano_tmo_tb.sv
@@ -2074,8 +2074,9 @@
   // BESIDE_RELEASE cycles after the last pixel of frame 2, the build after
   // it works on zone 2 in bank 0, so the east send (banks 1 and 3) meets no
   // other access and must keep the pace it has with its banks free. A
-  // refused read adds a cycle. The first two gaps are skipped because the
-  // words already buffered at the port go out back to back.
+  // refused read adds a cycle. The first three gaps are skipped because the
+  // words already buffered at the port, in the skid and in the fetch
+  // register go out one every two cycles.
   task automatic check_beside_build();
     int pace;
     int gap;
@@ -2083,11 +2084,11 @@
       fail($sformatf("east link sent %0d words in the %0d cycles after its release beside the curve build, expected %0d",
                      beside_takes, beside_span, BESIDE_WORDS));
     pace = 1 << 30;
-    for (int k = 2; k + 1 < BESIDE_WORDS; k++) begin
+    for (int k = 3; k + 1 < BESIDE_WORDS; k++) begin
       gap = int'(beside_take[k + 1] - beside_take[k]);
       if (gap < pace) pace = gap;
     end
-    for (int k = 2; k + 1 < BESIDE_WORDS; k++) begin
+    for (int k = 3; k + 1 < BESIDE_WORDS; k++) begin
       gap = int'(beside_take[k + 1] - beside_take[k]);
       if (gap != pace) begin
         fail($sformatf("east link word %0d after the release beside the curve build took %0d cycles, the others %0d, so a build access to another bank held it",
