module mld_resample_coef (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         busy,

  input  logic         line_fetch,
  input  logic [5:0]   line_phase,
  output logic [127:0] line_coefficients,
  output logic         line_ready,

  input  logic         coef_read,
  input  logic         coef_write,
  input  logic [6:0]   coef_addr,
  input  logic [63:0]  coef_wdata,
  output logic [63:0]  coef_rdata,
  output logic         coef_rvalid
);

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_LOW = 2'd1;
  localparam logic [1:0] READ_HIGH = 2'd2;
  localparam logic [1:0] READ_PORT = 2'd3;

  logic        fetch;
  logic        second_pending;
  logic [5:0]  second_phase;

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_address;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  logic [1:0]  request_kind;
  logic [1:0]  return_kind;

  // the resampler owns the macro while busy, the register port otherwise
  assign fetch = line_fetch && busy;

  // a register port access sampled before a core reset is still made, since the
  // responder has already granted it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= coef_read || coef_write;
      macro_we <= coef_write;
      second_pending <= 1'b0;
      request_kind <= coef_read ? READ_PORT : READ_NONE;
    end else if (fetch) begin
      macro_ce <= 1'b1;
      macro_we <= 1'b0;
      second_pending <= 1'b1;
      request_kind <= READ_LOW;
    end else if (second_pending) begin
      macro_ce <= 1'b1;
      macro_we <= 1'b0;
      second_pending <= 1'b0;
      request_kind <= READ_HIGH;
    end else if (!busy && (coef_read || coef_write)) begin
      macro_ce <= 1'b1;
      macro_we <= coef_write;
      request_kind <= coef_read ? READ_PORT : READ_NONE;
    end else begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      request_kind <= READ_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      macro_address <= {line_phase, 1'b0};
      second_phase <= line_phase;
    end else if (second_pending) begin
      macro_address <= {second_phase, 1'b1};
    end else begin
      macro_address <= coef_addr;
    end
  end

  always_ff @(posedge clk) begin
    macro_wdata <= coef_wdata;
  end

  mld_sram_128x64 u_coefficients (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // read data registers beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_kind <= request_kind == READ_PORT ? READ_PORT : READ_NONE;
      line_ready <= 1'b0;
      coef_rvalid <= return_kind == READ_PORT;
    end else begin
      return_kind <= request_kind;
      coef_rvalid <= return_kind == READ_PORT;
      if (fetch) begin
        line_ready <= 1'b0;
      end else if (return_kind == READ_HIGH) begin
        line_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((return_kind == READ_LOW) || (return_kind == READ_PORT)) begin
      line_coefficients[63:0] <= macro_rdata;
    end
    if (return_kind == READ_HIGH) begin
      line_coefficients[127:64] <= macro_rdata;
    end
  end

  assign coef_rdata = line_coefficients[63:0];

endmodule
