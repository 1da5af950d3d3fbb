`timescale 1ps/1ps

module lra_tile_xcheck_tb;

  // The tile's reset input comes from the top's core reset synchronizer,
  // which holds it low for at least the 72 cycles of the core reset.
  localparam RESET_EDGES = 72;
  localparam SETTLE_CYCLES = 200;
  localparam REPORT_LIMIT = 20;

  reg clocks_on = 1'b0;
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg adp_valid = 1'b0;
  reg adp_sel = 1'b0;
  reg [2:0] adp_op = 3'd0;
  reg act_valid = 1'b0;
  reg act_first = 1'b0;
  reg act_last = 1'b0;
  reg wgt_valid = 1'b0;

  wire adp_credit;
  wire ax_valid;
  wire [31:0] ax_data;
  wire out_valid;
  wire [127:0] out_data;

  initial begin
    wait (clocks_on);
    forever begin
      #556 core_clk = 1'b1;
      #555 core_clk = 1'b0;
    end
  end

  lra_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .act_valid(act_valid),
    .act_en(1'b1),
    .act_token(3'd0),
    .act_first(act_first),
    .act_last(act_last),
    .act_swap(1'b0),
    .act_data({8{32'h3830_2818}}),
    .act_scale(8'd127),
    .wgt_valid(wgt_valid),
    .wgt_data({4{32'h2345_6712}}),
    .wgt_scale(8'd127),
    .adp_valid(adp_valid),
    .adp_sel(adp_sel),
    .adp_op(adp_op),
    .adp_data(64'h3f80_4000_bf80_3e00),
    .adp_scale(8'd127),
    .adp_credit(adp_credit),
    .cfg_single(1'b0),
    .cfg_adapter(1'b1),
    .cfg_lsb_exp(9'h1f0),
    .ax_valid(ax_valid),
    .ax_data(ax_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // error log
  integer errors = 0;

  task fail;
    input [8*48-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT) begin
        $display("%0t ps: %0s", $time, message);
      end
    end
  endtask

  // control outputs once the reset has been released
  reg armed = 1'b0;

  always @(negedge core_clk) begin
    if (armed) begin
      if (^adp_credit === 1'bx) fail("adp_credit unknown");
      if (^ax_valid === 1'bx) fail("ax_valid unknown");
      if (^out_valid === 1'bx) fail("out_valid unknown");
      if (ax_valid === 1'b1 && ^ax_data === 1'bx) fail("ax_data unknown while valid");
      if (out_valid === 1'b1 && ^out_data === 1'bx) fail("out_data unknown while valid");
    end
  end

  task reset;
    begin
      @(posedge core_clk);
      #50 core_rst_n = 1'b0;
      repeat (RESET_EDGES) @(posedge core_clk);
      #50 core_rst_n = 1'b1;
      armed = 1'b1;
    end
  endtask

  // a few words and beats, so that the second reset meets work in flight
  task traffic;
    begin
      @(posedge core_clk);
      #50;
      adp_valid = 1'b1;
      adp_sel = 1'b1;
      adp_op = 3'd1;
      repeat (4) @(posedge core_clk);
      #50;
      adp_valid = 1'b0;
      adp_sel = 1'b0;
      adp_op = 3'd0;
      wgt_valid = 1'b1;
      @(posedge core_clk);
      #50;
      wgt_valid = 1'b0;
      act_valid = 1'b1;
      act_first = 1'b1;
      act_last = 1'b1;
      @(posedge core_clk);
      #50;
      act_valid = 1'b0;
      act_first = 1'b0;
      act_last = 1'b0;
    end
  endtask

  initial begin
    // power-on: every flop unknown, reset low
    #100;
    clocks_on = 1'b1;
    repeat (RESET_EDGES) @(posedge core_clk);
    #50 core_rst_n = 1'b1;
    armed = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // again with work in flight
    traffic;
    repeat (3) @(posedge core_clk);
    reset;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    if (errors == 0) begin
      $display("reset xcheck lra_tile: PASS");
    end else begin
      $display("reset xcheck lra_tile: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
