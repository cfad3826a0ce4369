--- a/rtl/mld_regs.sv
+++ b/rtl/mld_regs.sv
@@ -339,12 +339,12 @@
       else if (status_write_q && access_wdata[3]) begin
         status_frame_error <= 1'b0;
       end
-      if (saturation) begin
-        status_saturated <= 1'b1;
-      end
-      else if (status_write_q && access_wdata[4]) begin
+      if (status_write_q && access_wdata[4]) begin
         status_saturated <= 1'b0;
       end
+      else if (saturation) begin
+        status_saturated <= 1'b1;
+      end
 
       // the enable of SATURATED runs on the free clock, beside the bit that it enables
       if (config_select_q[3]) begin
