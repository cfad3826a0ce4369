--- a/rtl/mld_regs.sv
+++ b/rtl/mld_regs.sv
@@ -339,7 +339,7 @@
       else if (status_write_q && access_wdata[3]) begin
         status_frame_error <= 1'b0;
       end
-      if (saturation) begin
+      if (saturation && !busy) begin
         status_saturated <= 1'b1;
       end
       else if (status_write_q && access_wdata[4]) begin
