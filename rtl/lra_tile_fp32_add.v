module lra_tile_fp32_add (
  input         clk,
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] result
);

  function [4:0] leading_zeros;
    input [26:0] value;
    integer index;
    reg [4:0] zeros_above;
    begin
      leading_zeros = 5'd27;
      zeros_above = 5'd26;
      for (index = 0; index < 27; index = index + 1) begin
        if (value[index]) begin
          leading_zeros = zeros_above;
        end
        zeros_above = zeros_above - 5'd1;
      end
    end
  endfunction

  // operand classes, a zero exponent read as zero
  wire       a_sign = a[31];
  wire [7:0] a_exponent = a[30:23];
  wire       a_zero = a_exponent == 8'd0;
  wire       a_infinite = a_exponent == 8'hff && a[22:0] == 23'd0;
  wire       a_nan = a_exponent == 8'hff && a[22:0] != 23'd0;
  wire       b_sign = b[31];
  wire [7:0] b_exponent = b[30:23];
  wire       b_zero = b_exponent == 8'd0;
  wire       b_infinite = b_exponent == 8'hff && b[22:0] == 23'd0;
  wire       b_nan = b_exponent == 8'hff && b[22:0] != 23'd0;

  wire nan = a_nan || b_nan || (a_infinite && b_infinite && a_sign != b_sign);
  wire infinite = a_infinite || b_infinite;
  wire infinite_sign = a_infinite ? a_sign : b_sign;

  // larger magnitude first
  wire       swap = b[30:0] > a[30:0];
  wire       large_sign = swap ? b_sign : a_sign;
  wire [7:0] large_exponent = swap ? b_exponent : a_exponent;
  wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  wire [23:0] large_significand = swap ? b_significand : a_significand;
  wire [23:0] small_significand = swap ? a_significand : b_significand;

  // both exponent differences in parallel with the compare
  wire [7:0] a_ahead = a_exponent - b_exponent;
  wire [7:0] b_ahead = b_exponent - a_exponent;
  wire [4:0] a_shift = a_ahead > 8'd27 ? 5'd27 : a_ahead[4:0];
  wire [4:0] b_shift = b_ahead > 8'd27 ? 5'd27 : b_ahead[4:0];

  reg        align_sign;
  reg [7:0]  align_exponent;
  reg [23:0] align_large;
  reg [23:0] align_small;
  reg [4:0]  align_shift;
  reg        align_subtract;
  reg        align_nan;
  reg        align_infinite;
  reg        align_infinite_sign;

  always @(posedge clk) begin
    align_sign <= large_sign;
    align_exponent <= large_exponent;
    align_large <= large_significand;
    align_small <= small_significand;
    align_shift <= swap ? b_shift : a_shift;
    align_subtract <= a_sign != b_sign;
    align_nan <= nan;
    align_infinite <= infinite;
    align_infinite_sign <= infinite_sign;
  end

  // align with guard, round and sticky bits, then add. The sticky bit is
  // taken from a mask beside the shifter to keep it off the shifter path.
  wire [25:0] small_kept = {align_small, 2'd0} >> align_shift;
  wire [23:0] sticky_mask;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : mask
      assign sticky_mask[bit_index] = align_shift >= bit_index + 3;
    end
  endgenerate

  wire small_sticky = (align_small & sticky_mask) != 24'd0;
  wire [26:0] small_aligned = {small_kept, small_sticky};
  wire [26:0] large_aligned = {align_large, 3'd0};
  wire [27:0] raw_sum = align_subtract ? {1'b0, large_aligned} - {1'b0, small_aligned} : {1'b0, large_aligned} + {1'b0, small_aligned};

  reg        sum_sign;
  reg [7:0]  sum_exponent;
  reg [27:0] sum;
  reg        sum_nan;
  reg        sum_infinite;
  reg        sum_infinite_sign;

  always @(posedge clk) begin
    sum_sign <= align_sign;
    sum_exponent <= align_exponent;
    sum <= raw_sum;
    sum_nan <= align_nan;
    sum_infinite <= align_infinite;
    sum_infinite_sign <= align_infinite_sign;
  end

  // normalize. A result below 2^-126 is always exact here and is flushed.
  wire [4:0] zeros = leading_zeros(sum[26:0]);
  wire [25:0] left_normalized = sum[25:0] << zeros;
  wire [25:0] normalized = sum[27] ? {sum[26:2], sum[1] || sum[0]} : left_normalized;
  wire [9:0] normalized_exponent = sum[27] ? {2'd0, sum_exponent} + 10'd1 : {2'd0, sum_exponent} - {5'd0, zeros};

  reg        round_sign;
  reg [9:0]  round_exponent;
  reg [22:0] round_fraction;
  reg        round_guard;
  reg        round_sticky;
  reg        round_zero;
  reg        round_tiny;
  reg        round_nan;
  reg        round_infinite;
  reg        round_infinite_sign;

  always @(posedge clk) begin
    round_sign <= sum_sign;
    round_exponent <= normalized_exponent;
    round_fraction <= normalized[25:3];
    round_guard <= normalized[2];
    round_sticky <= normalized[1] || normalized[0];
    round_zero <= sum == 28'd0;
    round_tiny <= normalized_exponent[9] || normalized_exponent == 10'd0;
    round_nan <= sum_nan;
    round_infinite <= sum_infinite;
    round_infinite_sign <= sum_infinite_sign;
  end

  // round to nearest even
  wire round_up = round_guard && (round_sticky || round_fraction[0]);
  wire [23:0] rounded = {1'b0, round_fraction} + {23'd0, round_up};
  wire [9:0] final_exponent = round_exponent + {9'd0, rounded[23]};
  wire overflow = !final_exponent[9] && final_exponent[8:0] >= 9'd255;
  wire [22:0] fraction = rounded[22:0];

  reg [31:0] rounded_result;
  reg [31:0] result_q;

  always @(*) begin
    if (round_nan) begin
      rounded_result = 32'h7fc00000;
    end else if (round_infinite) begin
      rounded_result = {round_infinite_sign, 8'hff, 23'd0};
    end else if (round_zero) begin
      rounded_result = 32'h00000000;
    end else if (round_tiny) begin
      rounded_result = {round_sign, 31'd0};
    end else if (overflow) begin
      rounded_result = {round_sign, 8'hff, 23'd0};
    end else begin
      rounded_result = {round_sign, final_exponent[7:0], fraction};
    end
  end

  always @(posedge clk) begin
    result_q <= rounded_result;
  end

  assign result = result_q;

endmodule
