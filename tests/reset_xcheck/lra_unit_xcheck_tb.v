`timescale 1ps/1ps

module lra_unit_xcheck_tb;

  // minimum reset lengths, in rising edges of each reset's own clock
  localparam CORE_RESET_EDGES = 72;
  localparam RING_RESET_EDGES = 4;
  localparam SETTLE_CYCLES = 200;
  localparam REPORT_LIMIT = 20;

  reg clocks_on = 1'b0;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'd0;

  wire fill_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  // clocks start after the power-on check, ring_clk at an odd phase
  initial begin
    wait (clocks_on);
    forever begin
      #556 core_clk = 1'b1;
      #555 core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #3217;
    forever begin
      ring_clk = 1'b1;
      #5000 ring_clk = 1'b0;
      #5000;
    end
  end

  lra_unit dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_kind(3'd0),
    .fill_data({8{32'h3c5a_0f96}}),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_last(res_last),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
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

  // handshake outputs are gated by the reset ports themselves
  task check_gating;
    begin
      if (!core_rst_n && fill_ready !== 1'b0) fail("fill_ready not 0 in core reset");
      if (!core_rst_n && res_valid !== 1'b0) fail("res_valid not 0 in core reset");
      if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid not 0 in ring reset");
    end
  endtask

  // control outputs once a reset has been released
  reg core_armed = 1'b0;
  reg ring_armed = 1'b0;

  always @(negedge core_clk) begin
    check_gating;
    if (core_armed) begin
      if (^fill_ready === 1'bx) fail("fill_ready unknown");
      if (^res_valid === 1'bx) fail("res_valid unknown");
      if (^res_last === 1'bx) fail("res_last unknown");
      if (res_valid === 1'b1 && ^res_data === 1'bx) fail("res_data unknown while valid");
    end
  end

  always @(negedge ring_clk) begin
    check_gating;
    if (ring_armed) begin
      if (^ring_out_valid === 1'bx) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) fail("ring_out_data unknown while valid");
    end
  end

  // Resets are asserted and released shortly after an edge of their own
  // clock, as the reset controller's register does.
  task core_reset;
    begin
      @(posedge core_clk);
      #250 core_rst_n = 1'b0;
      #1 check_gating;
      repeat (CORE_RESET_EDGES) @(posedge core_clk);
      #250 core_rst_n = 1'b1;
      core_armed = 1'b1;
    end
  endtask

  task ring_reset;
    begin
      @(posedge ring_clk);
      #1000 ring_rst_n = 1'b0;
      #1 check_gating;
      repeat (RING_RESET_EDGES) @(posedge ring_clk);
      #1000 ring_rst_n = 1'b1;
      ring_armed = 1'b1;
    end
  endtask

  task ring_write;
    input [7:0] address;
    input [15:0] data;
    begin
      @(posedge ring_clk);
      #1000;
      ring_in_valid = 1'b1;
      ring_in_data = {2'd1, 6'd5, address, data};
      @(posedge ring_clk);
      #1000;
      ring_in_valid = 1'b0;
      ring_in_data = 32'd0;
    end
  endtask

  initial begin
    // power-on: every flop unknown, both resets low, clocks stopped
    #100;
    check_gating;
    clocks_on = 1'b1;

    // both resets from power-on, each at its minimum length
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #250 core_rst_n = 1'b1;
        core_armed = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        #1000 ring_rst_n = 1'b1;
        ring_armed = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // start a job, then each reset alone while it runs
    ring_write(8'h00, 16'h0001);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_reset;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    ring_write(8'h00, 16'h0001);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    ring_reset;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    if (errors == 0) begin
      $display("reset xcheck lra_unit: PASS");
    end else begin
      $display("reset xcheck lra_unit: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
