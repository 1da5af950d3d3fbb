module lra_tile_tree #(
  parameter LANES = 32
) (
  input                 clk,
  input  [23*LANES-1:0] products,
  input  [LANES-1:0]    signs,
  /* verilator lint_off UNUSEDSIGNAL */
  input                 first_part,
  /* verilator lint_on UNUSEDSIGNAL */
  output [27:0]         block_sum
);

  function integer log2;
    input integer value;
    integer remaining;
    begin
      log2 = 0;
      remaining = value;
      while (remaining > 1) begin
        log2 = log2 + 1;
        remaining = remaining / 2;
      end
    end
  endfunction

  localparam DEPTH = log2(LANES);
  localparam PARTS = 32 / LANES;
  localparam TOP_WIDTH = 23 + DEPTH;
  localparam SPARE = LANES / 2;

  // each of the LANES products carries an offset of 2^22
  localparam integer OFFSET_VALUE = (1 << 28) - (LANES << 22);
  localparam [27:0] OFFSET = OFFSET_VALUE[27:0];

  // sign bits not taken by the first compressor level
  wire [SPARE-1:0] spare;
  reg  [SPARE-1:0] spare_q;
  reg  [1:0]       tail_q;

  genvar group;
  generate
    for (group = 0; group < LANES / 4; group = group + 1) begin : spares
      assign spare[2*group] = signs[4*group+2];
      assign spare[2*group+1] = signs[4*group+3];
    end
  endgenerate

  always @(posedge clk) begin
    spare_q <= spare;
    tail_q <= spare_q[SPARE-1:SPARE-2];
  end

  // binary tree of 4:2 compressors, each node a carry-save pair whose
  // vectors grow by one bit per level. The free low bits of the carry
  // vectors take the sign bits of the ones' complements.
  genvar level;
  genvar node;
  generate
    for (level = 1; level <= DEPTH; level = level + 1) begin : stage
      localparam WIDTH = 22 + level;
      localparam NODES = LANES >> level;
      localparam BASE = SPARE - 2 * (LANES >> (level - 1));
      for (node = 0; node < NODES; node = node + 1) begin : pair
        wire [WIDTH-1:0] sum_next;
        wire [WIDTH-1:0] carry_next;
        wire [WIDTH-1:0] sum;
        wire [WIDTH-1:0] carry;

        if (level == 1) begin : leaf
          assign sum_next = products[23*(2*node) +: 23];
          assign carry_next = products[23*(2*node+1) +: 23];
        end else begin : merge
          wire [1:0] injected;
          if (level == 2) begin : first_level
            assign injected = signs[4*node +: 2];
          end else begin : later_level
            assign injected = spare_q[BASE + 2*node +: 2];
          end
          wire [WIDTH-2:0] a = stage[level-1].pair[2*node].sum;
          wire [WIDTH-2:0] b = stage[level-1].pair[2*node].carry;
          wire [WIDTH-2:0] c = stage[level-1].pair[2*node+1].sum;
          wire [WIDTH-1:0] d = {1'b0, stage[level-1].pair[2*node+1].carry};
          wire [WIDTH-1:0] partial_sum = {1'b0, a ^ b ^ c};
          wire [WIDTH-1:0] partial_carry = {(a & b) | (a & c) | (b & c), injected[0]};
          assign sum_next = partial_sum ^ partial_carry ^ d;
          assign carry_next = {(partial_sum[WIDTH-2:0] & partial_carry[WIDTH-2:0]) | (partial_sum[WIDTH-2:0] & d[WIDTH-2:0]) | (partial_carry[WIDTH-2:0] & d[WIDTH-2:0]), injected[1]};
        end

        if (level == 2 || level == DEPTH) begin : held
          reg [WIDTH-1:0] sum_q;
          reg [WIDTH-1:0] carry_q;
          always @(posedge clk) begin
            sum_q <= sum_next;
            carry_q <= carry_next;
          end
          assign sum = sum_q;
          assign carry = carry_q;
        end else begin : direct
          assign sum = sum_next;
          assign carry = carry_next;
        end
      end
    end
  endgenerate

  // carry-propagate add, the last two sign bits and the offset removal
  wire [TOP_WIDTH-1:0] top_sum = {1'b0, stage[DEPTH].pair[0].sum} + {1'b0, stage[DEPTH].pair[0].carry} + {{(TOP_WIDTH-1){1'b0}}, tail_q[0]};
  wire [27:0] top_extended;

  assign top_extended[TOP_WIDTH-1:0] = top_sum;

  generate
    if (TOP_WIDTH < 28) begin : extend
      assign top_extended[27:TOP_WIDTH] = 0;
    end
  endgenerate

  wire [27:0] part_sum = top_extended + {OFFSET[27:1], tail_q[1]};

  reg [27:0] block_sum_q;

  generate
    if (PARTS > 1) begin : parts
      always @(posedge clk) begin
        block_sum_q <= (first_part ? 28'd0 : block_sum_q) + part_sum;
      end
    end else begin : whole
      always @(posedge clk) begin
        block_sum_q <= part_sum;
      end
    end
  endgenerate

  assign block_sum = block_sum_q;

endmodule
