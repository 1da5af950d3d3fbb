module lra_tile_lane (
  input  [3:0]  weight,
  input  [7:0]  activation,
  output [22:0] product,
  output        sign,
  output        nan
);

  // fp4 e2m1 magnitude in units of 2^-1, as 1 or 3 times 2^k
  wire [1:0] weight_exponent = weight[2:1];
  wire       weight_normal = weight_exponent != 2'd0;
  wire       triple = weight_normal && weight[0];
  wire       once = weight_normal ? !weight[0] : weight[0];
  wire [1:0] weight_shift = triple ? weight_exponent - 2'd1 : weight_exponent;

  // fp8 e4m3 magnitude in units of 2^-9
  wire [3:0] activation_exponent = activation[6:3];
  wire       activation_normal = activation_exponent != 4'd0;
  wire [3:0] activation_significand = {activation_normal, activation[2:0]};
  wire [3:0] activation_shift = activation_normal ? activation_exponent - 4'd1 : 4'd0;
  wire [5:0] activation_triple = {2'd0, activation_significand} + {1'd0, activation_significand, 1'd0};

  assign nan = activation[6:0] == 7'h7f;

  // product magnitude in units of 2^-10. The weight shift comes first, so
  // that no shift amount is added after the weight multiplexer.
  wire [5:0]  magnitude = triple ? activation_triple : (once ? {2'd0, activation_significand} : 6'd0);
  wire [8:0]  weighted = {3'd0, magnitude} << weight_shift;
  wire [21:0] value = {13'd0, weighted} << activation_shift;

  // A negative product leaves as its ones' complement and the tree adds
  // the sign bit back. The top bit is inverted so that the tree adds
  // unsigned vectors.
  assign sign = weight[3] ^ activation[7];
  assign product = {!sign, value ^ {22{sign}}};

endmodule
