module lra_reset_sync (
  input clk,
  input arst_n,
  output rst_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
