module mld (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  // the chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                core_rst_n;
  logic                apb_rst_n;

  logic                req;
  logic [11:2]         req_addr;
  logic                req_write;
  logic [31:0]         req_wdata;
  logic                ack;
  logic                ack_err;
  logic [31:0]         ack_rdata;
  logic                irq_level;

  logic                busy;
  logic                swath_start;
  logic [11:0]         cfg_range_lines;
  logic [11:0]         cfg_ground_lines;
  logic [3:0]          cfg_shift;
  logic [31:0]         cfg_p0;
  logic [31:0]         cfg_s0;
  logic [31:0]         cfg_accel;
  logic [31:0]         cfg_offsets;
  logic [1023:0]       window;

  logic                coef_read;
  logic                coef_write;
  logic [6:0]          coef_addr;
  logic [63:0]         coef_wdata;
  logic [63:0]         coef_rdata;
  logic                coef_rvalid;

  logic                input_valid;
  logic [31:0]         input_data;
  logic                input_last;
  logic                input_ready;
  logic                frame_error;
  logic [12:0]         line_limit;

  logic                spectrum_valid;
  logic [31:0]         spectrum_data;
  logic                weighted_valid;
  logic signed [17:0]  weighted_real;
  logic signed [17:0]  weighted_imag;
  logic                transform_valid;
  logic signed [17:0]  transform_real;
  logic signed [17:0]  transform_imag;
  logic                look_valid;
  logic signed [17:0]  look_real;
  logic signed [17:0]  look_imag;

  logic                det_valid;
  logic [31:0]         det_power;
  logic [1:0]          det_look;
  logic [5:0]          det_pixel;
  logic [11:0]         det_line;

  logic [511:0]        bank_rdata;
  logic                request_valid;
  logic                request_write;
  logic [1:0]          request_bank;
  logic [7:0]          request_address;
  logic [127:0]        merge_data;
  logic [12:0]         bins_done;

  logic [3:0]          fetch_valid;
  logic [3:0]          fetch_half;
  logic [31:0]         fetch_address;
  logic [3:0]          fetch_grant;
  logic [1023:0]       slot_data;

  logic                beat_valid;
  logic [63:0]         beat_data;
  logic                beat_last;
  logic                beat_user;
  logic                beat_taken;
  logic                ground_done;
  logic                saturation;
  logic                out_idle;

  // resets
  mld_reset u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_n    (core_rst_n)
  );

  mld_reset u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .rst_n    (apb_rst_n)
  );

  // register interface
  mld_apb u_apb (
    .pclk      (pclk),
    .rst_n     (apb_rst_n),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_err   (ack_err),
    .ack_rdata (ack_rdata),
    .irq_level (irq_level)
  );

  mld_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_err          (ack_err),
    .ack_rdata        (ack_rdata),
    .irq_level        (irq_level),
    .busy             (busy),
    .swath_start      (swath_start),
    .cfg_range_lines  (cfg_range_lines),
    .cfg_ground_lines (cfg_ground_lines),
    .cfg_shift        (cfg_shift),
    .cfg_p0           (cfg_p0),
    .cfg_s0           (cfg_s0),
    .cfg_accel        (cfg_accel),
    .cfg_offsets      (cfg_offsets),
    .window           (window),
    .coef_read        (coef_read),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .coef_rvalid      (coef_rvalid),
    .frame_error      (frame_error),
    .bins_done        (bins_done),
    .ground_done      (ground_done),
    .out_idle         (out_idle),
    .saturation       (saturation)
  );

  // front end
  mld_stream_in u_stream_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .busy            (busy),
    .swath_start     (swath_start),
    .cfg_range_lines (cfg_range_lines),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .out_valid       (input_valid),
    .out_data        (input_data),
    .out_last        (input_last),
    .out_ready       (input_ready)
  );

  mld_line_buffer u_line_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .swath_start (swath_start),
    .cfg_offsets (cfg_offsets),
    .line_limit  (line_limit),
    .in_valid    (input_valid),
    .in_data     (input_data),
    .in_last     (input_last),
    .in_ready    (input_ready),
    .frame_error (frame_error),
    .out_valid   (spectrum_valid),
    .out_data    (spectrum_data)
  );

  mld_weight u_weight (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .swath_start (swath_start),
    .window      (window),
    .in_valid    (spectrum_valid),
    .in_data     (spectrum_data),
    .out_valid   (weighted_valid),
    .out_real    (weighted_real),
    .out_imag    (weighted_imag)
  );

  mld_ifft u_ifft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .busy      (busy),
    .in_valid  (weighted_valid),
    .in_real   (weighted_real),
    .in_imag   (weighted_imag),
    .out_valid (transform_valid),
    .out_real  (transform_real),
    .out_imag  (transform_imag)
  );

  mld_reorder u_reorder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .swath_start (swath_start),
    .in_valid    (transform_valid),
    .in_real     (transform_real),
    .in_imag     (transform_imag),
    .out_valid   (look_valid),
    .out_real    (look_real),
    .out_imag    (look_imag)
  );

  mld_detect u_detect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .swath_start (swath_start),
    .in_valid    (look_valid),
    .in_real     (look_real),
    .in_imag     (look_imag),
    .det_valid   (det_valid),
    .det_power   (det_power),
    .det_look    (det_look),
    .det_pixel   (det_pixel),
    .det_line    (det_line)
  );

  // back end
  mld_accumulate u_accumulate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .swath_start     (swath_start),
    .det_valid       (det_valid),
    .det_power       (det_power),
    .det_look        (det_look),
    .det_pixel       (det_pixel),
    .det_line        (det_line),
    .bank_rdata      (bank_rdata),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_bank    (request_bank),
    .request_address (request_address),
    .merge_data      (merge_data),
    .bins_done       (bins_done)
  );

  mld_corner_store u_corner_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_bank    (request_bank),
    .request_address (request_address),
    .merge_data      (merge_data),
    .fetch_valid     (fetch_valid),
    .fetch_half      (fetch_half),
    .fetch_address   (fetch_address),
    .fetch_grant     (fetch_grant),
    .bank_rdata      (bank_rdata),
    .slot_data       (slot_data)
  );

  mld_resample u_resample (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .busy             (busy),
    .swath_start      (swath_start),
    .cfg_range_lines  (cfg_range_lines),
    .cfg_ground_lines (cfg_ground_lines),
    .cfg_shift        (cfg_shift),
    .cfg_p0           (cfg_p0),
    .cfg_s0           (cfg_s0),
    .cfg_accel        (cfg_accel),
    .bins_done        (bins_done),
    .fetch_valid      (fetch_valid),
    .fetch_half       (fetch_half),
    .fetch_address    (fetch_address),
    .fetch_grant      (fetch_grant),
    .slot_data        (slot_data),
    .coef_read        (coef_read),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .coef_rvalid      (coef_rvalid),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_user        (beat_user),
    .beat_taken       (beat_taken),
    .line_limit       (line_limit),
    .ground_done      (ground_done),
    .saturation       (saturation)
  );

  mld_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_taken    (beat_taken),
    .out_idle      (out_idle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  assign scan_out = '0;

endmodule
