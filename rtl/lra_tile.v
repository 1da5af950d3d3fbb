module lra_tile #(
  parameter LANES = 32
) (
  input          core_clk,
  input          core_rst_n,
  input          act_valid,
  input          act_en,
  input  [2:0]   act_token,
  input          act_first,
  input          act_last,
  input          act_swap,
  input  [255:0] act_data,
  input  [7:0]   act_scale,
  input          wgt_valid,
  input  [127:0] wgt_data,
  input  [7:0]   wgt_scale,
  input          adp_valid,
  input          adp_sel,
  input  [2:0]   adp_op,
  input  [63:0]  adp_data,
  input  [7:0]   adp_scale,
  output         adp_credit,
  input          cfg_single,
  input          cfg_adapter,
  input  [8:0]   cfg_lsb_exp,
  output         ax_valid,
  output [31:0]  ax_data,
  output         out_valid,
  output [127:0] out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  input  [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_mode,
  output [3:0]   scan_out
);

  // the local clock gates are held open while rst_n is low but not after
  // its release, because a beat may arrive in the first cycle after reset
  // and a stretched enable would overwrite the held registers
  reg rst_n;

  always @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  wire gate_hold = !rst_n;

  // job registers
  reg       single;
  reg       adapter;
  reg [8:0] lsb_exponent;

  always @(posedge core_clk) begin
    single <= cfg_single;
    adapter <= cfg_adapter;
    lsb_exponent <= cfg_lsb_exp;
  end

  // input registers and weight blocks
  wire               beat_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire               beat_first_part;
  wire               beat_last_part;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]         beat_token;
  wire               beat_first;
  wire               beat_last;
  wire [4*LANES-1:0] lane_weights;
  wire [8*LANES-1:0] lane_activations;
  wire [7:0]         weight_scale;
  wire [7:0]         activation_scale;

  lra_tile_input #(
    .LANES(LANES)
  ) u_input (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(core_rst_n),
    .test_mode(test_mode),
    .gate_hold(gate_hold),
    .act_valid(act_valid),
    .act_en(act_en),
    .act_token(act_token),
    .act_first(act_first),
    .act_last(act_last),
    .act_swap(act_swap),
    .act_data(act_data),
    .act_scale(act_scale),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_scale(wgt_scale),
    .beat_valid(beat_valid),
    .beat_first_part(beat_first_part),
    .beat_last_part(beat_last_part),
    .beat_token(beat_token),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .lane_weights(lane_weights),
    .lane_activations(lane_activations),
    .weight_scale(weight_scale),
    .activation_scale(activation_scale)
  );

  // scale decode and products
  wire [10:0]         shift;
  wire                scale_nan;
  wire [23*LANES-1:0] products;
  wire [LANES-1:0]    lane_sign;
  wire [LANES-1:0]    lane_nan;

  lra_tile_scale u_scale (
    .weight_scale(weight_scale),
    .activation_scale(activation_scale),
    .lsb_exponent(lsb_exponent),
    .shift(shift),
    .nan(scale_nan)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      lra_tile_lane u_lane (
        .weight(lane_weights[4*lane +: 4]),
        .activation(lane_activations[8*lane +: 8]),
        .product(products[23*lane +: 23]),
        .sign(lane_sign[lane]),
        .nan(lane_nan[lane])
      );
    end
  endgenerate

  // stage control
  localparam PARTS = 32 / LANES;

  reg        s1_valid;
  reg        s2_valid;
  reg        s3_valid;
  reg [2:0]  s1_token;
  reg        s1_first;
  reg        s1_last;
  reg [10:0] s1_shift;
  reg        s1_nan;
  reg [2:0]  s2_token;
  reg        s2_first;
  reg        s2_last;
  reg [10:0] s2_shift;
  reg        s2_nan;
  reg [2:0]  s3_token;
  reg        s3_first;
  reg        s3_last;
  reg [10:0] s3_shift;
  reg        s3_nan;
  wire       s2_first_part;
  wire       s2_last_part;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid && s2_last_part;
    end
  end

  wire path_clk;

  lra_clock_gate u_path_gate (
    .clk(core_clk),
    .enable(beat_valid || s1_valid || s2_valid || s3_valid || gate_hold),
    .test_enable(test_mode),
    .gclk(path_clk)
  );

  always @(posedge path_clk) begin
    s1_token <= beat_token;
    s1_first <= beat_first;
    s1_last <= beat_last;
    s1_shift <= shift;
    s1_nan <= scale_nan || lane_nan != {LANES{1'b0}};
    s2_token <= s1_token;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_shift <= s1_shift;
    s2_nan <= s1_nan;
    s3_token <= s2_token;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_shift <= s2_shift;
  end

  generate
    if (PARTS > 1) begin : parts
      reg s1_first_part;
      reg s1_last_part;
      reg s2_first_part_q;
      reg s2_last_part_q;
      always @(posedge path_clk) begin
        s1_first_part <= beat_first_part;
        s1_last_part <= beat_last_part;
        s2_first_part_q <= s1_first_part;
        s2_last_part_q <= s1_last_part;
        s3_nan <= (s3_nan && !s2_first_part_q) || s2_nan;
      end
      assign s2_first_part = s2_first_part_q;
      assign s2_last_part = s2_last_part_q;
    end else begin : whole
      always @(posedge path_clk) begin
        s3_nan <= s2_nan;
      end
      assign s2_first_part = 1'b1;
      assign s2_last_part = 1'b1;
    end
  endgenerate

  // block sum
  wire [27:0] block_sum;

  lra_tile_tree #(
    .LANES(LANES)
  ) u_tree (
    .clk(path_clk),
    .products(products),
    .signs(lane_sign),
    .first_part(s2_first_part),
    .block_sum(block_sum)
  );

  // alignment into the window
  wire [47:0] aligned;

  lra_tile_align #(
    .WIDTH(28)
  ) u_align (
    .value(block_sum),
    .shift(s3_shift),
    .aligned(aligned)
  );

  // accumulator bank
  wire        row_ready;
  wire        row_take;
  wire [2:0]  read_token;
  wire [47:0] row_value;
  wire        row_nan;

  lra_tile_accumulator u_accumulator (
    .clk(core_clk),
    .path_clk(path_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gate_hold(gate_hold),
    .single(single),
    .beat_valid(s3_valid),
    .beat_token(s3_token),
    .beat_first(s3_first),
    .beat_last(s3_last),
    .beat_value(aligned),
    .beat_nan(s3_nan),
    .row_ready(row_ready),
    .row_take(row_take),
    .read_token(read_token),
    .read_value(row_value),
    .read_nan(row_nan)
  );

  // adapter lane
  wire        adapter_ready;
  wire [47:0] adapter_value;
  wire        adapter_nan;

  lra_tile_adapter u_adapter (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(core_rst_n),
    .test_mode(test_mode),
    .gate_hold(gate_hold),
    .single(single),
    .lsb_exponent(lsb_exponent),
    .adp_valid(adp_valid),
    .adp_sel(adp_sel),
    .adp_op(adp_op),
    .adp_data(adp_data),
    .adp_scale(adp_scale),
    .adp_credit(adp_credit),
    .ax_valid(ax_valid),
    .ax_data(ax_data),
    .row_ready(adapter_ready),
    .row_take(row_take),
    .read_token(read_token),
    .read_value(adapter_value),
    .read_nan(adapter_nan)
  );

  // output conversion
  lra_tile_output u_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(core_rst_n),
    .test_mode(test_mode),
    .gate_hold(gate_hold),
    .single(single),
    .adapter(adapter),
    .lsb_exponent(lsb_exponent),
    .row_ready(row_ready),
    .row_take(row_take),
    .read_token(read_token),
    .row_value(row_value),
    .row_nan(row_nan),
    .adapter_ready(adapter_ready),
    .adapter_value(adapter_value),
    .adapter_nan(adapter_nan),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  assign scan_out = 4'd0;

endmodule
