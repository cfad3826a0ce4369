module mld_accumulate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         busy,
  input  logic         swath_start,

  input  logic         det_valid,
  input  logic [31:0]  det_power,
  input  logic [1:0]   det_look,
  input  logic [5:0]   det_pixel,
  input  logic [11:0]  det_line,

  input  logic [511:0] bank_rdata,

  output logic         request_valid,
  output logic         request_write,
  output logic [1:0]   request_bank,
  output logic [7:0]   request_address,
  output logic [127:0] merge_data,

  output logic [12:0]  bins_done
);

  logic        gclk;

  logic        word_end;
  logic        line_end;
  logic        read_next;
  logic [3:0]  next_word;

  logic        early_valid;
  logic [31:0] early_power;
  logic [1:0]  early_lane;
  logic        early_first_look;
  logic        early_line_end;
  logic [1:0]  early_bank;
  logic [7:0]  early_address;

  logic        write_now;

  logic        merge_valid;
  logic [31:0] merge_power;
  logic [1:0]  merge_lane;
  logic [3:0]  merge_bank_select;

  logic [127:0] read_word;

  logic        request_line_end;
  logic        channel_line_end;
  logic [12:0] bins_count;

  function automatic logic [31:0] saturating_add(input logic [31:0] old_value, input logic [31:0] power);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    logic [31:0] sum;

    // parallel prefix carries, five levels for the read data that arrive late
    carry_generate = old_value & power;
    carry_propagate = old_value ^ power;
    for (int level = 0; level < 5; level++) begin
      for (int position = 31; position >= 1; position--) begin
        if (position >= (1 << level)) begin
          carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - (1 << level)]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position - (1 << level)];
        end
      end
    end
    sum = old_value ^ power ^ {carry_generate[30:0], 1'b0};
    saturating_add = carry_generate[31] ? 32'hffffffff : sum;
  endfunction

  mld_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // read request one cycle ahead of the word's first pixel
  assign word_end = det_valid && (det_pixel[1:0] == 2'd3);
  assign line_end = (det_look == 2'd3) && (det_pixel == 6'd63);
  assign read_next = word_end && !line_end && ((det_look != 2'd0) || (det_pixel == 6'd63));
  assign next_word = det_pixel[5:2] + 4'd1;

  assign write_now = early_valid && (early_lane == 2'd3);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_line_end <= 1'b0;
    end else begin
      request_valid <= read_next || write_now;
      request_write <= write_now;
      request_line_end <= write_now && early_line_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_now) begin
      request_bank <= early_bank;
      request_address <= early_address;
    end else begin
      request_bank <= det_line[1:0];
      request_address <= {det_line[5:2], next_word};
    end
  end

  // pixel delay to meet the read data
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      early_valid <= det_valid;
      merge_valid <= early_valid;
    end
  end

  always_ff @(posedge gclk) begin
    early_power <= det_power;
    early_lane <= det_pixel[1:0];
    early_first_look <= det_look == 2'd0;
    early_line_end <= line_end;
    early_bank <= det_line[1:0];
    early_address <= {det_line[5:2], det_pixel[5:2]};
  end

  always_ff @(posedge gclk) begin
    merge_power <= early_power;
    merge_lane <= early_lane;
    for (int bank = 0; bank < 4; bank++) begin
      merge_bank_select[bank] <= !early_first_look && (early_bank == 2'(bank));
    end
  end

  // one-hot bank select, all zero for look 0
  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_word = read_word | ({128{merge_bank_select[bank]}} & bank_rdata[128 * bank +: 128]);
    end
  end

  // merge register
  always_ff @(posedge gclk) begin
    if (merge_valid) begin
      if (merge_lane == 2'd0) begin
        merge_data[31:0] <= saturating_add(read_word[31:0], merge_power);
        merge_data[127:32] <= read_word[127:32];
      end else begin
        for (int lane = 1; lane < 4; lane++) begin
          if (merge_lane == 2'(lane)) begin
            merge_data[32 * lane +: 32] <= saturating_add(merge_data[32 * lane +: 32], merge_power);
          end
        end
      end
    end
  end

  // a range line is complete when its last word is written
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      channel_line_end <= 1'b0;
      bins_count <= '0;
    end else if (swath_start) begin
      channel_line_end <= 1'b0;
      bins_count <= '0;
    end else begin
      channel_line_end <= request_line_end;
      if (channel_line_end) begin
        bins_count <= bins_count + 13'd1;
      end
    end
  end

  // the count of the previous swath is held while the clock is gated
  assign bins_done = swath_start ? 13'd0 : bins_count;

  // read to write-back in exactly 5 cycles; the channel registers delay reads and writes alike
  read_written_back: assert property (@(posedge gclk) disable iff (!rst_n)
    !($past(request_valid && !request_write, 5) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5))
    || (request_valid && request_write && (request_bank == $past(request_bank, 5)) && (request_address == $past(request_address, 5))));

  write_follows_read: assert property (@(posedge gclk) disable iff (!rst_n)
    !(request_valid && request_write && !$past(early_first_look))
    || ($past(request_valid && !request_write, 5) && (request_bank == $past(request_bank, 5)) && (request_address == $past(request_address, 5))));

  // one request a cycle, and an unbroken pixel stream within a range line
  read_write_apart: assert property (@(posedge gclk) disable iff (!rst_n)
    !(read_next && write_now));

  pixels_contiguous: assert property (@(posedge gclk) disable iff (!rst_n)
    !($past(det_valid) && !$past(line_end) && $past(rst_n))
    || (det_valid && ({det_look, det_pixel} == $past({det_look, det_pixel}) + 8'd1) && (det_line == $past(det_line))));

endmodule
