module lra_unit (
  input core_clk,
  input core_rst_n,
  input ring_clk,
  input ring_rst_n,
  input fill_valid,
  output fill_ready,
  input [2:0] fill_kind,
  input [255:0] fill_data,
  output res_valid,
  input res_ready,
  output res_last,
  output [127:0] res_data,
  input ring_in_valid,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output [31:0] ring_out_data,
  input scan_en,
  input test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the ring chain's input is connected when the chains are stitched in the layout
  input [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0] scan_out
);

  assign scan_out = 9'd0;

  // core reset
  wire rst_n;

  lra_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(rst_n)
  );

  // job registers
  wire shadow_single;
  wire shadow_adapter;
  wire [15:0] shadow_sets;
  wire [15:0] shadow_groups;
  wire [8:0] shadow_lsb_exp;
  wire copy_req;
  wire copy_ack;
  wire job_start;
  wire job_active;
  wire job_done;
  wire bad_kind;
  wire cfg_single;
  wire cfg_adapter;
  wire [15:0] cfg_sets;
  wire [15:0] cfg_groups;
  wire [8:0] cfg_lsb_exp;

  lra_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .shadow_single(shadow_single),
    .shadow_adapter(shadow_adapter),
    .shadow_sets(shadow_sets),
    .shadow_groups(shadow_groups),
    .shadow_lsb_exp(shadow_lsb_exp),
    .copy_req(copy_req),
    .copy_ack(copy_ack),
    .core_busy(job_active),
    .core_bad_kind(bad_kind)
  );

  lra_job_ctrl u_job (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .copy_req(copy_req),
    .shadow_single(shadow_single),
    .shadow_adapter(shadow_adapter),
    .shadow_sets(shadow_sets),
    .shadow_groups(shadow_groups),
    .shadow_lsb_exp(shadow_lsb_exp),
    .job_done(job_done),
    .copy_ack(copy_ack),
    .job_start(job_start),
    .job_active(job_active),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_sets(cfg_sets),
    .cfg_groups(cfg_groups),
    .cfg_lsb_exp(cfg_lsb_exp)
  );

  // fill input
  wire [4:0] accept;
  wire [4:0] load;
  wire [255:0] beat;

  lra_unit_fill u_fill (
    .clk(core_clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .job_active(job_active),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_sets(cfg_sets),
    .cfg_groups(cfg_groups),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_data(fill_data),
    .accept(accept),
    .load(load),
    .beat(beat),
    .bad_kind(bad_kind)
  );

  // sequencer
  wire [1:0] weight_full;
  wire [15:0] act_sets_filled;
  wire [8:0] act_words_filled;
  wire [15:0] scale_sets_filled;
  wire [5:0] scale_words_filled;
  wire result_room;
  wire row_sent;
  wire return_done;
  wire group_start;
  wire weight_read;
  wire weight_read_bank;
  wire [7:0] weight_read_address;
  wire [7:0] weight_read_strobe;
  wire bcast_read;
  wire bcast_bank;
  wire [7:0] bcast_address;
  wire bcast_scale_read;
  wire [6:0] bcast_scale_address;
  wire [7:0] bcast_enable;
  wire [2:0] bcast_token;
  wire [4:0] bcast_block;
  wire bcast_first;
  wire bcast_last;
  wire bcast_swap;
  wire bcast_release;
  wire load_read;
  wire [6:0] load_address;
  wire [4:0] load_block;

  lra_unit_seq u_seq (
    .clk(core_clk),
    .rst_n(rst_n),
    .job_start(job_start),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_sets(cfg_sets),
    .cfg_groups(cfg_groups),
    .weight_full(weight_full),
    .act_sets_filled(act_sets_filled),
    .scale_sets_filled(scale_sets_filled),
    .result_room(result_room),
    .row_sent(row_sent),
    .return_done(return_done),
    .group_start(group_start),
    .weight_read(weight_read),
    .weight_read_bank(weight_read_bank),
    .weight_read_address(weight_read_address),
    .weight_read_strobe(weight_read_strobe),
    .bcast_read(bcast_read),
    .bcast_bank(bcast_bank),
    .bcast_address(bcast_address),
    .bcast_scale_read(bcast_scale_read),
    .bcast_scale_address(bcast_scale_address),
    .bcast_enable(bcast_enable),
    .bcast_token(bcast_token),
    .bcast_block(bcast_block),
    .bcast_first(bcast_first),
    .bcast_last(bcast_last),
    .bcast_swap(bcast_swap),
    .bcast_release(bcast_release),
    .load_read(load_read),
    .load_address(load_address),
    .load_block(load_block)
  );

  // weights
  wire [1:0] weight_ce;
  wire [1:0] weight_we;
  wire [7:0] weight_address0;
  wire [7:0] weight_address1;
  wire [127:0] weight_wdata;
  wire [127:0] weight_rdata0;
  wire [127:0] weight_rdata1;
  wire [1:0] weight_scale_ce;
  wire [1:0] weight_scale_we;
  wire [7:0] weight_scale_address0;
  wire [7:0] weight_scale_address1;
  wire [31:0] weight_scale_wdata;
  wire [31:0] weight_scale_rdata0;
  wire [31:0] weight_scale_rdata1;
  wire [7:0] weight_strobe;
  wire [127:0] weight_data;
  wire [7:0] weight_scale;

  lra_unit_weights u_weights (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .beat(beat),
    .load_weights(load[0]),
    .accept_weights(accept[0]),
    .load_scales(load[1]),
    .accept_scales(accept[1]),
    .read(weight_read),
    .read_bank(weight_read_bank),
    .read_address(weight_read_address),
    .read_strobe(weight_read_strobe),
    .bank_full(weight_full),
    .weight_ce(weight_ce),
    .weight_we(weight_we),
    .weight_address0(weight_address0),
    .weight_address1(weight_address1),
    .weight_wdata(weight_wdata),
    .weight_rdata0(weight_rdata0),
    .weight_rdata1(weight_rdata1),
    .scale_ce(weight_scale_ce),
    .scale_we(weight_scale_we),
    .scale_address0(weight_scale_address0),
    .scale_address1(weight_scale_address1),
    .scale_wdata(weight_scale_wdata),
    .scale_rdata0(weight_scale_rdata0),
    .scale_rdata1(weight_scale_rdata1),
    .bus_strobe(weight_strobe),
    .bus_data(weight_data),
    .bus_scale(weight_scale)
  );

  lra_sram_256x128 u_wgt_ram0 (
    .clk(core_clk),
    .ce(weight_ce[0]),
    .we(weight_we[0]),
    .addr(weight_address0),
    .wdata(weight_wdata),
    .rdata(weight_rdata0)
  );

  lra_sram_256x128 u_wgt_ram1 (
    .clk(core_clk),
    .ce(weight_ce[1]),
    .we(weight_we[1]),
    .addr(weight_address1),
    .wdata(weight_wdata),
    .rdata(weight_rdata1)
  );

  lra_sram_256x32 u_wsc_ram0 (
    .clk(core_clk),
    .ce(weight_scale_ce[0]),
    .we(weight_scale_we[0]),
    .addr(weight_scale_address0),
    .wdata(weight_scale_wdata),
    .rdata(weight_scale_rdata0)
  );

  lra_sram_256x32 u_wsc_ram1 (
    .clk(core_clk),
    .ce(weight_scale_ce[1]),
    .we(weight_scale_we[1]),
    .addr(weight_scale_address1),
    .wdata(weight_scale_wdata),
    .rdata(weight_scale_rdata1)
  );

  // activations
  wire ax_read;
  wire ax_bank;
  wire [7:0] ax_address;
  wire [1:0] ax_chunk;
  wire ax_scale_read;
  wire [6:0] ax_scale_address;
  wire ax_scale_grant;
  wire [63:0] ax_word;
  wire [63:0] ax_scale_word;
  wire [1:0] act_ce;
  wire [1:0] act_we;
  wire [7:0] act_address0;
  wire [7:0] act_address1;
  wire [255:0] act_wdata;
  wire [255:0] act_rdata0;
  wire [255:0] act_rdata1;
  wire act_scale_ce;
  wire act_scale_we;
  wire [6:0] act_scale_address;
  wire [63:0] act_scale_wdata;
  wire [63:0] act_scale_rdata;
  wire act_valid;
  wire [7:0] act_enable;
  wire [2:0] act_token;
  wire act_first;
  wire act_last;
  wire act_swap;
  wire [255:0] act_data;
  wire [7:0] act_scale;

  lra_unit_acts u_acts (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .cfg_single(cfg_single),
    .beat(beat),
    .load_activations(load[2]),
    .accept_activations(accept[2]),
    .load_scales(load[3]),
    .accept_scales(accept[3]),
    .bcast_read(bcast_read),
    .bcast_bank(bcast_bank),
    .bcast_address(bcast_address),
    .bcast_scale_read(bcast_scale_read),
    .bcast_scale_address(bcast_scale_address),
    .bcast_enable(bcast_enable),
    .bcast_token(bcast_token),
    .bcast_block(bcast_block),
    .bcast_first(bcast_first),
    .bcast_last(bcast_last),
    .bcast_swap(bcast_swap),
    .bcast_release(bcast_release),
    .load_read(load_read),
    .load_address(load_address),
    .load_block(load_block),
    .ax_read(ax_read),
    .ax_bank(ax_bank),
    .ax_address(ax_address),
    .ax_chunk(ax_chunk),
    .ax_scale_read(ax_scale_read),
    .ax_scale_address(ax_scale_address),
    .ax_scale_grant(ax_scale_grant),
    .ax_word(ax_word),
    .ax_scale_word(ax_scale_word),
    .act_sets_filled(act_sets_filled),
    .act_words_filled(act_words_filled),
    .scale_sets_filled(scale_sets_filled),
    .scale_words_filled(scale_words_filled),
    .act_ce(act_ce),
    .act_we(act_we),
    .act_address0(act_address0),
    .act_address1(act_address1),
    .act_wdata(act_wdata),
    .act_rdata0(act_rdata0),
    .act_rdata1(act_rdata1),
    .scale_ce(act_scale_ce),
    .scale_we(act_scale_we),
    .scale_address(act_scale_address),
    .scale_wdata(act_scale_wdata),
    .scale_rdata(act_scale_rdata),
    .bus_valid(act_valid),
    .bus_enable(act_enable),
    .bus_token(act_token),
    .bus_first(act_first),
    .bus_last(act_last),
    .bus_swap(act_swap),
    .bus_data(act_data),
    .bus_scale(act_scale)
  );

  lra_sram_256x256 u_act_ram0 (
    .clk(core_clk),
    .ce(act_ce[0]),
    .we(act_we[0]),
    .addr(act_address0),
    .wdata(act_wdata),
    .rdata(act_rdata0)
  );

  lra_sram_256x256 u_act_ram1 (
    .clk(core_clk),
    .ce(act_ce[1]),
    .we(act_we[1]),
    .addr(act_address1),
    .wdata(act_wdata),
    .rdata(act_rdata1)
  );

  lra_sram_128x64 u_asc_ram (
    .clk(core_clk),
    .ce(act_scale_ce),
    .we(act_scale_we),
    .addr(act_scale_address),
    .wdata(act_scale_wdata),
    .rdata(act_scale_rdata)
  );

  // adapter program
  wire [1:0] queue_ce;
  wire [1:0] queue_we;
  wire [7:0] queue_address0;
  wire [7:0] queue_address1;
  wire [63:0] queue_wdata;
  wire [63:0] queue_rdata0;
  wire [63:0] queue_rdata1;
  wire [7:0] credit;
  wire [7:0] ax_valid;
  wire [255:0] ax_data;
  wire adapter_valid;
  wire [7:0] adapter_select;
  wire [2:0] adapter_op;
  wire [63:0] adapter_data;
  wire [7:0] adapter_scale;

  lra_unit_adapter u_adapter (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_sets(cfg_sets),
    .cfg_groups(cfg_groups),
    .beat(beat),
    .load_words(load[4]),
    .accept_words(accept[4]),
    .queue_ce(queue_ce),
    .queue_we(queue_we),
    .queue_address0(queue_address0),
    .queue_address1(queue_address1),
    .queue_wdata(queue_wdata),
    .queue_rdata0(queue_rdata0),
    .queue_rdata1(queue_rdata1),
    .act_sets_filled(act_sets_filled),
    .act_words_filled(act_words_filled),
    .scale_sets_filled(scale_sets_filled),
    .scale_words_filled(scale_words_filled),
    .act_read(ax_read),
    .act_bank(ax_bank),
    .act_address(ax_address),
    .act_chunk(ax_chunk),
    .act_word(ax_word),
    .scale_read(ax_scale_read),
    .scale_address(ax_scale_address),
    .scale_grant(ax_scale_grant),
    .scale_word(ax_scale_word),
    .credit(credit),
    .ax_valid(ax_valid),
    .ax_data(ax_data),
    .row_sent(row_sent),
    .return_done(return_done),
    .bus_valid(adapter_valid),
    .bus_select(adapter_select),
    .bus_op(adapter_op),
    .bus_data(adapter_data),
    .bus_scale(adapter_scale)
  );

  lra_sram_256x64 u_adp_ram0 (
    .clk(core_clk),
    .ce(queue_ce[0]),
    .we(queue_we[0]),
    .addr(queue_address0),
    .wdata(queue_wdata),
    .rdata(queue_rdata0)
  );

  lra_sram_256x64 u_adp_ram1 (
    .clk(core_clk),
    .ce(queue_ce[1]),
    .we(queue_we[1]),
    .addr(queue_address1),
    .wdata(queue_wdata),
    .rdata(queue_rdata1)
  );

  // results
  wire [7:0] out_valid;
  wire [1023:0] out_data;
  wire result_ce;
  wire result_we;
  wire [7:0] result_address;
  wire [127:0] result_wdata;
  wire [127:0] result_rdata;

  lra_unit_drain u_drain (
    .clk(core_clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .job_start(job_start),
    .cfg_sets(cfg_sets),
    .cfg_groups(cfg_groups),
    .group_start(group_start),
    .out_valid(out_valid),
    .out_data(out_data),
    .result_room(result_room),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .job_done(job_done),
    .result_ce(result_ce),
    .result_we(result_we),
    .result_address(result_address),
    .result_wdata(result_wdata),
    .result_rdata(result_rdata)
  );

  lra_sram_256x128 u_res_ram (
    .clk(core_clk),
    .ce(result_ce),
    .we(result_we),
    .addr(result_address),
    .wdata(result_wdata),
    .rdata(result_rdata)
  );

  // root clock gates
  // Each tile's clock and the spine repeaters' data clock run while a job is
  // active, and from reset until four cycles after its release, so that a
  // gated tile still sees its reset.
  reg [2:0] reset_stretch;
  wire tile_clock_enable;
  wire [7:0] tile_clock;
  wire west_clock;
  wire east_clock;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_stretch <= 3'd4;
    end else if (reset_stretch != 3'd0) begin
      reset_stretch <= reset_stretch - 3'd1;
    end
  end

  assign tile_clock_enable = job_active || !rst_n || reset_stretch != 3'd0;

  lra_clock_gate u_job_cg_west (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(west_clock)
  );

  lra_clock_gate u_job_cg_east (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(east_clock)
  );

  // spine repeaters
  // The west arm feeds tiles 0, 1, 4 and 5, the east arm tiles 2, 3, 6 and 7.
  // The adapter bus has no repeaters, because its credits tolerate any
  // latency and its source register can sit at the middle of the spine.
  wire west_act_valid;
  wire [3:0] west_act_enable;
  wire [2:0] west_act_token;
  wire west_act_first;
  wire west_act_last;
  wire west_act_swap;
  wire [255:0] west_act_data;
  wire [7:0] west_act_scale;
  wire [3:0] west_weight_strobe;
  wire [127:0] west_weight_data;
  wire [7:0] west_weight_scale;
  wire east_act_valid;
  wire [3:0] east_act_enable;
  wire [2:0] east_act_token;
  wire east_act_first;
  wire east_act_last;
  wire east_act_swap;
  wire [255:0] east_act_data;
  wire [7:0] east_act_scale;
  wire [3:0] east_weight_strobe;
  wire [127:0] east_weight_data;
  wire [7:0] east_weight_scale;

  lra_unit_bcast u_bcast_west (
    .clk(core_clk),
    .data_clk(west_clock),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_enable({act_enable[5:4], act_enable[1:0]}),
    .act_token(act_token),
    .act_first(act_first),
    .act_last(act_last),
    .act_swap(act_swap),
    .act_data(act_data),
    .act_scale(act_scale),
    .weight_strobe({weight_strobe[5:4], weight_strobe[1:0]}),
    .weight_data(weight_data),
    .weight_scale(weight_scale),
    .act_valid_q(west_act_valid),
    .act_enable_q(west_act_enable),
    .act_token_q(west_act_token),
    .act_first_q(west_act_first),
    .act_last_q(west_act_last),
    .act_swap_q(west_act_swap),
    .act_data_q(west_act_data),
    .act_scale_q(west_act_scale),
    .weight_strobe_q(west_weight_strobe),
    .weight_data_q(west_weight_data),
    .weight_scale_q(west_weight_scale)
  );

  lra_unit_bcast u_bcast_east (
    .clk(core_clk),
    .data_clk(east_clock),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_enable({act_enable[7:6], act_enable[3:2]}),
    .act_token(act_token),
    .act_first(act_first),
    .act_last(act_last),
    .act_swap(act_swap),
    .act_data(act_data),
    .act_scale(act_scale),
    .weight_strobe({weight_strobe[7:6], weight_strobe[3:2]}),
    .weight_data(weight_data),
    .weight_scale(weight_scale),
    .act_valid_q(east_act_valid),
    .act_enable_q(east_act_enable),
    .act_token_q(east_act_token),
    .act_first_q(east_act_first),
    .act_last_q(east_act_last),
    .act_swap_q(east_act_swap),
    .act_data_q(east_act_data),
    .act_scale_q(east_act_scale),
    .weight_strobe_q(east_weight_strobe),
    .weight_data_q(east_weight_data),
    .weight_scale_q(east_weight_scale)
  );

  // tiles
  // Core chain k enters tile k and runs through its four chains in turn. The
  // top's own flops of that chain follow the tile's last chain once they are
  // stitched in the layout, so the tile's last scan output is left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  lra_clock_gate u_tile_cg0 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[0])
  );

  lra_tile u_tile0 (
    .core_clk(tile_clock[0]),
    .core_rst_n(rst_n),
    .act_valid(west_act_valid),
    .act_en(west_act_enable[0]),
    .act_token(west_act_token),
    .act_first(west_act_first),
    .act_last(west_act_last),
    .act_swap(west_act_swap),
    .act_data(west_act_data),
    .act_scale(west_act_scale),
    .wgt_valid(west_weight_strobe[0]),
    .wgt_data(west_weight_data),
    .wgt_scale(west_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[0]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[0]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[0]),
    .ax_data(ax_data[31:0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[127:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[2:0], scan_in[0]}),
    .scan_out(tile_scan_out[3:0])
  );

  lra_clock_gate u_tile_cg1 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[1])
  );

  lra_tile u_tile1 (
    .core_clk(tile_clock[1]),
    .core_rst_n(rst_n),
    .act_valid(west_act_valid),
    .act_en(west_act_enable[1]),
    .act_token(west_act_token),
    .act_first(west_act_first),
    .act_last(west_act_last),
    .act_swap(west_act_swap),
    .act_data(west_act_data),
    .act_scale(west_act_scale),
    .wgt_valid(west_weight_strobe[1]),
    .wgt_data(west_weight_data),
    .wgt_scale(west_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[1]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[1]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[1]),
    .ax_data(ax_data[63:32]),
    .out_valid(out_valid[1]),
    .out_data(out_data[255:128]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[6:4], scan_in[1]}),
    .scan_out(tile_scan_out[7:4])
  );

  lra_clock_gate u_tile_cg2 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[2])
  );

  lra_tile u_tile2 (
    .core_clk(tile_clock[2]),
    .core_rst_n(rst_n),
    .act_valid(east_act_valid),
    .act_en(east_act_enable[0]),
    .act_token(east_act_token),
    .act_first(east_act_first),
    .act_last(east_act_last),
    .act_swap(east_act_swap),
    .act_data(east_act_data),
    .act_scale(east_act_scale),
    .wgt_valid(east_weight_strobe[0]),
    .wgt_data(east_weight_data),
    .wgt_scale(east_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[2]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[2]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[2]),
    .ax_data(ax_data[95:64]),
    .out_valid(out_valid[2]),
    .out_data(out_data[383:256]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[10:8], scan_in[2]}),
    .scan_out(tile_scan_out[11:8])
  );

  lra_clock_gate u_tile_cg3 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[3])
  );

  lra_tile u_tile3 (
    .core_clk(tile_clock[3]),
    .core_rst_n(rst_n),
    .act_valid(east_act_valid),
    .act_en(east_act_enable[1]),
    .act_token(east_act_token),
    .act_first(east_act_first),
    .act_last(east_act_last),
    .act_swap(east_act_swap),
    .act_data(east_act_data),
    .act_scale(east_act_scale),
    .wgt_valid(east_weight_strobe[1]),
    .wgt_data(east_weight_data),
    .wgt_scale(east_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[3]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[3]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[3]),
    .ax_data(ax_data[127:96]),
    .out_valid(out_valid[3]),
    .out_data(out_data[511:384]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[14:12], scan_in[3]}),
    .scan_out(tile_scan_out[15:12])
  );

  lra_clock_gate u_tile_cg4 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[4])
  );

  lra_tile u_tile4 (
    .core_clk(tile_clock[4]),
    .core_rst_n(rst_n),
    .act_valid(west_act_valid),
    .act_en(west_act_enable[2]),
    .act_token(west_act_token),
    .act_first(west_act_first),
    .act_last(west_act_last),
    .act_swap(west_act_swap),
    .act_data(west_act_data),
    .act_scale(west_act_scale),
    .wgt_valid(west_weight_strobe[2]),
    .wgt_data(west_weight_data),
    .wgt_scale(west_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[4]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[4]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[4]),
    .ax_data(ax_data[159:128]),
    .out_valid(out_valid[4]),
    .out_data(out_data[639:512]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[18:16], scan_in[4]}),
    .scan_out(tile_scan_out[19:16])
  );

  lra_clock_gate u_tile_cg5 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[5])
  );

  lra_tile u_tile5 (
    .core_clk(tile_clock[5]),
    .core_rst_n(rst_n),
    .act_valid(west_act_valid),
    .act_en(west_act_enable[3]),
    .act_token(west_act_token),
    .act_first(west_act_first),
    .act_last(west_act_last),
    .act_swap(west_act_swap),
    .act_data(west_act_data),
    .act_scale(west_act_scale),
    .wgt_valid(west_weight_strobe[3]),
    .wgt_data(west_weight_data),
    .wgt_scale(west_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[5]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[5]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[5]),
    .ax_data(ax_data[191:160]),
    .out_valid(out_valid[5]),
    .out_data(out_data[767:640]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[22:20], scan_in[5]}),
    .scan_out(tile_scan_out[23:20])
  );

  lra_clock_gate u_tile_cg6 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[6])
  );

  lra_tile u_tile6 (
    .core_clk(tile_clock[6]),
    .core_rst_n(rst_n),
    .act_valid(east_act_valid),
    .act_en(east_act_enable[2]),
    .act_token(east_act_token),
    .act_first(east_act_first),
    .act_last(east_act_last),
    .act_swap(east_act_swap),
    .act_data(east_act_data),
    .act_scale(east_act_scale),
    .wgt_valid(east_weight_strobe[2]),
    .wgt_data(east_weight_data),
    .wgt_scale(east_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[6]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[6]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[6]),
    .ax_data(ax_data[223:192]),
    .out_valid(out_valid[6]),
    .out_data(out_data[895:768]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[26:24], scan_in[6]}),
    .scan_out(tile_scan_out[27:24])
  );

  lra_clock_gate u_tile_cg7 (
    .clk(core_clk),
    .enable(tile_clock_enable),
    .test_enable(test_mode),
    .gclk(tile_clock[7])
  );

  lra_tile u_tile7 (
    .core_clk(tile_clock[7]),
    .core_rst_n(rst_n),
    .act_valid(east_act_valid),
    .act_en(east_act_enable[3]),
    .act_token(east_act_token),
    .act_first(east_act_first),
    .act_last(east_act_last),
    .act_swap(east_act_swap),
    .act_data(east_act_data),
    .act_scale(east_act_scale),
    .wgt_valid(east_weight_strobe[3]),
    .wgt_data(east_weight_data),
    .wgt_scale(east_weight_scale),
    .adp_valid(adapter_valid),
    .adp_sel(adapter_select[7]),
    .adp_op(adapter_op),
    .adp_data(adapter_data),
    .adp_scale(adapter_scale),
    .adp_credit(credit[7]),
    .cfg_single(cfg_single),
    .cfg_adapter(cfg_adapter),
    .cfg_lsb_exp(cfg_lsb_exp),
    .ax_valid(ax_valid[7]),
    .ax_data(ax_data[255:224]),
    .out_valid(out_valid[7]),
    .out_data(out_data[1023:896]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan_out[30:28], scan_in[7]}),
    .scan_out(tile_scan_out[31:28])
  );

endmodule
