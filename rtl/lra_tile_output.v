module lra_tile_output (
  input          clk,
  input          rst_n,
  input          port_rst_n,
  input          test_mode,
  input          gate_hold,
  input          single,
  input          adapter,
  input  [8:0]   lsb_exponent,
  input          row_ready,
  output         row_take,
  output [2:0]   read_token,
  input  [47:0]  row_value,
  input          row_nan,
  input          adapter_ready,
  input  [47:0]  adapter_value,
  input          adapter_nan,
  output         out_valid,
  output [127:0] out_data
);

  // read sequence, one token per cycle
  reg       reading;
  reg [2:0] token;
  reg       sum_valid;
  reg       sum_last;
  reg       magnitude_valid;
  reg       magnitude_last;
  reg       coarse_valid;
  reg       coarse_last;
  reg       normal_valid;
  reg       normal_last;
  reg       out_valid_q;

  wire start = !reading && row_ready && (adapter_ready || !adapter);
  wire last_read = reading && (single || token == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      token <= 3'd0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
      coarse_valid <= 1'b0;
      coarse_last <= 1'b0;
      normal_valid <= 1'b0;
      normal_last <= 1'b0;
    end else begin
      reading <= start || (reading && !last_read);
      token <= start ? 3'd0 : token + {2'd0, reading};
      sum_valid <= reading;
      sum_last <= last_read;
      magnitude_valid <= sum_valid;
      magnitude_last <= sum_last;
      coarse_valid <= magnitude_valid;
      coarse_last <= magnitude_last;
      normal_valid <= coarse_valid;
      normal_last <= coarse_last;
    end
  end

  always @(posedge clk) begin
    out_valid_q <= port_rst_n && normal_valid && normal_last;
  end

  wire stage_clk;
  wire row_clk;

  lra_clock_gate u_stage_gate (
    .clk(clk),
    .enable(reading || sum_valid || magnitude_valid || coarse_valid || gate_hold),
    .test_enable(test_mode),
    .gclk(stage_clk)
  );

  lra_clock_gate u_row_gate (
    .clk(clk),
    .enable(normal_valid || gate_hold),
    .test_enable(test_mode),
    .gclk(row_clk)
  );

  // row sum plus adapter term, saturated
  wire [47:0] adapter_term = adapter ? adapter_value : 48'd0;
  wire [48:0] wide_sum = {row_value[47], row_value} + {adapter_term[47], adapter_term};
  wire overflow = wide_sum[48] ^ wide_sum[47];
  wire [47:0] total = overflow ? {wide_sum[48], {47{~wide_sum[48]}}} : wide_sum[47:0];

  reg [47:0] sum;
  reg        sum_nan;

  always @(posedge stage_clk) begin
    sum <= total;
    sum_nan <= row_nan || (adapter && adapter_nan);
  end

  // magnitude, then normalize to the leading one in three shift steps
  // of 32, 16 and 8 places and three of 4, 2 and 1
  wire [47:0] absolute = sum[47] ? 48'd0 - sum : sum;
  wire        shift_32 = absolute[47:16] == 32'd0;

  reg [47:0] magnitude;
  reg        magnitude_zeros;
  reg        sign;
  reg        zero;
  reg        magnitude_nan;

  always @(posedge stage_clk) begin
    magnitude <= shift_32 ? {absolute[15:0], 32'd0} : absolute;
    magnitude_zeros <= shift_32;
    sign <= sum[47];
    zero <= sum == 48'd0;
    magnitude_nan <= sum_nan;
  end

  wire        shift_16 = magnitude[47:32] == 16'd0;
  wire [47:0] after_16 = shift_16 ? {magnitude[31:0], 16'd0} : magnitude;
  wire        shift_8 = after_16[47:40] == 8'd0;
  wire [47:0] after_8 = shift_8 ? {after_16[39:0], 8'd0} : after_16;
  wire        shift_4 = after_8[47:44] == 4'd0;
  wire [47:0] after_4 = shift_4 ? {after_8[43:0], 4'd0} : after_8;

  reg [47:0] coarse;
  reg [3:0]  coarse_zeros;
  reg        coarse_sign;
  reg        coarse_zero;
  reg        coarse_nan;

  always @(posedge stage_clk) begin
    coarse <= after_4;
    coarse_zeros <= {magnitude_zeros, shift_16, shift_8, shift_4};
    coarse_sign <= sign;
    coarse_zero <= zero;
    coarse_nan <= magnitude_nan;
  end

  wire        shift_2 = coarse[47:46] == 2'd0;
  wire [47:0] after_2 = shift_2 ? {coarse[45:0], 2'd0} : coarse;
  wire        shift_1 = !after_2[47];
  wire [46:0] normalized = shift_1 ? {after_2[45:0], 1'b0} : after_2[46:0];
  wire [5:0]  position = 6'd47 - {coarse_zeros, shift_2, shift_1};

  reg [6:0] fraction_bits;
  reg       guard;
  reg       sticky;
  reg [5:0] normal_position;
  reg       normal_sign;
  reg       normal_zero;
  reg       normal_nan;

  always @(posedge stage_clk) begin
    fraction_bits <= normalized[46:40];
    guard <= normalized[39];
    sticky <= normalized[38:0] != 39'd0;
    normal_position <= position;
    normal_sign <= coarse_sign;
    normal_zero <= coarse_zero;
    normal_nan <= coarse_nan;
  end

  // round to nearest even and pack
  wire round_up = guard && (sticky || fraction_bits[0]);
  wire [7:0] rounded = {1'b0, fraction_bits} + {7'd0, round_up};
  wire [10:0] exponent = {5'd0, normal_position} + {{2{lsb_exponent[8]}}, lsb_exponent} + 11'd127 + {10'd0, rounded[7]};
  wire exponent_high = !exponent[10] && exponent[9:0] >= 10'd255;
  wire exponent_low = exponent[10] || exponent == 11'd0;
  wire [6:0] fraction = rounded[6:0];

  reg [15:0] result;

  always @(*) begin
    if (normal_nan) begin
      result = 16'h7fc0;
    end else if (normal_zero) begin
      result = 16'h0000;
    end else if (exponent_high) begin
      result = {normal_sign, 8'hfe, 7'h7f};
    end else if (exponent_low) begin
      result = {normal_sign, 15'd0};
    end else begin
      result = {normal_sign, exponent[7:0], fraction};
    end
  end

  reg [127:0] row;

  always @(posedge row_clk) begin
    row <= single ? {112'd0, result} : {result, row[127:16]};
  end

  assign row_take = last_read;
  assign read_token = token;
  assign out_valid = out_valid_q;
  assign out_data = row;

endmodule
