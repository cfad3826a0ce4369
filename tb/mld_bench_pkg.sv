package mld_bench_pkg;
  import mld_model_pkg::*;

  typedef struct packed {
    logic [31:0] data;
    logic last;
    longint earliest;
  } input_beat;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic user;
    int line;
    int beat;
  } output_beat;

  typedef enum int {write_position, write_window, read_window, read_position, write_start} access_kind;

  typedef enum int {coefficient_high_write, coefficient_low_read, coefficient_high_read} coefficient_access;

  // one APB transfer with its expected answer; data is the expected read data of a read
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    bit check;
  } apb_transfer;

  class mld_bench;
    virtual mld_bench_if bus;
    string test;
    int seed;
    int errors;
    longint cycle;

    // port values as the next rising edge samples them
    logic seen_s_ready;
    logic seen_m_valid;
    logic [63:0] seen_m_data;
    logic seen_m_last;
    logic seen_m_user;
    logic seen_pready;
    logic [31:0] seen_prdata;
    logic seen_pslverr;
    logic seen_irq;

    // input stream
    input_beat input_queue[$];
    longint input_accepted;
    longint input_allowed;
    longint input_stall;
    longint input_stall_longest;
    longint input_stall_total;
    bit keep_offer;
    bit hold_watch;
    longint hold_cycles;
    longint hold_offered;

    // output stream
    output_beat expected_queue[$];
    longint output_taken;
    longint line_end_cycle[$];
    int ready_percent;
    longint ready_stall_until;
    bit line_end_stalls;
    random_source ready_random;
    random_source data_random;

    // register interface
    bit watch_done;
    bit apb_setup_seen;
    longint apb_accesses;
    bit [31:0] irq_enable_shadow;
    bit [15:0] window_shadow[points];
    bit window_shadow_known[points];
    bit [63:0] coefficient_shadow[2 * phases];
    bit coefficient_shadow_known[2 * phases];
    bit [63:0] kernel_table[2 * phases];
    bit [31:0] coefficient_held;
    bit quiet_watch;
    longint quiet_start;
    longint quiet_ready_cycle;
    longint quiet_valid_cycle;
    int apb_wait_least;
    int apb_wait_most;

    function new(virtual mld_bench_if bus);
      this.bus = bus;
      test = "workload";
      seed = 1;
      errors = 0;
      cycle = 0;
      seen_s_ready = 1'b0;
      seen_m_valid = 1'b0;
      seen_m_data = '0;
      seen_m_last = 1'b0;
      seen_m_user = 1'b0;
      seen_pready = 1'b0;
      seen_prdata = '0;
      seen_pslverr = 1'b0;
      seen_irq = 1'b0;
      input_accepted = 0;
      input_allowed = 0;
      input_stall = 0;
      input_stall_longest = 0;
      input_stall_total = 0;
      keep_offer = 1'b0;
      hold_watch = 1'b0;
      hold_cycles = 0;
      hold_offered = 0;
      output_taken = 0;
      ready_percent = 100;
      ready_stall_until = 0;
      line_end_stalls = 1'b0;
      ready_random = new(7);
      data_random = new(1);
      watch_done = 1'b0;
      apb_setup_seen = 1'b0;
      apb_accesses = 0;
      apb_wait_least = 1 << 30;
      apb_wait_most = 0;
      irq_enable_shadow = 0;
      quiet_watch = 1'b0;
      foreach (window_shadow_known[i])
        window_shadow_known[i] = 1'b0;
      foreach (coefficient_shadow_known[w])
        coefficient_shadow_known[w] = 1'b0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 5)
        $finish;
    endfunction

    // monitors
    task sample_clk();
      forever begin
        @(negedge bus.clk);
        cycle++;
        seen_s_ready = bus.s_axis_tready;
        seen_m_valid = bus.m_axis_tvalid;
        seen_m_data = bus.m_axis_tdata;
        seen_m_last = bus.m_axis_tlast;
        seen_m_user = bus.m_axis_tuser;
      end
    endtask

    task sample_pclk();
      forever begin
        @(negedge bus.pclk);
        seen_pready = bus.pready;
        seen_prdata = bus.prdata;
        seen_pslverr = bus.pslverr;
        seen_irq = bus.irq;
        if (watch_done && seen_irq && (expected_queue.size() != 0 || input_accepted < input_allowed))
          fail($sformatf("irq (DONE) raised with %0d output beats and %0d input beats outstanding", expected_queue.size(), input_allowed - input_accepted));
      end
    endtask

    task drive_input();
      bit accepted;
      forever begin
        @(posedge bus.clk);
        accepted = bus.s_axis_tvalid && seen_s_ready;
        if (accepted) begin
          input_accepted++;
          if (input_accepted > input_allowed)
            fail($sformatf("input beat accepted beyond the %0d beats that the swath takes (tready high outside a swath)", input_allowed));
          if (input_queue.size() > 0)
            void'(input_queue.pop_front());
        end
        if (bus.s_axis_tvalid && !seen_s_ready && input_accepted < input_allowed) begin
          input_stall++;
          input_stall_total++;
          if (input_stall > input_stall_longest)
            input_stall_longest = input_stall;
        end
        else
          input_stall = 0;
        if (!bus.rst_n && !keep_offer) begin
          input_queue.delete();
          input_accepted = 0;
          input_allowed = 0;
          bus.s_axis_tvalid <= 1'b0;
          bus.s_axis_tlast <= 1'b0;
        end
        else if (input_queue.size() > 0 && ((bus.s_axis_tvalid && !accepted) || cycle + 1 >= input_queue[0].earliest)) begin
          bus.s_axis_tvalid <= 1'b1;
          bus.s_axis_tdata <= input_queue[0].data;
          bus.s_axis_tlast <= input_queue[0].last;
        end
        else begin
          bus.s_axis_tvalid <= 1'b0;
          bus.s_axis_tlast <= 1'b0;
        end
      end
    endtask

    task check_output();
      output_beat expected;
      bit pending;
      logic [65:0] held;
      pending = 1'b0;
      held = '0;
      forever begin
        @(posedge bus.clk);
        if (pending && !(seen_m_valid && {seen_m_data, seen_m_last, seen_m_user} == held))
          fail($sformatf("output beat %h withdrawn or changed to %h (valid %0d) before it was taken", held[65:2], seen_m_data, seen_m_valid));
        pending = 1'b0;
        if (seen_m_valid && bus.m_axis_tready) begin
          output_taken++;
          if (expected_queue.size() == 0)
            fail($sformatf("output beat %h taken with no beat expected", seen_m_data));
          else begin
            expected = expected_queue.pop_front();
            if (seen_m_data !== expected.data)
              fail($sformatf("pixel mismatch in ground line %0d beat %0d: expected %h, seen %h", expected.line, expected.beat, expected.data, seen_m_data));
            if (seen_m_last !== expected.last)
              fail($sformatf("TLAST mismatch in ground line %0d beat %0d: expected %0d, seen %0d", expected.line, expected.beat, expected.last, seen_m_last));
            if (seen_m_user !== expected.user)
              fail($sformatf("TUSER mismatch in ground line %0d beat %0d: expected %0d, seen %0d", expected.line, expected.beat, expected.user, seen_m_user));
            if (expected.last)
              line_end_cycle.push_back(cycle);
            if (line_end_stalls && expected.beat == 12 + expected.line % 3)
              ready_stall_until = cycle + 40 + (expected.line / 3) % 4;
          end
        end
        else if (seen_m_valid && bus.rst_n) begin
          pending = 1'b1;
          held = {seen_m_data, seen_m_last, seen_m_user};
        end
        if (!bus.rst_n)
          expected_queue.delete();
        bus.m_axis_tready <= (cycle + 1 >= ready_stall_until) && (ready_percent >= 100 || ready_random.below(100) < ready_percent);
      end
    endtask

    // s_axis_tready and m_axis_tvalid low from the cycle after rst_n is
    // sampled low until the cycle after it is sampled high
    task check_reset_window();
      logic sampled;
      sampled = 1'b1;
      forever begin
        @(posedge bus.clk);
        if (!sampled) begin
          if (seen_s_ready)
            fail("s_axis_tready high while the core is in reset");
          if (seen_m_valid)
            fail("m_axis_tvalid high while the core is in reset");
        end
        sampled = bus.rst_n;
      end
    endtask

    // s_axis_tready low for as long as hold_watch is set
    task check_input_held();
      forever begin
        @(posedge bus.clk);
        if (hold_watch) begin
          hold_cycles++;
          if (bus.s_axis_tvalid)
            hold_offered++;
          if (seen_s_ready)
            fail($sformatf("s_axis_tready high with no swath started, %0d cycles into the hold", hold_cycles));
        end
      end
    endtask

    // APB master
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit error, input bit aligned = 1'b0);
      int waited;
      if (!aligned)
        @(posedge bus.pclk);
      bus.psel <= 1'b1;
      bus.penable <= 1'b0;
      bus.pwrite <= write;
      bus.paddr <= address;
      bus.pwdata <= write ? data : 32'h0;
      apb_setup_seen = 1'b1;
      @(posedge bus.pclk);
      bus.penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge bus.pclk);
        if (seen_pready)
          break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %h got no pready", address));
          break;
        end
      end
      read_data = seen_prdata;
      error = seen_pslverr;
      apb_accesses++;
      count_wait_states(waited);
      bus.psel <= 1'b0;
      bus.penable <= 1'b0;
      bus.pwrite <= 1'b0;
    endtask

    function void count_wait_states(int waited);
      if (waited < apb_wait_least)
        apb_wait_least = waited;
      if (waited > apb_wait_most)
        apb_wait_most = waited;
    endfunction

    function apb_transfer transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit error = 1'b0,
                                   input bit check = 1'b1);
      apb_transfer result;
      result.write = write;
      result.address = address;
      result.data = data;
      result.error = error;
      result.check = check;
      return result;
    endfunction

    // Transfers back to back: psel stays high, and each setup phase follows
    // the previous transfer's completing edge directly.
    task apb_burst(apb_transfer transfers[$], input string what);
      int waited;
      @(posedge bus.pclk);
      foreach (transfers[i]) begin
        bus.psel <= 1'b1;
        bus.penable <= 1'b0;
        bus.pwrite <= transfers[i].write;
        bus.paddr <= transfers[i].address;
        bus.pwdata <= transfers[i].write ? transfers[i].data : 32'h0;
        @(posedge bus.pclk);
        bus.penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge bus.pclk);
          if (seen_pready)
            break;
          waited++;
          if (waited > 400) begin
            fail($sformatf("%s: transfer %0d to %h got no pready", what, i, transfers[i].address));
            break;
          end
        end
        apb_accesses++;
        count_wait_states(waited);
        if (seen_pslverr !== transfers[i].error)
          fail($sformatf("%s: transfer %0d, %s of %h, pslverr %0d, expected %0d", what, i, transfers[i].write ? "write" : "read",
                         transfers[i].address, seen_pslverr, transfers[i].error));
        if (!transfers[i].write && transfers[i].check && seen_prdata !== transfers[i].data)
          fail($sformatf("%s: transfer %0d, read of %h returned %h, expected %h", what, i, transfers[i].address, seen_prdata, transfers[i].data));
      end
      bus.psel <= 1'b0;
      bus.penable <= 1'b0;
      bus.pwrite <= 1'b0;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data, input bit aligned = 1'b0);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error, aligned);
      if (error)
        fail($sformatf("write of %h to %h answered with pslverr", data, address));
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data, input bit aligned = 1'b0);
      bit error;
      apb_access(1'b0, address, 32'h0, data, error, aligned);
      if (error)
        fail($sformatf("read of %h answered with pslverr", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input bit aligned = 1'b0);
      logic [31:0] data;
      read_register(address, data, aligned);
      if (data !== expected)
        fail($sformatf("register %h: expected %h, read %h", address, expected, data));
    endtask

    task expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input bit zero_data = 1'b1);
      logic [31:0] read_data;
      bit error;
      apb_access(write, address, data, read_data, error);
      if (!error)
        fail($sformatf("%s of %h expected pslverr, completed without", write ? "write" : "read", address));
      if (!write && zero_data && read_data !== 32'h0)
        fail($sformatf("refused read of %h expected data 0, read %h", address, read_data));
    endtask

    task wait_pclk(input int count);
      repeat (count) @(posedge bus.pclk);
    endtask

    task wait_irq(input bit level, input int limit, input string what);
      int waited;
      waited = 0;
      while (seen_irq !== level) begin
        @(posedge bus.pclk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("irq expected %0d within %0d pclk cycles: %s", level, limit, what));
          break;
        end
      end
    endtask

    task hold_irq(input bit level, input int count, input string what);
      repeat (count) begin
        @(posedge bus.pclk);
        if (seen_irq !== level) begin
          fail($sformatf("irq expected to stay %0d: %s", level, what));
          break;
        end
      end
    endtask

    // resets, driven on falling edges
    task reset_both();
      @(negedge bus.clk);
      bus.rst_n = 1'b0;
      @(negedge bus.pclk);
      bus.presetn = 1'b0;
      repeat (4) @(negedge bus.pclk);
      bus.presetn = 1'b1;
      repeat (3) @(negedge bus.clk);
      bus.rst_n = 1'b1;
      repeat (4) @(posedge bus.pclk);
    endtask

    task core_reset(input int length);
      @(negedge bus.clk);
      bus.rst_n = 1'b0;
      repeat (length) @(negedge bus.clk);
      bus.rst_n = 1'b1;
      @(posedge bus.clk);
    endtask

    // tables and configuration
    task set_irq_enable(input bit [31:0] value);
      if ((value & irq_enable_bits) != status_done)
        watch_done = 1'b0;
      write_register(address_irq_enable, value);
      irq_enable_shadow = value & irq_enable_bits;
    endtask

    task load_window(swath sw);
      for (int i = 0; i < points; i++)
        if (!window_shadow_known[i] || window_shadow[i] != sw.window[i]) begin
          write_register(address_window + 12'(4 * i), {16'h0, sw.window[i]});
          window_shadow[i] = sw.window[i];
          window_shadow_known[i] = 1'b1;
        end
    endtask

    task load_coefficient_word(input int word, input bit [63:0] value);
      write_register(address_coefficient + 12'(8 * word), value[31:0]);
      write_register(address_coefficient + 12'(8 * word + 4), value[63:32]);
      coefficient_shadow[word] = value;
      coefficient_shadow_known[word] = 1'b1;
    endtask

    // only the words that the swath's ground lines read
    task load_coefficients(swath sw);
      bit needed[2 * phases];
      bit [31:0] p;
      bit [31:0] s;
      int k;
      int phase;
      foreach (needed[w])
        needed[w] = 1'b0;
      p = sw.position;
      s = sw.step;
      for (int n = 0; n < sw.ground_lines; n++) begin
        k = $signed(p) >>> 20;
        phase = int'(p[19:14]);
        for (int t = 0; t < taps; t++)
          if (k - 3 + t >= 0 && k - 3 + t < sw.range_lines)
            needed[2 * phase + t / 4] = 1'b1;
        p = p + s;
        s = s + sw.step_change;
      end
      for (int w = 0; w < 2 * phases; w++) begin
        if (needed[w] && (!coefficient_shadow_known[w] || coefficient_shadow[w] != kernel_table[w]))
          load_coefficient_word(w, kernel_table[w]);
        sw.coefficient[w] = coefficient_shadow[w];
        sw.coefficient_known[w] = coefficient_shadow_known[w];
      end
    endtask

    task configure(swath sw);
      logic [11:0] address[7];
      logic [31:0] value[7];
      address = '{address_range_lines, address_ground_lines, address_shift, address_position, address_step, address_step_change, address_offsets};
      value = '{sw.range_lines, sw.ground_lines, sw.shift, sw.position, sw.step, sw.step_change, sw.offsets};
      for (int i = 0; i < 7; i++)
        write_register(address[i], value[i]);
    endtask

    task prepare(swath sw);
      load_window(sw);
      load_coefficients(sw);
      configure(sw);
    endtask

    // line r of first..last offered from cycle base + interval * (r - first)
    function void queue_lines(swath sw, int first, int last, longint base = 0, longint interval = 0);
      input_beat beat;
      for (int r = first; r <= last; r++)
        for (int b = 0; b < doppler_bins; b++) begin
          beat.data = sw.range_data[r * doppler_bins + b];
          beat.last = sw.range_last[r * doppler_bins + b];
          beat.earliest = (b == 0) ? base + interval * longint'(r - first) : 0;
          input_queue.push_back(beat);
        end
    endfunction

    function void queue_expected(swath sw);
      output_beat beat;
      for (int n = 0; n < sw.ground_lines; n++)
        for (int c = 0; c < line_beats; c++) begin
          beat.data = sw.beat_data[n * line_beats + c];
          beat.last = (c == line_beats - 1);
          beat.user = (n == 0 && c == 0);
          beat.line = n;
          beat.beat = c;
          expected_queue.push_back(beat);
        end
    endfunction

    // computes the expected output, offers the input and writes CTRL.START;
    // an input beat accepted before the write is an error
    task start_swath(swath sw, input bit queue_input = 1'b1, input longint interval = 0);
      logic [31:0] status;
      bit refused;
      refused = sw.refused();
      if (!refused) begin
        sw.compute();
        if (sw.unknown_coefficients != 0)
          fail($sformatf("the model read %0d coefficients that the bench never wrote", sw.unknown_coefficients));
      end
      @(negedge bus.clk);
      input_accepted = 0;
      input_allowed = 0;
      input_stall_longest = 0;
      input_stall_total = 0;
      line_end_cycle.delete();
      if (queue_input)
        queue_lines(sw, 0, sw.range_lines - 1, cycle + 200, interval);
      if (!refused)
        queue_expected(sw);
      wait_pclk(3);
      @(negedge bus.clk);
      input_allowed = refused ? 0 : longint'(sw.range_lines) * doppler_bins;
      watch_done = !refused && irq_enable_shadow == status_done;
      hold_watch = 1'b0;
      write_register(address_control, 32'h1);
      read_register(address_status, status);
      if (refused && (status[0] !== 1'b0 || status[2] !== 1'b1))
        fail($sformatf("swath expected to be refused, STATUS %h", status));
      if (!refused && status[0] !== 1'b1)
        fail($sformatf("swath expected to start, STATUS %h", status));
    endtask

    // register reads that a swath allows, made while it runs
    task poll_register(input int number);
      logic [31:0] data;
      bit error;
      bit running;
      case (number % 4)
        0: expect_register(address_id, identifier);
        1: expect_register(address_irq_enable, irq_enable_shadow);
        2: expect_register(address_window + 12'(4 * (number % points)), {16'h0, window_shadow[number % points]});
        default: begin
          apb_access(1'b0, address_coefficient + 12'(4 * (number % 256)), 32'h0, data, error);
          running = expected_queue.size() != 0;
          if (running && !error)
            fail($sformatf("coefficient read at %h while the swath runs completed without pslverr", address_coefficient + 12'(4 * (number % 256))));
        end
      endcase
    endtask

    // waits for every expected beat and for DONE, then clears the bits expected
    // (SATURATED where the model saturates) but those kept
    task finish_swath(swath sw, input bit [31:0] other_status = 0, input bit poll = 1'b0, input longint limit = 20000,
                      input bit [31:0] kept = 0);
      logic [31:0] status;
      logic [31:0] expected;
      longint last_progress;
      longint progress;
      longint seen_progress;
      int polled;
      seen_progress = -1;
      last_progress = cycle;
      polled = 0;
      while (expected_queue.size() != 0 || input_accepted < input_allowed) begin
        if (poll) begin
          poll_register(polled);
          polled++;
        end
        else
          @(posedge bus.clk);
        progress = output_taken + input_accepted;
        if (progress != seen_progress) begin
          seen_progress = progress;
          last_progress = cycle;
        end
        if (cycle - last_progress > limit && cycle > ready_stall_until) begin
          fail($sformatf("swath stalled: %0d output beats and %0d input beats outstanding, no progress for %0d cycles", expected_queue.size(), input_allowed - input_accepted, cycle - last_progress));
          $finish;
        end
      end
      if (irq_enable_shadow & status_done)
        wait_irq(1'b1, 100, "DONE after the last output beat");
      else
        wait_pclk(20);
      expected = status_done | other_status | (sw.saturated() ? status_saturated : 0);
      read_register(address_status, status);
      if (status !== expected)
        fail($sformatf("STATUS after the swath: expected %h, read %h (model: %0d input saturations, %0d low and %0d high clamps)",
                       expected, status, sw.input_saturations, sw.low_clamps, sw.high_clamps));
      write_register(address_status, expected & ~kept);
      watch_done = 1'b0;
      expect_register(address_status, expected & kept);
      if ((irq_enable_shadow & expected & ~kept) != 0 && (irq_enable_shadow & expected & kept) == 0)
        wait_irq(1'b0, 10, "after DONE was cleared");
    endtask

    task wait_input(input longint count);
      longint start;
      start = cycle;
      while (input_accepted < count) begin
        @(posedge bus.clk);
        if (cycle - start > 50000) begin
          fail($sformatf("input stalled at %0d of %0d beats", input_accepted, count));
          $finish;
        end
      end
    endtask

    // stimulus
    function bit [31:0] pack_sample(longint i_value, longint q_value);
      return {16'(sat(q_value, 16)), 16'(sat(i_value, 16))};
    endfunction

    function void fill_random(swath sw, int amplitude);
      for (int i = 0; i < sw.range_lines * doppler_bins; i++)
        sw.range_data[i] = pack_sample(data_random.noise(amplitude), data_random.noise(amplitude));
    endfunction

    // quadrature square wave at one azimuth pixel, with noise
    function void fill_square_tone(swath sw, int r, int pixel, int amplitude, int noise);
      int phase;
      longint i_value;
      longint q_value;
      for (int b = 0; b < doppler_bins; b++) begin
        phase = ((64 - pixel) * b) % 64;
        i_value = (phase < 16 || phase >= 48) ? amplitude : -amplitude;
        q_value = (phase < 32) ? amplitude : -amplitude;
        if (phase == 16 || phase == 48)
          i_value = 0;
        if (phase == 0 || phase == 32)
          q_value = 0;
        sw.range_data[r * doppler_bins + b] = pack_sample(i_value + data_random.noise(noise), q_value + data_random.noise(noise));
      end
    endfunction

    // complex tone on one azimuth pixel, arriving at the IFFT output at 45 degrees
    function void fill_tone(swath sw, int r, int pixel, int amplitude, int noise);
      real angle;
      for (int b = 0; b < doppler_bins; b++) begin
        angle = -2.0 * 3.14159265358979323846 * real'(pixel * b) / 64.0 + 3.14159265358979323846 / 4.0;
        sw.range_data[r * doppler_bins + b] = pack_sample(round_real(real'(amplitude) * $cos(angle)) + data_random.noise(noise),
                                                          round_real(real'(amplitude) * $sin(angle)) + data_random.noise(noise));
      end
    endfunction

    function void set_taylor(swath sw, real gain);
      for (int i = 0; i < points; i++)
        sw.window[i] = taylor_entry(i, 30, 6, gain);
    endfunction

    function void set_kernel(real gain, real width);
      for (int w = 0; w < 2 * phases; w++)
        kernel_table[w] = kernel_word(w, gain, width);
    endfunction

    function swath new_swath(int range_lines, int ground_lines, int shift, bit [31:0] position,
                             bit [31:0] step, bit [31:0] step_change, bit [31:0] offsets);
      swath sw;
      sw = new();
      sw.range_lines = range_lines;
      sw.ground_lines = ground_lines;
      sw.shift = shift;
      sw.position = position;
      sw.step = step;
      sw.step_change = step_change;
      sw.offsets = offsets;
      sw.allocate();
      for (int i = 0; i < points; i++)
        sw.window[i] = window_shadow[i];
      return sw;
    endfunction

    task load_taylor(input real gain);
      swath sw;
      sw = new();
      set_taylor(sw, gain);
      load_window(sw);
    endtask

    function real line_cycles(swath sw);
      if (sw.last_full_line <= sw.first_full_line || line_end_cycle.size() <= sw.last_full_line)
        return 0.0;
      return real'(line_end_cycle[sw.last_full_line] - line_end_cycle[sw.first_full_line]) / real'(sw.last_full_line - sw.first_full_line);
    endfunction

    task common_setup();
      reset_both();
      expect_register(address_id, identifier);
      set_irq_enable(status_done);
      load_taylor(1.0);
      set_kernel(1.0, 1.0);
    endtask

    // runs
    task run_workload();
      swath sw;
      real figure;
      common_setup();
      sw = new_swath(128, 128, 3, 32'h0032A000, 32'h00100000, 32'h0, 32'h9C603011);
      fill_random(sw, 12000);
      for (int r = 0; r < 128; r += 9)
        fill_square_tone(sw, r, (r * 7) % 64, 9000, 3000);
      prepare(sw);
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      start_swath(sw);
      finish_swath(sw);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      figure = line_cycles(sw);
      $display("ground lines %0d to %0d end at cycles %0d and %0d, input held off for %0d cycles", sw.first_full_line, sw.last_full_line,
               line_end_cycle[sw.first_full_line], line_end_cycle[sw.last_full_line], input_stall_total);
      $display("FIGURE line_cycles %0.2f", figure);
    endtask

    task run_loop();
      swath sw;
      common_setup();
      load_taylor(2.0);

      // every lane of every word differs, seen through a shift of 5
      sw = new_swath(24, 24, 5, 32'h00380000, 32'h00100000, 32'h0, 32'h03020100);
      fill_random(sw, 32767);
      prepare(sw);
      start_swath(sw);
      if (sw.lane_ties != 0)
        fail($sformatf("loop stimulus has %0d equal lane pairs", sw.lane_ties));
      finish_swath(sw, 0, 1'b1);
      $display("loop test, distinct lanes: %0d range lines, %0d saturated look sums", sw.range_lines, sw.saturated_sums);

      // look sums at and past 32 bits in every lane, seen through a shift of 9;
      // line 7 holds the largest detected value, 2^31, in its first two looks
      set_kernel(1.9, 1.0);
      sw = new_swath(28, 28, 9, 32'h00340000, 32'h00100000, 32'h0, 32'hC0804000);
      for (int i = 0; i < points; i++)
        sw.window[i] = 16'hFFFF;
      for (int r = 0; r < sw.range_lines; r++)
        fill_tone(sw, r, (r * 9 + r / 4) % 64, (r % 8 == 7) ? 24000 : 9000 + 2000 * (r % 8), 1500);
      for (int b = 0; b < 2 * points; b++)
        sw.range_data[7 * doppler_bins + b] = 32'h80008000;
      prepare(sw);
      start_swath(sw);
      for (int lane = 0; lane < 4; lane++)
        if (sw.saturated_lanes[lane] == 0)
          fail($sformatf("loop stimulus saturates no look sum in lane %0d", lane));
      if (sw.saturated_early == 0)
        fail("loop stimulus saturates no look sum before look 3");
      if (sw.lane_ties != 0)
        fail($sformatf("loop stimulus has %0d equal lane pairs", sw.lane_ties));
      finish_swath(sw);
      $display("loop test, saturation: %0d saturated look sums (%0d %0d %0d %0d by lane), %0d before look 3",
               sw.saturated_sums, sw.saturated_lanes[0], sw.saturated_lanes[1], sw.saturated_lanes[2], sw.saturated_lanes[3], sw.saturated_early);
    endtask

    task run_core_reset_stream();
      swath first;
      swath second;
      input_beat beat;
      longint reset_cycle;
      longint start;
      common_setup();
      first = new_swath(20, 20, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(first, 20000);
      prepare(first);
      ready_percent = 60;
      start_swath(first);

      // reset while both streams hold a beat
      start = cycle;
      while (!(input_accepted > 11 * doppler_bins && output_taken > 2 * line_beats)) begin
        @(posedge bus.clk);
        if (cycle - start > 40000) begin
          fail("swath made no progress before the core reset");
          $finish;
        end
      end
      do
        @(negedge bus.clk);
      while (!(seen_m_valid && !bus.m_axis_tready && bus.s_axis_tvalid));
      bus.rst_n = 1'b0;
      reset_cycle = cycle;
      repeat (6) @(negedge bus.clk);
      second = new_swath(16, 16, 4, 32'h00348000, 32'h000F0000, 32'h00000800, 32'h10305070);
      fill_random(second, 25000);

      // a beat offered from the first cycle after the reset waits for the next swath
      bus.rst_n = 1'b1;
      beat.data = second.range_data[0];
      beat.last = 1'b0;
      beat.earliest = 0;
      input_queue.push_back(beat);
      ready_percent = 100;
      $display("core reset from cycle %0d to %0d, %0d beats accepted and %0d taken before it", reset_cycle, cycle, input_accepted, output_taken);
      @(posedge bus.clk);

      // an APB access in the first pclk cycle after the reset
      expect_register(address_status, 32'h0);
      expect_register(address_range_lines, 128);
      expect_register(address_ground_lines, 128);
      expect_register(address_shift, 0);
      expect_register(address_position, 0);
      expect_register(address_step, 32'h00100000);
      expect_register(address_step_change, 0);
      expect_register(address_offsets, 32'hC0804000);
      expect_register(address_irq_enable, 0);
      irq_enable_shadow = 0;
      if (input_accepted != 0 || bus.s_axis_tvalid !== 1'b1)
        fail("the beat offered after the core reset was taken outside a swath or withdrawn");

      // the tables keep their contents
      for (int i = 0; i < points; i++)
        expect_register(address_window + 12'(4 * i), {16'h0, window_shadow[i]});
      for (int w = 0; w < 2 * phases; w++)
        if (coefficient_shadow_known[w]) begin
          expect_register(address_coefficient + 12'(8 * w), coefficient_shadow[w][31:0]);
          expect_register(address_coefficient + 12'(8 * w + 4), coefficient_shadow[w][63:32]);
        end

      // a whole swath from the kept tables
      set_irq_enable(status_done);
      prepare(second);
      @(negedge bus.clk);
      input_queue.delete();
      queue_lines(second, 0, second.range_lines - 1);
      start_swath(second, 1'b0);
      finish_swath(second);
    endtask

    // Core reset against one APB access. Whether the responder samples the
    // request before, in or after the reset is not seen at the ports, so each
    // outcome is checked against the set that the register access rules allow.
    task reset_trial(input access_kind kind, input int delay, input int length, input int number);
      logic [31:0] value;
      logic [31:0] read_data;
      logic [31:0] after;
      logic [31:0] old_window;
      bit error;
      bit completed_in_reset;
      bit completed_before_reset;
      bit reset_before_access;
      longint reset_start;
      longint completion;
      value = 32'h00100000 + 32'(number * 4099);
      old_window = {16'h0, window_shadow[5]};
      if (kind == read_position)
        write_register(address_position, value);
      reset_start = 1 << 30;
      completion = -1;
      completed_in_reset = 1'b0;
      reset_before_access = delay < 0;
      apb_setup_seen = 1'b0;
      if (reset_before_access) begin
        @(negedge bus.clk);
        bus.rst_n = 1'b0;
        reset_start = cycle;
      end
      fork
        begin
          case (kind)
            write_position: apb_access(1'b1, address_position, value, read_data, error);
            write_window: apb_access(1'b1, address_window + 12'd20, {16'h0, value[15:0] ^ 16'h5A5A}, read_data, error);
            read_window: apb_access(1'b0, address_window + 12'd24, 32'h0, read_data, error);
            read_position: apb_access(1'b0, address_position, 32'h0, read_data, error);
            default: apb_access(1'b1, address_control, 32'h1, read_data, error);
          endcase
          completion = cycle;
          completed_in_reset = !bus.rst_n;
        end
        begin
          if (!reset_before_access) begin
            while (!apb_setup_seen)
              @(posedge bus.clk);
            repeat (delay) @(posedge bus.clk);
            @(negedge bus.clk);
            bus.rst_n = 1'b0;
            reset_start = cycle;
          end
          repeat (length) @(negedge bus.clk);
          bus.rst_n = 1'b1;
        end
      join
      completed_before_reset = completion < reset_start;

      // the next access starts in the first pclk cycle after the reset ends
      @(posedge bus.clk);
      irq_enable_shadow = 0;
      if (reset_before_access && !error)
        fail($sformatf("trial %0d: access made in a core reset was not answered with pslverr", number));
      if (completed_before_reset && error)
        fail($sformatf("trial %0d: access completed before the core reset, with pslverr", number));
      if (error && kind != write_position && kind != write_window && kind != write_start && read_data !== 32'h0)
        fail($sformatf("trial %0d: read answered with pslverr returned %h", number, read_data));
      case (kind)
        write_position: begin
          read_register(address_position, after);
          if (error && after !== 32'h0)
            fail($sformatf("trial %0d: write answered with pslverr, yet P0 reads %h", number, after));
          if (!error && after !== 32'h0 && after !== value)
            fail($sformatf("trial %0d: P0 reads %h, neither its reset value nor %h", number, after, value));
          if (!error && (completed_in_reset || completed_before_reset) && after !== 32'h0)
            fail($sformatf("trial %0d: write executed before the reset took effect again after it (P0 %h)", number, after));
        end
        write_window: begin
          read_register(address_window + 12'd20, after);
          if (error && after !== old_window)
            fail($sformatf("trial %0d: window write answered with pslverr, yet entry 5 changed from %h to %h", number, old_window, after));
          if (!error && after !== {16'h0, value[15:0] ^ 16'h5A5A})
            fail($sformatf("trial %0d: window write completed without pslverr, entry 5 reads %h", number, after));
          window_shadow[5] = after[15:0];
        end
        read_window: begin
          if (!error && read_data !== {16'h0, window_shadow[6]})
            fail($sformatf("trial %0d: window read returned %h, expected %h", number, read_data, window_shadow[6]));
        end
        read_position: begin
          if (!error && read_data !== 32'h0 && read_data !== value)
            fail($sformatf("trial %0d: P0 read returned %h, neither %h nor its reset value", number, read_data, value));
          if (completed_before_reset && read_data !== value)
            fail($sformatf("trial %0d: P0 read completed before the reset returned %h", number, read_data));
        end
        default: begin
          read_register(address_status, after);
          if (error && after[0])
            fail($sformatf("trial %0d: START answered with pslverr, yet BUSY is set", number));
          if (!error && (completed_in_reset || completed_before_reset) && after[0])
            fail($sformatf("trial %0d: START executed before the reset ran again after it", number));
          if (after[0])
            core_reset(2);
        end
      endcase
    endtask

    task run_core_reset_apb();
      int number;
      common_setup();
      write_register(address_window + 12'd24, 32'h0000B00C);
      window_shadow[6] = 16'hB00C;
      number = 0;
      for (int kind = 0; kind < 5; kind++) begin
        for (int delay = 0; delay <= 60; delay += 2) begin
          reset_trial(access_kind'(kind), delay, 1, number);
          number++;
        end
        for (int delay = -1; delay <= 56; delay += (delay < 0) ? 1 : 4) begin
          reset_trial(access_kind'(kind), delay, 40, number);
          number++;
        end
        for (int delay = -1; delay <= 30; delay += (delay < 0) ? 1 : 10) begin
          reset_trial(access_kind'(kind), delay, 400, number);
          number++;
        end
      end
      $display("core reset against APB: %0d trials", number);
      set_irq_enable(status_done);
      expect_register(address_id, identifier);
      expect_register(address_irq_enable, status_done);
    endtask

    // APB reset in mid-access while a swath runs on. presetn is sampled low
    // at the pclk edge that comes phase edges after the one sampling the setup phase.
    task apb_reset_trial(input int phase, input int length, input bit write, input int number);
      bit completed;
      completed = 1'b0;
      @(posedge bus.pclk);
      bus.psel <= 1'b1;
      bus.penable <= 1'b0;
      bus.pwrite <= write;
      bus.paddr <= write ? address_irq_enable : address_status;
      bus.pwdata <= write ? 32'h4 : 32'h0;
      for (int edge_count = 0; edge_count < phase; edge_count++) begin
        @(posedge bus.pclk);
        if (edge_count == 0)
          bus.penable <= 1'b1;
        else if (seen_pready && !completed) begin
          completed = 1'b1;
          bus.psel <= 1'b0;
          bus.penable <= 1'b0;
        end
      end
      @(negedge bus.pclk);
      bus.presetn = 1'b0;
      @(posedge bus.pclk);
      if (phase == 0)
        bus.penable <= 1'b1;
      else if (seen_pready && bus.psel && bus.penable)
        completed = 1'b1;
      repeat (length) begin
        @(posedge bus.pclk);
        if (seen_pready && bus.psel && bus.penable && !completed)
          fail($sformatf("APB reset trial %0d: pready after presetn was sampled low", number));
        if (seen_irq)
          fail($sformatf("APB reset trial %0d: irq high while the APB side is in reset", number));
      end
      @(negedge bus.pclk);
      bus.psel = 1'b0;
      bus.penable = 1'b0;
      @(posedge bus.pclk);
      if (seen_irq)
        fail($sformatf("APB reset trial %0d: irq high while the APB side is in reset", number));
      @(negedge bus.pclk);
      bus.presetn = 1'b1;
      @(posedge bus.pclk);
      if (seen_irq)
        fail($sformatf("APB reset trial %0d: irq high at the pclk edge that samples presetn high", number));

      // irq low in the first cycle after the release and high again by the third
      fork
        begin
          for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            @(posedge bus.pclk);
            if (edge_count == 1 && seen_irq)
              fail($sformatf("APB reset trial %0d: irq high in the first pclk cycle after presetn was sampled high", number));
            if (edge_count == 3 && !seen_irq)
              fail($sformatf("APB reset trial %0d: irq still low in the third pclk cycle after presetn was sampled high, with REFUSED enabled", number));
          end
        end
      join_none

      // first pclk cycle after the APB reset
      if (number % 2 == 0)
        expect_register(address_id, identifier, 1'b1);
      else begin
        write_register(address_irq_enable, 32'h4, 1'b1);
        expect_register(address_irq_enable, 32'h4);
      end
      wait_pclk(2);
    endtask

    task run_apb_reset();
      swath sw;
      swath refused;
      logic [31:0] status;
      int number;
      common_setup();
      refused = new_swath(8, 0, 0, 0, 32'h00100000, 0, 32'hC0804000);
      configure(refused);
      start_swath(refused, 1'b0);
      set_irq_enable(status_refused);
      wait_irq(1'b1, 8, "REFUSED enabled");

      sw = new_swath(24, 24, 3, 32'h00300000, 32'h00100000, 32'h0, 32'h40302010);
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw);
      number = 0;
      for (int phase = 0; phase < 7; phase++)
        for (int length = 1; length <= 3; length += 2) begin
          apb_reset_trial(phase, length, number % 3 == 1, number);
          number++;
        end
      read_register(address_status, status);
      if (!status[2])
        fail($sformatf("REFUSED lost during the APB resets, STATUS %h", status));
      write_register(address_status, status_refused);
      set_irq_enable(status_done);
      watch_done = 1'b1;
      finish_swath(sw);
      $display("APB reset: %0d trials during a swath of %0d lines", number, sw.range_lines);
    endtask

    task run_framing();
      swath sw;
      logic [31:0] status;
      bit error_expected[8];
      common_setup();
      set_irq_enable(status_frame_error);
      sw = new_swath(8, 8, 15, 32'h00300000, 32'h00100000, 32'h0, 32'h80604020);
      fill_random(sw, 32767);

      // early, late, missing and doubled TLAST
      sw.range_last[1 * doppler_bins + 100] = 1'b1;
      sw.range_last[1 * doppler_bins + 255] = 1'b0;
      sw.range_last[3 * doppler_bins + 255] = 1'b0;
      sw.range_last[4 * doppler_bins + 0] = 1'b1;
      sw.range_last[5 * doppler_bins + 17] = 1'b1;
      sw.range_last[6 * doppler_bins + 255] = 1'b0;
      sw.range_last[7 * doppler_bins + 254] = 1'b1;
      error_expected = '{0, 1, 0, 1, 1, 1, 1, 1};
      prepare(sw);
      start_swath(sw, 1'b0);
      for (int r = 0; r < sw.range_lines; r++) begin
        if (r == 5)
          set_irq_enable(0);
        @(negedge bus.clk);
        queue_lines(sw, r, r);
        wait_input(longint'(r + 1) * doppler_bins);
        wait_pclk(4);
        read_register(address_status, status);
        if (status[3] !== error_expected[r])
          fail($sformatf("range line %0d: FRAME_ERR expected %0d, STATUS %h", r, error_expected[r], status));
        if (r < 5 && error_expected[r])
          wait_irq(1'b1, 8, "FRAME_ERR enabled");
        else
          hold_irq(1'b0, 4, "FRAME_ERR clear or not enabled");
        if (error_expected[r]) begin
          write_register(address_status, status_frame_error);
          read_register(address_status, status);
          if (status[3])
            fail($sformatf("range line %0d: FRAME_ERR still set after write 1 to clear", r));
          if (r < 5)
            wait_irq(1'b0, 8, "FRAME_ERR cleared");
        end
      end
      set_irq_enable(status_done);
      finish_swath(sw);
    endtask

    task run_backpressure();
      swath sw;
      longint plateau;
      longint start;
      common_setup();
      sw = new_swath(72, 72, 3, 32'h00310000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(sw, 16000);
      prepare(sw);
      ready_stall_until = 64'd1 << 40;
      start_swath(sw);

      // output stalled from the start until the window holds the input
      start = cycle;
      plateau = -1;
      while (plateau < 0) begin
        repeat (500) @(posedge bus.clk);
        if (input_stall >= 2000)
          plateau = input_accepted;
        if (cycle - start > 60000) begin
          fail($sformatf("input never held off while the output was stalled (%0d beats accepted)", input_accepted));
          $finish;
        end
      end
      $display("output stalled: input held at %0d beats (%0d lines), %0d beats taken", plateau, plateau / doppler_bins, output_taken);
      if (plateau < 64 * doppler_bins || plateau > 67 * doppler_bins + 2)
        fail($sformatf("input held at %0d beats with the output stalled, expected 64 to 67 lines", plateau));
      if (output_taken != 0)
        fail("output beat taken while m_axis_tready was low");

      // random and long stalls
      @(negedge bus.clk);
      ready_stall_until = 0;
      ready_percent = 30;
      repeat (5000) @(posedge bus.clk);
      for (int stall = 0; stall < 4; stall++) begin
        @(negedge bus.clk);
        ready_stall_until = cycle + 1500 + 700 * stall;
        ready_percent = 70;
        repeat (2500 + 700 * stall) @(posedge bus.clk);
      end

      // m_axis_tready low for 40 to 43 cycles once beat 12, 13 or 14 of a line
      // is taken, so the last beat waits in the skid buffer, the last column
      // waits for the output, or the next line's first beat meets the last one
      // still offered. The length steps by one cycle from line to line.
      ready_percent = 100;
      line_end_stalls = 1'b1;
      $display("line end stalls from ground line %0d", output_taken / line_beats);
      if (output_taken > longint'(sw.ground_lines - 8) * line_beats)
        fail($sformatf("only %0d ground lines left for the line end stalls", sw.ground_lines - output_taken / line_beats));
      finish_swath(sw);
      line_end_stalls = 1'b0;
    endtask

    task run_swath_change();
      swath first;
      swath second;
      input_beat beat;
      common_setup();
      first = new_swath(10, 10, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(first, 20000);
      prepare(first);
      start_swath(first, 1'b0);

      // refusals while busy
      expect_refused(1'b1, address_window + 12'd8, 32'h1234);
      expect_refused(1'b1, address_coefficient + 12'd16, 32'h1234);
      expect_refused(1'b1, address_coefficient + 12'd20, 32'h1234);
      expect_refused(1'b0, address_coefficient + 12'd16, 0, 1'b0);
      expect_refused(1'b0, address_coefficient + 12'd20, 0, 1'b0);
      expect_refused(1'b1, address_offsets, 32'h01020304);
      expect_refused(1'b1, address_shift, 32'h7);
      expect_refused(1'b1, address_position, 32'h7);
      expect_refused(1'b1, address_step, 32'h7);
      expect_refused(1'b1, address_step_change, 32'h7);
      expect_refused(1'b1, address_range_lines, 32'h7);
      expect_refused(1'b1, address_ground_lines, 32'h7);
      expect_refused(1'b1, address_control, 32'h1);
      expect_register(address_window + 12'd8, {16'h0, window_shadow[2]});
      expect_register(address_offsets, 32'hC0804000);
      expect_register(address_shift, 3);
      expect_register(address_position, 32'h00300000);
      expect_register(address_step, 32'h00100000);
      expect_register(address_step_change, 0);
      expect_register(address_range_lines, 10);
      expect_register(address_ground_lines, 10);
      expect_register(address_status, status_busy);
      @(negedge bus.clk);
      queue_lines(first, 0, first.range_lines - 1);

      // the second swath's first beat waits while the first swath ends
      second = new_swath(70, 80, 6, 32'h0034C000, 32'h0, 32'h00000431, 32'hE72A4E0B);
      fill_random(second, 30000);
      for (int r = 0; r < second.range_lines; r += 5)
        fill_square_tone(second, r, (r * 13) % 64, 20000, 4000);
      @(negedge bus.clk);
      beat.data = second.range_data[0];
      beat.last = 1'b0;
      beat.earliest = 0;
      input_queue.push_back(beat);
      finish_swath(first);
      if (input_accepted != longint'(first.range_lines) * doppler_bins)
        fail("input beat accepted after the swath's range lines");

      // new offsets, window, shift and recurrence, with a step from zero
      set_taylor(second, 1.4);
      set_kernel(1.2, 0.8);
      prepare(second);
      @(negedge bus.clk);
      input_queue.delete();
      queue_lines(second, 0, second.range_lines - 1);
      start_swath(second, 1'b0);
      finish_swath(second, 0, 1'b1);
      $display("swath change: the second swath held its input for up to %0d cycles", input_stall_longest);
      if (input_stall_longest < 1000)
        fail($sformatf("a step below one bin did not hold the input off (longest stall %0d cycles)", input_stall_longest));
    endtask

    task run_step_bounds();
      swath sw;
      longint taken;
      common_setup();

      // final step exactly zero, accepted, with no shift of the look sums
      sw = new_swath(12, 9, 0, 32'h00300000, 32'h00100000, 32'hFFFE0000, 32'hC0804000);
      fill_random(sw, 1500);
      prepare(sw);
      start_swath(sw);
      finish_swath(sw);

      // final step one below zero, refused with nothing accepted
      taken = output_taken;
      sw = new_swath(12, 9, 2, 32'h00300000, 32'h00100000, 32'hFFFDFFFF, 32'hC0804000);
      fill_random(sw, 20000);
      configure(sw);
      start_swath(sw);
      repeat (600) @(posedge bus.clk);
      if (input_accepted != 0 || output_taken != taken)
        fail("refused swath accepted or produced beats");
      expect_register(address_status, status_refused);
      write_register(address_status, status_refused);
      @(negedge bus.clk);
      input_queue.delete();

      // zero lines and a negative first step
      for (int c = 0; c < 3; c++) begin
        case (c)
          0: sw = new_swath(0, 9, 2, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
          1: sw = new_swath(12, 0, 2, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
          default: sw = new_swath(12, 9, 2, 32'h00300000, 32'hFFFFFFFF, 32'h00100000, 32'hC0804000);
        endcase
        configure(sw);
        start_swath(sw, 1'b0);
        expect_register(address_status, status_refused);
        write_register(address_status, status_refused);
      end

      // the final step formed exactly, past 32 bits either way
      sw = new_swath(12, 100, 2, 32'h00300000, 32'h7FFFFFFF, 32'hF0000000, 32'hC0804000);
      configure(sw);
      start_swath(sw, 1'b0);
      expect_register(address_status, status_refused);
      write_register(address_status, status_refused);
      sw = new_swath(12, 4095, 2, 32'h00300000, 32'h0, 32'h00800000, 32'hC0804000);
      configure(sw);
      start_swath(sw, 1'b0);
      expect_register(address_status, status_refused);
      write_register(address_status, status_refused);

      // 4095 lines whose last position lies just below 2^31
      sw = new_swath(12, 4095, 2, 32'h00300000, 32'h0, 32'h000000FF, 32'hC0804000);
      configure(sw);
      write_register(address_control, 32'h1);
      expect_register(address_status, status_busy);
      core_reset(3);
      expect_register(address_status, 0);
    endtask

    task run_paced();
      swath sw;
      real figure;
      common_setup();
      sw = new_swath(24, 24, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw, 1'b1, 280);
      finish_swath(sw);
      figure = line_cycles(sw);
      $display("paced input, one range line every 280 cycles: line_cycles %0.2f over ground lines %0d to %0d", figure, sw.first_full_line, sw.last_full_line);
      if (figure < 279.0 || figure > 281.0)
        fail($sformatf("line_cycles %0.2f with one range line every 280 cycles, expected 280 within one cycle", figure));
    endtask

    task run_registers();
      swath sw;
      logic [11:0] unmapped[8];
      apb_transfer burst[$];
      reset_both();

      // reset values, and address bits 1 and 0 ignored
      expect_register(address_id, identifier);
      expect_register(address_control, 0);
      expect_register(address_status, 0);
      expect_register(address_irq_enable, 0);
      expect_register(address_range_lines, 128);
      expect_register(address_ground_lines, 128);
      expect_register(address_shift, 0);
      expect_register(address_position, 0);
      expect_register(address_step, 32'h00100000);
      expect_register(address_step_change, 0);
      expect_register(address_offsets, 32'hC0804000);
      expect_register(12'h001, identifier);
      expect_register(12'h003, identifier);
      expect_register(12'h012, 128);

      // field widths
      write_register(address_range_lines, 32'hFFFFFFFF);
      expect_register(address_range_lines, 32'hFFF);
      write_register(address_ground_lines, 32'hFFFFF5A5);
      expect_register(address_ground_lines, 32'h5A5);
      write_register(address_shift, 32'hFFFFFFFA);
      expect_register(address_shift, 32'hA);
      write_register(address_position, 32'hA5A5C3C3);
      expect_register(address_position, 32'hA5A5C3C3);
      write_register(address_step, 32'h5A5A3C3C);
      expect_register(address_step, 32'h5A5A3C3C);
      write_register(address_step_change, 32'h87654321);
      expect_register(address_step_change, 32'h87654321);
      write_register(address_offsets, 32'h12345678);
      expect_register(address_offsets, 32'h12345678);
      write_register(address_irq_enable, 32'hFFFFFFFF);
      expect_register(address_irq_enable, irq_enable_bits);
      write_register(address_irq_enable, 0);
      write_register(address_id, 0);
      expect_register(address_id, identifier);
      write_register(address_control, 0);
      expect_register(address_control, 0);
      expect_register(address_status, 0);
      write_register(address_status, 32'h1F);
      expect_register(address_status, 0);
      for (int i = 0; i < points; i++)
        write_register(address_window + 12'(4 * i), 32'hABCD0000 | 32'(i * 977 + 5));
      for (int i = 0; i < points; i++) begin
        expect_register(address_window + 12'(4 * i), {16'h0, 16'(i * 977 + 5)});
        window_shadow[i] = 16'(i * 977 + 5);
        window_shadow_known[i] = 1'b1;
      end

      // coefficient halves and the held lower half
      for (int w = 0; w < 2 * phases; w += 9)
        load_coefficient_word(w, {32'(w * 40503 + 1), 32'(w * 1654435761 + 7)});
      load_coefficient_word(127, 64'hFEDCBA9876543210);
      load_coefficient_word(5, 64'h0123456789ABCDEF);
      for (int w = 0; w < 2 * phases; w += 9) begin
        expect_register(address_coefficient + 12'(8 * w), coefficient_shadow[w][31:0]);
        expect_register(address_coefficient + 12'(8 * w + 4), coefficient_shadow[w][63:32]);
      end
      expect_register(address_coefficient + 12'(8 * 127), 32'h76543210);
      expect_register(address_coefficient + 12'(8 * 127 + 4), 32'hFEDCBA98);
      write_register(address_coefficient + 12'(8 * 5), 32'h11112222);
      write_register(address_coefficient + 12'(8 * 9 + 4), 32'h33334444);
      expect_register(address_coefficient + 12'(8 * 9), 32'h11112222);
      expect_register(address_coefficient + 12'(8 * 9 + 4), 32'h33334444);
      write_register(address_coefficient + 12'(8 * 10 + 4), 32'h55556666);
      expect_register(address_coefficient + 12'(8 * 10), 32'h11112222);
      expect_register(address_coefficient + 12'(8 * 10 + 4), 32'h55556666);
      expect_register(address_coefficient + 12'(8 * 5), 32'h89ABCDEF);
      expect_register(address_coefficient + 12'(8 * 5 + 4), 32'h01234567);
      coefficient_shadow[9] = 64'h3333444411112222;
      coefficient_shadow[10] = 64'h5555666611112222;
      coefficient_shadow_known[10] = 1'b1;

      // back to back, with a refused transfer between good ones
      burst.delete();
      burst.push_back(transfer(1'b1, address_position, 32'h13579BDF));
      burst.push_back(transfer(1'b0, address_position, 32'h13579BDF));
      burst.push_back(transfer(1'b1, address_position, 32'h2468ACE0));
      burst.push_back(transfer(1'b1, address_step, 32'h0F0E0D0C));
      burst.push_back(transfer(1'b0, address_position, 32'h2468ACE0));
      burst.push_back(transfer(1'b0, address_step, 32'h0F0E0D0C));
      burst.push_back(transfer(1'b0, address_id, identifier));
      burst.push_back(transfer(1'b0, 12'h030, 32'h0, 1'b1));
      burst.push_back(transfer(1'b0, address_step, 32'h0F0E0D0C));
      burst.push_back(transfer(1'b1, 12'hC00, 32'hFFFFFFFF, 1'b1));
      burst.push_back(transfer(1'b1, address_window + 12'd28, 32'h0000BEEF));
      burst.push_back(transfer(1'b0, address_window + 12'd28, 32'h0000BEEF));
      burst.push_back(transfer(1'b0, address_window + 12'd32, {16'h0, window_shadow[8]}));
      burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * 20), 32'hA1A2A3A4));
      burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * 20 + 4), 32'hB1B2B3B4));
      burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 20), 32'hA1A2A3A4));
      burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 20 + 4), 32'hB1B2B3B4));
      burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 127 + 4), 32'hFEDCBA98));
      burst.push_back(transfer(1'b0, address_offsets, 32'h12345678));
      burst.push_back(transfer(1'b1, address_status, 32'h1F));
      burst.push_back(transfer(1'b0, address_status, 32'h0));
      apb_burst(burst, "back to back");
      window_shadow[7] = 16'hBEEF;
      coefficient_shadow[20] = 64'hB1B2B3B4A1A2A3A4;
      coefficient_shadow_known[20] = 1'b1;

      // unmapped addresses answer with pslverr, read 0 and change nothing
      unmapped = '{12'h02C, 12'h030, 12'h3FC, 12'h500, 12'h7FC, 12'hC00, 12'hC04, 12'hFFC};
      foreach (unmapped[i]) begin
        expect_refused(1'b0, unmapped[i], 0);
        expect_refused(1'b1, unmapped[i], 32'hFFFFFFFF);
      end
      expect_register(address_window, {16'h0, window_shadow[0]});
      expect_register(address_window + 12'd252, {16'h0, window_shadow[63]});
      expect_register(address_coefficient, coefficient_shadow[0][31:0]);
      expect_register(address_coefficient + 12'd4, coefficient_shadow[0][63:32]);
      expect_register(address_coefficient + 12'(8 * 127 + 4), 32'hFEDCBA98);
      expect_register(address_offsets, 32'h12345678);
      expect_register(address_irq_enable, 0);
      expect_register(address_id, identifier);
      expect_register(address_status, 0);

      // write 1 to clear, and the interrupt enables
      write_register(address_ground_lines, 0);
      write_register(address_control, 1);
      expect_register(address_status, status_refused);
      hold_irq(1'b0, 8, "REFUSED set but not enabled");
      write_register(address_status, 0);
      expect_register(address_status, status_refused);
      write_register(address_status, status_busy | status_done | status_frame_error | status_saturated);
      expect_register(address_status, status_refused);
      write_register(address_irq_enable, status_refused);
      wait_irq(1'b1, 8, "REFUSED enabled");
      write_register(address_irq_enable, status_done | status_frame_error);
      wait_irq(1'b0, 8, "REFUSED not enabled");
      write_register(address_irq_enable, status_refused);
      wait_irq(1'b1, 8, "REFUSED enabled again");
      write_register(address_status, status_refused);
      wait_irq(1'b0, 8, "REFUSED cleared");
      expect_register(address_status, 0);

      // refusals while busy, then the swath runs on its tables
      set_irq_enable(status_done);
      set_kernel(1.0, 1.0);
      sw = new_swath(3, 2, 2, 32'h00020000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw, 1'b0);
      expect_refused(1'b1, address_control, 1);
      expect_refused(1'b1, address_range_lines, 1);
      expect_refused(1'b1, address_window + 12'd4, 32'h7777);
      expect_refused(1'b1, address_coefficient + 12'(8 * 9), 32'h0);
      expect_refused(1'b1, address_coefficient + 12'(8 * 9 + 4), 32'h0);
      expect_refused(1'b0, address_coefficient + 12'(8 * 9), 0, 1'b0);
      expect_refused(1'b0, address_coefficient + 12'(8 * 9 + 4), 0, 1'b0);
      expect_register(address_window + 12'd4, {16'h0, window_shadow[1]});
      expect_register(address_range_lines, 3);
      expect_register(address_id, identifier);
      write_register(address_id, 0);

      // refusals and allowed accesses back to back while busy
      burst.delete();
      burst.push_back(transfer(1'b1, address_shift, 32'h9, 1'b1));
      burst.push_back(transfer(1'b0, address_shift, 32'h2));
      burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * 20), 32'h0, 1'b1, 1'b0));
      burst.push_back(transfer(1'b0, address_window + 12'd28, 32'h0000BEEF));
      burst.push_back(transfer(1'b1, address_window + 12'd28, 32'h00001234, 1'b1));
      burst.push_back(transfer(1'b0, address_irq_enable, status_done));
      burst.push_back(transfer(1'b1, address_control, 32'h1, 1'b1));
      burst.push_back(transfer(1'b0, address_status, status_busy));
      burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * 20 + 4), 32'h0, 1'b1));
      burst.push_back(transfer(1'b0, address_window + 12'd28, 32'h0000BEEF));
      burst.push_back(transfer(1'b0, address_id, identifier));
      apb_burst(burst, "back to back while busy");
      $display("registers: %0d to %0d wait states an APB transfer", apb_wait_least, apb_wait_most);
      expect_register(address_irq_enable, status_done);
      expect_register(address_status, status_busy);
      @(negedge bus.clk);
      queue_lines(sw, 0, sw.range_lines - 1);
      finish_swath(sw);
      expect_register(address_coefficient + 12'(8 * 9), coefficient_shadow[9][31:0]);
      expect_register(address_coefficient + 12'(8 * 9 + 4), coefficient_shadow[9][63:32]);
    endtask

    task run_random();
      swath sw;
      random_source choice;
      choice = new(64'(seed) * 1000003);
      data_random = new(64'(seed) + 17);
      ready_random = new(64'(seed) + 29);
      common_setup();
      for (int n = 0; n < 2; n++) begin
        sw = new_swath(choice.between(6, 18), choice.between(4, 26), choice.between(1, 12),
                       32'(choice.between(-6 * 1048576, 12 * 1048576)), 32'(choice.between(300000, 2500000)),
                       32'(choice.between(-3000, 6000)), choice.next());
        for (int i = 0; i < points; i++)
          sw.window[i] = 16'(choice.next());
        set_kernel(0.5 + real'(choice.below(1000)) / 700.0, 0.7 + real'(choice.below(100)) / 200.0);
        for (int w = 0; w < 2 * phases; w++)
          kernel_table[w] = kernel_table[w] ^ {4{7'h0, 9'(choice.next())}};
        fill_random(sw, choice.between(1000, 32767));
        prepare(sw);
        ready_percent = choice.between(20, 100);
        start_swath(sw, 1'b1, choice.between(0, 500));
        finish_swath(sw, 0, 1'b1);
        ready_percent = 100;
      end
    endtask

    // Range line 1 is cut after bin 99 by a core reset, and bins 100 to 255
    // stay offered through the reset and after it.
    task cut_line(swath sw, input int length);
      input_beat beat;
      longint reset_cycle;
      @(negedge bus.clk);
      queue_lines(sw, 0, 0);
      for (int b = 0; b < 100; b++) begin
        beat.data = sw.range_data[doppler_bins + b];
        beat.last = sw.range_last[doppler_bins + b];
        beat.earliest = 0;
        input_queue.push_back(beat);
      end
      wait_input(doppler_bins + 100);
      @(negedge bus.clk);
      if (input_queue.size() != 0 || input_accepted != doppler_bins + 100)
        fail($sformatf("%0d beats accepted before the cut, expected %0d", input_accepted, doppler_bins + 100));
      for (int b = 100; b < doppler_bins; b++) begin
        beat.data = sw.range_data[doppler_bins + b];
        beat.last = sw.range_last[doppler_bins + b];
        beat.earliest = 0;
        input_queue.push_back(beat);
      end
      keep_offer = 1'b1;
      input_accepted = 0;
      input_allowed = 0;
      bus.rst_n = 1'b0;
      reset_cycle = cycle;
      @(negedge bus.clk);
      hold_cycles = 0;
      hold_offered = 0;
      hold_watch = 1'b1;
      repeat (length - 1) @(negedge bus.clk);
      bus.rst_n = 1'b1;
      $display("core reset for %0d cycles from cycle %0d, line 1 cut after bin 99", length, reset_cycle);

      // the reset ends the swath and clears the configuration
      irq_enable_shadow = 0;
      watch_done = 1'b0;
      expect_register(address_status, 32'h0);
      expect_register(address_irq_enable, 0);
      expect_register(address_range_lines, 128);
      expect_register(address_offsets, 32'hC0804000);
      repeat (400) @(posedge bus.clk);
      if (input_queue.size() != doppler_bins - 100 || bus.s_axis_tvalid !== 1'b1)
        fail($sformatf("bins 100 to 255 of the cut line: %0d of 156 left, tvalid %0d", input_queue.size(), bus.s_axis_tvalid));
      expect_register(address_status, 32'h0);
    endtask

    task run_reset_mid_line();
      swath cut;
      swath fresh;
      swath shifted;
      input_beat beat;
      logic [31:0] status;
      int leftover;
      common_setup();

      // new swath from bin 0 once the cut bins are withdrawn
      cut = new_swath(8, 8, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(cut, 20000);
      prepare(cut);
      start_swath(cut, 1'b0);
      cut_line(cut, 1);
      fresh = new_swath(12, 10, 4, 32'h00348000, 32'h000F0000, 32'h00000800, 32'h10305070);
      fill_random(fresh, 25000);
      set_irq_enable(status_done);
      prepare(fresh);
      @(negedge bus.clk);
      input_queue.delete();
      keep_offer = 1'b0;
      start_swath(fresh);
      $display("reset_mid_line: s_axis_tready low for %0d cycles from the reset to CTRL.START, %0d of them with a beat offered", hold_cycles, hold_offered);
      finish_swath(fresh);

      // the cut bins offered on until the next swath takes them as its first
      // beats, so every line of it holds TLAST on bin 155
      cut = new_swath(8, 8, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(cut, 20000);
      prepare(cut);
      start_swath(cut, 1'b0);
      cut_line(cut, 3);
      shifted = new_swath(10, 10, 4, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(shifted, 25000);
      leftover = input_queue.size();
      for (int i = 0; i < shifted.range_lines * doppler_bins; i++)
        if (i < leftover) begin
          shifted.range_data[i] = input_queue[i].data;
          shifted.range_last[i] = input_queue[i].last;
        end
        else
          shifted.range_last[i] = (i - leftover) % doppler_bins == doppler_bins - 1;
      set_irq_enable(status_done);
      prepare(shifted);
      @(negedge bus.clk);
      for (int i = leftover; i < shifted.range_lines * doppler_bins; i++) begin
        beat.data = shifted.range_data[i];
        beat.last = shifted.range_last[i];
        beat.earliest = 0;
        input_queue.push_back(beat);
      end
      start_swath(shifted, 1'b0);
      keep_offer = 1'b0;
      $display("reset_mid_line: s_axis_tready low for %0d cycles from the reset to CTRL.START, %0d of them with a beat offered", hold_cycles, hold_offered);
      wait_input(doppler_bins);
      wait_pclk(4);
      read_register(address_status, status);
      $display("reset_mid_line: STATUS %h after the first 256 beats, %0d of them left over from the cut line", status, leftover);
      if (status[3] !== 1'b1)
        fail($sformatf("line of %0d cut bins and %0d new ones with TLAST on bin %0d, FRAME_ERR not set (STATUS %h)", leftover, doppler_bins - leftover, leftover - 1, status));
      finish_swath(shifted, status_frame_error);

      // beats taken at the very edge that samples the reset
      reset_at_handshake(1'b0);
      reset_at_handshake(1'b1);
    endtask

    // The core reset is sampled low at an edge where both streams hand over a
    // beat, or where the input takes bin 255 with TLAST. The output beat must
    // be the right one, the input beat is lost, and the next swath starts clean.
    task reset_at_handshake(input bit line_end);
      swath sw;
      swath fresh;
      longint start;
      longint taken;
      longint accepted;
      sw = new_swath(12, 12, 3, 32'h00300000, 32'h00100000, 32'h0, 32'h8040C000);
      fill_random(sw, 20000);
      set_irq_enable(status_done);
      prepare(sw);
      start_swath(sw);
      start = cycle;
      while (!(input_accepted > 5 * doppler_bins && output_taken > 0)) begin
        @(posedge bus.clk);
        if (cycle - start > 40000) begin
          fail("swath made no progress before the reset at a handshake");
          $finish;
        end
      end
      start = cycle;
      do begin
        @(negedge bus.clk);
        if (cycle - start > 20000) begin
          fail($sformatf("no cycle found with %s", line_end ? "bin 255 taken" : "a beat taken on both streams"));
          $finish;
        end
      end
      while (!(bus.s_axis_tvalid && bus.s_axis_tready && (line_end ? bus.s_axis_tlast : (bus.m_axis_tvalid && bus.m_axis_tready))));
      taken = output_taken;
      accepted = input_accepted;
      bus.rst_n = 1'b0;

      // the reset acts from the cycle after the edge that samples it
      #(0.1);
      if (bus.s_axis_tready !== 1'b1 || (!line_end && bus.m_axis_tvalid !== 1'b1))
        fail($sformatf("s_axis_tready %0d, m_axis_tvalid %0d, dropped in the cycle that samples the core reset", bus.s_axis_tready, bus.m_axis_tvalid));
      @(negedge bus.clk);
      $display("reset_mid_line: core reset sampled with input beat %0d%s and output beat %0d%s taken at the same edge",
               accepted, line_end ? " (bin 255)" : "", taken, (output_taken > taken) ? "" : " not");
      if (!line_end && output_taken != taken + 1)
        fail("output beat offered with m_axis_tready at the edge that samples the reset was not taken");
      bus.rst_n = 1'b1;
      irq_enable_shadow = 0;
      watch_done = 1'b0;
      expect_register(address_status, 32'h0);

      fresh = new_swath(10, 10, 4, 32'h00348000, 32'h000F0000, 32'h00000800, 32'h10305070);
      fill_random(fresh, 25000);
      set_irq_enable(status_done);
      prepare(fresh);
      start_swath(fresh);
      finish_swath(fresh);
    endtask

    // Look 0 carries I = Q = 32767 at position 8 and -32767 at position 40,
    // both weighted by 0x7FFF, so the stage 0 product at n = 8 is 185349
    // before the limit.
    task run_twiddle_saturation();
      swath sw;
      longint largest;
      common_setup();
      sw = new_swath(12, 12, 2, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      for (int i = 0; i < points; i++)
        sw.window[i] = 16'h0;
      sw.window[8] = 16'h7FFF;
      sw.window[40] = 16'h7FFF;
      fill_random(sw, 20000);
      for (int r = 0; r < sw.range_lines; r++) begin
        sw.range_data[r * doppler_bins + 8] = pack_sample(32767, 32767);
        sw.range_data[r * doppler_bins + 40] = pack_sample(-32767, -32767);
      end
      prepare(sw);
      start_swath(sw);
      $display("twiddle_saturation: stage 0 largest value before the limit %0d, %0d values saturated in stage 0, %0d in stages 1 to 5",
               sw.stage_peak[0], sw.stage_saturated[0],
               sw.stage_saturated[1] + sw.stage_saturated[2] + sw.stage_saturated[3] + sw.stage_saturated[4] + sw.stage_saturated[5]);
      if (sw.stage_peak[0] <= 131071 || sw.stage_saturated[0] == 0)
        fail($sformatf("stimulus reaches no saturation in stage 0 (largest %0d)", sw.stage_peak[0]));
      largest = 0;
      foreach (sw.beat_data[i])
        for (int x = 0; x < 4; x++)
          if (longint'(sw.beat_data[i][16 * x +: 16]) > largest)
            largest = longint'(sw.beat_data[i][16 * x +: 16]);
      $display("twiddle_saturation: largest expected output pixel %0d", largest);
      finish_swath(sw);
      run_negative_twiddles();
    endtask

    // IFFT input of look positions 0 to 63 that drives stage s to its low limit.
    // The pattern repeats every 2h positions, so stages 0 to s - 1 pass it on
    // unchanged. Stages 0 to 3 rotate x - y = -262143 + j 262143 by 45 and
    // 135 degrees, past the limit in the real and the imaginary part. Stages 4
    // and 5 have no such twiddle, and halving -262143 meets -131072 exactly.
    function bit [31:0] saturating_bin(int stage, int position);
      int span;
      int index;
      span = 32 >> stage;
      index = position % (2 * span);
      if (stage <= 3) begin
        if (index == span / 4 || index == 3 * span / 4)
          return pack_sample(-32768, 32767);
        if (index == span + span / 4 || index == span + 3 * span / 4)
          return pack_sample(32767, -32768);
      end
      else begin
        if (index == 0)
          return pack_sample(-32768, 0);
        if (index == span)
          return pack_sample(32767, 0);
      end
      return 32'h0;
    endfunction

    // Every look of the swath is weighted by 0xFFFF, so bins of 32767 and
    // -32768 weigh in at the 18-bit limits. Lines 0 to 5 carry stage r in look
    // 0, line 6 stages 0 to 3 in its four looks and line 7 stages 4 and 5 in
    // looks 0 and 1. Ground line n is range line n through a unit kernel.
    task run_negative_twiddles();
      swath sw;
      int stage;
      longint largest;
      sw = new_swath(8, 8, 7, 32'h0, 32'h00100000, 32'h0, 32'hC0804000);
      for (int i = 0; i < points; i++)
        sw.window[i] = 16'hFFFF;
      for (int r = 0; r < sw.range_lines; r++)
        for (int l = 0; l < looks; l++)
          for (int i = 0; i < points; i++) begin
            if (r < 6)
              stage = (l == 0) ? r : -1;
            else if (r == 6)
              stage = l;
            else
              stage = (l < 2) ? 4 + l : -1;
            sw.range_data[r * doppler_bins + points * l + i] = (stage < 0) ? pack_sample(data_random.noise(2000), data_random.noise(2000))
                                                                           : saturating_bin(stage, i);
          end
      prepare(sw);
      start_swath(sw);
      for (int s = 0; s < 6; s++) begin
        $display("twiddle_saturation: stage %0d lowest twiddle product %0d, %0d products at -131072 after the limit", s, sw.twiddle_lowest[s], sw.twiddle_at_low_limit[s]);
        if (s <= 3 && sw.twiddle_lowest[s] >= -131072)
          fail($sformatf("stimulus drives no twiddle product of stage %0d below -131072 (lowest %0d)", s, sw.twiddle_lowest[s]));
        if (sw.twiddle_at_low_limit[s] == 0)
          fail($sformatf("stimulus leaves no twiddle product of stage %0d at -131072", s));
      end

      // saturated products must reach the pixels, so no look sum or pixel is clamped
      largest = 0;
      foreach (sw.beat_data[i])
        for (int x = 0; x < 4; x++)
          if (longint'(sw.beat_data[i][16 * x +: 16]) > largest)
            largest = longint'(sw.beat_data[i][16 * x +: 16]);
      $display("twiddle_saturation: low limit in every stage, largest expected pixel %0d, %0d saturated look sums", largest, sw.saturated_sums);
      if (largest >= 65535 || sw.saturated_sums != 0)
        fail($sformatf("negative twiddle stimulus clamps a pixel or a look sum (largest pixel %0d, %0d saturated sums)", largest, sw.saturated_sums));
      finish_swath(sw);
    endtask

    // Writes to every setting and table register, and reads of every
    // coefficient half, each answered with pslverr while busy. The settings
    // and the window then read as before.
    task refuse_every_setting(swath current, swath next);
      apb_transfer burst[$];
      logic [11:0] address[8];
      logic [31:0] value[8];
      logic [31:0] kept[8];
      address = '{address_control, address_range_lines, address_ground_lines, address_shift, address_position, address_step,
                  address_step_change, address_offsets};
      value = '{32'h1, next.range_lines, next.ground_lines, ~current.shift, ~current.position, next.step, ~current.step_change, next.offsets};
      kept = '{32'h0, current.range_lines, current.ground_lines, current.shift, current.position, current.step, current.step_change, current.offsets};
      foreach (address[i])
        burst.push_back(transfer(1'b1, address[i], value[i], 1'b1));
      for (int i = 0; i < points; i++)
        burst.push_back(transfer(1'b1, address_window + 12'(4 * i), {16'h0, ~window_shadow[i]}, 1'b1));
      for (int w = 0; w < 2 * phases; w++) begin
        burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * w), 32'(w * 2654435761), 1'b1));
        burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * w + 4), ~32'(w * 2654435761), 1'b1));
        burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w), 32'h0, 1'b1, 1'b0));
        burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w + 4), 32'h0, 1'b1, 1'b0));
      end
      apb_burst(burst, "refusals while busy");
      burst.delete();
      foreach (address[i])
        burst.push_back(transfer(1'b0, address[i], kept[i]));
      for (int i = 0; i < points; i++)
        burst.push_back(transfer(1'b0, address_window + 12'(4 * i), {16'h0, window_shadow[i]}));
      apb_burst(burst, "settings after the refusals");
    endtask

    // swath B's first line waits while swath A ends under a long output stall
    task run_swath_handover();
      swath first;
      swath second;
      apb_transfer burst[$];
      input_beat beat;
      logic [31:0] status;
      longint stall_start;
      longint taken_before;
      common_setup();
      taken_before = output_taken;
      first = new_swath(128, 128, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(first, 16000);
      prepare(first);
      load_coefficient_word(126, 64'h7654321089ABCDEF);
      start_swath(first);
      second = new_swath(20, 24, 4, 32'h00348000, 32'h000F0000, 32'h00000800, 32'h10305070);
      fill_random(second, 25000);
      @(negedge bus.clk);
      for (int b = 0; b < doppler_bins; b++) begin
        beat.data = second.range_data[b];
        beat.last = second.range_last[b];
        beat.earliest = 0;
        input_queue.push_back(beat);
      end

      // output stalled from ground line 70
      while (output_taken - taken_before < 70 * line_beats)
        @(posedge bus.clk);
      @(negedge bus.clk);
      ready_stall_until = 64'd1 << 40;
      stall_start = cycle;
      wait_input(longint'(first.range_lines) * doppler_bins);
      @(negedge bus.clk);
      hold_cycles = 0;
      hold_offered = 0;
      hold_watch = 1'b1;
      $display("swath_handover: output stalled at cycle %0d after %0d ground lines, swath A input done at cycle %0d", stall_start, (output_taken - taken_before) / line_beats, cycle);

      // every setting and table register refused while A runs
      refuse_every_setting(first, second);
      expect_register(address_status, status_busy);
      while (cycle - stall_start < 8000)
        @(posedge bus.clk);
      if (output_taken - taken_before >= 72 * line_beats)
        fail($sformatf("%0d output beats taken during the stall", output_taken - taken_before));
      expect_register(address_status, status_busy);

      // A ends, B's beat still held
      @(negedge bus.clk);
      ready_stall_until = 0;
      finish_swath(first);

      // coefficients and the held lower half untouched by the refused writes
      burst.delete();
      for (int w = 0; w < 2 * phases; w++)
        if (coefficient_shadow_known[w]) begin
          burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w), coefficient_shadow[w][31:0]));
          burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w + 4), coefficient_shadow[w][63:32]));
        end
      apb_burst(burst, "coefficients after the refused writes");
      write_register(address_coefficient + 12'(8 * 125 + 4), 32'h5555AAAA);
      expect_register(address_coefficient + 12'(8 * 125), 32'h89ABCDEF);
      expect_register(address_coefficient + 12'(8 * 125 + 4), 32'h5555AAAA);
      coefficient_shadow[125] = 64'h5555AAAA89ABCDEF;
      coefficient_shadow_known[125] = 1'b1;

      repeat (300) @(posedge bus.clk);
      if (bus.s_axis_tvalid !== 1'b1 || input_queue.size() != doppler_bins)
        fail($sformatf("swath B line 0 not held: %0d of 256 beats left, tvalid %0d", input_queue.size(), bus.s_axis_tvalid));

      set_taylor(second, 1.3);
      set_kernel(1.1, 0.9);
      prepare(second);
      @(negedge bus.clk);
      queue_lines(second, 1, second.range_lines - 1);
      start_swath(second, 1'b0);
      $display("swath_handover: s_axis_tready low for %0d cycles with swath B's line 0 offered, from the end of A's input to B's CTRL.START", hold_offered);
      finish_swath(second);
    endtask

    // A look that is flat over its 64 bins lands on pixel 0 alone, and under a
    // window of 1.0 it detects as exactly I^2 + Q^2, so a line's look sum is the
    // sum of eight squares, two a look.
    int square_parts[8];

    function bit split_squares(longint rest, int slot);
      longint root;
      if (rest == 0) begin
        for (int s = slot; s < 8; s++)
          square_parts[s] = 0;
        return 1'b1;
      end
      if (slot == 8 || rest > longint'(8 - slot) * 32767 * 32767)
        return 1'b0;
      root = longint'($sqrt(real'(rest)));
      while (root * root > rest)
        root--;
      while ((root + 1) * (root + 1) <= rest)
        root++;
      if (root > 32767)
        root = 32767;
      for (longint x = root; x >= 0 && x > root - 4; x--) begin
        square_parts[slot] = int'(x);
        if (split_squares(rest - x * x, slot + 1))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void flat_line(swath sw, int r, longint look_sum);
      if (!split_squares(look_sum, 0))
        fail($sformatf("no look inputs found for a look sum of %0d", look_sum));
      for (int l = 0; l < looks; l++)
        for (int i = 0; i < points; i++)
          sw.range_data[r * doppler_bins + points * l + i] = pack_sample(square_parts[2 * l], square_parts[2 * l + 1]);
    endfunction

    // Eight range lines, dark but for the flat ones. Ground line n lies at 3 + n / 64,
    // so its taps read range lines 0 to 7 with the coefficients of phase n alone.
    function swath point_swath(int shift, int ground_lines);
      swath sw;
      sw = new_swath(8, ground_lines, shift, 32'h00300000, 32'h00004000, 32'h0, 32'hC0804000);
      for (int i = 0; i < points; i++)
        sw.window[i] = 16'h8000;
      for (int w = 0; w < 2 * ground_lines; w++)
        kernel_table[w] = 64'h0;
      return sw;
    endfunction

    function void set_tap(int phase, int tap, longint coefficient);
      kernel_table[2 * phase + tap / 4][16 * (tap % 4) +: 16] = 16'(coefficient);
    endfunction

    function longint pixel_of(swath sw, int line, int a);
      return longint'(sw.beat_data[line * line_beats + a / 4][16 * (a % 4) +: 16]);
    endfunction

    // the stimulus, as the model sees it ahead of the swath
    function void expect_model(swath sw, string name, int input_saturations, int low_clamps, int high_clamps);
      sw.compute();
      if (sw.input_saturations != input_saturations || sw.low_clamps != low_clamps || sw.high_clamps != high_clamps)
        fail($sformatf("%s: stimulus gives %0d input saturations, %0d low and %0d high clamps, expected %0d, %0d and %0d", name,
                       sw.input_saturations, sw.low_clamps, sw.high_clamps, input_saturations, low_clamps, high_clamps));
    endfunction

    function void expect_sum(swath sw, string name, int line, longint sum, longint pixel);
      if (sw.filter_sum[line * pixels] != sum || pixel_of(sw, line, 0) != pixel)
        fail($sformatf("%s: ground line %0d pixel 0 has the sum %0d and the value %0d, expected %0d and %0d", name, line,
                       sw.filter_sum[line * pixels], pixel_of(sw, line, 0), sum, pixel));
    endfunction

    task saturation_swath(swath sw, input string name, input bit [31:0] other_status = 0, input bit [31:0] kept = 0);
      start_swath(sw);
      finish_swath(sw, other_status, 1'b0, 20000, kept);
      $display("saturation: %s, %0d input saturations, %0d low and %0d high clamps, pixel 0 of ground line 0 is %0d",
               name, sw.input_saturations, sw.low_clamps, sw.high_clamps, pixel_of(sw, 0, 0));
    endtask

    // exact sums at the output limit and converted look sums at the input limit
    task saturation_limits();
      swath sw;
      longint top;
      top = 65535 * 64'sd4194304;
      sw = point_swath(1, 3);
      flat_line(sw, 3, 2 * 64'sd16776960);
      flat_line(sw, 4, 2 * 64'sd16776960);
      flat_line(sw, 5, (64'sd1 <<< 25) - 2);
      flat_line(sw, 6, 2 * 64'sd2097151);
      flat_line(sw, 7, (64'sd1 <<< 25) - 3);
      set_tap(0, 3, 16384);
      set_tap(1, 3, 16384);
      set_tap(1, 4, -16384);
      set_tap(2, 3, 16384);
      set_tap(2, 6, 1);
      prepare(sw);
      expect_model(sw, "limits", 0, 0, 0);
      expect_sum(sw, "limits", 0, top, 65535);
      expect_sum(sw, "limits", 1, 0, 0);
      expect_sum(sw, "limits", 2, top + (64'sd1 <<< 21) - 1, 65535);
      if (rhe(sw.look_sum[5 * pixels], 1) != 16777215 || rhe(sw.look_sum[7 * pixels], 1) != 16777214)
        fail("limits: converted look sums of lines 5 and 7 are not 2^24 - 1 and 2^24 - 2");
      saturation_swath(sw, "an exact 65535, a sum of 0 and a converted look sum of 2^24 - 1, none saturating");
    endtask

    // SHIFT 4 turns a look sum of 2^30 into 2^26, which saturates to 2^24 - 1, and a
    // tap of 0.6 with dark neighbours gives 39,320 with no output clamp
    task saturation_input_alone(input bit [31:0] kept);
      swath sw;
      sw = point_swath(4, 2);
      flat_line(sw, 3, 64'sd1 <<< 30);
      set_tap(0, 3, 9830);
      set_tap(1, 1, 819);
      set_tap(1, 2, 1638);
      set_tap(1, 3, 9830);
      set_tap(1, 4, 2458);
      set_tap(1, 5, 1229);
      set_tap(1, 6, 410);
      prepare(sw);
      expect_model(sw, "input saturation", 2, 0, 0);
      expect_sum(sw, "input saturation", 0, 16777215 * 64'sd9830, 39320);
      expect_sum(sw, "input saturation", 1, 16777215 * 64'sd9830, 39320);
      saturation_swath(sw, "input saturation alone, look sum 2^30 at SHIFT 4 through a tap of 0.6", 0, kept);
    endtask

    // each clamp in a swath of its own
    task saturation_output_alone();
      swath sw;

      sw = point_swath(0, 1);
      flat_line(sw, 3, 3 * 64'sd4194304);
      set_tap(0, 3, 32767);
      prepare(sw);
      expect_model(sw, "high clamp", 0, 0, 1);
      expect_sum(sw, "high clamp", 0, 3 * 64'sd4194304 * 32767, 65535);
      saturation_swath(sw, "output clamp at 65535 alone");

      sw = point_swath(0, 1);
      flat_line(sw, 3, 64'sd1 <<< 20);
      set_tap(0, 3, -16384);
      prepare(sw);
      expect_model(sw, "low clamp", 0, 1, 0);
      expect_sum(sw, "low clamp", 0, -(64'sd1 <<< 34), 0);
      saturation_swath(sw, "output clamp at 0 alone");

      // the most negative sum, where only the sign shows the clamp
      sw = point_swath(0, 1);
      for (int t = 0; t < taps; t++) begin
        flat_line(sw, t, 16777215);
        set_tap(0, t, -32768);
      end
      prepare(sw);
      expect_model(sw, "most negative sum", 0, 1, 0);
      expect_sum(sw, "most negative sum", 0, -(64'sd1 <<< 18) * 16777215, 0);
      saturation_swath(sw, "output clamp at 0 of the most negative sum");

      sw = point_swath(0, 1);
      flat_line(sw, 3, 1);
      set_tap(0, 3, -1);
      prepare(sw);
      expect_model(sw, "sum of -1", 0, 1, 0);
      expect_sum(sw, "sum of -1", 0, -1, 0);
      saturation_swath(sw, "a filter sum of -1");

      sw = point_swath(0, 1);
      flat_line(sw, 3, 16777088);
      set_tap(0, 3, 16384);
      prepare(sw);
      expect_model(sw, "round up", 0, 0, 1);
      expect_sum(sw, "round up", 0, 65535 * 64'sd4194304 + (64'sd1 <<< 21), 65535);
      saturation_swath(sw, "a sum of 65535.5, rounded to 65536");

      // the rounding carries the converted look sum to 2^24, through a tap of 0
      sw = point_swath(1, 1);
      flat_line(sw, 3, (64'sd1 <<< 25) - 1);
      prepare(sw);
      expect_model(sw, "rounding to 2^24", 1, 0, 0);
      saturation_swath(sw, "a look sum rounded to 2^24 at SHIFT 1, through a tap of 0");
    endtask

    // a bright tone on pixel 1, then on pixel 3: odd pixels alone saturate
    task saturation_odd_pixels();
      swath sw;

      sw = point_swath(4, 1);
      fill_tone(sw, 3, 1, 20000, 0);
      set_tap(0, 3, 9830);
      prepare(sw);
      sw.compute();
      if (sw.input_saturations == 0 || sw.low_clamps + sw.high_clamps != 0 || sw.saturation_lanes[0] + sw.saturation_lanes[2] != 0)
        fail($sformatf("pixel 1 tone: %0d input saturations, %0d clamps, %0d on even pixels", sw.input_saturations,
                       sw.low_clamps + sw.high_clamps, sw.saturation_lanes[0] + sw.saturation_lanes[2]));
      saturation_swath(sw, "input saturation on pixel 1 alone");

      sw = point_swath(8, 1);
      fill_tone(sw, 3, 3, 30000, 0);
      set_tap(0, 3, 32767);
      prepare(sw);
      sw.compute();
      if (sw.high_clamps == 0 || sw.input_saturations + sw.low_clamps != 0 || sw.saturation_lanes[0] + sw.saturation_lanes[2] != 0)
        fail($sformatf("pixel 3 tone: %0d high clamps, %0d other events, %0d on even pixels", sw.high_clamps,
                       sw.input_saturations + sw.low_clamps, sw.saturation_lanes[0] + sw.saturation_lanes[2]));
      saturation_swath(sw, "output clamp on pixel 3 alone");
    endtask

    // SATURATED left set by a swath, against the other bits, the enables, an APB
    // reset, a refused swath and a swath that saturates nowhere
    task saturation_held();
      swath sw;
      swath refused;
      expect_register(address_status, status_saturated);
      hold_irq(1'b0, 8, "SATURATED set, not enabled");
      write_register(address_status, status_busy | status_done | status_refused | status_frame_error);
      write_register(address_status, 0);
      expect_register(address_status, status_saturated);
      set_irq_enable(status_saturated);
      expect_register(address_irq_enable, status_saturated);
      wait_irq(1'b1, 8, "SATURATED enabled");
      set_irq_enable(status_done | status_refused | status_frame_error);
      wait_irq(1'b0, 8, "SATURATED not enabled");
      set_irq_enable(status_saturated);
      wait_irq(1'b1, 8, "SATURATED enabled again");

      @(negedge bus.pclk);
      bus.presetn = 1'b0;
      @(posedge bus.pclk);
      repeat (4) begin
        @(posedge bus.pclk);
        if (seen_irq)
          fail("irq high while the APB side is in reset");
      end
      @(negedge bus.pclk);
      bus.presetn = 1'b1;
      wait_irq(1'b1, 4, "SATURATED enabled, after the APB reset");
      expect_register(address_status, status_saturated);
      expect_register(address_irq_enable, status_saturated);

      refused = new_swath(8, 0, 0, 0, 32'h00100000, 0, 32'hC0804000);
      configure(refused);
      start_swath(refused, 1'b0);
      expect_register(address_status, status_saturated | status_refused);
      write_register(address_status, status_refused);
      expect_register(address_status, status_saturated);

      sw = point_swath(2, 2);
      for (int r = 0; r < 8; r++)
        flat_line(sw, r, 64'sd5000000 * (r + 1));
      for (int t = 0; t < taps; t++) begin
        set_tap(0, t, 1000 + 1000 * (t % 4));
        set_tap(1, t, 2048);
      end
      prepare(sw);
      expect_model(sw, "no saturation", 0, 0, 0);
      saturation_swath(sw, "a swath that saturates nowhere, SATURATED held from before", status_saturated);
      set_irq_enable(status_done);
    endtask

    // every pixel of every line bright, since a chirp has a flat transform
    function swath bright_swath(int range_lines);
      swath sw;
      real angle;
      sw = new_swath(range_lines, range_lines, 0, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      for (int i = 0; i < points; i++)
        sw.window[i] = 16'h8000;
      for (int r = 0; r < range_lines; r++)
        for (int l = 0; l < looks; l++)
          for (int i = 0; i < points; i++) begin
            angle = 3.14159265358979323846 * real'(i * i) / 64.0;
            sw.range_data[r * doppler_bins + points * l + i] = pack_sample(round_real(32767.0 * $cos(angle)),
                                                                           round_real(32767.0 * $sin(angle)));
          end
      return sw;
    endfunction

    // Clears while every issued tap saturates, in both lanes, so that some of them
    // meet a set in their cycle. The ports cannot tell which, so the bound invariant
    // saturated_set_wins judges those, and the bench the status before and after.
    task saturation_meets_clear();
      swath sw;
      longint start;
      longint taken;
      set_kernel(1.0, 1.0);
      sw = bright_swath(16);
      prepare(sw);
      sw.compute();
      foreach (sw.look_sum[i])
        if (sw.look_sum[i] <= 16777215) begin
          fail($sformatf("bright stimulus: look sum %0d of pixel %0d does not saturate", sw.look_sum[i], i % pixels));
          break;
        end
      taken = output_taken;
      start_swath(sw);
      start = cycle;
      while (output_taken - taken < line_beats) begin
        @(posedge bus.clk);
        if (cycle - start > 40000) begin
          fail("bright swath gave no ground line");
          $finish;
        end
      end
      expect_register(address_status, status_busy | status_saturated);
      hold_irq(1'b0, 8, "SATURATED set in the swath, not enabled");
      set_irq_enable(status_done | status_saturated);
      wait_irq(1'b1, 8, "SATURATED enabled in the swath");
      for (int i = 0; i < 16; i++)
        write_register(address_status, status_saturated);
      set_irq_enable(status_done);
      finish_swath(sw);
    endtask

    // a core reset while taps saturate clears the bit, and the swath it ends sets it no more
    task saturation_reset(input int length, input int delay);
      swath sw;
      longint start;
      longint taken;
      sw = bright_swath(16);
      prepare(sw);
      set_irq_enable(status_done | status_saturated);
      taken = output_taken;
      start_swath(sw);
      start = cycle;
      while (output_taken - taken < 2 * line_beats) begin
        @(posedge bus.clk);
        if (cycle - start > 40000) begin
          fail("bright swath gave no ground line before the reset");
          $finish;
        end
      end
      wait_irq(1'b1, 8, "SATURATED enabled in the swath");
      do
        @(negedge bus.clk);
      while (!(seen_m_valid && bus.m_axis_tready));
      repeat (delay) @(negedge bus.clk);
      bus.rst_n = 1'b0;
      start = cycle;
      repeat (length) @(negedge bus.clk);
      bus.rst_n = 1'b1;
      irq_enable_shadow = 0;
      watch_done = 1'b0;
      expect_register(address_status, 32'h0);
      expect_register(address_irq_enable, 32'h0);
      wait_irq(1'b0, 8, "after the core reset");
      repeat (400) @(posedge bus.clk);
      expect_register(address_status, 32'h0);
      hold_irq(1'b0, 4, "after the core reset");
      $display("saturation: core reset of %0d cycles from cycle %0d, %0d output beats of the swath taken before it", length, start,
               output_taken - taken);
    endtask

    task run_saturation();
      common_setup();
      saturation_limits();
      saturation_input_alone(status_saturated);
      saturation_held();
      saturation_output_alone();
      saturation_odd_pixels();
      saturation_meets_clear();
      saturation_reset(1, 0);
      saturation_reset(1, 3);
      saturation_reset(2, 1);
      saturation_reset(3, 2);
      set_irq_enable(status_done);
      expect_register(address_id, identifier);
      expect_register(address_status, 32'h0);
    endtask

    // first cycle of s_axis_tready or m_axis_tvalid after a reset
    task watch_quiet();
      quiet_ready_cycle = -1;
      quiet_valid_cycle = -1;
      quiet_start = cycle;
      quiet_watch = 1'b1;
      fork
        while (quiet_watch) begin
          @(posedge bus.clk);
          if (quiet_watch && seen_s_ready && quiet_ready_cycle < 0)
            quiet_ready_cycle = cycle;
          if (quiet_watch && seen_m_valid && quiet_valid_cycle < 0)
            quiet_valid_cycle = cycle;
        end
      join_none
    endtask

    function void check_quiet(string what);
      quiet_watch = 1'b0;
      if (quiet_ready_cycle >= 0)
        fail($sformatf("%s: s_axis_tready high %0d cycles after the reset, with no swath started", what, quiet_ready_cycle - quiet_start));
      if (quiet_valid_cycle >= 0)
        fail($sformatf("%s: m_axis_tvalid high %0d cycles after the reset, with no swath started", what, quiet_valid_cycle - quiet_start));
    endfunction

    // rst_n is sampled low at edges delay to delay + length - 1, edge 1 being the first
    // clk edge after the pclk edge that raises the request
    task access_with_reset(input bit write, input logic [11:0] address, input logic [31:0] data, input int delay,
                           input int length, output logic [31:0] read_data, output bit error);
      wait_pclk(1);
      apb_setup_seen = 1'b0;
      fork
        apb_access(write, address, data, read_data, error);
        begin
          while (!apb_setup_seen)
            @(posedge bus.clk);
          @(posedge bus.pclk);
          @(posedge bus.clk);
          repeat (delay - 1) @(posedge bus.clk);
          @(negedge bus.clk);
          bus.rst_n = 1'b0;
          repeat (length) @(negedge bus.clk);
          bus.rst_n = 1'b1;
          watch_quiet();
        end
      join
      irq_enable_shadow = 0;
      watch_done = 1'b0;
    endtask

    function string reset_edges(int delay, int length);
      if (length == 1)
        return $sformatf("rst_n sampled low at edge %0d", delay);
      return $sformatf("rst_n sampled low at edges %0d to %0d", delay, delay + length - 1);
    endfunction

    // the one edge that every reset answered with pslverr covers and every other misses, or -1
    function int sampling_edge(int delays[$], int lengths[$], bit errors[$]);
      bit consistent;
      for (int candidate = 1; candidate <= 40; candidate++) begin
        consistent = 1'b1;
        foreach (delays[i])
          if (errors[i] != (delays[i] <= candidate && candidate < delays[i] + lengths[i]))
            consistent = 1'b0;
        if (consistent)
          return candidate;
      end
      return -1;
    endfunction

    function string error_pattern(int delays[$], int lengths[$], bit errors[$], int length);
      string pattern;
      pattern = "";
      foreach (delays[i])
        if (lengths[i] == length)
          pattern = {pattern, $sformatf(" %0d:%0d", delays[i], errors[i])};
      return pattern;
    endfunction

    // a write made after the reset still takes its lower half from the held register,
    // which the reset keeps
    task coefficient_trial(input coefficient_access kind, input int delay, input int length, input int number,
                           output bit error);
      int word;
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] read_data;
      logic [31:0] expected_data;
      logic [63:0] old_word;
      logic [63:0] expected;
      logic [63:0] after;
      string what;
      word = (number * 37 + 5) % (2 * phases);
      old_word = coefficient_shadow[word];
      value = (32'(number) * 32'h9E3779B1) ^ 32'h5A5A0F0F;
      address = address_coefficient + 12'(8 * word + ((kind == coefficient_low_read) ? 0 : 4));
      what = $sformatf("coef_reset trial %0d, %s of word %0d with %s after the request", number, kind.name(), word,
                       reset_edges(delay, length));
      if (kind == coefficient_high_write) begin
        write_register(address_coefficient + 12'(8 * word), ~value);
        coefficient_held = ~value;
        access_with_reset(1'b1, address, value, delay, length, read_data, error);
        expected = error ? old_word : {value, coefficient_held};
      end
      else begin
        access_with_reset(1'b0, address, 32'h0, delay, length, read_data, error);
        expected = old_word;
        expected_data = error ? 32'h0 : (address[2] ? old_word[63:32] : old_word[31:0]);
        if (read_data !== expected_data)
          fail($sformatf("%s: pslverr %0d, read returned %h, expected %h", what, error, read_data, expected_data));
      end
      read_register(address_coefficient + 12'(8 * word), after[31:0]);
      read_register(address_coefficient + 12'(8 * word + 4), after[63:32]);
      quiet_watch = 1'b0;
      if (after !== expected)
        fail($sformatf("%s: pslverr %0d, word reads %h afterwards, expected %h (before the access %h)", what, error, after,
                       expected, old_word));
      coefficient_shadow[word] = after;
    endtask

    task run_coef_reset();
      apb_transfer burst[$];
      int delays[$];
      int lengths[$];
      bit errors[$];
      bit error;
      int number;
      int edge_sampled;
      common_setup();

      // every word written, and read back after the trials
      for (int w = 0; w < 2 * phases; w++) begin
        coefficient_shadow[w] = {32'(w * 2246822519 + 3), 32'(w * 3266489917 + 11)};
        coefficient_shadow_known[w] = 1'b1;
        burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * w), coefficient_shadow[w][31:0]));
        burst.push_back(transfer(1'b1, address_coefficient + 12'(8 * w + 4), coefficient_shadow[w][63:32]));
      end
      coefficient_held = coefficient_shadow[2 * phases - 1][31:0];
      apb_burst(burst, "coef_reset, words written");

      // resets of 1 to 3 cycles from before the decode to after the macro access
      number = 0;
      for (int delay = 1; delay <= 9; delay++)
        for (int length = 1; length <= 3; length++)
          for (int kind = 0; kind < 3; kind++) begin
            coefficient_trial(coefficient_access'(kind), delay, length, number, error);
            delays.push_back(delay);
            lengths.push_back(length);
            errors.push_back(error);
            number++;
          end

      // one sampling edge
      edge_sampled = sampling_edge(delays, lengths, errors);
      if (edge_sampled < 0)
        for (int length = 1; length <= 3; length++)
          fail($sformatf("coef_reset: pslverr follows no single sampling edge, resets of %0d cycles (delay:pslverr)%s", length,
                         error_pattern(delays, lengths, errors, length)));
      else if (edge_sampled > 6)
        fail($sformatf("coef_reset: requests sampled at edge %0d, too late for the trials to follow the decode", edge_sampled));
      $display("coef_reset: %0d trials, requests sampled in reset when rst_n is sampled low at edge %0d after the request", number,
               edge_sampled);

      // no other word changed
      burst.delete();
      for (int w = 0; w < 2 * phases; w++) begin
        burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w), coefficient_shadow[w][31:0]));
        burst.push_back(transfer(1'b0, address_coefficient + 12'(8 * w + 4), coefficient_shadow[w][63:32]));
      end
      apb_burst(burst, "coef_reset, every word after the trials");
      set_irq_enable(status_done);
    endtask

    // START met by a core reset after its sampling
    task start_reset_trial(swath sw, input string name, input int delay, input int length, input int number);
      apb_transfer burst[$];
      logic [31:0] status;
      logic [31:0] read_data;
      bit error;
      string what;
      what = $sformatf("start_reset trial %0d, %s, %s after the START request", number, name, reset_edges(delay, length));
      burst.push_back(transfer(1'b1, address_range_lines, sw.range_lines));
      burst.push_back(transfer(1'b1, address_ground_lines, sw.ground_lines));
      burst.push_back(transfer(1'b1, address_shift, sw.shift));
      burst.push_back(transfer(1'b1, address_step, sw.step));
      burst.push_back(transfer(1'b1, address_step_change, sw.step_change));
      apb_burst(burst, {what, ", settings"});
      access_with_reset(1'b1, address_control, 32'h1, delay, length, read_data, error);
      if (error)
        fail($sformatf("%s: answered with pslverr, though sampled before the reset", what));
      read_register(address_status, status);
      if (status !== 32'h0)
        fail($sformatf("%s: STATUS %h after the reset, expected 0", what, status));
      burst.delete();
      burst.push_back(transfer(1'b0, address_range_lines, 128));
      burst.push_back(transfer(1'b0, address_ground_lines, 128));
      burst.push_back(transfer(1'b0, address_shift, 0));
      burst.push_back(transfer(1'b0, address_position, 0));
      burst.push_back(transfer(1'b0, address_step, 32'h00100000));
      burst.push_back(transfer(1'b0, address_step_change, 0));
      burst.push_back(transfer(1'b0, address_offsets, 32'hC0804000));
      burst.push_back(transfer(1'b0, address_irq_enable, 0));
      apb_burst(burst, {what, ", settings after the reset"});
      check_quiet(what);
      if (status[0])
        core_reset(2);
    endtask

    // a first step of -1 bin, a final step below 0, and a check that passes
    function swath start_reset_swath(int index);
      case (index)
        0: return new_swath(7, 2047, 9, 32'h0, 32'hFFF00000, 32'h0, 32'hC0804000);
        1: return new_swath(7, 2047, 9, 32'h0, 32'h00100000, 32'hFFFFF000, 32'hC0804000);
        default: return new_swath(7, 2047, 9, 32'h0, 32'h00100000, 32'h0, 32'hC0804000);
      endcase
    endfunction

    function string start_reset_name(int index);
      case (index)
        0: return "S0 of -1 bin";
        1: return "final step below 0";
        default: return "check passing";
      endcase
    endfunction

    task run_start_reset();
      swath sw;
      int delays[$];
      int lengths[$];
      bit errors[$];
      logic [31:0] read_data;
      bit error;
      int edge_sampled;
      int number;
      common_setup();

      // the sampling edge, from P0 writes met by one-cycle resets
      for (int delay = 1; delay <= 6; delay++) begin
        access_with_reset(1'b1, address_position, 32'h00123000, delay, 1, read_data, error);
        quiet_watch = 1'b0;
        delays.push_back(delay);
        lengths.push_back(1);
        errors.push_back(error);
      end
      edge_sampled = sampling_edge(delays, lengths, errors);
      if (edge_sampled < 0) begin
        fail($sformatf("start_reset: pslverr follows no single sampling edge (delay:pslverr)%s", error_pattern(delays, lengths, errors, 1)));
        edge_sampled = 2;
      end
      write_register(address_position, 0);

      for (int i = 0; i < 3; i++) begin
        sw = start_reset_swath(i);
        if (sw.refused() != (i < 2))
          fail($sformatf("start_reset: the model %s the swath with %s", sw.refused() ? "refuses" : "accepts", start_reset_name(i)));
      end

      // resets from the edge after the sampling until well past the decision
      number = 0;
      for (int delay = edge_sampled + 1; delay <= edge_sampled + 36; delay++)
        for (int length = 1; length <= 4; length++)
          if (length == 1 || delay % 4 == 0)
            for (int i = 0; i < 3; i++) begin
              start_reset_trial(start_reset_swath(i), start_reset_name(i), delay, length, number);
              number++;
            end
      $display("start_reset: %0d trials, START sampled at edge %0d after the request", number, edge_sampled);

      // a fresh START on the kept tables
      set_irq_enable(status_done);
      sw = new_swath(7, 9, 9, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw);
      finish_swath(sw);
    endtask

    task expect_start_refused(swath sw, input string name);
      logic [31:0] status;
      if (!sw.refused())
        fail($sformatf("position_wrap, %s: the model accepts the swath", name));
      configure(sw);
      write_register(address_control, 32'h1);
      read_register(address_status, status);
      if (status !== status_refused)
        fail($sformatf("position_wrap, %s: START expected to be refused, STATUS %h", name, status));
      if (status[0]) begin
        core_reset(2);
        irq_enable_shadow = 0;
        watch_done = 1'b0;
        set_irq_enable(status_done);
      end
      else if (status[2]) begin
        write_register(address_status, status_refused);
      end
      $display("position_wrap: %s, STATUS %h after START", name, status);
    endtask

    task expect_start_accepted(swath sw, input string name);
      if (sw.refused())
        fail($sformatf("position_wrap, %s: the model refuses the swath", name));
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw);
      finish_swath(sw);
      $display("position_wrap: %s, accepted and checked", name);
    endtask

    task run_position_wrap();
      common_setup();

      // the position reaches 2^31 at ground line 2, which would take k back to -2048
      expect_start_refused(new_swath(128, 9, 3, 32'h0, 32'h40000000, 32'h0, 32'hC0804000), "step of 1024 bins over 9 lines");

      // the step passes 2^31 - 1 at ground line 2 and wraps back to 1 bin at line 4
      expect_start_refused(new_swath(12, 5, 3, 32'h00300000, 32'h00100000, 32'h40000000, 32'hC0804000), "step wrapping to 1 bin");

      // last position exactly 2^31 - 1, then one above
      expect_start_accepted(new_swath(12, 3, 3, 32'h00300001, 32'h3FE7FFFF, 32'h0, 32'hC0804000), "last position 2^31 - 1");
      expect_start_refused(new_swath(12, 3, 3, 32'h00300002, 32'h3FE7FFFF, 32'h0, 32'hC0804000), "last position 2^31");

      // last step exactly 2^31 - 1, then one above
      expect_start_accepted(new_swath(12, 2, 3, 32'h00300000, 32'h00100000, 32'h7FEFFFFF, 32'hC0804000), "last step 2^31 - 1");
      expect_start_refused(new_swath(12, 2, 3, 32'h00300000, 32'h00100000, 32'h7FF00000, 32'hC0804000), "last step 2^31");

      // a falling step, whose term (G - 1) S0 passes 32 bits, to a last position at the limit
      expect_start_accepted(new_swath(12, 4, 3, 32'hBFFFFFFF, 32'h60000000, 32'hE0000000, 32'hC0804000), "falling step to 2^31 - 1");
      expect_start_refused(new_swath(12, 4, 3, 32'hC0000000, 32'h60000000, 32'hE0000000, 32'hC0804000), "falling step to 2^31");

      // a last step and a last position past 2^35, with the bits from 31 or 32 to 35 clear
      expect_start_refused(new_swath(12, 293, 3, 32'h80000000, 32'h63D9F600, 32'h62143BA0, 32'hC0804000), "last step 7 x 2^36 + 1,122,891,904");
      expect_start_refused(new_swath(12, 4095, 3, 32'h0, 32'h00801003, 32'h0, 32'hC0804000), "last position 2^35 + 4,090");
    endtask

    // At the start of a run this is a power-up: rst_n is high from time 0, presetn is
    // applied first, and then rst_n is low for one cycle.
    task short_power_up();
      swath sw;
      bit power_up;
      power_up = cycle == 0;
      ready_stall_until = 64'd1 << 40;
      if (power_up)
        bus.rst_n = 1'b1;
      @(negedge bus.pclk);
      bus.presetn = 1'b0;
      repeat (4) @(negedge bus.pclk);
      bus.presetn = 1'b1;
      repeat (2) @(negedge bus.pclk);
      @(negedge bus.clk);
      bus.rst_n = 1'b0;
      @(negedge bus.clk);
      bus.rst_n = 1'b1;
      if (power_up)
        $display("short_reset: power-up with presetn first, rst_n low for the one edge of cycle %0d", cycle);
      else
        $display("short_reset: presetn, then rst_n low for the one edge of cycle %0d", cycle);
      @(negedge bus.clk);
      ready_stall_until = 0;
      irq_enable_shadow = 0;
      watch_done = 1'b0;
      expect_register(address_id, identifier);
      expect_register(address_status, 32'h0);
      expect_register(address_range_lines, 128);
      expect_register(address_irq_enable, 0);
      set_irq_enable(status_done);
      load_taylor(1.0);
      set_kernel(1.0, 1.0);
      sw = new_swath(20, 20, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
      fill_random(sw, 20000);
      prepare(sw);
      start_swath(sw);
      finish_swath(sw);
    endtask

    task run_short_reset();
      swath sw;
      short_power_up();

      // one-cycle resets from input beat 700, 67 beats apart to meet each look and each cycle of a word
      for (int offset = 0; offset < 8 * 67; offset += 67) begin
        sw = new_swath(20, 20, 3, 32'h00300000, 32'h00100000, 32'h0, 32'hC0804000);
        fill_random(sw, 20000);
        prepare(sw);
        start_swath(sw);
        wait_input(700 + offset);
        @(negedge bus.clk);
        bus.rst_n = 1'b0;
        @(negedge bus.clk);
        bus.rst_n = 1'b1;
        irq_enable_shadow = 0;
        watch_done = 1'b0;
        expect_register(address_status, 32'h0);
        expect_register(address_range_lines, 128);
        set_irq_enable(status_done);
      end

      sw = new_swath(20, 20, 4, 32'h00348000, 32'h000F0000, 32'h00000800, 32'h10305070);
      fill_random(sw, 25000);
      prepare(sw);
      start_swath(sw);
      finish_swath(sw);
      $display("short_reset: eight one-cycle resets during input, then a full swath");
    endtask

    task run_part(input string name);
      case (name)
        "workload": run_workload();
        "loop": run_loop();
        "core_reset_stream": run_core_reset_stream();
        "core_reset_apb": run_core_reset_apb();
        "apb_reset": run_apb_reset();
        "framing": run_framing();
        "backpressure": run_backpressure();
        "swath_change": run_swath_change();
        "step_bounds": run_step_bounds();
        "paced": run_paced();
        "registers": run_registers();
        "random": run_random();
        "reset_mid_line": run_reset_mid_line();
        "twiddle_saturation": run_twiddle_saturation();
        "swath_handover": run_swath_handover();
        "saturation": run_saturation();
        "coef_reset": run_coef_reset();
        "start_reset": run_start_reset();
        "position_wrap": run_position_wrap();
        "short_reset": run_short_reset();
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask

    // +test takes one run or several separated by commas, made in order
    task run();
      longint limit_ns;
      string names[$];
      int first;
      void'($value$plusargs("test=%s", test));
      void'($value$plusargs("seed=%d", seed));
      first = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          names.push_back(test.substr(first, i - 1));
          first = i + 1;
        end
      fork
        sample_clk();
        sample_pclk();
        drive_input();
        check_output();
        check_reset_window();
        check_input_held();
      join_none
      limit_ns = 0;
      foreach (names[i])
        case (names[i])
          "workload", "backpressure", "swath_change", "swath_handover", "saturation": limit_ns += 120000;
          "start_reset": limit_ns += 240000;
          default: limit_ns += 80000;
        endcase
      fork
        begin
          #(real'(limit_ns));
          fail($sformatf("watchdog: run %s did not finish within %0d ns", test, limit_ns));
          $finish;
        end
      join_none
      foreach (names[i])
        run_part(names[i]);
      repeat (10) @(posedge bus.clk);
      if (expected_queue.size() != 0)
        fail($sformatf("%0d output beats never arrived", expected_queue.size()));
      $display("run %s: %0d cycles, %0d APB accesses, %0d output beats checked", test, cycle, apb_accesses, output_taken);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask
  endclass

endpackage
