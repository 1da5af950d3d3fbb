module lra_unit_bcast (
  input clk,
  input data_clk,
  input rst_n,
  input act_valid,
  input [3:0] act_enable,
  input [2:0] act_token,
  input act_first,
  input act_last,
  input act_swap,
  input [255:0] act_data,
  input [7:0] act_scale,
  input [3:0] weight_strobe,
  input [127:0] weight_data,
  input [7:0] weight_scale,
  output reg act_valid_q,
  output reg [3:0] act_enable_q,
  output reg [2:0] act_token_q,
  output reg act_first_q,
  output reg act_last_q,
  output reg act_swap_q,
  output reg [255:0] act_data_q,
  output reg [7:0] act_scale_q,
  output reg [3:0] weight_strobe_q,
  output reg [127:0] weight_data_q,
  output reg [7:0] weight_scale_q
);

  always @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      act_enable_q <= 4'd0;
      act_token_q <= 3'd0;
      act_first_q <= 1'b0;
      act_last_q <= 1'b0;
      act_swap_q <= 1'b0;
      weight_strobe_q <= 4'd0;
    end else begin
      act_valid_q <= act_valid;
      act_enable_q <= act_enable;
      act_token_q <= act_token;
      act_first_q <= act_first;
      act_last_q <= act_last;
      act_swap_q <= act_swap;
      weight_strobe_q <= weight_strobe;
    end
  end

  // The sources change only with a valid beat, so the data registers load
  // on every edge of the job's clock and need no enable. Between jobs they
  // hold the last beat, which their sources hold too.
  always @(posedge data_clk) begin
    act_data_q <= act_data;
    act_scale_q <= act_scale;
    weight_data_q <= weight_data;
    weight_scale_q <= weight_scale;
  end

endmodule
