--- a/rtl/mld.sv
+++ b/rtl/mld.sv
@@ -108,6 +108,7 @@
   logic                beat_user;
   logic                beat_taken;
   logic                ground_done;
+  logic                saturation;
   logic                out_idle;
 
   // resets
@@ -177,7 +178,8 @@
     .frame_error      (frame_error),
     .bins_done        (bins_done),
     .ground_done      (ground_done),
-    .out_idle         (out_idle)
+    .out_idle         (out_idle),
+    .saturation       (saturation)
   );
 
   // front end
@@ -340,7 +342,8 @@
     .beat_user        (beat_user),
     .beat_taken       (beat_taken),
     .line_limit       (line_limit),
-    .ground_done      (ground_done)
+    .ground_done      (ground_done),
+    .saturation       (saturation)
   );
 
   mld_stream_out u_stream_out (
--- a/rtl/mld_regs.sv
+++ b/rtl/mld_regs.sv
@@ -33,10 +33,11 @@
   input  logic          frame_error,
   input  logic [12:0]   bins_done,
   input  logic          ground_done,
-  input  logic          out_idle
+  input  logic          out_idle,
+  input  logic          saturation
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4d4c4401;
+  localparam logic [31:0] IDENTIFIER = 32'h4d4c4402;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -88,7 +89,9 @@
   logic status_done;
   logic status_refused;
   logic status_frame_error;
-  logic [3:0] status;
+  logic status_saturated;
+  logic irq_enable_saturated;
+  logic [4:0] status;
   logic finished;
 
   logic [43:0] check_addend;
@@ -192,15 +195,15 @@
   assign start_requested = granted_write && hit_ctrl && access_wdata[0];
 
   // read data
-  assign status = {status_frame_error, status_refused, status_done, busy};
+  assign status = {status_saturated, status_frame_error, status_refused, status_done, busy};
 
   always_comb begin
     read_value = '0;
     if (hit_low) begin
       case (access_addr[5:2])
         4'h0: read_value = IDENTIFIER;
-        4'h2: read_value[3:0] = status;
-        4'h3: read_value[3:1] = irq_enable;
+        4'h2: read_value[4:0] = status;
+        4'h3: read_value[4:1] = {irq_enable_saturated, irq_enable};
         4'h4: read_value[11:0] = cfg_range_lines;
         4'h5: read_value[11:0] = cfg_ground_lines;
         4'h6: read_value[3:0] = cfg_shift;
@@ -303,11 +306,13 @@
       status_done <= 1'b0;
       status_refused <= 1'b0;
       status_frame_error <= 1'b0;
+      status_saturated <= 1'b0;
+      irq_enable_saturated <= 1'b0;
       irq_level <= 1'b0;
     end
     else begin
       swath_start <= deciding && !start_fail;
-      irq_level <= |(status[3:1] & irq_enable);
+      irq_level <= |(status[4:1] & {irq_enable_saturated, irq_enable});
       if (deciding && !start_fail) begin
         busy <= 1'b1;
       end
@@ -334,6 +339,17 @@
       else if (status_write_q && access_wdata[3]) begin
         status_frame_error <= 1'b0;
       end
+      if (saturation) begin
+        status_saturated <= 1'b1;
+      end
+      else if (status_write_q && access_wdata[4]) begin
+        status_saturated <= 1'b0;
+      end
+
+      // the enable of SATURATED runs on the free clock, beside the bit that it enables
+      if (config_select_q[3]) begin
+        irq_enable_saturated <= access_wdata[4];
+      end
     end
   end
 
--- a/rtl/mld_resample.sv
+++ b/rtl/mld_resample.sv
@@ -36,7 +36,8 @@
   input  logic          beat_taken,
 
   output logic [12:0]   line_limit,
-  output logic          ground_done
+  output logic          ground_done,
+  output logic          saturation
 );
 
   localparam int GROUPS = 4 / LANES;
@@ -119,6 +120,8 @@
   logic         convert_group;
   logic         product_group;
   logic         total_valid;
+  logic [LANES-1:0] lane_input_saturated;
+  logic [LANES-1:0] lane_output_clamped;
   logic         total_group;
   logic [3:1]   total_flags;
 
@@ -429,7 +432,9 @@
       .issue_first       (issue_first),
       .issue_sum         (issue_sum[lane]),
       .issue_coefficient (issue_coefficient),
-      .pixel             (pixel[lane])
+      .pixel             (pixel[lane]),
+      .input_saturated   (lane_input_saturated[lane]),
+      .output_clamped    (lane_output_clamped[lane])
     );
   end
 
@@ -495,6 +500,11 @@
   // the registers of the previous swath are held while the clock is gated
   assign ground_done = ground_done_register && !swath_start;
 
+  // saturation events: a tap issued to a lane that saturates at the lane's input, or a
+  // pixel taken from a lane whose output clamp acts. The register block takes them on the
+  // free clock at the end of the cycle in which the tap is issued or the pixel taken.
+  assign saturation = (issue_valid && (|lane_input_saturated)) || (total_valid && (|lane_output_clamped));
+
   // window release toward the line buffer
   assign line_open = fetch_active && !(fetch_idle && (fetch_column == 4'd15));
   assign release_k = line_open ? fetch_k : head_position[31:20];
--- a/rtl/mld_resample_lane.sv
+++ b/rtl/mld_resample_lane.sv
@@ -12,7 +12,9 @@
   input  logic [31:0] issue_sum,
   input  logic [15:0] issue_coefficient,
 
-  output logic [15:0] pixel
+  output logic [15:0] pixel,
+  output logic        input_saturated,
+  output logic        output_clamped
 );
 
   // minus the sign weight 2^(2i+25) of every row, modulo 2^43
@@ -85,6 +87,9 @@
   assign overflow = (|shifted[32:25]) || (ones[23] && round_up);
   assign value = overflow ? 24'hffffff : shifted[24:1] ^ ({ones[22:0], 1'b1} & {24{round_up}});
 
+  // the tap's look sum saturates at the lane's input, qualified by the issue outside the lane
+  assign input_saturated = overflow;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       convert_valid <= 1'b0;
@@ -189,6 +194,9 @@
   assign quotient = total[42:22];
   assign pixel_round_up = total[21] && ((|total[20:0]) || quotient[0]);
 
+  // the output clamp takes the pixel: a negative sum, or a rounded value above 65535
+  assign output_clamped = quotient[20] || (|quotient[19:16]) || ((&quotient[15:0]) && pixel_round_up);
+
   always_comb begin
     if (quotient[20]) begin
       pixel = 16'd0;
