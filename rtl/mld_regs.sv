module mld_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          req,
  input  logic [11:2]   req_addr,
  input  logic          req_write,
  input  logic [31:0]   req_wdata,
  output logic          ack,
  output logic          ack_err,
  output logic [31:0]   ack_rdata,
  output logic          irq_level,

  output logic          busy,
  output logic          swath_start,
  output logic [11:0]   cfg_range_lines,
  output logic [11:0]   cfg_ground_lines,
  output logic [3:0]    cfg_shift,
  output logic [31:0]   cfg_p0,
  output logic [31:0]   cfg_s0,
  output logic [31:0]   cfg_accel,
  output logic [31:0]   cfg_offsets,
  output logic [1023:0] window,

  output logic          coef_read,
  output logic          coef_write,
  output logic [6:0]    coef_addr,
  output logic [63:0]   coef_wdata,
  input  logic [63:0]   coef_rdata,
  input  logic          coef_rvalid,

  input  logic          frame_error,
  input  logic [12:0]   bins_done,
  input  logic          ground_done,
  input  logic          out_idle,
  input  logic          saturation
);

  localparam logic [31:0] IDENTIFIER = 32'h4d4c4402;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    COEF_WAIT,
    CHECK,
    DECIDE,
    ANSWER
  } state_t;

  state_t state;
  logic req_sync;

  logic [11:2] access_addr;
  logic access_write;
  logic [31:0] access_wdata;

  logic decoding;
  logic deciding;
  logic answering;
  logic hit_low;
  logic hit_ctrl;
  logic hit_status;
  logic hit_config;
  logic hit_window;
  logic hit_coef;
  logic mapped;
  logic refused;
  logic access_error;
  logic granted_write;
  logic granted_read;
  logic start_requested;
  logic [31:0] read_value;
  logic [31:0] read_value_q;
  logic [15:0] window_read_q;
  logic window_selected_q;
  logic [31:0] answer_value;
  logic error_q;

  logic window_write_q;
  logic [63:0] window_select_q;
  logic [10:3] config_select_q;
  logic coef_low_write_q;
  logic status_write_q;
  logic [31:0] coef_low_hold;
  logic [63:0][15:0] window_table;
  logic [3:1] irq_enable;
  logic status_done;
  logic status_refused;
  logic status_frame_error;
  logic status_saturated;
  logic irq_enable_saturated;
  logic [4:0] status;
  logic finished;

  logic [47:0] check_addend;
  logic [11:0] check_multiplier;
  logic [11:0] check_series_multiplier;
  logic [3:0][11:0] check_sum;
  logic [3:0][11:0] check_series;
  logic [3:0][12:0] check_chunk_sum;
  logic [3:0][12:0] check_series_chunk_sum;
  logic [3:1] check_carry;
  logic [3:1] check_series_carry;
  logic [3:0] check_carry_in;
  logic [3:0] check_series_carry_in;
  logic check_done;
  logic check_position;
  logic step_fail;
  logic position_fail;
  logic check_reset;
  logic start_fail;

  logic window_enable;
  logic config_enable;
  logic window_clk;
  logic config_clk;

  // responder, outside rst_n: it follows the synchronized request alone
  mld_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      state <= IDLE;
      ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          state <= DECODE;
        end
        DECODE: begin
          if (granted_read && hit_coef) begin
            state <= COEF_WAIT;
          end
          else if (start_requested) begin
            state <= CHECK;
          end
          else begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= ANSWER;
          ack <= 1'b1;
        end
        COEF_WAIT: begin
          if (answering) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        CHECK: begin
          if (check_done && check_position) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= ANSWER;
          ack <= 1'b1;
        end
        ANSWER: begin
          state <= ANSWER;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // address decode
  assign decoding = state == DECODE;
  assign hit_low = access_addr[11:6] == '0;
  assign hit_ctrl = hit_low && access_addr[5:2] == 4'h1;
  assign hit_status = hit_low && access_addr[5:2] == 4'h2;
  assign hit_config = hit_low && access_addr[5:2] >= 4'h4 && access_addr[5:2] <= 4'ha;
  assign hit_window = access_addr[11:8] == 4'b0100;
  assign hit_coef = access_addr[11:10] == 2'b10;
  assign mapped = (hit_low && access_addr[5:2] <= 4'ha) || hit_window || hit_coef;

  // a request met in core reset is answered with an error and changes nothing
  assign refused = busy && (access_write ? (hit_ctrl || hit_config || hit_window || hit_coef) : hit_coef);
  assign access_error = !rst_n || !mapped || refused;
  assign granted_write = decoding && !access_error && access_write;
  assign granted_read = decoding && !access_error && !access_write;
  assign start_requested = granted_write && hit_ctrl && access_wdata[0];

  // read data
  assign status = {status_saturated, status_frame_error, status_refused, status_done, busy};

  always_comb begin
    read_value = '0;
    if (hit_low) begin
      case (access_addr[5:2])
        4'h0: read_value = IDENTIFIER;
        4'h2: read_value[4:0] = status;
        4'h3: read_value[4:1] = {irq_enable_saturated, irq_enable};
        4'h4: read_value[11:0] = cfg_range_lines;
        4'h5: read_value[11:0] = cfg_ground_lines;
        4'h6: read_value[3:0] = cfg_shift;
        4'h7: read_value = cfg_p0;
        4'h8: read_value = cfg_s0;
        4'h9: read_value = cfg_accel;
        4'ha: read_value = cfg_offsets;
        default: read_value = '0;
      endcase
    end
  end

  // action strobes, valid in the cycle after decode
  always_ff @(posedge clk) begin
    window_write_q <= granted_write && hit_window;
    for (int index = 0; index < 64; index++) begin
      window_select_q[index] <= granted_write && hit_window && access_addr[7:2] == 6'(index);
    end
    coef_low_write_q <= granted_write && hit_coef && !access_addr[2];
    coef_write <= granted_write && hit_coef && access_addr[2];
    coef_read <= granted_read && hit_coef;
    status_write_q <= granted_write && hit_status;
    for (int index = 3; index <= 10; index++) begin
      config_select_q[index] <= granted_write && hit_low && access_addr[5:2] == 4'(index);
    end
    if (decoding) begin
      error_q <= access_error;
      read_value_q <= granted_read ? read_value : '0;
      window_read_q <= window_table[access_addr[7:2]];
      window_selected_q <= granted_read && hit_window;
    end
  end

  assign coef_addr = access_addr[9:3];
  assign coef_wdata = {access_wdata, coef_low_hold};

  // answer
  assign answering = state == EXECUTE || state == DECIDE || (state == COEF_WAIT && coef_rvalid);

  always_comb begin
    answer_value = read_value_q;
    if (window_selected_q) begin
      answer_value[15:0] = window_read_q;
    end
    if (state == COEF_WAIT) begin
      answer_value = '0;
      if (coef_rvalid) begin
        answer_value = access_addr[2] ? coef_rdata[63:32] : coef_rdata[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && answering) begin
      ack_err <= error_q;
      ack_rdata <= answer_value;
    end
  end

  // swath check, in two passes of shift and add with one multiplier bit a cycle.
  // The first forms s(G - 1) = S0 + ACCEL x (G - 1) and 2 S0 + ACCEL x (G - 2), the
  // second 2 p(G - 1) = 2 P0 + (G - 1) x (2 S0 + ACCEL x (G - 2)). Each 48-bit sum is
  // kept as four 12-bit chunks, and each chunk's carry enters the next one a cycle
  // later to keep the adders short. A pass ends once no multiplier bit and no carry
  // is left.
  assign check_carry_in = {check_carry, 1'b0};
  assign check_series_carry_in = {check_series_carry, 1'b0};

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      check_chunk_sum[chunk] = check_sum[chunk] + (check_multiplier[0] ? check_addend[12 * chunk +: 12] : 12'd0)
        + 12'(check_carry_in[chunk]);
      check_series_chunk_sum[chunk] = check_series[chunk]
        + (check_series_multiplier[0] ? check_addend[12 * chunk +: 12] : 12'd0) + 12'(check_series_carry_in[chunk]);
    end
  end

  assign check_done = check_multiplier == '0 && check_series_multiplier == '0 && check_carry == '0
    && check_series_carry == '0;

  always_ff @(posedge clk) begin
    if (decoding) begin
      check_sum <= 48'($signed(cfg_s0));
      check_series <= 48'($signed({cfg_s0, 1'b0}));
      check_carry <= '0;
      check_series_carry <= '0;
      check_addend <= 48'($signed(cfg_accel));
      check_multiplier <= cfg_ground_lines - 12'd1;
      check_series_multiplier <= cfg_ground_lines - 12'd2;
      check_position <= 1'b0;
    end
    else if (state == CHECK && check_done && !check_position) begin
      check_sum <= 48'($signed({cfg_p0, 1'b0}));
      check_addend <= check_series;
      check_multiplier <= cfg_ground_lines - 12'd1;
      check_position <= 1'b1;
      step_fail <= check_sum[3] != '0 || check_sum[2][11:7] != '0;
    end
    else if (state == CHECK) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        check_sum[chunk] <= check_chunk_sum[chunk][11:0];
        check_series[chunk] <= check_series_chunk_sum[chunk][11:0];
      end
      check_carry <= {check_chunk_sum[2][12], check_chunk_sum[1][12], check_chunk_sum[0][12]};
      check_series_carry <= {check_series_chunk_sum[2][12], check_series_chunk_sum[1][12], check_series_chunk_sum[0][12]};
      check_addend <= check_addend << 1;
      check_multiplier <= check_multiplier >> 1;
      check_series_multiplier <= check_series_multiplier >> 1;
    end
  end

  // s(G - 1) outside 0 to 2^31 - 1, or p(G - 1) above 2^31 - 1. With the step never
  // negative the position never falls, so these bound every s(n) and p(n) for n < G.
  assign position_fail = !check_sum[3][11] && (check_sum[3] != '0 || check_sum[2][11:8] != '0);
  assign start_fail = cfg_range_lines == '0 || cfg_ground_lines == '0 || cfg_s0[31] || step_fail || position_fail;

  // a core reset during the check cancels the decision, as it clears any write
  always_ff @(posedge clk) begin
    if (decoding) begin
      check_reset <= 1'b0;
    end
    else if (!rst_n) begin
      check_reset <= 1'b1;
    end
  end

  assign deciding = state == DECIDE && !check_reset;

  // swath control and status
  assign finished = busy && bins_done == {1'b0, cfg_range_lines} && ground_done && out_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      swath_start <= 1'b0;
      status_done <= 1'b0;
      status_refused <= 1'b0;
      status_frame_error <= 1'b0;
      status_saturated <= 1'b0;
      irq_enable_saturated <= 1'b0;
      irq_level <= 1'b0;
    end
    else begin
      swath_start <= deciding && !start_fail;
      irq_level <= |(status[4:1] & {irq_enable_saturated, irq_enable});
      if (deciding && !start_fail) begin
        busy <= 1'b1;
      end
      else if (finished) begin
        busy <= 1'b0;
      end

      // a bit set in the cycle of its clear stays set
      if (finished) begin
        status_done <= 1'b1;
      end
      else if (status_write_q && access_wdata[1]) begin
        status_done <= 1'b0;
      end
      if (deciding && start_fail) begin
        status_refused <= 1'b1;
      end
      else if (status_write_q && access_wdata[2]) begin
        status_refused <= 1'b0;
      end
      if (frame_error) begin
        status_frame_error <= 1'b1;
      end
      else if (status_write_q && access_wdata[3]) begin
        status_frame_error <= 1'b0;
      end
      if (saturation) begin
        status_saturated <= 1'b1;
      end
      else if (status_write_q && access_wdata[4]) begin
        status_saturated <= 1'b0;
      end

      // the enable of SATURATED runs on the free clock, beside the bit that it enables
      if (config_select_q[3]) begin
        irq_enable_saturated <= access_wdata[4];
      end
    end
  end

  // configuration registers, behind their own clock gate
  assign config_enable = |config_select_q || coef_low_write_q || !rst_n;

  mld_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      cfg_range_lines <= 12'd128;
      cfg_ground_lines <= 12'd128;
      cfg_shift <= '0;
      cfg_p0 <= '0;
      cfg_s0 <= 32'h00100000;
      cfg_accel <= '0;
      cfg_offsets <= 32'hc0804000;
    end
    else begin
      if (config_select_q[3]) begin
        irq_enable <= access_wdata[3:1];
      end
      if (config_select_q[4]) begin
        cfg_range_lines <= access_wdata[11:0];
      end
      if (config_select_q[5]) begin
        cfg_ground_lines <= access_wdata[11:0];
      end
      if (config_select_q[6]) begin
        cfg_shift <= access_wdata[3:0];
      end
      if (config_select_q[7]) begin
        cfg_p0 <= access_wdata;
      end
      if (config_select_q[8]) begin
        cfg_s0 <= access_wdata;
      end
      if (config_select_q[9]) begin
        cfg_accel <= access_wdata;
      end
      if (config_select_q[10]) begin
        cfg_offsets <= access_wdata;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (coef_low_write_q) begin
      coef_low_hold <= access_wdata;
    end
  end

  // window table, not reset
  assign window_enable = window_write_q || !rst_n;

  mld_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int index = 0; index < 64; index++) begin
      if (window_select_q[index]) begin
        window_table[index] <= access_wdata[15:0];
      end
    end
  end

  assign window = window_table;

endmodule
