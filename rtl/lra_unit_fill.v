module lra_unit_fill (
  input clk,
  input rst_n,
  input core_rst_n,
  input test_mode,
  input job_start,
  input job_active,
  input cfg_single,
  input cfg_adapter,
  input [15:0] cfg_sets,
  input [15:0] cfg_groups,
  input fill_valid,
  output fill_ready,
  input [2:0] fill_kind,
  input [255:0] fill_data,
  input [4:0] accept,
  output [4:0] load,
  output [255:0] beat,
  output reg bad_kind
);

  // input transfer
  reg ready;
  wire transfer;
  wire good;
  wire push;

  // The reset port gates only the port. Whenever it is low the synchronized
  // reset is low as well and clears this logic, so the transfer leaves it out.
  assign fill_ready = ready && core_rst_n;
  assign transfer = fill_valid && ready;
  assign good = fill_kind < 3'd5;
  assign push = transfer && good;

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      bad_kind <= 1'b0;
    end else if (transfer && !good) begin
      bad_kind <= 1'b1;
    end
  end

  // two-beat buffer
  // A held beat lets the beat behind it pass when that is of another kind,
  // and a weight beat passes the beat ahead of it whenever both could leave,
  // because one beat leaves per cycle and the weight writes have no slack.
  // The order within each kind is kept.
  reg [1:0] count;
  reg [2:0] first_kind;
  reg [255:0] first_data;
  reg [2:0] second_kind;
  reg [255:0] second_data;
  wire [7:0] accept_kind;
  wire weight_first;
  wire first_go;
  wire second_go;
  wire pop;
  wire [1:0] count_next;
  wire first_from_second;
  wire first_from_input;
  wire second_from_input;

  assign accept_kind = {3'd0, accept};
  assign weight_first = count == 2'd2 && second_kind == 3'd0 && first_kind != 3'd0 && accept[0];
  assign first_go = count != 2'd0 && accept_kind[first_kind] && !weight_first;
  assign second_go = weight_first || (!first_go && count == 2'd2 && second_kind != first_kind && accept_kind[second_kind]);
  assign load = first_go ? 5'd1 << first_kind : (second_go ? 5'd1 << second_kind : 5'd0);
  assign beat = first_go ? first_data : second_data;
  assign pop = first_go || second_go;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign first_from_second = first_go && count == 2'd2;
  // The data registers load on every transfer, good or not, so that the kind
  // check stays off their enables. A beat of a bad kind is not counted, and
  // the entry that it lands in is empty, so it is overwritten before use.
  assign first_from_input = transfer && (count == 2'd0 || (first_go && count == 2'd1));
  assign second_from_input = transfer && ((count == 2'd1 && !first_go) || (count == 2'd2 && pop));

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  wire first_clk;
  wire second_clk;

  lra_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_from_second || first_from_input || !rst_n),
    .test_enable(test_mode),
    .gclk(first_clk)
  );

  lra_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_from_input || !rst_n),
    .test_enable(test_mode),
    .gclk(second_clk)
  );

  always @(posedge first_clk) begin
    if (first_from_second) begin
      first_kind <= second_kind;
      first_data <= second_data;
    end else if (first_from_input) begin
      first_kind <= fill_kind;
      first_data <= fill_data;
    end
  end

  always @(posedge second_clk) begin
    if (second_from_input) begin
      second_kind <= fill_kind;
      second_data <= fill_data;
    end
  end

  // beats of the job
  // The total is counted as S sets of R groups plus a per-set remainder, in
  // the order of a mixed-radix counter, so that no beat of the next job is
  // taken while this one runs.
  reg [7:0] group_beat;
  reg [15:0] groups_left;
  reg in_remainder;
  reg [10:0] remainder_beat;
  reg [15:0] sets_left;
  reg all_taken;
  wire [7:0] group_last;
  wire [10:0] remainder_last;
  wire final_beat;
  wire all_taken_next;

  assign group_last = cfg_adapter ? 8'd143 : 8'd135;
  assign remainder_last = cfg_single ? (cfg_adapter ? 11'd1063 : 11'd39) : (cfg_adapter ? 11'd1287 : 11'd263);
  assign final_beat = in_remainder && remainder_beat == remainder_last && sets_left == 16'd1;
  assign all_taken_next = all_taken || (push && final_beat);

  always @(posedge clk) begin
    if (!rst_n) begin
      group_beat <= 8'd0;
      groups_left <= 16'd1;
      in_remainder <= 1'b0;
      remainder_beat <= 11'd0;
      sets_left <= 16'd1;
      all_taken <= 1'b1;
    end else if (job_start) begin
      group_beat <= 8'd0;
      groups_left <= cfg_groups;
      in_remainder <= 1'b0;
      remainder_beat <= 11'd0;
      sets_left <= cfg_sets;
      all_taken <= 1'b0;
    end else if (push) begin
      if (!in_remainder) begin
        if (group_beat == group_last) begin
          group_beat <= 8'd0;
          if (groups_left == 16'd1) begin
            in_remainder <= 1'b1;
          end else begin
            groups_left <= groups_left - 16'd1;
          end
        end else begin
          group_beat <= group_beat + 8'd1;
        end
      end else if (remainder_beat == remainder_last) begin
        remainder_beat <= 11'd0;
        in_remainder <= 1'b0;
        groups_left <= cfg_groups;
        sets_left <= sets_left - 16'd1;
        all_taken <= sets_left == 16'd1;
      end else begin
        remainder_beat <= remainder_beat + 11'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= job_active && !all_taken_next && count_next != 2'd2;
    end
  end

endmodule
