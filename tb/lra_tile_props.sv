module lra_tile_props #(
  parameter int PARTS = 1
) (
  input core_clk,
  input rst_n,
  input single,
  input beat_valid,
  input beat_last_part,
  input [2:0] beat_token,
  input update,
  input [2:0] update_token
);

  // The last part of a beat in the input registers in cycle c is added to
  // its entry and written in cycle c + 4. With LANES below 32 a beat takes
  // PARTS cycles, so two beats of one entry without a gap between them end
  // PARTS cycles apart and are added PARTS cycles apart, the second taking
  // the first one's sum through the forward path.
  localparam int BEAT_TO_UPDATE = 4;

  wire beat_done = beat_valid && beat_last_part;

  same_entry_updates: assert property (@(posedge core_clk) disable iff (!rst_n)
    single && $past(beat_done, BEAT_TO_UPDATE + PARTS) && $past(beat_done, BEAT_TO_UPDATE)
      && $past(beat_token, BEAT_TO_UPDATE + PARTS) == $past(beat_token, BEAT_TO_UPDATE)
      |-> $past(update, PARTS) && $past(update_token, PARTS) == $past(beat_token, BEAT_TO_UPDATE)
          && update && update_token == $past(beat_token, BEAT_TO_UPDATE))
    else $error("accumulator: two single-token beats of one entry on consecutive cycles did not update it on consecutive cycles");

endmodule

bind lra_tile lra_tile_props #(
  .PARTS(32 / LANES)
) props (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .single(single),
  .beat_valid(u_input.beat_valid),
  .beat_last_part(u_input.beat_last_part),
  .beat_token(u_input.beat_token),
  .update(u_accumulator.add_valid),
  .update_token(u_accumulator.add_token)
);
