--- a/tb/mld_model_pkg.sv
+++ b/tb/mld_model_pkg.sv
@@ -7,7 +7,7 @@
   localparam int line_beats = 16;
   localparam int phases = 64;
   localparam int taps = 8;
-  localparam bit [31:0] identifier = 32'h4D4C4401;
+  localparam bit [31:0] identifier = 32'h4D4C4402;
 
   // register map
   localparam bit [11:0] address_id = 12'h000;
@@ -28,6 +28,8 @@
   localparam bit [31:0] status_done = 32'h2;
   localparam bit [31:0] status_refused = 32'h4;
   localparam bit [31:0] status_frame_error = 32'h8;
+  localparam bit [31:0] status_saturated = 32'h10;
+  localparam bit [31:0] irq_enable_bits = 32'h1E;
 
   // rounding and saturation
   function automatic longint rhe(longint value, int shift);
@@ -207,6 +209,11 @@
     int saturated_early;
     int lane_ties;
     int unknown_coefficients;
+    int input_saturations;
+    int low_clamps;
+    int high_clamps;
+    int saturation_lanes[4];
+    longint filter_sum[];
     longint stage_peak[6];
     int stage_saturated[6];
     longint twiddle_lowest[6];
@@ -349,10 +356,24 @@
           if (tap_line >= 0 && tap_line < range_lines) begin
             if (!coefficient_known[2 * phase + t / 4])
               unknown_coefficients++;
-            value = usat(rhe(look_sum[tap_line * pixels + a], shift), 24);
+            value = rhe(look_sum[tap_line * pixels + a], shift);
+            if (value > 16777215) begin
+              input_saturations++;
+              saturation_lanes[a % 4]++;
+            end
+            value = usat(value, 24);
             total = total + value * tap_coefficient(phase, t);
           end
         end
+        filter_sum[n * pixels + a] = total;
+        if (total < 0) begin
+          low_clamps++;
+          saturation_lanes[a % 4]++;
+        end
+        else if (rhe(total, 22) > 65535) begin
+          high_clamps++;
+          saturation_lanes[a % 4]++;
+        end
         pixel[a] = usat(rhe(total, 22), 16);
       end
       for (int c = 0; c < line_beats; c++)
@@ -363,6 +384,12 @@
       power = new[range_lines * looks * pixels];
       look_sum = new[range_lines * pixels];
       beat_data = new[ground_lines * line_beats];
+      filter_sum = new[ground_lines * pixels];
+      input_saturations = 0;
+      low_clamps = 0;
+      high_clamps = 0;
+      foreach (saturation_lanes[i])
+        saturation_lanes[i] = 0;
       saturated_sums = 0;
       saturated_early = 0;
       lane_ties = 0;
@@ -401,6 +428,11 @@
       end
     endfunction
 
+    // STATUS.SATURATED at the end of the swath
+    function bit saturated();
+      return input_saturations + low_clamps + high_clamps != 0;
+    endfunction
+
     function void detect(int a, int r, int l);
       int index;
       longint i_value;
--- a/tb/mld_bench_pkg.sv
+++ b/tb/mld_bench_pkg.sv
@@ -433,10 +433,10 @@
 
     // tables and configuration
     task set_irq_enable(input bit [31:0] value);
-      if ((value & 32'hE) != status_done)
+      if ((value & irq_enable_bits) != status_done)
         watch_done = 1'b0;
       write_register(address_irq_enable, value);
-      irq_enable_shadow = value & 32'hE;
+      irq_enable_shadow = value & irq_enable_bits;
     endtask
 
     task load_window(swath sw);
@@ -575,9 +575,12 @@
       endcase
     endtask
 
-    // waits for every expected beat and for DONE, then clears DONE
-    task finish_swath(swath sw, input bit [31:0] other_status = 0, input bit poll = 1'b0, input longint limit = 20000);
+    // waits for every expected beat and for DONE, then clears the bits expected
+    // (SATURATED where the model saturates) but those kept
+    task finish_swath(swath sw, input bit [31:0] other_status = 0, input bit poll = 1'b0, input longint limit = 20000,
+                      input bit [31:0] kept = 0);
       logic [31:0] status;
+      logic [31:0] expected;
       longint last_progress;
       longint progress;
       longint seen_progress;
@@ -606,13 +609,15 @@
         wait_irq(1'b1, 100, "DONE after the last output beat");
       else
         wait_pclk(20);
+      expected = status_done | other_status | (sw.saturated() ? status_saturated : 0);
       read_register(address_status, status);
-      if (status !== (status_done | other_status))
-        fail($sformatf("STATUS after the swath: expected %h, read %h", status_done | other_status, status));
-      write_register(address_status, status_done | other_status);
+      if (status !== expected)
+        fail($sformatf("STATUS after the swath: expected %h, read %h (model: %0d input saturations, %0d low and %0d high clamps)",
+                       expected, status, sw.input_saturations, sw.low_clamps, sw.high_clamps));
+      write_register(address_status, expected & ~kept);
       watch_done = 1'b0;
-      expect_register(address_status, 32'h0);
-      if ((irq_enable_shadow & status_done) != 0)
+      expect_register(address_status, expected & kept);
+      if ((irq_enable_shadow & expected & ~kept) != 0 && (irq_enable_shadow & expected & kept) == 0)
         wait_irq(1'b0, 10, "after DONE was cleared");
     endtask
 
@@ -1349,14 +1354,14 @@
       write_register(address_offsets, 32'h12345678);
       expect_register(address_offsets, 32'h12345678);
       write_register(address_irq_enable, 32'hFFFFFFFF);
-      expect_register(address_irq_enable, 32'hE);
+      expect_register(address_irq_enable, irq_enable_bits);
       write_register(address_irq_enable, 0);
       write_register(address_id, 0);
       expect_register(address_id, identifier);
       write_register(address_control, 0);
       expect_register(address_control, 0);
       expect_register(address_status, 0);
-      write_register(address_status, 32'hF);
+      write_register(address_status, 32'h1F);
       expect_register(address_status, 0);
       for (int i = 0; i < points; i++)
         write_register(address_window + 12'(4 * i), 32'hABCD0000 | 32'(i * 977 + 5));
@@ -1411,7 +1416,7 @@
       burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 20 + 4), 32'hB1B2B3B4));
       burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 127 + 4), 32'hFEDCBA98));
       burst.push_back(transfer(1'b0, address_offsets, 32'h12345678));
-      burst.push_back(transfer(1'b1, address_status, 32'hF));
+      burst.push_back(transfer(1'b1, address_status, 32'h1F));
       burst.push_back(transfer(1'b0, address_status, 32'h0));
       apb_burst(burst, "back to back");
       window_shadow[7] = 16'hBEEF;
@@ -1441,7 +1446,7 @@
       hold_irq(1'b0, 8, "REFUSED set but not enabled");
       write_register(address_status, 0);
       expect_register(address_status, status_refused);
-      write_register(address_status, status_busy | status_done | status_frame_error);
+      write_register(address_status, status_busy | status_done | status_frame_error | status_saturated);
       expect_register(address_status, status_refused);
       write_register(address_irq_enable, status_refused);
       wait_irq(1'b1, 8, "REFUSED enabled");
@@ -1911,6 +1916,371 @@
       finish_swath(second);
     endtask
 
+    // A look that is flat over its 64 bins lands on pixel 0 alone, and under a
+    // window of 1.0 it detects as exactly I^2 + Q^2, so a line's look sum is the
+    // sum of eight squares, two a look.
+    int square_parts[8];
+
+    function bit split_squares(longint rest, int slot);
+      longint root;
+      if (rest == 0) begin
+        for (int s = slot; s < 8; s++)
+          square_parts[s] = 0;
+        return 1'b1;
+      end
+      if (slot == 8 || rest > longint'(8 - slot) * 32767 * 32767)
+        return 1'b0;
+      root = longint'($sqrt(real'(rest)));
+      while (root * root > rest)
+        root--;
+      while ((root + 1) * (root + 1) <= rest)
+        root++;
+      if (root > 32767)
+        root = 32767;
+      for (longint x = root; x >= 0 && x > root - 4; x--) begin
+        square_parts[slot] = int'(x);
+        if (split_squares(rest - x * x, slot + 1))
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    function void flat_line(swath sw, int r, longint look_sum);
+      if (!split_squares(look_sum, 0))
+        fail($sformatf("no look inputs found for a look sum of %0d", look_sum));
+      for (int l = 0; l < looks; l++)
+        for (int i = 0; i < points; i++)
+          sw.range_data[r * doppler_bins + points * l + i] = pack_sample(square_parts[2 * l], square_parts[2 * l + 1]);
+    endfunction
+
+    // Eight range lines, dark but for the flat ones. Ground line n lies at 3 + n / 64,
+    // so its taps read range lines 0 to 7 with the coefficients of phase n alone.
+    function swath point_swath(int shift, int ground_lines);
+      swath sw;
+      sw = new_swath(8, ground_lines, shift, 32'h00300000, 32'h00004000, 32'h0, 32'hC0804000);
+      for (int i = 0; i < points; i++)
+        sw.window[i] = 16'h8000;
+      for (int w = 0; w < 2 * ground_lines; w++)
+        kernel_table[w] = 64'h0;
+      return sw;
+    endfunction
+
+    function void set_tap(int phase, int tap, longint coefficient);
+      kernel_table[2 * phase + tap / 4][16 * (tap % 4) +: 16] = 16'(coefficient);
+    endfunction
+
+    function longint pixel_of(swath sw, int line, int a);
+      return longint'(sw.beat_data[line * line_beats + a / 4][16 * (a % 4) +: 16]);
+    endfunction
+
+    // the stimulus, as the model sees it ahead of the swath
+    function void expect_model(swath sw, string name, int input_saturations, int low_clamps, int high_clamps);
+      sw.compute();
+      if (sw.input_saturations != input_saturations || sw.low_clamps != low_clamps || sw.high_clamps != high_clamps)
+        fail($sformatf("%s: stimulus gives %0d input saturations, %0d low and %0d high clamps, expected %0d, %0d and %0d", name,
+                       sw.input_saturations, sw.low_clamps, sw.high_clamps, input_saturations, low_clamps, high_clamps));
+    endfunction
+
+    function void expect_sum(swath sw, string name, int line, longint sum, longint pixel);
+      if (sw.filter_sum[line * pixels] != sum || pixel_of(sw, line, 0) != pixel)
+        fail($sformatf("%s: ground line %0d pixel 0 has the sum %0d and the value %0d, expected %0d and %0d", name, line,
+                       sw.filter_sum[line * pixels], pixel_of(sw, line, 0), sum, pixel));
+    endfunction
+
+    task saturation_swath(swath sw, input string name, input bit [31:0] other_status = 0, input bit [31:0] kept = 0);
+      start_swath(sw);
+      finish_swath(sw, other_status, 1'b0, 20000, kept);
+      $display("saturation: %s, %0d input saturations, %0d low and %0d high clamps, pixel 0 of ground line 0 is %0d",
+               name, sw.input_saturations, sw.low_clamps, sw.high_clamps, pixel_of(sw, 0, 0));
+    endtask
+
+    // exact sums at the output limit and converted look sums at the input limit
+    task saturation_limits();
+      swath sw;
+      longint top;
+      top = 65535 * 64'sd4194304;
+      sw = point_swath(1, 3);
+      flat_line(sw, 3, 2 * 64'sd16776960);
+      flat_line(sw, 4, 2 * 64'sd16776960);
+      flat_line(sw, 5, (64'sd1 <<< 25) - 2);
+      flat_line(sw, 6, 2 * 64'sd2097151);
+      flat_line(sw, 7, (64'sd1 <<< 25) - 3);
+      set_tap(0, 3, 16384);
+      set_tap(1, 3, 16384);
+      set_tap(1, 4, -16384);
+      set_tap(2, 3, 16384);
+      set_tap(2, 6, 1);
+      prepare(sw);
+      expect_model(sw, "limits", 0, 0, 0);
+      expect_sum(sw, "limits", 0, top, 65535);
+      expect_sum(sw, "limits", 1, 0, 0);
+      expect_sum(sw, "limits", 2, top + (64'sd1 <<< 21) - 1, 65535);
+      if (rhe(sw.look_sum[5 * pixels], 1) != 16777215 || rhe(sw.look_sum[7 * pixels], 1) != 16777214)
+        fail("limits: converted look sums of lines 5 and 7 are not 2^24 - 1 and 2^24 - 2");
+      saturation_swath(sw, "an exact 65535, a sum of 0 and a converted look sum of 2^24 - 1, none saturating");
+    endtask
+
+    // SHIFT 4 turns a look sum of 2^30 into 2^26, which saturates to 2^24 - 1, and a
+    // tap of 0.6 with dark neighbours gives 39,320 with no output clamp
+    task saturation_input_alone(input bit [31:0] kept);
+      swath sw;
+      sw = point_swath(4, 2);
+      flat_line(sw, 3, 64'sd1 <<< 30);
+      set_tap(0, 3, 9830);
+      set_tap(1, 1, 819);
+      set_tap(1, 2, 1638);
+      set_tap(1, 3, 9830);
+      set_tap(1, 4, 2458);
+      set_tap(1, 5, 1229);
+      set_tap(1, 6, 410);
+      prepare(sw);
+      expect_model(sw, "input saturation", 2, 0, 0);
+      expect_sum(sw, "input saturation", 0, 16777215 * 64'sd9830, 39320);
+      expect_sum(sw, "input saturation", 1, 16777215 * 64'sd9830, 39320);
+      saturation_swath(sw, "input saturation alone, look sum 2^30 at SHIFT 4 through a tap of 0.6", 0, kept);
+    endtask
+
+    // each clamp in a swath of its own
+    task saturation_output_alone();
+      swath sw;
+
+      sw = point_swath(0, 1);
+      flat_line(sw, 3, 3 * 64'sd4194304);
+      set_tap(0, 3, 32767);
+      prepare(sw);
+      expect_model(sw, "high clamp", 0, 0, 1);
+      expect_sum(sw, "high clamp", 0, 3 * 64'sd4194304 * 32767, 65535);
+      saturation_swath(sw, "output clamp at 65535 alone");
+
+      sw = point_swath(0, 1);
+      flat_line(sw, 3, 64'sd1 <<< 20);
+      set_tap(0, 3, -16384);
+      prepare(sw);
+      expect_model(sw, "low clamp", 0, 1, 0);
+      expect_sum(sw, "low clamp", 0, -(64'sd1 <<< 34), 0);
+      saturation_swath(sw, "output clamp at 0 alone");
+
+      // the most negative sum, where only the sign shows the clamp
+      sw = point_swath(0, 1);
+      for (int t = 0; t < taps; t++) begin
+        flat_line(sw, t, 16777215);
+        set_tap(0, t, -32768);
+      end
+      prepare(sw);
+      expect_model(sw, "most negative sum", 0, 1, 0);
+      expect_sum(sw, "most negative sum", 0, -(64'sd1 <<< 18) * 16777215, 0);
+      saturation_swath(sw, "output clamp at 0 of the most negative sum");
+
+      sw = point_swath(0, 1);
+      flat_line(sw, 3, 1);
+      set_tap(0, 3, -1);
+      prepare(sw);
+      expect_model(sw, "sum of -1", 0, 1, 0);
+      expect_sum(sw, "sum of -1", 0, -1, 0);
+      saturation_swath(sw, "a filter sum of -1");
+
+      sw = point_swath(0, 1);
+      flat_line(sw, 3, 16777088);
+      set_tap(0, 3, 16384);
+      prepare(sw);
+      expect_model(sw, "round up", 0, 0, 1);
+      expect_sum(sw, "round up", 0, 65535 * 64'sd4194304 + (64'sd1 <<< 21), 65535);
+      saturation_swath(sw, "a sum of 65535.5, rounded to 65536");
+
+      // the rounding carries the converted look sum to 2^24, through a tap of 0
+      sw = point_swath(1, 1);
+      flat_line(sw, 3, (64'sd1 <<< 25) - 1);
+      prepare(sw);
+      expect_model(sw, "rounding to 2^24", 1, 0, 0);
+      saturation_swath(sw, "a look sum rounded to 2^24 at SHIFT 1, through a tap of 0");
+    endtask
+
+    // a bright tone on pixel 1, then on pixel 3: odd pixels alone saturate
+    task saturation_odd_pixels();
+      swath sw;
+
+      sw = point_swath(4, 1);
+      fill_tone(sw, 3, 1, 20000, 0);
+      set_tap(0, 3, 9830);
+      prepare(sw);
+      sw.compute();
+      if (sw.input_saturations == 0 || sw.low_clamps + sw.high_clamps != 0 || sw.saturation_lanes[0] + sw.saturation_lanes[2] != 0)
+        fail($sformatf("pixel 1 tone: %0d input saturations, %0d clamps, %0d on even pixels", sw.input_saturations,
+                       sw.low_clamps + sw.high_clamps, sw.saturation_lanes[0] + sw.saturation_lanes[2]));
+      saturation_swath(sw, "input saturation on pixel 1 alone");
+
+      sw = point_swath(8, 1);
+      fill_tone(sw, 3, 3, 30000, 0);
+      set_tap(0, 3, 32767);
+      prepare(sw);
+      sw.compute();
+      if (sw.high_clamps == 0 || sw.input_saturations + sw.low_clamps != 0 || sw.saturation_lanes[0] + sw.saturation_lanes[2] != 0)
+        fail($sformatf("pixel 3 tone: %0d high clamps, %0d other events, %0d on even pixels", sw.high_clamps,
+                       sw.input_saturations + sw.low_clamps, sw.saturation_lanes[0] + sw.saturation_lanes[2]));
+      saturation_swath(sw, "output clamp on pixel 3 alone");
+    endtask
+
+    // SATURATED left set by a swath, against the other bits, the enables, an APB
+    // reset, a refused swath and a swath that saturates nowhere
+    task saturation_held();
+      swath sw;
+      swath refused;
+      expect_register(address_status, status_saturated);
+      hold_irq(1'b0, 8, "SATURATED set, not enabled");
+      write_register(address_status, status_busy | status_done | status_refused | status_frame_error);
+      write_register(address_status, 0);
+      expect_register(address_status, status_saturated);
+      set_irq_enable(status_saturated);
+      expect_register(address_irq_enable, status_saturated);
+      wait_irq(1'b1, 8, "SATURATED enabled");
+      set_irq_enable(status_done | status_refused | status_frame_error);
+      wait_irq(1'b0, 8, "SATURATED not enabled");
+      set_irq_enable(status_saturated);
+      wait_irq(1'b1, 8, "SATURATED enabled again");
+
+      @(negedge bus.pclk);
+      bus.presetn = 1'b0;
+      @(posedge bus.pclk);
+      repeat (4) begin
+        @(posedge bus.pclk);
+        if (seen_irq)
+          fail("irq high while the APB side is in reset");
+      end
+      @(negedge bus.pclk);
+      bus.presetn = 1'b1;
+      wait_irq(1'b1, 4, "SATURATED enabled, after the APB reset");
+      expect_register(address_status, status_saturated);
+      expect_register(address_irq_enable, status_saturated);
+
+      refused = new_swath(8, 0, 0, 0, 32'h00100000, 0, 32'hC0804000);
+      configure(refused);
+      start_swath(refused, 1'b0);
+      expect_register(address_status, status_saturated | status_refused);
+      write_register(address_status, status_refused);
+      expect_register(address_status, status_saturated);
+
+      sw = point_swath(2, 2);
+      for (int r = 0; r < 8; r++)
+        flat_line(sw, r, 64'sd5000000 * (r + 1));
+      for (int t = 0; t < taps; t++) begin
+        set_tap(0, t, 1000 + 1000 * (t % 4));
+        set_tap(1, t, 2048);
+      end
+      prepare(sw);
+      expect_model(sw, "no saturation", 0, 0, 0);
+      saturation_swath(sw, "a swath that saturates nowhere, SATURATED held from before", status_saturated);
+      set_irq_enable(status_done);
+    endtask
+
+    // every pixel of every line bright, since a chirp has a flat transform
+    function swath bright_swath(int range_lines);
+      swath sw;
+      real angle;
+      sw = new_swath(range_lines, range_lines, 0, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
+      for (int i = 0; i < points; i++)
+        sw.window[i] = 16'h8000;
+      for (int r = 0; r < range_lines; r++)
+        for (int l = 0; l < looks; l++)
+          for (int i = 0; i < points; i++) begin
+            angle = 3.14159265358979323846 * real'(i * i) / 64.0;
+            sw.range_data[r * doppler_bins + points * l + i] = pack_sample(round_real(32767.0 * $cos(angle)),
+                                                                           round_real(32767.0 * $sin(angle)));
+          end
+      return sw;
+    endfunction
+
+    // Clears while every issued tap saturates, in both lanes, so that some of them
+    // meet a set in their cycle. The ports cannot tell which, so the bound invariant
+    // saturated_set_wins judges those, and the bench the status before and after.
+    task saturation_meets_clear();
+      swath sw;
+      longint start;
+      longint taken;
+      set_kernel(1.0, 1.0);
+      sw = bright_swath(16);
+      prepare(sw);
+      sw.compute();
+      foreach (sw.look_sum[i])
+        if (sw.look_sum[i] <= 16777215) begin
+          fail($sformatf("bright stimulus: look sum %0d of pixel %0d does not saturate", sw.look_sum[i], i % pixels));
+          break;
+        end
+      taken = output_taken;
+      start_swath(sw);
+      start = cycle;
+      while (output_taken - taken < line_beats) begin
+        @(posedge bus.clk);
+        if (cycle - start > 40000) begin
+          fail("bright swath gave no ground line");
+          $finish;
+        end
+      end
+      expect_register(address_status, status_busy | status_saturated);
+      hold_irq(1'b0, 8, "SATURATED set in the swath, not enabled");
+      set_irq_enable(status_done | status_saturated);
+      wait_irq(1'b1, 8, "SATURATED enabled in the swath");
+      for (int i = 0; i < 16; i++)
+        write_register(address_status, status_saturated);
+      set_irq_enable(status_done);
+      finish_swath(sw);
+    endtask
+
+    // a core reset while taps saturate clears the bit, and the swath it ends sets it no more
+    task saturation_reset(input int length, input int delay);
+      swath sw;
+      longint start;
+      longint taken;
+      sw = bright_swath(16);
+      prepare(sw);
+      set_irq_enable(status_done | status_saturated);
+      taken = output_taken;
+      start_swath(sw);
+      start = cycle;
+      while (output_taken - taken < 2 * line_beats) begin
+        @(posedge bus.clk);
+        if (cycle - start > 40000) begin
+          fail("bright swath gave no ground line before the reset");
+          $finish;
+        end
+      end
+      wait_irq(1'b1, 8, "SATURATED enabled in the swath");
+      do
+        @(negedge bus.clk);
+      while (!(seen_m_valid && bus.m_axis_tready));
+      repeat (delay) @(negedge bus.clk);
+      bus.rst_n = 1'b0;
+      start = cycle;
+      repeat (length) @(negedge bus.clk);
+      bus.rst_n = 1'b1;
+      irq_enable_shadow = 0;
+      watch_done = 1'b0;
+      expect_register(address_status, 32'h0);
+      expect_register(address_irq_enable, 32'h0);
+      wait_irq(1'b0, 8, "after the core reset");
+      repeat (400) @(posedge bus.clk);
+      expect_register(address_status, 32'h0);
+      hold_irq(1'b0, 4, "after the core reset");
+      $display("saturation: core reset of %0d cycles from cycle %0d, %0d output beats of the swath taken before it", length, start,
+               output_taken - taken);
+    endtask
+
+    task run_saturation();
+      common_setup();
+      saturation_limits();
+      saturation_input_alone(status_saturated);
+      saturation_held();
+      saturation_output_alone();
+      saturation_odd_pixels();
+      saturation_meets_clear();
+      saturation_reset(1, 0);
+      saturation_reset(1, 3);
+      saturation_reset(2, 1);
+      saturation_reset(3, 2);
+      set_irq_enable(status_done);
+      expect_register(address_id, identifier);
+      expect_register(address_status, 32'h0);
+    endtask
+
     task run_part(input string name);
       case (name)
         "workload": run_workload();
@@ -1928,6 +2298,7 @@
         "reset_mid_line": run_reset_mid_line();
         "twiddle_saturation": run_twiddle_saturation();
         "swath_handover": run_swath_handover();
+        "saturation": run_saturation();
         default: fail($sformatf("unknown run %s", name));
       endcase
     endtask
@@ -1956,7 +2327,7 @@
       limit_ns = 0;
       foreach (names[i])
         case (names[i])
-          "workload", "backpressure", "swath_change", "swath_handover": limit_ns += 120000;
+          "workload", "backpressure", "swath_change", "swath_handover", "saturation": limit_ns += 120000;
           default: limit_ns += 80000;
         endcase
       fork
--- a/tb/mld_invariants.sv
+++ b/tb/mld_invariants.sv
@@ -1,15 +1,58 @@
 module mld_regs_invariants (
   input logic        clk,
+  input logic        rst_n,
   input logic        coef_read,
   input logic [11:2] access_addr,
-  input logic        access_write
+  input logic        access_write,
+  input logic [31:0] access_wdata,
+  input logic        status_write_q,
+  input logic        busy,
+  input logic        status_done,
+  input logic        saturation,
+  input logic        status_saturated
 );
 
+  logic saturation_unseen;
+  logic clear_met_set = 1'b0;
+
   // the coefficient macro is read for the register port on a coefficient read only
   coefficient_port_read: assert property (@(posedge clk)
     coef_read |-> access_addr[11:10] == 2'b10 && !access_write)
     else $error("coefficient macro read for an access to %h (write %0d)", {access_addr, 2'b00}, access_write);
 
+  // saturation events of the swath not yet seen in STATUS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_unseen <= 1'b0;
+    end
+    else if (saturation) begin
+      saturation_unseen <= 1'b1;
+    end
+    else if (status_saturated) begin
+      saturation_unseen <= 1'b0;
+    end
+  end
+
+  saturated_set_wins: assert property (@(posedge clk) disable iff (!rst_n)
+    saturation && status_write_q && access_wdata[4] |=> status_saturated)
+    else $error("a clear of SATURATED won over a saturation event in its cycle");
+
+  saturated_before_done: assert property (@(posedge clk) disable iff (!rst_n)
+    status_done && !$past(status_done) |-> status_saturated || !saturation_unseen)
+    else $error("DONE set before SATURATED showed a saturation event of the swath");
+
+  // nothing is issued or taken outside a swath, the cycles after a core reset included
+  saturation_in_swath: assert property (@(posedge clk) disable iff (!rst_n)
+    saturation |-> busy)
+    else $error("saturation event while no swath runs");
+
+  always_ff @(posedge clk) begin
+    if (rst_n && saturation && status_write_q && access_wdata[4] && !clear_met_set) begin
+      clear_met_set <= 1'b1;
+      $display("saturation: a clear of SATURATED met a saturation event at %0t", $time);
+    end
+  end
+
 endmodule
 
 module mld_stream_out_invariants (
@@ -74,10 +117,17 @@
 // Bound by module name, so they act on the RTL and find nothing to bind to in
 // a flattened netlist.
 bind mld_regs mld_regs_invariants u_invariants (
-  .clk          (clk),
-  .coef_read    (coef_read),
-  .access_addr  (access_addr),
-  .access_write (access_write)
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .coef_read        (coef_read),
+  .access_addr      (access_addr),
+  .access_write     (access_write),
+  .access_wdata     (access_wdata),
+  .status_write_q   (status_write_q),
+  .busy             (busy),
+  .status_done      (status_done),
+  .saturation       (saturation),
+  .status_saturated (status_saturated)
 );
 
 bind mld_stream_out mld_stream_out_invariants u_invariants (
