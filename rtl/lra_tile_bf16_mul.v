module lra_tile_bf16_mul (
  input  [15:0] a,
  input  [15:0] b,
  input         activation,
  output        sign,
  output [15:0] significand,
  output [9:0]  exponent,
  output        zero,
  output        infinite,
  output        nan
);

  // bf16 factor, a subnormal read as zero
  wire [7:0] a_field = a[14:7];
  wire       a_zero = a_field == 8'd0;
  wire       a_infinite = a_field == 8'hff && a[6:0] == 7'd0;
  wire       a_nan = a_field == 8'hff && a[6:0] != 7'd0;
  wire [7:0] a_significand = a_zero ? 8'd0 : {1'b1, a[6:0]};
  wire [9:0] a_exponent = {2'd0, a_field} - 10'd134;

  // second factor as bf16
  wire [7:0] bf_field = b[14:7];
  wire       bf_zero = bf_field == 8'd0;
  wire       bf_infinite = bf_field == 8'hff && b[6:0] == 7'd0;
  wire       bf_nan = bf_field == 8'hff && b[6:0] != 7'd0;
  wire [7:0] bf_significand = bf_zero ? 8'd0 : {1'b1, b[6:0]};
  wire [9:0] bf_exponent = {2'd0, bf_field} - 10'd134;

  // second factor as fp8 e4m3 with its e8m0 block scale
  wire [7:0] scale = b[15:8];
  wire [3:0] fp8_field = b[6:3];
  wire [2:0] fp8_mantissa = b[2:0];
  wire       fp8_normal = fp8_field != 4'd0;
  wire       fp8_zero = !fp8_normal && fp8_mantissa == 3'd0;
  wire       fp8_nan = b[6:0] == 7'h7f || scale == 8'hff;
  wire [1:0] subnormal_shift = fp8_mantissa[2] ? 2'd0 : (fp8_mantissa[1] ? 2'd1 : 2'd2);
  wire [7:0] subnormal_significand = {fp8_mantissa, 5'd0} << subnormal_shift;
  wire [7:0] fp8_significand = fp8_normal ? {1'b1, fp8_mantissa, 4'd0} : subnormal_significand;
  wire [9:0] fp8_exponent = fp8_normal ? {6'd0, fp8_field} + {2'd0, scale} - 10'd141 : {2'd0, scale} - 10'd141 - {8'd0, subnormal_shift};

  wire       b_zero = activation ? fp8_zero : bf_zero;
  wire       b_infinite = !activation && bf_infinite;
  wire       b_nan = activation ? fp8_nan : bf_nan;
  wire [7:0] b_significand = activation ? fp8_significand : bf_significand;
  wire [9:0] b_exponent = activation ? fp8_exponent : bf_exponent;

  // exact product, value = significand * 2^exponent
  assign sign = a[15] ^ (activation ? b[7] : b[15]);
  assign significand = a_significand * b_significand;
  assign exponent = a_exponent + b_exponent;
  assign nan = a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite);
  assign infinite = !nan && (a_infinite || b_infinite);
  assign zero = !nan && !infinite && (a_zero || b_zero);

endmodule
