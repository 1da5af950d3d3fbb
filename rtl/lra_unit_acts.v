module lra_unit_acts (
  input clk,
  input rst_n,
  input test_mode,
  input job_start,
  input cfg_single,
  input [255:0] beat,
  input load_activations,
  output accept_activations,
  input load_scales,
  output accept_scales,
  input bcast_read,
  input bcast_bank,
  input [7:0] bcast_address,
  input bcast_scale_read,
  input [6:0] bcast_scale_address,
  input [7:0] bcast_enable,
  input [2:0] bcast_token,
  input [4:0] bcast_block,
  input bcast_first,
  input bcast_last,
  input bcast_swap,
  input bcast_release,
  input load_read,
  input [6:0] load_address,
  input [4:0] load_block,
  input ax_read,
  input ax_bank,
  input [7:0] ax_address,
  input [1:0] ax_chunk,
  input ax_scale_read,
  input [6:0] ax_scale_address,
  output ax_scale_grant,
  output reg [63:0] ax_word,
  output reg [63:0] ax_scale_word,
  output reg [15:0] act_sets_filled,
  output reg [8:0] act_words_filled,
  output reg [15:0] scale_sets_filled,
  output reg [5:0] scale_words_filled,
  output reg [1:0] act_ce,
  output reg [1:0] act_we,
  output reg [7:0] act_address0,
  output reg [7:0] act_address1,
  output [255:0] act_wdata,
  input [255:0] act_rdata0,
  input [255:0] act_rdata1,
  output reg scale_ce,
  output reg scale_we,
  output reg [6:0] scale_address,
  output [63:0] scale_wdata,
  input [63:0] scale_rdata,
  output reg bus_valid,
  output reg [7:0] bus_enable,
  output reg [2:0] bus_token,
  output reg bus_first,
  output reg bus_last,
  output reg bus_swap,
  output reg [255:0] bus_data,
  output reg [7:0] bus_scale
);

  // holding registers
  reg act_writing;
  reg scale_writing;
  wire act_present;
  wire scale_present;

  lra_unit_hold #(
    .WIDTH(256),
    .WORDS(1)
  ) u_act_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(load_activations),
    .beat(beat),
    .written(act_writing),
    .accept(accept_activations),
    .word(act_wdata),
    .present_next(act_present)
  );

  // The scale beats of a set can come one every four cycles as side beats,
  // against seven write cycles in eight, so two more beats wait here rather
  // than in the fill buffer, where a held beat would slow the weight beats.
  lra_unit_hold #(
    .WIDTH(64),
    .WORDS(4),
    .SPARES(2)
  ) u_scale_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(load_scales),
    .beat(beat),
    .written(scale_writing),
    .accept(accept_scales),
    .word(scale_wdata),
    .present_next(scale_present)
  );

  // port priorities
  // The broadcast reads a full bank and never meets the fill or the ACT
  // reads, which use the bank of a later set. On the scale bank the
  // broadcast and the single-token load never wait, and fill writes go ahead
  // of the ACT scale read, which comes once per step.
  reg [1:0] act_free;
  reg [1:0] scale_free;
  wire act_fill_bank;
  wire scale_fill_half;
  wire act_write;
  wire scale_write;
  wire set_last_word;

  assign act_fill_bank = act_sets_filled[0];
  assign scale_fill_half = scale_sets_filled[0];
  assign act_write = act_present && act_free[act_fill_bank] && !(ax_read && ax_bank == act_fill_bank);
  assign scale_write = scale_present && scale_free[scale_fill_half] && !bcast_scale_read && !load_read;
  assign ax_scale_grant = !bcast_scale_read && !load_read && !scale_write;
  assign set_last_word = cfg_single ? act_words_filled == 9'd31 : act_words_filled == 9'd255;

  // fill progress
  // A bank is free from the last broadcast read of its set until the last
  // word of the next set for it is written. ACT reads follow the fill word
  // by word, so the progress counters are outputs.
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      act_free <= 2'b11;
      act_sets_filled <= 16'd0;
      act_words_filled <= 9'd0;
    end else begin
      if (act_write) begin
        if (set_last_word) begin
          act_words_filled <= 9'd0;
          act_sets_filled <= act_sets_filled + 16'd1;
          act_free[act_fill_bank] <= 1'b0;
        end else begin
          act_words_filled <= act_words_filled + 9'd1;
        end
      end
      if (bcast_release) begin
        act_free[bcast_bank] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      scale_free <= 2'b11;
      scale_sets_filled <= 16'd0;
      scale_words_filled <= 6'd0;
    end else begin
      if (scale_write) begin
        if (scale_words_filled == 6'd31) begin
          scale_words_filled <= 6'd0;
          scale_sets_filled <= scale_sets_filled + 16'd1;
          scale_free[scale_fill_half] <= 1'b0;
        end else begin
          scale_words_filled <= scale_words_filled + 6'd1;
        end
      end
      if (bcast_release) begin
        scale_free[bcast_bank] <= 1'b1;
      end
    end
  end

  // bank ports
  wire [1:0] act_bcast_select;
  wire [1:0] act_ax_select;
  wire [1:0] act_write_select;

  assign act_bcast_select = {bcast_read && bcast_bank, bcast_read && !bcast_bank};
  assign act_ax_select = {ax_read && ax_bank, ax_read && !ax_bank};
  assign act_write_select = {act_write && act_fill_bank, act_write && !act_fill_bank};

  always @(posedge clk) begin
    if (!rst_n) begin
      act_ce <= 2'b00;
      act_we <= 2'b00;
      scale_ce <= 1'b0;
      scale_we <= 1'b0;
      act_writing <= 1'b0;
      scale_writing <= 1'b0;
    end else begin
      act_ce <= act_bcast_select | act_ax_select | act_write_select;
      act_we <= act_write_select;
      scale_ce <= bcast_scale_read || load_read || scale_write || ax_scale_read;
      scale_we <= scale_write;
      act_writing <= act_write;
      scale_writing <= scale_write;
    end
  end

  always @(posedge clk) begin
    if (act_bcast_select[0]) begin
      act_address0 <= bcast_address;
    end else if (act_ax_select[0]) begin
      act_address0 <= ax_address;
    end else begin
      act_address0 <= act_words_filled[7:0];
    end
    if (act_bcast_select[1]) begin
      act_address1 <= bcast_address;
    end else if (act_ax_select[1]) begin
      act_address1 <= ax_address;
    end else begin
      act_address1 <= act_words_filled[7:0];
    end
    if (bcast_scale_read) begin
      scale_address <= bcast_scale_address;
    end else if (load_read) begin
      scale_address <= load_address;
    end else if (scale_write) begin
      scale_address <= {scale_fill_half, 1'b0, scale_words_filled[4:0]};
    end else begin
      scale_address <= ax_scale_address;
    end
  end

  // read pipeline
  reg [1:0] bcast_valid;
  reg [1:0] bcast_bank_delay;
  reg [7:0] enable_delay1;
  reg [7:0] enable_delay2;
  reg [2:0] token_delay1;
  reg [2:0] token_delay2;
  reg [4:0] block_delay1;
  reg [4:0] block_delay2;
  reg [2:0] flags_delay1;
  reg [2:0] flags_delay2;
  reg [1:0] scale_valid;
  reg [1:0] ax_valid;
  reg [1:0] ax_bank_delay;
  reg [3:0] chunk_delay;
  reg [1:0] ax_scale_valid;
  reg [1:0] load_valid;
  reg [4:0] load_block_delay1;
  reg [4:0] load_block_delay2;
  reg [63:0] block_scales;
  reg [7:0] token_scales [0:31];
  wire [255:0] bcast_rdata;
  wire [255:0] ax_rdata;
  wire [7:0] batch_scale;

  always @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 2'b00;
      scale_valid <= 2'b00;
      ax_valid <= 2'b00;
      ax_scale_valid <= 2'b00;
      load_valid <= 2'b00;
      enable_delay1 <= 8'd0;
      enable_delay2 <= 8'd0;
    end else begin
      bcast_valid <= {bcast_valid[0], bcast_read};
      scale_valid <= {scale_valid[0], bcast_scale_read};
      ax_valid <= {ax_valid[0], ax_read};
      ax_scale_valid <= {ax_scale_valid[0], ax_scale_read};
      load_valid <= {load_valid[0], load_read};
      enable_delay1 <= bcast_read ? bcast_enable : 8'd0;
      enable_delay2 <= enable_delay1;
    end
  end

  always @(posedge clk) begin
    bcast_bank_delay <= {bcast_bank_delay[0], bcast_bank};
    token_delay1 <= bcast_token;
    token_delay2 <= token_delay1;
    block_delay1 <= bcast_block;
    block_delay2 <= block_delay1;
    flags_delay1 <= {bcast_first, bcast_last, bcast_swap};
    flags_delay2 <= flags_delay1;
    ax_bank_delay <= {ax_bank_delay[0], ax_bank};
    chunk_delay <= {chunk_delay[1:0], ax_chunk};
    load_block_delay1 <= load_block;
    load_block_delay2 <= load_block_delay1;
  end

  assign bcast_rdata = bcast_bank_delay[1] ? act_rdata1 : act_rdata0;
  assign ax_rdata = ax_bank_delay[1] ? act_rdata1 : act_rdata0;
  assign batch_scale = token_delay2 == 3'd0 ? scale_rdata[7:0] : block_scales[8 * token_delay2 +: 8];

  // read data registers
  wire block_scales_clk;
  wire token_scales_clk;
  wire ax_word_clk;
  wire ax_scale_word_clk;

  lra_clock_gate u_block_scales_gate (
    .clk(clk),
    .enable(scale_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(block_scales_clk)
  );

  lra_clock_gate u_token_scales_gate (
    .clk(clk),
    .enable(load_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(token_scales_clk)
  );

  lra_clock_gate u_ax_word_gate (
    .clk(clk),
    .enable(ax_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(ax_word_clk)
  );

  lra_clock_gate u_ax_scale_word_gate (
    .clk(clk),
    .enable(ax_scale_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(ax_scale_word_clk)
  );

  // the block's scales arrive with its token 0 and serve the seven after it
  always @(posedge block_scales_clk) begin
    if (scale_valid[1]) begin
      block_scales <= scale_rdata;
    end
  end

  always @(posedge token_scales_clk) begin
    if (load_valid[1]) begin
      token_scales[load_block_delay2] <= scale_rdata[7:0];
    end
  end

  always @(posedge ax_word_clk) begin
    if (ax_valid[1]) begin
      ax_word <= ax_rdata[64 * chunk_delay[3:2] +: 64];
    end
  end

  always @(posedge ax_scale_word_clk) begin
    if (ax_scale_valid[1]) begin
      ax_scale_word <= scale_rdata;
    end
  end

  // broadcast source
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_enable <= 8'd0;
      bus_token <= 3'd0;
      bus_first <= 1'b0;
      bus_last <= 1'b0;
      bus_swap <= 1'b0;
    end else begin
      bus_valid <= bcast_valid[1];
      bus_enable <= enable_delay2;
      bus_token <= token_delay2;
      {bus_first, bus_last, bus_swap} <= bcast_valid[1] ? flags_delay2 : 3'd0;
    end
  end

  wire bus_clk;

  lra_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bcast_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(bus_clk)
  );

  always @(posedge bus_clk) begin
    if (bcast_valid[1]) begin
      bus_data <= bcast_rdata;
      bus_scale <= cfg_single ? token_scales[block_delay2] : batch_scale;
    end
  end

endmodule
