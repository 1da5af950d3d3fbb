`timescale 1ns/1ps

module scan_chain_check #(
  parameter INDEX = 0,
  parameter EXTRA = 96
) (
  input clk,
  output scan_in,
  input scan_out,
  output reg done,
  output reg failed
);

  // chain length in flops, from +chainN=LENGTH
  integer length;
  integer cycle;
  integer errors;
  reg [8*16-1:0] argument;

  // the same sequence twice, the second one length cycles behind
  reg [30:0] source;
  reg [30:0] expected;

  function [30:0] advance;
    input [30:0] state;
    begin
      advance = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  initial begin
    $sformat(argument, "chain%0d=%%d", INDEX);
    if (!$value$plusargs(argument, length)) begin
      length = -1;
    end
    source = 31'h2545f491 ^ (INDEX * 31'h0101_3579);
    expected = source;
    cycle = 0;
    errors = 0;
    done = 1'b0;
    failed = 1'b0;
  end

  assign scan_in = source[30];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each SDFH stage drives the next one from QN, so the pattern arrives
  // inverted when the chain has an odd number of flops.
  always @(negedge clk) begin
    if (length < 1 && !done) begin
      $display("chain %0d: no length given", INDEX);
      done <= 1'b1;
      failed <= 1'b1;
    end else if (!done) begin
      if (cycle >= length) begin
        if (scan_out !== (expected[30] ^ length[0])) begin
          errors = errors + 1;
        end
        expected <= advance(expected);
      end
      if (cycle >= length + EXTRA) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", INDEX, length, errors, EXTRA + 1);
        done <= 1'b1;
        failed <= errors != 0;
      end
      source <= advance(source);
    end
  end

endmodule
