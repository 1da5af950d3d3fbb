module fakeram7_256x256 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:255];
  integer index;

  // an unknown enable or address spoils what it could have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {256{1'bx}};
        end
      end else begin
        memory[addr_in] <= {256{1'bx}};
      end
    end
  end

  // read data lasts one cycle
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
