module lra_tile_align #(
  parameter WIDTH = 28
) (
  input  [WIDTH-1:0] value,
  input  [10:0]      shift,
  output [47:0]      aligned
);

  wire sign = value[WIDTH-1];
  wire signed [47:0] extended = {{(48-WIDTH){sign}}, value};

  // left shift, saturating
  wire left = !shift[10];
  wire far_left = left && shift[9:6] != 4'd0;
  wire [5:0] left_amount = shift[5:0];
  wire beyond_window = far_left || left_amount > 6'd47;
  wire [47:0] left_shifted = extended << left_amount;
  wire [WIDTH-1:0] differs = value ^ {WIDTH{sign}};
  wire [WIDTH-1:0] lost;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : mask
      assign lost[bit_index] = differs[bit_index] && left_amount >= 6'd47 - bit_index;
    end
  endgenerate

  wire overflow = beyond_window ? value != {WIDTH{1'b0}} : lost != {WIDTH{1'b0}};
  wire [47:0] saturated = sign ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};

  // arithmetic right shift is the floor
  wire [10:0] right_amount = 11'd0 - shift;
  wire far_right = right_amount >= WIDTH;
  wire [47:0] right_shifted = extended >>> right_amount[4:0];

  assign aligned = left ? (overflow ? saturated : left_shifted) : (far_right ? {48{sign}} : right_shifted);

endmodule
