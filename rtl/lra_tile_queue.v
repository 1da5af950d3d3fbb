module lra_tile_queue #(
  parameter WIDTH = 75
) (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              gate_hold,
  input              push,
  input  [WIDTH-1:0] push_word,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_word
);

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  // the sender holds one credit per entry, so a push never finds the queue full
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  wire [WIDTH-1:0] words [0:7];

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : entries
      wire entry_clk;
      reg [WIDTH-1:0] word;

      lra_clock_gate u_gate (
        .clk(clk),
        .enable((push && write_pointer == entry) || gate_hold),
        .test_enable(test_mode),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_word;
      end

      assign words[entry] = word;
    end
  endgenerate

  assign head_valid = count != 4'd0;
  assign head_word = words[read_pointer];

endmodule
