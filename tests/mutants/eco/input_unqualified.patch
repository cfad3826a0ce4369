--- a/rtl/mld_resample.sv
+++ b/rtl/mld_resample.sv
@@ -503,7 +503,7 @@
   // saturation events: a tap issued to a lane that saturates at the lane's input, or a
   // pixel taken from a lane whose output clamp acts. The register block takes them on the
   // free clock at the end of the cycle in which the tap is issued or the pixel taken.
-  assign saturation = (issue_valid && (|lane_input_saturated)) || (total_valid && (|lane_output_clamped));
+  assign saturation = (|lane_input_saturated) || (total_valid && (|lane_output_clamped));
 
   // window release toward the line buffer
   assign line_open = fetch_active && !(fetch_idle && (fetch_column == 4'd15));
