module lra_sync2 (
  input clk,
  input rst_n,
  input d,
  output q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
