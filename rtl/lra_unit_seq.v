module lra_unit_seq (
  input clk,
  input rst_n,
  input job_start,
  input cfg_single,
  input cfg_adapter,
  input [15:0] cfg_sets,
  input [15:0] cfg_groups,
  input [1:0] weight_full,
  input [15:0] act_sets_filled,
  input [15:0] scale_sets_filled,
  input result_room,
  input row_sent,
  input return_done,
  output group_start,
  output weight_read,
  output weight_read_bank,
  output [7:0] weight_read_address,
  output [7:0] weight_read_strobe,
  output bcast_read,
  output bcast_bank,
  output [7:0] bcast_address,
  output bcast_scale_read,
  output [6:0] bcast_scale_address,
  output [7:0] bcast_enable,
  output [2:0] bcast_token,
  output [4:0] bcast_block,
  output bcast_first,
  output bcast_last,
  output bcast_swap,
  output bcast_release,
  output load_read,
  output [6:0] load_address,
  output [4:0] load_block
);

  // next group
  reg all_started;
  reg [15:0] next_set;
  reg [15:0] sets_left;
  reg [15:0] groups_left;
  reg next_first;
  reg next_bank;
  reg [1:0] returns_ready;
  reg [3:0] row_balance;
  reg scale_loaded;
  wire set_ready;
  wire start_ready;
  wire weight_idle_next;
  wire start;

  // weight stream
  reg weight_busy;
  reg [7:0] weight_count;
  reg weight_bank;
  reg weight_set_bit;
  reg weight_last_of_set;

  // activation stream
  reg act_busy;
  reg [7:0] act_count;
  reg act_set_bit;
  reg act_last_of_set;
  wire act_begin;

  // start conditions
  // With the adapter on, a group waits for the last U word of the row before
  // it (row_balance counts rows sent less groups started) and, at a set
  // boundary, for the RETURN that loads the set's u values.
  assign set_ready = act_sets_filled != next_set && scale_sets_filled != next_set && (!cfg_adapter || returns_ready != 2'd0) && (!cfg_single || scale_loaded);
  assign start_ready = !all_started && weight_full[next_bank] && result_room && (!next_first || set_ready) && (!cfg_adapter || !row_balance[3]);
  assign weight_idle_next = !weight_busy || weight_count == 8'd255;
  assign start = start_ready && weight_idle_next;
  assign group_start = start;

  always @(posedge clk) begin
    if (!rst_n) begin
      all_started <= 1'b1;
      next_set <= 16'd0;
      sets_left <= 16'd1;
      groups_left <= 16'd1;
      next_first <= 1'b1;
      next_bank <= 1'b0;
    end else if (job_start) begin
      all_started <= 1'b0;
      next_set <= 16'd0;
      sets_left <= cfg_sets;
      groups_left <= cfg_groups;
      next_first <= 1'b1;
      next_bank <= 1'b0;
    end else if (start) begin
      next_bank <= !next_bank;
      if (groups_left == 16'd1) begin
        groups_left <= cfg_groups;
        next_first <= 1'b1;
        next_set <= next_set + 16'd1;
        sets_left <= sets_left - 16'd1;
        all_started <= sets_left == 16'd1;
      end else begin
        groups_left <= groups_left - 16'd1;
        next_first <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      returns_ready <= 2'd0;
      row_balance <= 4'd0;
    end else begin
      returns_ready <= returns_ready + {1'b0, return_done} - {1'b0, start && next_first};
      row_balance <= row_balance + {3'd0, row_sent} - {3'd0, start};
    end
  end

  // weight stream
  always @(posedge clk) begin
    if (!rst_n) begin
      weight_busy <= 1'b0;
      weight_count <= 8'd0;
    end else if (start) begin
      weight_busy <= 1'b1;
      weight_count <= 8'd0;
    end else if (weight_busy) begin
      weight_busy <= weight_count != 8'd255;
      weight_count <= weight_count + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      weight_bank <= next_bank;
      weight_set_bit <= next_set[0];
      weight_last_of_set <= groups_left == 16'd1;
    end
  end

  assign weight_read = weight_busy;
  assign weight_read_bank = weight_bank;
  assign weight_read_address = weight_count;
  assign weight_read_strobe = 8'd1 << (cfg_single ? weight_count[7:5] : weight_count[2:0]);

  // activation stream
  // Batch mode reads the weights eight words ahead, single-token mode one.
  assign act_begin = weight_busy && weight_count == (cfg_single ? 8'd0 : 8'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      act_busy <= 1'b0;
      act_count <= 8'd0;
    end else if (act_begin) begin
      act_busy <= 1'b1;
      act_count <= 8'd0;
    end else if (act_busy) begin
      act_busy <= act_count != 8'd255;
      act_count <= act_count + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (act_begin) begin
      act_set_bit <= weight_set_bit;
      act_last_of_set <= weight_last_of_set;
    end
  end

  assign bcast_read = act_busy;
  assign bcast_bank = act_set_bit;
  assign bcast_address = cfg_single ? {3'd0, act_count[4:0]} : act_count;
  assign bcast_scale_read = act_busy && !cfg_single && act_count[2:0] == 3'd0;
  assign bcast_scale_address = {act_set_bit, 1'b0, act_count[7:3]};
  assign bcast_enable = cfg_single ? 8'd1 << act_count[7:5] : 8'hff;
  assign bcast_token = cfg_single ? 3'd0 : act_count[2:0];
  assign bcast_block = cfg_single ? act_count[4:0] : act_count[7:3];
  assign bcast_first = bcast_block == 5'd0;
  assign bcast_last = bcast_block == 5'd31;
  assign bcast_swap = cfg_single || act_count[2:0] == 3'd0;
  assign bcast_release = act_busy && act_count == 8'd255 && act_last_of_set;

  // single-token scales
  // The 32 scales of token 0 are loaded into the broadcast's register once
  // the previous set has left both streams, so the load costs about 35
  // cycles at each set boundary of single-token mode.
  reg loading;
  reg [5:0] load_count;
  wire load_begin;

  assign load_begin = cfg_single && !all_started && next_first && !scale_loaded && !loading && scale_sets_filled != next_set && !weight_busy && !act_busy;

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      loading <= 1'b0;
      load_count <= 6'd0;
      scale_loaded <= 1'b0;
    end else if (load_begin) begin
      loading <= 1'b1;
      load_count <= 6'd0;
    end else if (loading) begin
      load_count <= load_count + 6'd1;
      if (load_count == 6'd33) begin
        loading <= 1'b0;
        scale_loaded <= 1'b1;
      end
    end else if (start && next_first) begin
      scale_loaded <= 1'b0;
    end
  end

  assign load_read = loading && !load_count[5];
  assign load_address = {next_set[0], 1'b0, load_count[4:0]};
  assign load_block = load_count[4:0];

endmodule
