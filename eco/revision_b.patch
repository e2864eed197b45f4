--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -43,7 +43,7 @@
     input      [31:0] updates_written
 );
 
-    localparam [7:0] REVISION = 8'h0A;
+    localparam [7:0] REVISION = 8'h0B;
     localparam [7:0] BANK_COUNT = BANKS;
 
     localparam [5:0] CTRL = 6'd0;
--- a/rtl/booth_mul_add.v
+++ b/rtl/booth_mul_add.v
@@ -4,7 +4,8 @@
     parameter B_WIDTH = 16,
     parameter C_WIDTH = 16,
     parameter FRAC = 15,
-    parameter OUT_WIDTH = 16
+    parameter OUT_WIDTH = 16,
+    parameter ROUND_NEAREST = 0
 ) (
     input  [A_WIDTH-1:0]   multiplicand,
     input  [B_WIDTH-1:0]   multiplier,
@@ -160,9 +161,10 @@
     // Add the fraction columns for their carry alone
     (* keep *) wire round_select;
     wire [FRAC:0]   fraction_sum;
+    wire            fraction_carry;
 
     assign fraction_sum = {1'b0, sum_row[FRAC-1:0]} + {1'b0, carry_row[FRAC-1:0]};
-    assign round_select = fraction_sum[FRAC];
+    assign fraction_carry = fraction_sum[FRAC];
 
     // Add the integer columns for both carries and select.
     // The sum plus one is written as ~(~s + ~c) and both sums are kept, so that synthesis
@@ -172,6 +174,22 @@
 
     assign integer_sum = sum_row[TOTAL-1:FRAC] + carry_row[TOTAL-1:FRAC];
     assign integer_sum_plus_one = ~(~sum_row[TOTAL-1:FRAC] + ~carry_row[TOTAL-1:FRAC]);
+
+    // Also select the sum plus one on a tie when rounding to nearest
+    // With the bias of one half less one LSB, a tie leaves the fraction all ones, and it rounds
+    // up only where the integer sum is not negative. The fraction is all ones exactly when the
+    // two rows differ in every column, so the test needs no adder and no carry can come with it.
+    generate
+        if (ROUND_NEAREST) begin : nearest
+            wire fraction_all_ones;
+
+            assign fraction_all_ones = &(sum_row[FRAC-1:0] ^ carry_row[FRAC-1:0]);
+            assign round_select = fraction_carry | (fraction_all_ones & ~integer_sum[OUT_WIDTH-1]);
+        end else begin : truncate
+            assign round_select = fraction_carry;
+        end
+    endgenerate
+
     assign result = round_select ? integer_sum_plus_one : integer_sum;
 
 endmodule
--- a/rtl/update_lane.v
+++ b/rtl/update_lane.v
@@ -223,24 +223,25 @@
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
     wire [15:0] new_distance;
 
     booth_mul_add #(
-        .A_WIDTH   (17),
-        .B_WIDTH   (16),
-        .C_WIDTH   (16),
-        .FRAC      (15),
-        .OUT_WIDTH (16)
+        .A_WIDTH       (17),
+        .B_WIDTH       (16),
+        .C_WIDTH       (16),
+        .FRAC          (15),
+        .OUT_WIDTH     (16),
+        .ROUND_NEAREST (1)
     ) fold (
         .multiplicand (update_difference),
         .multiplier   (update_factor),
