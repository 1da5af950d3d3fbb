module lra_unit_props (
  input core_clk,
  input rst_n,
  input [1:0] broadcast_read,
  input [255:0] bank0_rdata,
  input [255:0] bank1_rdata,
  input [7:0] operand_valid,
  input [8*256-1:0] operand_data
);

  // A broadcast read has its address on the bank's pins in cycle c and its
  // word on the bank's outputs in cycle c + 1. The word is in the input
  // registers of every tile in cycle c + 4, five cycles after the sequencer's
  // read address, which the address register takes in cycle c - 1.
  localparam int READ_TO_OPERANDS = 4;

  function automatic logic all_tiles_hold(input logic [8*256-1:0] data, input logic [255:0] word);
    for (int tile = 0; tile < 8; tile++)
      if (data[256 * tile +: 256] !== word) return 1'b0;
    return 1'b1;
  endfunction

  activation_broadcast: assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(broadcast_read != 2'b00, READ_TO_OPERANDS)
      |-> operand_valid == 8'hff
          && all_tiles_hold(operand_data, $past(broadcast_read[1], READ_TO_OPERANDS)
                                          ? $past(bank1_rdata, READ_TO_OPERANDS - 1)
                                          : $past(bank0_rdata, READ_TO_OPERANDS - 1)))
    else $error("activation broadcast: the word read from the activation bank is not in the operand registers of all eight tiles 4 cycles after its read address");

endmodule

bind lra_unit lra_unit_props props (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .broadcast_read({u_act_ram1.ce && !u_act_ram1.we && u_acts.bcast_valid[0] && u_acts.bcast_bank_delay[0],
                   u_act_ram0.ce && !u_act_ram0.we && u_acts.bcast_valid[0] && !u_acts.bcast_bank_delay[0]}),
  .bank0_rdata(u_act_ram0.rdata),
  .bank1_rdata(u_act_ram1.rdata),
  .operand_valid({u_tile7.u_input.act_valid_q, u_tile6.u_input.act_valid_q, u_tile5.u_input.act_valid_q,
                  u_tile4.u_input.act_valid_q, u_tile3.u_input.act_valid_q, u_tile2.u_input.act_valid_q,
                  u_tile1.u_input.act_valid_q, u_tile0.u_input.act_valid_q}),
  .operand_data({u_tile7.u_input.act_data_q, u_tile6.u_input.act_data_q, u_tile5.u_input.act_data_q,
                 u_tile4.u_input.act_data_q, u_tile3.u_input.act_data_q, u_tile2.u_input.act_data_q,
                 u_tile1.u_input.act_data_q, u_tile0.u_input.act_data_q})
);
