module lra_unit_status_props (
  input ring_clk,
  input node_running,
  input status_read,
  input [31:0] ring_out_data,
  input busy,
  input bad_kind,
  input busy_seen,
  input bad_kind_seen,
  input acknowledge,
  input acknowledge_seen
);

  // STATUS may show busy and bad_kind up to this many ring_clk cycles late
  localparam int SYNC_CYCLES = 3;

  // changes of the core values
  // They are counted as they happen, not at a core_clk edge, because a count
  // one core cycle late would call a value steady at the ring edge just
  // after it changed.
  int busy_changes = 0;
  int bad_kind_changes = 0;
  int acknowledge_changes = 0;

  always @(busy) busy_changes = busy_changes + 1;

  always @(bad_kind) bad_kind_changes = bad_kind_changes + 1;

  always @(acknowledge) acknowledge_changes = acknowledge_changes + 1;

  // read responses
  // The node takes a read at one edge and drives its response from the next,
  // with the synchronizer outputs of the take edge.
  busy_in_status: assert property (@(posedge ring_clk) disable iff (!node_running)
    status_read && busy_changes == $past(busy_changes, SYNC_CYCLES) |=> ring_out_data[0] == $past(busy))
    else $error("status: a STATUS read shows busy other than the job-active value, which has been steady for more than three ring_clk cycles");

  bad_kind_in_status: assert property (@(posedge ring_clk) disable iff (!node_running)
    status_read && bad_kind_changes == $past(bad_kind_changes, SYNC_CYCLES) |=> ring_out_data[3] == $past(bad_kind))
    else $error("status: a STATUS read shows bad_kind other than the fill's bad_kind, which has been steady for more than three ring_clk cycles");

  // every edge at which the node takes beats
  // The bench's first STATUS read after a ring reset is taken ten edges after
  // the node starts, so these check the bits that a read at any edge would get.
  busy_offered: assert property (@(posedge ring_clk) disable iff (!node_running)
    node_running && busy_changes == $past(busy_changes, SYNC_CYCLES) |-> busy_seen == busy)
    else $error("status: a STATUS read taken at this edge would show busy other than the job-active value, which has been steady for more than three ring_clk cycles");

  bad_kind_offered: assert property (@(posedge ring_clk) disable iff (!node_running)
    node_running && bad_kind_changes == $past(bad_kind_changes, SYNC_CYCLES) |-> bad_kind_seen == bad_kind)
    else $error("status: a STATUS read taken at this edge would show bad_kind other than the fill's bad_kind, which has been steady for more than three ring_clk cycles");

  // copy_pending holds while the node sees the core's acknowledge
  acknowledge_offered: assert property (@(posedge ring_clk) disable iff (!node_running)
    node_running && acknowledge_changes == $past(acknowledge_changes, SYNC_CYCLES) |-> acknowledge_seen == acknowledge)
    else $error("status: the node sees a copy acknowledge other than the core's, which has been steady for more than three ring_clk cycles");

endmodule

bind lra_unit lra_unit_status_props status_props (
  .ring_clk(ring_clk),
  .node_running(u_ring.rst_n),
  .status_read(u_ring.rst_n && u_ring.take_read && u_ring.beat_address == 8'h04),
  .ring_out_data(ring_out_data),
  .busy(job_active),
  .bad_kind(bad_kind),
  .busy_seen(u_ring.busy_seen),
  .bad_kind_seen(u_ring.bad_kind_seen),
  .acknowledge(u_job.acknowledge),
  .acknowledge_seen(u_ring.ack_seen)
);
