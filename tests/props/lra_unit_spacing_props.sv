module lra_unit_spacing_props (
  input core_clk,
  input core_rst_n,
  input fill_valid,
  input fill_ready,
  input [2:0] fill_kind,
  input res_valid,
  input res_ready,
  input res_last,
  input single,
  input [15:0] groups
);

  localparam int GROUP_CYCLES = 256;
  localparam int FULL_RATE_GROUPS = 129;

  // result beats of the job
  int cycle;
  int group_cycle;
  logic [2:0] beat;
  logic group_seen;
  logic stalled;
  wire result = res_valid && res_ready;
  wire group_first = result && beat == 3'd0;

  // A stall is a cycle in which one stream side offers and the other does
  // not. Only such cycles change what the unit does, so idle cycles between
  // jobs and a fill that has run out of beats do not count. A beat of a
  // reserved kind leaves the job beat order and counts as a stall too.
  wire fill_stall = fill_ready && (!fill_valid || fill_kind > 3'd4);
  wire result_stall = res_valid && !res_ready;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= 0;
      beat <= 3'd0;
      group_seen <= 1'b0;
      stalled <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (result) beat <= beat + 3'd1;
      if (group_first) group_cycle <= cycle;
      if (result && res_last) begin
        group_seen <= 1'b0;
        stalled <= 1'b0;
      end else begin
        if (group_first) group_seen <= 1'b1;
        if (fill_stall || result_stall) stalled <= 1'b1;
      end
    end
  end

  group_spacing: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    group_first && group_seen && !stalled && !single && groups >= 16'(FULL_RATE_GROUPS)
      |-> cycle - group_cycle == GROUP_CYCLES)
    else $error("row groups: the first result beats of consecutive row groups of a full-rate batch job left %0d cycles apart, not 256", $sampled(cycle) - $sampled(group_cycle));

endmodule

bind lra_unit lra_unit_spacing_props spacing_props (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .fill_valid(fill_valid),
  .fill_ready(fill_ready),
  .fill_kind(fill_kind),
  .res_valid(res_valid),
  .res_ready(res_ready),
  .res_last(res_last),
  .single(u_job.cfg_single),
  .groups(u_job.cfg_groups)
);
