--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -43,7 +43,7 @@
     input      [31:0] updates_written
 );
 
-    localparam [7:0] REVISION = 8'h0A;
+    localparam [7:0] REVISION = 8'h0B;
     localparam [7:0] BANK_COUNT = BANKS;
 
     localparam [5:0] CTRL = 6'd0;
--- a/rtl/update_lane.v
+++ b/rtl/update_lane.v
@@ -223,13 +223,13 @@
         end
     end
 
-    // Hold the rounding bias low for revision A.
+    // Hold the rounding bias high for revision B.
     // A kept tie cell drives it because synthesis drops the name of a constant wire and sweeps
-    // the bias row behind it. Revision B ties this net high.
+    // the bias row behind it. Revision A ties this net low.
     (* keep *) wire round_bias;
 
-    (* keep *) sg13g2_tielo round_bias_tie (
-        .L_LO (round_bias)
+    (* keep *) sg13g2_tiehi round_bias_tie (
+        .L_HI (round_bias)
     );
 
     // Fold the update into the old distance (stage B)
