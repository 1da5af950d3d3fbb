module lra_tile_accumulator (
  input         clk,
  input         path_clk,
  input         rst_n,
  input         test_mode,
  input         gate_hold,
  input         single,
  input         beat_valid,
  input  [2:0]  beat_token,
  input         beat_first,
  input         beat_last,
  input  [47:0] beat_value,
  input         beat_nan,
  output        row_ready,
  input         row_take,
  input  [2:0]  read_token,
  output [47:0] read_value,
  output        read_nan
);

  reg        add_valid;
  reg [2:0]  add_token;
  reg        add_last;
  reg [47:0] addend;
  reg        addend_nan;
  reg [47:0] operand;
  reg        operand_nan;
  reg [7:0]  done_mask;

  wire [48:0] bank [0:7];
  wire [48:0] done [0:7];

  // saturating add
  wire [48:0] wide_sum = {operand[47], operand} + {addend[47], addend};
  wire overflow = wide_sum[48] ^ wide_sum[47];
  wire [47:0] sum = overflow ? {wide_sum[48], {47{~wide_sum[48]}}} : wide_sum[47:0];
  wire sum_nan = operand_nan || addend_nan;

  // same-entry forward from the add stage to the operand register
  wire forward = add_valid && beat_token == add_token;
  wire [48:0] entry = bank[beat_token];

  always @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= beat_valid;
    end
  end

  always @(posedge path_clk) begin
    add_token <= beat_token;
    add_last <= beat_last;
    addend <= beat_value;
    addend_nan <= beat_nan;
    operand <= beat_first ? 48'd0 : (forward ? sum : entry[47:0]);
    operand_nan <= !beat_first && (forward ? sum_nan : entry[48]);
  end

  // entries and completed rows
  genvar token;
  generate
    for (token = 0; token < 8; token = token + 1) begin : entries
      wire write = add_valid && add_token == token;
      wire bank_clk;
      wire done_clk;
      reg [48:0] bank_word;
      reg [48:0] done_word;

      lra_clock_gate u_bank_gate (
        .clk(clk),
        .enable(write || gate_hold),
        .test_enable(test_mode),
        .gclk(bank_clk)
      );

      lra_clock_gate u_done_gate (
        .clk(clk),
        .enable((write && add_last) || gate_hold),
        .test_enable(test_mode),
        .gclk(done_clk)
      );

      always @(posedge bank_clk) begin
        bank_word <= {sum_nan, sum};
      end

      always @(posedge done_clk) begin
        done_word <= {sum_nan, sum};
      end

      assign bank[token] = bank_word;
      assign done[token] = done_word;
    end
  endgenerate

  wire [7:0] completed = add_valid && add_last ? 8'd1 << add_token : 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_mask <= 8'd0;
    end else begin
      done_mask <= (row_take ? 8'd0 : done_mask) | completed;
    end
  end

  assign row_ready = single ? done_mask[0] : done_mask == 8'hff;
  wire [48:0] read_word = done[read_token];

  assign read_value = read_word[47:0];
  assign read_nan = read_word[48];

endmodule
