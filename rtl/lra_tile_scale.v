module lra_tile_scale (
  input  [7:0]  weight_scale,
  input  [7:0]  activation_scale,
  input  [8:0]  lsb_exponent,
  output [10:0] shift,
  output        nan
);

  // block weight 2^(ew + ea - 264) against the window LSB 2^L. The
  // activation term is formed first because the weight scale comes
  // through the swap multiplexer.
  wire [10:0] lsb = {{2{lsb_exponent[8]}}, lsb_exponent};
  wire [10:0] activation_term = {3'd0, activation_scale} - 11'd264 - lsb;

  assign shift = {3'd0, weight_scale} + activation_term;
  assign nan = weight_scale == 8'hff || activation_scale == 8'hff;

endmodule
