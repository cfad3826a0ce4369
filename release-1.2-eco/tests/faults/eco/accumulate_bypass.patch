deliberate test bug: the accumulate loop's bypass select takes the bank's read data for
lanes 1 to 3 instead of the merged word forwarded from the merge register, so these lanes
add to whatever the bank's output holds in that cycle

--- a/build/mld/eco-src/rtl/mld_accumulate.sv
+++ b/build/mld/eco-src/rtl/mld_accumulate.sv
@@ -152,7 +152,7 @@
       end else begin
         for (int lane = 1; lane < 4; lane++) begin
           if (merge_lane == 2'(lane)) begin
-            merge_data[32 * lane +: 32] <= saturating_add(merge_data[32 * lane +: 32], merge_power);
+            merge_data[32 * lane +: 32] <= saturating_add(read_word[32 * lane +: 32], merge_power);
           end
         end
       end
