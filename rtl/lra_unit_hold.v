module lra_unit_hold #(
  parameter WIDTH = 128,
  parameter WORDS = 2,
  parameter SPARES = 0
) (
  input clk,
  input rst_n,
  input test_mode,
  input load,
  input [255:0] beat,
  input written,
  output accept,
  output [WIDTH-1:0] word,
  output present_next
);

  // The bank samples the word at the end of the cycle in which `written` is
  // high, so the register shifts on that edge and a new beat can enter on
  // the same edge as the last word leaves. Up to SPARES more beats (0 or 2)
  // wait behind the one being written.
  reg [3:0] count;
  reg [255:0] data;
  wire [3:0] remaining;
  wire empty;
  wire waiting;
  wire [3:0] count_next;
  wire [255:0] next_beat;

  assign remaining = count - {3'd0, written};
  assign empty = remaining == 4'd0;
  assign count_next = empty ? ((load || waiting) ? WORDS[3:0] : 4'd0) : remaining;
  assign present_next = count_next != 4'd0;
  assign word = data[WIDTH-1:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= count_next;
    end
  end

  wire data_clk;

  lra_clock_gate u_data_gate (
    .clk(clk),
    .enable((empty && (load || waiting)) || written || !rst_n),
    .test_enable(test_mode),
    .gclk(data_clk)
  );

  always @(posedge data_clk) begin
    if (empty && (load || waiting)) begin
      data <= next_beat;
    end else if (written) begin
      data <= data >> WIDTH;
    end
  end

  generate
    if (SPARES != 0) begin : with_spares
      reg [1:0] spare_count;
      reg [255:0] spare_first;
      reg [255:0] spare_second;
      wire move;
      wire push;
      wire first_load;
      wire second_load;
      wire first_clk;
      wire second_clk;

      assign accept = empty || spare_count < SPARES;
      assign waiting = spare_count != 2'd0;
      assign next_beat = waiting ? spare_first : beat;
      assign move = empty && waiting;
      assign push = load && !(empty && !waiting);

      always @(posedge clk) begin
        if (!rst_n) begin
          spare_count <= 2'd0;
        end else begin
          spare_count <= spare_count - {1'b0, move} + {1'b0, push};
        end
      end

      assign first_load = (move && spare_count == 2'd2) || (push && (spare_count == 2'd0 || (move && spare_count == 2'd1)));
      assign second_load = push && ((spare_count == 2'd1 && !move) || (spare_count == 2'd2 && move));

      lra_clock_gate u_first_gate (
        .clk(clk),
        .enable(first_load || !rst_n),
        .test_enable(test_mode),
        .gclk(first_clk)
      );

      lra_clock_gate u_second_gate (
        .clk(clk),
        .enable(second_load || !rst_n),
        .test_enable(test_mode),
        .gclk(second_clk)
      );

      always @(posedge first_clk) begin
        if (move && spare_count == 2'd2) begin
          spare_first <= spare_second;
        end else if (push && (spare_count == 2'd0 || (move && spare_count == 2'd1))) begin
          spare_first <= beat;
        end
      end

      always @(posedge second_clk) begin
        if (push && ((spare_count == 2'd1 && !move) || (spare_count == 2'd2 && move))) begin
          spare_second <= beat;
        end
      end
    end else begin : without_spares
      assign accept = empty;
      assign waiting = 1'b0;
      assign next_beat = beat;
    end
  endgenerate

endmodule
