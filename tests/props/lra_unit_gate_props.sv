module lra_unit_gate_props (
  input core_clk,
  input rst_n,
  input take,
  input job_start,
  input [42:0] job_settings,
  input all_started
);

  // The job registers and the sequencer's group counters sit behind local
  // clock gates, which must open on their own load conditions and the
  // synchronized reset alone.
  job_registers_on_take: assert property (@(posedge core_clk) disable iff (!rst_n)
    $changed(job_settings) |-> $past(take))
    else $error("clock gates: the job registers changed without a copy request being taken");

  sequencer_starts_on_job: assert property (@(posedge core_clk) disable iff (!rst_n)
    $fell(all_started) |-> $past(job_start))
    else $error("clock gates: the sequencer started groups without a job start");

endmodule

bind lra_unit lra_unit_gate_props gate_props (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .take(u_job.take),
  .job_start(job_start),
  .job_settings({cfg_single, cfg_adapter, cfg_sets, cfg_groups, cfg_lsb_exp}),
  .all_started(u_seq.all_started)
);
