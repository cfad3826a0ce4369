module mld_resample #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          busy,
  input  logic          swath_start,

  input  logic [11:0]   cfg_range_lines,
  input  logic [11:0]   cfg_ground_lines,
  input  logic [3:0]    cfg_shift,
  input  logic [31:0]   cfg_p0,
  input  logic [31:0]   cfg_s0,
  input  logic [31:0]   cfg_accel,

  input  logic [12:0]   bins_done,

  output logic [3:0]    fetch_valid,
  output logic [3:0]    fetch_half,
  output logic [31:0]   fetch_address,
  input  logic [3:0]    fetch_grant,
  input  logic [1023:0] slot_data,

  input  logic          coef_read,
  input  logic          coef_write,
  input  logic [6:0]    coef_addr,
  input  logic [63:0]   coef_wdata,
  output logic [63:0]   coef_rdata,
  output logic          coef_rvalid,

  output logic          beat_valid,
  output logic [63:0]   beat_data,
  output logic          beat_last,
  output logic          beat_user,
  input  logic          beat_taken,

  output logic [12:0]   line_limit,
  output logic          ground_done,
  output logic          saturation
);

  localparam int GROUPS = 4 / LANES;

  logic         gclk;

  logic [31:0]  head_position;
  logic [31:0]  head_step;
  logic [11:0]  head_line;
  logic         head_valid;
  logic         head_ready;
  logic         head_more;

  logic [13:0]  position_base;
  logic [13:0]  position_top;
  logic [7:0]   position_zero;
  logic [31:0]  position_rows;
  logic [12:0]  position_need;

  logic [11:0]  head_k;
  logic [7:0]   head_zero;
  logic [31:0]  head_rows;
  logic [12:0]  head_need;

  logic         take_line;
  logic         next_column;
  logic         job_waiting;

  logic         fetch_active;
  logic [3:0]   fetch_column;
  logic [11:0]  fetch_k;
  logic [7:0]   fetch_zero;
  logic [31:0]  fetch_rows;
  logic         fetch_first;
  logic         fetch_last;
  logic [7:0]   fetch_pending;
  logic         fetch_idle;
  logic [7:0]   slot_granted;

  logic [7:0]   slot_reserved;
  logic [7:0]   slot_ready;
  logic [7:0]   slot_landed;
  logic [3:0]   land_first;
  logic [3:0]   land_first_half;
  logic [3:0]   land_second;
  logic [3:0]   land_second_half;

  logic [127:0] line_coefficients;
  logic         line_ready;

  logic         take_job;
  logic         mac_active;
  logic [2:0]   mac_tap;
  logic         mac_group;
  logic [7:0]   mac_zero;
  logic [3:0]   mac_column;
  logic         mac_first;
  logic         mac_last;
  logic [1:0]   mac_rotation;
  logic [127:0] mac_coefficients;
  logic [1:0]   credit;

  logic [2:0]   tap_slot;
  logic         tap_zero;
  logic         column_start;
  logic         group_last;
  logic         issue;
  logic         tap_done;
  logic         job_done;
  logic [7:0]   slot_consumed;

  logic         issue_valid;
  logic         issue_first;
  logic         issue_group;
  logic [31:0]  issue_sum [LANES];
  logic [15:0]  issue_coefficient;
  logic [3:0]   issue_flags;
  logic [3:0]   convert_flags;
  logic [3:0]   product_flags;
  logic         convert_group;
  logic         product_group;
  logic         total_valid;
  logic [LANES-1:0] lane_input_saturated;
  logic [LANES-1:0] lane_output_clamped;
  logic         total_group;
  logic [3:1]   total_flags;

  logic [31:0]  round_mask;
  logic [15:0]  pixel [LANES];

  logic         line_open;
  logic [11:0]  release_k;
  logic [12:0]  release_limit;
  logic [12:0]  line_limit_register;
  logic         beat_ground_last;
  logic         ground_done_register;

  function automatic logic [12:0] window_limit(input logic [11:0] k);
    logic [13:0] limit;

    // release is k - 3, and the window holds 64 range lines beyond it
    limit = {{2{k[11]}}, k} + 14'd61;
    window_limit = limit[13] ? 13'd0 : limit[12:0];
  endfunction

  mld_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // tap window of the head line
  assign position_base = {{2{head_position[31]}}, head_position[31:20]} - 14'd3;
  assign position_top = position_base + 14'd7;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [1:0]  offset;
      logic [13:0] bin;

      offset = 2'(slot / 2) - position_base[1:0];
      bin = position_base + {12'd0, offset} + ((slot % 2 == 1) ? 14'd4 : 14'd0);
      position_zero[slot] = bin[13] || (bin[12:0] >= {1'b0, cfg_range_lines});
      position_rows[4 * slot +: 4] = bin[5:2];
    end
  end

  // range lines that must be complete before the line starts
  always_comb begin
    if (position_top[13] || (!position_base[13] && (position_base[12:0] >= {1'b0, cfg_range_lines}))) begin
      position_need = 13'd0;
    end else if (position_top[12:0] >= {1'b0, cfg_range_lines}) begin
      position_need = {1'b0, cfg_range_lines};
    end else begin
      position_need = position_top[12:0] + 13'd1;
    end
  end

  assign head_more = head_line < cfg_ground_lines;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head_line <= '0;
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else if (swath_start) begin
      head_line <= '0;
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else if (take_line) begin
      head_line <= head_line + 12'd1;
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_valid <= 1'b1;
      head_ready <= head_valid && head_more && (bins_done >= head_need);
    end
  end

  // position recurrence
  always_ff @(posedge gclk) begin
    if (swath_start) begin
      head_position <= cfg_p0;
      head_step <= cfg_s0;
    end else if (take_line) begin
      head_position <= head_position + head_step;
      head_step <= head_step + cfg_accel;
    end
  end

  always_ff @(posedge gclk) begin
    head_k <= head_position[31:20];
    head_zero <= position_zero;
    head_rows <= position_rows;
    head_need <= position_need;
  end

  // fetch, one word column ahead of the multiplies
  assign fetch_idle = fetch_pending == 8'd0;
  assign take_line = head_ready && !job_waiting && (!fetch_active || (fetch_idle && (fetch_column == 4'd15)));
  assign next_column = fetch_active && fetch_idle && !job_waiting && (fetch_column != 4'd15);

  for (genvar bank = 0; bank < 4; bank++) begin : g_fetch
    logic want_low;
    logic want_high;

    assign want_low = fetch_pending[2 * bank] && !slot_reserved[2 * bank];
    assign want_high = fetch_pending[2 * bank + 1] && !slot_reserved[2 * bank + 1];
    assign fetch_valid[bank] = want_low || want_high;
    assign fetch_half[bank] = !want_low;
    assign fetch_address[8 * bank +: 8] = {want_low ? fetch_rows[8 * bank +: 4] : fetch_rows[8 * bank + 4 +: 4], fetch_column};
    assign slot_granted[2 * bank] = fetch_grant[bank] && want_low;
    assign slot_granted[2 * bank + 1] = fetch_grant[bank] && !want_low;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_pending <= '0;
      job_waiting <= 1'b0;
    end else if (swath_start) begin
      fetch_active <= 1'b0;
      fetch_pending <= '0;
      job_waiting <= 1'b0;
    end else if (take_line) begin
      fetch_active <= 1'b1;
      fetch_pending <= ~head_zero;
      job_waiting <= 1'b1;
    end else if (next_column) begin
      fetch_pending <= ~fetch_zero;
      job_waiting <= 1'b1;
    end else begin
      fetch_pending <= fetch_pending & ~slot_granted;
      if (take_job) begin
        job_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_line) begin
      fetch_column <= '0;
      fetch_k <= head_k;
      fetch_zero <= head_zero;
      fetch_rows <= head_rows;
      fetch_first <= head_line == 12'd0;
      fetch_last <= head_line == (cfg_ground_lines - 12'd1);
    end else if (next_column) begin
      fetch_column <= fetch_column + 4'd1;
    end
  end

  // tap word slots, reserved at the grant and ready once the read data are registered
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      land_first <= '0;
      land_second <= '0;
    end else begin
      land_first <= fetch_grant;
      land_second <= land_first;
    end
  end

  always_ff @(posedge gclk) begin
    land_first_half <= fetch_half;
    land_second_half <= land_first_half;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      slot_landed[2 * bank] = land_second[bank] && !land_second_half[bank];
      slot_landed[2 * bank + 1] = land_second[bank] && land_second_half[bank];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_reserved <= '0;
      slot_ready <= '0;
    end else if (swath_start) begin
      slot_reserved <= '0;
      slot_ready <= '0;
    end else begin
      slot_reserved <= (slot_reserved | slot_granted) & ~slot_consumed;
      slot_ready <= (slot_ready | slot_landed) & ~slot_consumed;
    end
  end

  mld_resample_coef u_coef (
    .clk               (clk),
    .rst_n             (rst_n),
    .busy              (busy),
    .line_fetch        (take_line),
    .line_phase        (head_position[19:14]),
    .line_coefficients (line_coefficients),
    .line_ready        (line_ready),
    .coef_read         (coef_read),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .coef_rvalid       (coef_rvalid)
  );

  // multiply issue, tap by tap, LANES pixels of a tap word at a time
  assign tap_slot = {mac_rotation + mac_tap[1:0], mac_tap[2]};
  assign tap_zero = mac_zero[tap_slot];
  assign column_start = (mac_tap == 3'd0) && !mac_group;
  assign group_last = (GROUPS == 1) || mac_group;
  assign issue = mac_active && (tap_zero || slot_ready[tap_slot]) && (!column_start || (credit != 2'd0));
  assign tap_done = issue && group_last;
  assign job_done = tap_done && (mac_tap == 3'd7);
  assign take_job = job_waiting && (!mac_active || job_done) && ((fetch_column != 4'd0) || line_ready);

  always_comb begin
    slot_consumed = '0;
    slot_consumed[tap_slot] = tap_done && !tap_zero;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      credit <= 2'd2;
    end else if (swath_start) begin
      mac_active <= 1'b0;
      credit <= 2'd2;
    end else begin
      if (take_job) begin
        mac_active <= 1'b1;
      end else if (job_done) begin
        mac_active <= 1'b0;
      end
      credit <= credit - {1'b0, issue && column_start} + {1'b0, beat_taken};
    end
  end

  always_ff @(posedge gclk) begin
    if (take_job) begin
      mac_tap <= '0;
      mac_group <= 1'b0;
      mac_zero <= fetch_zero;
      mac_column <= fetch_column;
      mac_first <= fetch_first;
      mac_last <= fetch_last;
      mac_rotation <= fetch_k[1:0] + 2'd1;
    end else if (issue) begin
      mac_group <= !group_last;
      if (group_last) begin
        mac_tap <= mac_tap + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_job && (fetch_column == 4'd0)) begin
      mac_coefficients <= line_coefficients;
    end
  end

  // tap word and coefficient to the lanes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    issue_first <= mac_tap == 3'd0;
    issue_group <= mac_group;
    issue_coefficient <= mac_coefficients[16 * mac_tap +: 16];
    issue_flags[0] <= mac_tap == 3'd7;
    issue_flags[1] <= mac_column == 4'd15;
    issue_flags[2] <= mac_first && (mac_column == 4'd0);
    issue_flags[3] <= mac_last && (mac_column == 4'd15);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lane_sums [16];

    always_comb begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int group = 0; group < GROUPS; group++) begin
          lane_sums[GROUPS * slot + group] = slot_data[128 * slot + 32 * (lane + LANES * group) +: 32];
        end
      end
      for (int entry = 8 * GROUPS; entry < 16; entry++) begin
        lane_sums[entry] = '0;
      end
    end

    always_ff @(posedge gclk) begin
      if (tap_zero) begin
        issue_sum[lane] <= '0;
      end else if (GROUPS == 1) begin
        issue_sum[lane] <= lane_sums[{1'b0, tap_slot}];
      end else begin
        issue_sum[lane] <= lane_sums[{tap_slot, mac_group}];
      end
    end

    mld_resample_lane #(
      .GROUPS (GROUPS)
    ) u_lane (
      .clk               (gclk),
      .rst_n             (rst_n),
      .shift             (cfg_shift),
      .round_mask        (round_mask),
      .issue_valid       (issue_valid),
      .issue_first       (issue_first),
      .issue_sum         (issue_sum[lane]),
      .issue_coefficient (issue_coefficient),
      .pixel             (pixel[lane]),
      .input_saturated   (lane_input_saturated[lane]),
      .output_clamped    (lane_output_clamped[lane])
    );
  end

  // rounding mask of the shift, static through a swath
  always_ff @(posedge gclk) begin
    round_mask <= (cfg_shift >= 4'd2) ? ((32'd1 << (cfg_shift - 4'd1)) - 32'd1) : 32'd0;
  end

  // beat flags alongside the lanes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      convert_flags <= '0;
      product_flags <= '0;
      total_valid <= 1'b0;
    end else begin
      convert_flags <= issue_valid ? issue_flags : 4'd0;
      product_flags <= convert_flags;
      total_valid <= product_flags[0];
    end
  end

  always_ff @(posedge gclk) begin
    total_flags <= product_flags[3:1];
  end

  always_ff @(posedge gclk) begin
    convert_group <= issue_group;
    product_group <= convert_group;
    total_group <= product_group;
  end

  // output beat
  always_ff @(posedge gclk) begin
    if (total_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((GROUPS == 1) || !total_group) begin
          beat_data[16 * lane +: 16] <= pixel[lane];
        end else begin
          beat_data[16 * (lane + LANES) +: 16] <= pixel[lane];
        end
      end
      beat_last <= total_flags[1];
      beat_user <= total_flags[2];
      beat_ground_last <= total_flags[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ground_done_register <= 1'b0;
    end else if (swath_start) begin
      beat_valid <= 1'b0;
      ground_done_register <= 1'b0;
    end else begin
      beat_valid <= total_valid && ((GROUPS == 1) || total_group);
      if (beat_valid && beat_ground_last) begin
        ground_done_register <= 1'b1;
      end
    end
  end

  // the registers of the previous swath are held while the clock is gated
  assign ground_done = ground_done_register && !swath_start;

  // saturation events: a tap issued to a lane that saturates at the lane's input, or a
  // pixel taken from a lane whose output clamp acts. The register block takes them on the
  // free clock at the end of the cycle in which the tap is issued or the pixel taken.
  assign saturation = (issue_valid && (|lane_input_saturated)) || (total_valid && (|lane_output_clamped));

  // window release toward the line buffer
  assign line_open = fetch_active && !(fetch_idle && (fetch_column == 4'd15));
  assign release_k = line_open ? fetch_k : head_position[31:20];
  assign release_limit = window_limit(release_k);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      line_limit_register <= '0;
    end else if (swath_start) begin
      line_limit_register <= window_limit(cfg_p0[31:20]);
    end else if (!line_open && !head_more) begin
      line_limit_register <= 13'h1fff;
    end else begin
      line_limit_register <= release_limit;
    end
  end

  assign line_limit = swath_start ? 13'd0 : line_limit_register;

endmodule
