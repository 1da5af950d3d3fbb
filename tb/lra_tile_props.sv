module lra_tile_props (
  input core_clk,
  input rst_n,
  input single,
  input beat_valid,
  input [2:0] beat_token,
  input update,
  input [2:0] update_token
);

  // A beat in the input registers in cycle c is added to its entry and
  // written in cycle c + 4. Two beats of one entry in consecutive cycles are
  // thus added in consecutive cycles, the second taking the first one's sum
  // through the forward path.
  localparam int BEAT_TO_UPDATE = 4;

  same_entry_updates: assert property (@(posedge core_clk) disable iff (!rst_n)
    single && $past(beat_valid, BEAT_TO_UPDATE + 1) && $past(beat_valid, BEAT_TO_UPDATE)
      && $past(beat_token, BEAT_TO_UPDATE + 1) == $past(beat_token, BEAT_TO_UPDATE)
      |-> $past(update) && $past(update_token) == $past(beat_token, BEAT_TO_UPDATE)
          && update && update_token == $past(beat_token, BEAT_TO_UPDATE))
    else $error("accumulator: two single-token beats of one entry on consecutive cycles did not update it on consecutive cycles");

endmodule

bind lra_tile lra_tile_props props (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .single(single),
  .beat_valid(u_input.beat_valid),
  .beat_token(u_input.beat_token),
  .update(u_accumulator.add_valid),
  .update_token(u_accumulator.add_token)
);
