module lra_clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
