`timescale 1ns/1ps

module lra_unit_scan_tb;

  localparam CHAINS = 9;
  localparam CORE_CHAINS = 8;

  // both clocks at the shift period, ring_clk a quarter period later
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #5 core_clk = !core_clk;

  initial begin
    #2.5;
    forever begin
      ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      #5;
    end
  end

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] failed;

  lra_unit dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_kind(3'd0),
    .fill_data(256'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_last(),
    .res_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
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
        .clk(chain < CORE_CHAINS ? core_clk : ring_clk),
        .scan_in(scan_in[chain]),
        .scan_out(scan_out[chain]),
        .done(done[chain]),
        .failed(failed[chain])
      );
    end
  endgenerate

  always @(posedge core_clk) begin
    if (&done) begin
      $display("scan shift lra_unit: %s", |failed ? "FAIL" : "PASS");
      $finish;
    end
  end

endmodule
