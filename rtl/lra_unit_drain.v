module lra_unit_drain (
  input clk,
  input rst_n,
  input core_rst_n,
  input job_start,
  input [15:0] cfg_sets,
  input [15:0] cfg_groups,
  input group_start,
  input [7:0] out_valid,
  input [1023:0] out_data,
  output result_room,
  output res_valid,
  input res_ready,
  output res_last,
  output [127:0] res_data,
  output job_done,
  output reg result_ce,
  output reg result_we,
  output reg [7:0] result_address,
  output [127:0] result_wdata,
  input [127:0] result_rdata
);

  // row writes
  // A tile holds out_data from out_valid until it converts its next row,
  // which cannot start before that row's act_last beats. Rows are therefore
  // written straight from the tiles, one per cycle in tile order, within
  // nine cycles of out_valid.
  reg [7:0] row_valid;
  reg [2:0] writing_tile;
  reg [8:0] write_pointer;
  wire write;
  integer tile;

  assign write = row_valid[write_pointer[2:0]];

  always @(posedge clk) begin
    for (tile = 0; tile < 8; tile = tile + 1) begin
      if (!rst_n) begin
        row_valid[tile] <= 1'b0;
      end else if (out_valid[tile]) begin
        row_valid[tile] <= 1'b1;
      end else if (write && write_pointer[2:0] == tile[2:0]) begin
        row_valid[tile] <= 1'b0;
      end
    end
  end

  // result bank
  // A word is read only when the output
  // register is empty and no read is in flight, so res_ready steers no data
  // and a beat leaves every four cycles at most, which is ample for eight
  // rows a group.
  reg [8:0] read_pointer;
  reg [8:0] free_words;
  reg popped;
  reg reserved;
  reg [2:0] drain_tile;
  reg [15:0] drain_groups_left;
  reg [15:0] drain_sets_left;
  reg [1:0] read_delay;
  reg [1:0] last_delay;
  reg valid;
  reg [127:0] data;
  reg last;
  wire read;
  wire pop;
  wire last_row;

  assign last_row = drain_tile == 3'd7 && drain_groups_left == 16'd1 && drain_sets_left == 16'd1;
  assign read = write_pointer != read_pointer && !write && !valid && read_delay == 2'b00;
  assign result_wdata = out_data[128 * writing_tile +: 128];
  assign result_room = free_words[8:3] != 6'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_ce <= 1'b0;
      result_we <= 1'b0;
    end else begin
      result_ce <= write || read;
      result_we <= write;
    end
  end

  always @(posedge clk) begin
    result_address <= write ? write_pointer[7:0] : read_pointer[7:0];
    writing_tile <= write_pointer[2:0];
  end

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      free_words <= 9'd256;
      drain_tile <= 3'd0;
      drain_groups_left <= cfg_groups;
      drain_sets_left <= cfg_sets;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
        drain_tile <= drain_tile + 3'd1;
        if (drain_tile == 3'd7) begin
          if (drain_groups_left == 16'd1) begin
            drain_groups_left <= cfg_groups;
            drain_sets_left <= drain_sets_left - 16'd1;
          end else begin
            drain_groups_left <= drain_groups_left - 16'd1;
          end
        end
      end
      free_words <= free_words + {8'd0, popped} - (reserved ? 9'd8 : 9'd0);
    end
  end

  // result stream
  assign res_valid = valid && core_rst_n;
  assign res_data = data;
  assign res_last = last;
  assign pop = valid && res_ready;
  assign job_done = pop && last;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 2'b00;
      last_delay <= 2'b00;
      valid <= 1'b0;
      last <= 1'b0;
      popped <= 1'b0;
      reserved <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], read};
      last_delay <= {last_delay[0], read && last_row};
      popped <= pop;
      reserved <= group_start;
      if (read_delay[1]) begin
        valid <= 1'b1;
        last <= last_delay[1];
      end else if (pop) begin
        valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_delay[1]) begin
      data <= result_rdata;
    end
  end

endmodule
