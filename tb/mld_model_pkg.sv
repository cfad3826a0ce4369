package mld_model_pkg;

  localparam int doppler_bins = 256;
  localparam int points = 64;
  localparam int looks = 4;
  localparam int pixels = 64;
  localparam int line_beats = 16;
  localparam int phases = 64;
  localparam int taps = 8;
  localparam bit [31:0] identifier = 32'h4D4C4402;

  // register map
  localparam bit [11:0] address_id = 12'h000;
  localparam bit [11:0] address_control = 12'h004;
  localparam bit [11:0] address_status = 12'h008;
  localparam bit [11:0] address_irq_enable = 12'h00C;
  localparam bit [11:0] address_range_lines = 12'h010;
  localparam bit [11:0] address_ground_lines = 12'h014;
  localparam bit [11:0] address_shift = 12'h018;
  localparam bit [11:0] address_position = 12'h01C;
  localparam bit [11:0] address_step = 12'h020;
  localparam bit [11:0] address_step_change = 12'h024;
  localparam bit [11:0] address_offsets = 12'h028;
  localparam bit [11:0] address_window = 12'h400;
  localparam bit [11:0] address_coefficient = 12'h800;

  localparam bit [31:0] status_busy = 32'h1;
  localparam bit [31:0] status_done = 32'h2;
  localparam bit [31:0] status_refused = 32'h4;
  localparam bit [31:0] status_frame_error = 32'h8;
  localparam bit [31:0] status_saturated = 32'h10;
  localparam bit [31:0] irq_enable_bits = 32'h1E;

  // rounding and saturation
  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint usat(longint value, int width);
    longint high;
    high = (64'sd1 <<< width) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint signed16(bit [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int bit_reverse6(int index);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++)
      result = result | (((index >> b) & 1) << (5 - b));
    return result;
  endfunction

  // no twiddle value lies on a half, so the rounding direction of ties is moot
  function automatic longint round_real(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic longint twiddle_real(int n, int span);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(n) / real'(2 * span);
    return round_real(16384.0 * $cos(angle));
  endfunction

  function automatic longint twiddle_imag(int n, int span);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(n) / real'(2 * span);
    return round_real(16384.0 * $sin(angle));
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function longint noise(int amplitude);
      return longint'(below(2 * amplitude + 1)) - amplitude;
    endfunction
  endclass

  // Taylor window, peak scaled to the given gain with 1.0 at 32768
  function automatic bit [15:0] taylor_entry(int index, int sidelobe_db, int near_lobes, real gain);
    real a;
    real spread;
    real weight;
    real peak;
    real factor[10];
    real numerator;
    real denominator;
    real sample;
    a = $acosh($pow(10.0, real'(sidelobe_db) / 20.0)) / 3.14159265358979323846;
    spread = real'(near_lobes * near_lobes) / (a * a + (real'(near_lobes) - 0.5) * (real'(near_lobes) - 0.5));
    for (int m = 1; m < near_lobes; m++) begin
      numerator = 1.0;
      denominator = 1.0;
      for (int n = 1; n < near_lobes; n++) begin
        numerator = numerator * (1.0 - real'(m * m) / (spread * (a * a + (real'(n) - 0.5) * (real'(n) - 0.5))));
        if (n != m)
          denominator = denominator * (1.0 - real'(m * m) / real'(n * n));
      end
      factor[m] = ((m % 2) ? 0.5 : -0.5) * numerator / denominator;
    end
    peak = 1.0;
    for (int m = 1; m < near_lobes; m++)
      peak = peak + 2.0 * factor[m];
    weight = 1.0;
    sample = (real'(index) - 31.5) / 64.0;
    for (int m = 1; m < near_lobes; m++)
      weight = weight + 2.0 * factor[m] * $cos(2.0 * 3.14159265358979323846 * real'(m) * sample);
    return 16'(usat(round_real(32768.0 * gain * weight / peak), 16));
  endfunction

  // windowed sinc interpolation kernel, taps summing to the given gain
  function automatic bit [63:0] kernel_word(int word, real gain, real width);
    int phase;
    real fraction;
    real value[taps];
    real total;
    real distance;
    real x;
    bit [63:0] result;
    phase = word / 2;
    fraction = real'(phase) / 64.0;
    total = 0.0;
    for (int t = 0; t < taps; t++) begin
      distance = real'(t - 3) - fraction;
      x = 3.14159265358979323846 * distance / width;
      value[t] = (distance == 0.0) ? 1.0 : $sin(x) / x;
      value[t] = value[t] * 0.5 * (1.0 + $cos(3.14159265358979323846 * distance / 4.5));
      total = total + value[t];
    end
    result = 0;
    for (int t = 0; t < 4; t++)
      result[16 * t +: 16] = 16'(sat(round_real(16384.0 * gain * value[4 * (word % 2) + t] / total), 16));
    return result;
  endfunction

  class swath;
    int range_lines;
    int ground_lines;
    int shift;
    bit [31:0] position;
    bit [31:0] step;
    bit [31:0] step_change;
    bit [31:0] offsets;
    bit [15:0] window[points];
    bit [63:0] coefficient[2 * phases];
    bit coefficient_known[2 * phases];

    bit [31:0] range_data[];
    bit range_last[];
    longint power[];
    longint look_sum[];
    bit [63:0] beat_data[];
    int first_full_line;
    int last_full_line;
    int saturated_sums;
    int saturated_lanes[4];
    int saturated_early;
    int lane_ties;
    int unknown_coefficients;
    int input_saturations;
    int low_clamps;
    int high_clamps;
    int saturation_lanes[4];
    longint filter_sum[];
    longint stage_peak[6];
    int stage_saturated[6];
    longint twiddle_lowest[6];
    int twiddle_at_low_limit[6];

    longint real_part[points];
    longint imag_part[points];

    function new();
      range_lines = 128;
      ground_lines = 128;
      shift = 0;
      position = 32'h0;
      step = 32'h00100000;
      step_change = 32'h0;
      offsets = 32'hC0804000;
      foreach (coefficient_known[w])
        coefficient_known[w] = 0;
    endfunction

    // no lines, a negative first or last step, or any p(n) or s(n) past 32 bits, formed exactly
    function bit refused();
      longint p;
      longint s;
      longint low;
      longint high;
      if (range_lines == 0 || ground_lines == 0)
        return 1'b1;
      low = -(64'sd1 <<< 31);
      high = (64'sd1 <<< 31) - 1;
      p = longint'($signed(position));
      s = longint'($signed(step));
      for (int n = 0; n < ground_lines; n++) begin
        if (p < low || p > high || s < low || s > high)
          return 1'b1;
        if ((n == 0 || n == ground_lines - 1) && s < 0)
          return 1'b1;
        p = p + s;
        s = s + longint'($signed(step_change));
      end
      return 1'b0;
    endfunction

    function void allocate();
      range_data = new[range_lines * doppler_bins];
      range_last = new[range_lines * doppler_bins];
      foreach (range_last[i])
        range_last[i] = (i % doppler_bins) == doppler_bins - 1;
    endfunction

    // butterfly output before and after the 18-bit limit
    function longint stage_limit(int stage, longint value, bit twiddle = 1'b0);
      longint magnitude;
      magnitude = (value < 0) ? -value : value;
      if (magnitude > stage_peak[stage])
        stage_peak[stage] = magnitude;
      if (sat(value, 18) != value)
        stage_saturated[stage]++;
      if (twiddle && value < twiddle_lowest[stage])
        twiddle_lowest[stage] = value;
      if (twiddle && sat(value, 18) == -131072)
        twiddle_at_low_limit[stage]++;
      return sat(value, 18);
    endfunction

    function void transform();
      int span;
      longint x_real;
      longint x_imag;
      longint y_real;
      longint y_imag;
      longint d_real;
      longint d_imag;
      longint w_real;
      longint w_imag;
      for (int stage = 0; stage < 6; stage++) begin
        span = 32 >> stage;
        for (int block = 0; block < points; block += 2 * span) begin
          for (int n = 0; n < span; n++) begin
            x_real = real_part[block + n];
            x_imag = imag_part[block + n];
            y_real = real_part[block + n + span];
            y_imag = imag_part[block + n + span];
            w_real = twiddle_real(n, span);
            w_imag = twiddle_imag(n, span);
            d_real = x_real - y_real;
            d_imag = x_imag - y_imag;
            real_part[block + n] = stage_limit(stage, rhe((x_real + y_real) * 16384, 15));
            imag_part[block + n] = stage_limit(stage, rhe((x_imag + y_imag) * 16384, 15));
            real_part[block + n + span] = stage_limit(stage, rhe(d_real * w_real - d_imag * w_imag, 15), 1'b1);
            imag_part[block + n + span] = stage_limit(stage, rhe(d_real * w_imag + d_imag * w_real, 15), 1'b1);
          end
        end
      end
    endfunction

    function longint tap_coefficient(int phase, int tap);
      return signed16(coefficient[2 * phase + tap / 4][16 * (tap % 4) +: 16]);
    endfunction

    // looks, detection and accumulation of one range line
    function void compute_line(int r);
      int bin;
      int offset;
      longint sample;
      longint partial;
      for (int l = 0; l < looks; l++) begin
        offset = int'(offsets[8 * l +: 8]);
        for (int i = 0; i < points; i++) begin
          bin = (offset + i) % doppler_bins;
          sample = signed16(range_data[r * doppler_bins + bin][15:0]);
          real_part[i] = sat(rhe(sample * longint'(window[i]), 13), 18);
          sample = signed16(range_data[r * doppler_bins + bin][31:16]);
          imag_part[i] = sat(rhe(sample * longint'(window[i]), 13), 18);
        end
        transform();
        for (int a = 0; a < pixels; a++)
          detect(a, r, l);
      end
      for (int a = 0; a < pixels; a++) begin
        partial = 0;
        for (int l = 0; l < looks; l++) begin
          partial = partial + power[(r * looks + l) * pixels + a];
          if (partial > 64'hFFFFFFFF) begin
            if (l < looks - 1)
              saturated_early++;
            partial = 64'hFFFFFFFF;
          end
        end
        if (partial == 64'hFFFFFFFF) begin
          saturated_sums++;
          saturated_lanes[a % 4]++;
        end
        look_sum[r * pixels + a] = partial;
      end
      for (int word = 0; word < 16; word++)
        for (int x = 0; x < 4; x++)
          for (int y = x + 1; y < 4; y++)
            if (look_sum[r * pixels + 4 * word + x] == look_sum[r * pixels + 4 * word + y])
              lane_ties++;
    endfunction

    // ground line n at position p
    function void compute_ground(int n, bit [31:0] p);
      int k;
      int phase;
      int tap_line;
      longint total;
      longint value;
      longint pixel[pixels];
      k = $signed(p) >>> 20;
      phase = int'(p[19:14]);
      for (int a = 0; a < pixels; a++) begin
        total = 0;
        for (int t = 0; t < taps; t++) begin
          tap_line = k - 3 + t;
          if (tap_line >= 0 && tap_line < range_lines) begin
            if (!coefficient_known[2 * phase + t / 4])
              unknown_coefficients++;
            value = rhe(look_sum[tap_line * pixels + a], shift);
            if (value > 16777215) begin
              input_saturations++;
              saturation_lanes[a % 4]++;
            end
            value = usat(value, 24);
            total = total + value * tap_coefficient(phase, t);
          end
        end
        filter_sum[n * pixels + a] = total;
        if (total < 0) begin
          low_clamps++;
          saturation_lanes[a % 4]++;
        end
        else if (rhe(total, 22) > 65535) begin
          high_clamps++;
          saturation_lanes[a % 4]++;
        end
        pixel[a] = usat(rhe(total, 22), 16);
      end
      for (int c = 0; c < line_beats; c++)
        beat_data[n * line_beats + c] = {16'(pixel[4 * c + 3]), 16'(pixel[4 * c + 2]), 16'(pixel[4 * c + 1]), 16'(pixel[4 * c])};
    endfunction

    function void prepare_results();
      power = new[range_lines * looks * pixels];
      look_sum = new[range_lines * pixels];
      beat_data = new[ground_lines * line_beats];
      filter_sum = new[ground_lines * pixels];
      input_saturations = 0;
      low_clamps = 0;
      high_clamps = 0;
      foreach (saturation_lanes[i])
        saturation_lanes[i] = 0;
      saturated_sums = 0;
      saturated_early = 0;
      lane_ties = 0;
      unknown_coefficients = 0;
      foreach (stage_peak[i]) begin
        stage_peak[i] = 0;
        stage_saturated[i] = 0;
        twiddle_lowest[i] = 0;
        twiddle_at_low_limit[i] = 0;
      end
      foreach (saturated_lanes[i])
        saturated_lanes[i] = 0;
    endfunction

    function void compute();
      int k;
      bit [31:0] p;
      bit [31:0] s;
      prepare_results();
      for (int r = 0; r < range_lines; r++)
        compute_line(r);
      first_full_line = -1;
      last_full_line = -1;
      p = position;
      s = step;
      for (int n = 0; n < ground_lines; n++) begin
        k = $signed(p) >>> 20;
        if (k - 3 >= 0 && k + 4 < range_lines) begin
          if (first_full_line < 0)
            first_full_line = n;
          last_full_line = n;
        end
        compute_ground(n, p);
        p = p + s;
        s = s + step_change;
      end
    endfunction

    // STATUS.SATURATED at the end of the swath
    function bit saturated();
      return input_saturations + low_clamps + high_clamps != 0;
    endfunction

    function void detect(int a, int r, int l);
      int index;
      longint i_value;
      longint q_value;
      index = bit_reverse6(a);
      i_value = real_part[index];
      q_value = imag_part[index];
      power[(r * looks + l) * pixels + a] = rhe(i_value * i_value + q_value * q_value, 4);
    endfunction
  endclass

endpackage
