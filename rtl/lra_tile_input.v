module lra_tile_input #(
  parameter LANES = 32
) (
  input                 clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input                 rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input                 port_rst_n,
  input                 test_mode,
  input                 gate_hold,
  input                 act_valid,
  input                 act_en,
  input  [2:0]          act_token,
  input                 act_first,
  input                 act_last,
  input                 act_swap,
  input  [255:0]        act_data,
  input  [7:0]          act_scale,
  input                 wgt_valid,
  input  [127:0]        wgt_data,
  input  [7:0]          wgt_scale,
  output                beat_valid,
  output                beat_first_part,
  output                beat_last_part,
  output [2:0]          beat_token,
  output                beat_first,
  output                beat_last,
  output [4*LANES-1:0]  lane_weights,
  output [8*LANES-1:0]  lane_activations,
  output [7:0]          weight_scale,
  output [7:0]          activation_scale
);

  localparam PARTS = 32 / LANES;
  localparam integer LAST_PART = PARTS - 1;

  // port registers
  reg         act_valid_q;
  reg         act_en_q;
  reg [2:0]   act_token_q;
  reg         act_first_q;
  reg         act_last_q;
  reg         swap_q;
  reg [255:0] act_data_q;
  reg [7:0]   act_scale_q;
  reg         wgt_valid_q;
  reg [127:0] wgt_data_q;
  reg [7:0]   wgt_scale_q;

  // valids are cleared by the reset port itself, so that a beat in the
  // first cycle after reset is taken although rst_n is still low
  always @(posedge clk) begin
    act_valid_q <= port_rst_n && act_valid;
    wgt_valid_q <= port_rst_n && wgt_valid;
    swap_q <= port_rst_n && act_valid && act_en && act_swap;
  end

  always @(posedge clk) begin
    act_en_q <= act_en;
    act_token_q <= act_token;
    act_first_q <= act_first;
    act_last_q <= act_last;
    act_data_q <= act_data;
    act_scale_q <= act_scale;
    wgt_data_q <= wgt_data;
    wgt_scale_q <= wgt_scale;
  end

  // part of a beat that spans several cycles
  wire beat = act_valid_q && act_en_q;
  wire first_part;
  wire last_part;
  wire [1:0] part_select;

  generate
    if (PARTS > 1) begin : parts
      reg [1:0] part;
      always @(posedge clk) begin
        if (!rst_n) begin
          part <= 2'd0;
        end else if (beat) begin
          part <= last_part ? 2'd0 : part + 2'd1;
        end
      end
      assign first_part = part == 2'd0;
      assign last_part = part == LAST_PART[1:0];
      assign part_select = part;
    end else begin : whole
      assign first_part = 1'b1;
      assign last_part = 1'b1;
      assign part_select = 2'd0;
    end
  endgenerate

  // next and current weight blocks. The swap is decoded ahead of the port
  // register because it selects all 136 weight bits.
  wire swap = swap_q && first_part;
  wire next_clk;
  wire current_clk;
  reg [127:0] next_weights;
  reg [7:0]   next_scale;
  reg [127:0] current_weights;
  reg [7:0]   current_scale;

  lra_clock_gate u_next_gate (
    .clk(clk),
    .enable(wgt_valid_q || gate_hold),
    .test_enable(test_mode),
    .gclk(next_clk)
  );

  lra_clock_gate u_current_gate (
    .clk(clk),
    .enable(swap || gate_hold),
    .test_enable(test_mode),
    .gclk(current_clk)
  );

  always @(posedge next_clk) begin
    next_weights <= wgt_data_q;
    next_scale <= wgt_scale_q;
  end

  always @(posedge current_clk) begin
    current_weights <= next_weights;
    current_scale <= next_scale;
  end

  // operands of this cycle, a swapping beat already taking the next block
  wire [127:0] weights = swap ? next_weights : current_weights;

  assign weight_scale = swap ? next_scale : current_scale;
  assign activation_scale = act_scale_q;
  assign lane_weights = weights[4*LANES*part_select +: 4*LANES];
  assign lane_activations = act_data_q[8*LANES*part_select +: 8*LANES];

  assign beat_valid = beat;
  assign beat_first_part = first_part;
  assign beat_last_part = last_part;
  assign beat_token = act_token_q;
  assign beat_first = act_first_q;
  assign beat_last = act_last_q;

endmodule
