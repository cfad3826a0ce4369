module mld_resample_lane #(
  parameter int GROUPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  shift,
  input  logic [31:0] round_mask,

  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic [31:0] issue_sum,
  input  logic [15:0] issue_coefficient,

  output logic [15:0] pixel,
  output logic        input_saturated,
  output logic        output_clamped
);

  // minus the sign weight 2^(2i+25) of every row, modulo 2^43
  localparam logic [42:0] SIGN_CONSTANT = 43'h75556000000;

  logic        convert_valid;
  logic        convert_first;
  logic [23:0] convert_value;
  logic [7:0]  convert_one;
  logic [7:0]  convert_two;
  logic [7:0]  convert_negative;

  logic        product_valid;
  logic        product_first;
  logic [42:0] product_sum;
  logic [42:0] product_carry;

  logic [42:0] total;

  logic [32:0] shifted;
  logic        sticky;
  logic        round_up;
  logic [23:0] ones;
  logic        overflow;
  logic [23:0] value;

  logic [7:0]  recode_one;
  logic [7:0]  recode_two;
  logic [7:0]  recode_negative;

  logic [42:0] rows [9];
  logic [42:0] level_one [6];
  logic [42:0] level_two [4];
  logic [42:0] level_three [3];
  logic [42:0] level_four [2];

  logic [42:0] addend;
  logic [42:0] merged_sum;
  logic [42:0] merged_carry;

  logic [20:0] quotient;
  logic        pixel_round_up;

  function automatic logic [85:0] compress(input logic [42:0] first, input logic [42:0] second, input logic [42:0] third);
    logic [42:0] sum;
    logic [41:0] majority;

    sum = first ^ second ^ third;
    majority = (first[41:0] & second[41:0]) | (first[41:0] & third[41:0]) | (second[41:0] & third[41:0]);
    compress = {majority, 1'b0, sum};
  endfunction

  // look sum to 24 bits, round half to even
  assign shifted = {issue_sum, 1'b0} >> shift;
  assign sticky = |(issue_sum & round_mask);
  assign round_up = shifted[0] && (sticky || shifted[1]);

  // increment by prefix, so the carry does not ripple after the shifter
  always_comb begin
    ones = shifted[24:1];
    for (int level = 0; level < 5; level++) begin
      for (int position = 23; position >= 1; position--) begin
        if (position >= (1 << level)) begin
          ones[position] = ones[position] & ones[position - (1 << level)];
        end
      end
    end
  end

  assign overflow = (|shifted[32:25]) || (ones[23] && round_up);
  assign value = overflow ? 24'hffffff : shifted[24:1] ^ ({ones[22:0], 1'b1} & {24{round_up}});

  // the tap's look sum saturates at the lane's input, qualified by the issue outside the lane
  assign input_saturated = overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= issue_valid;
    end
  end

  // radix-4 recoding, digit i is -2 c[2i+1] + c[2i] + c[2i-1]
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic high;
      logic middle;
      logic low;

      high = issue_coefficient[2 * digit + 1];
      middle = issue_coefficient[2 * digit];
      low = (digit == 0) ? 1'b0 : issue_coefficient[2 * digit - 1];
      recode_one[digit] = middle ^ low;
      recode_two[digit] = (high && !middle && !low) || (!high && middle && low);
      recode_negative[digit] = high;
    end
  end

  always_ff @(posedge clk) begin
    convert_first <= issue_first;
    convert_value <= value;
    convert_one <= recode_one;
    convert_two <= recode_two;
    convert_negative <= recode_negative;
  end

  // partial products. A negative digit inverts its row and adds one at the row's lowest bit. The sign
  // bit of every row is inverted in place, and one constant row makes up for the sign extensions.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [24:0] magnitude;

      magnitude = ({25{convert_one[digit]}} & {1'b0, convert_value}) | ({25{convert_two[digit]}} & {convert_value, 1'b0});
      rows[digit] = {17'd0, !convert_negative[digit], magnitude ^ {25{convert_negative[digit]}}} << (2 * digit);
    end
    rows[8] = SIGN_CONSTANT;
    for (int digit = 0; digit < 8; digit++) begin
      rows[8][2 * digit] = convert_negative[digit];
    end
  end

  // carry-save tree
  always_comb begin
    for (int triple = 0; triple < 3; triple++) begin
      {level_one[2 * triple + 1], level_one[2 * triple]} = compress(rows[3 * triple], rows[3 * triple + 1], rows[3 * triple + 2]);
    end

    for (int triple = 0; triple < 2; triple++) begin
      {level_two[2 * triple + 1], level_two[2 * triple]} = compress(level_one[3 * triple], level_one[3 * triple + 1], level_one[3 * triple + 2]);
    end

    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];

    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= convert_first;
    product_sum <= level_four[0];
    product_carry <= level_four[1];
  end

  // the two pixel groups of a lane alternate, so the running total of a group is the older register
  if (GROUPS == 1) begin : g_single
    assign addend = product_first ? '0 : total;
  end else begin : g_pair
    logic [42:0] total_previous;

    always_ff @(posedge clk) begin
      if (product_valid) begin
        total_previous <= total;
      end
    end

    assign addend = product_first ? '0 : total_previous;
  end

  assign {merged_carry, merged_sum} = compress(addend, product_sum, product_carry);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      total <= merged_sum + merged_carry;
    end
  end

  // pixel, round half to even and clamp to 16 bits
  assign quotient = total[42:22];
  assign pixel_round_up = total[21] && ((|total[20:0]) || quotient[0]);

  // the output clamp takes the pixel: a negative sum, or a rounded value above 65535
  assign output_clamped = quotient[20] || (|quotient[19:16]) || ((&quotient[15:0]) && pixel_round_up);

  always_comb begin
    if (quotient[20]) begin
      pixel = 16'd0;
    end else if ((|quotient[19:16]) || ((&quotient[15:0]) && pixel_round_up)) begin
      pixel = 16'hffff;
    end else begin
      pixel = quotient[15:0] + {15'd0, pixel_round_up};
    end
  end

endmodule
