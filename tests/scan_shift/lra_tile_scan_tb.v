`timescale 1ns/1ps

module lra_tile_scan_tb;

  localparam CHAINS = 4;

  reg core_clk = 1'b0;

  always #5 core_clk = !core_clk;

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] failed;

  lra_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .act_valid(1'b0),
    .act_en(1'b0),
    .act_token(3'd0),
    .act_first(1'b0),
    .act_last(1'b0),
    .act_swap(1'b0),
    .act_data(256'd0),
    .act_scale(8'd0),
    .wgt_valid(1'b0),
    .wgt_data(128'd0),
    .wgt_scale(8'd0),
    .adp_valid(1'b0),
    .adp_sel(1'b0),
    .adp_op(3'd0),
    .adp_data(64'd0),
    .adp_scale(8'd0),
    .adp_credit(),
    .cfg_single(1'b0),
    .cfg_adapter(1'b0),
    .cfg_lsb_exp(9'd0),
    .ax_valid(),
    .ax_data(),
    .out_valid(),
    .out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : chains
      scan_chain_check #(
        .INDEX(chain)
      ) u_check (
        .clk(core_clk),
        .scan_in(scan_in[chain]),
        .scan_out(scan_out[chain]),
        .done(done[chain]),
        .failed(failed[chain])
      );
    end
  endgenerate

  always @(posedge core_clk) begin
    if (&done) begin
      $display("scan shift lra_tile: %s", |failed ? "FAIL" : "PASS");
      $finish;
    end
  end

endmodule
