set design lra_unit

# outline: 3:1 at 54% of the cells, SRAMs and tile outlines, derived in the physical design document
set utilization 0.54
set aspect_ratio 3.0
# The core stays the one derived at RTL freeze, which the specification's die
# limits hold, since later RTL changes the synthesized area.
set core_outline {636.66 212.22}
set utilization_limits {0.50 0.66}
set core_space 1.08
set pair_channel 5.0
set edge_gap 1.1
set ring_region_width 20.0

# fill, result, clock, reset and test pins on the south edge, the ring on the west edge
set pin_sides {{scan_in\[8\]} left {scan_out\[8\]} left ring_* left * bottom}
set pin_edge bottom
set pin_layers {M4 M5}

set signal_layers M2-M7

set clock_layers M4-M7
set supply_pin_layer M9
set top_routing_layer M7

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 5.0
set macro_halo 1.0

set place_density 0.60

# Repair before routing prices signal wires as M4 and M5, not at the kit's
# mean of M2 and M3, because the nets that it buffers cross a tile row or an
# arm and the router puts them on M4 to M7.
set signal_wire_layers {M4 M5}

# SRAM pins lie on the west edge, so MY turns them east; nothing may rotate
set macro_orientations {lra_tile {R0 MX} fakeram* {R0 MY}}

# Strips of core flops are cut from west to east, so the chains go to the
# tiles in the same order: north and south tile of each slot in turn.
set scan_chains {core_clk {0 4 1 5 2 6 3 7} ring_clk {8}}

# keep-outs: the placement blockages of the floorplan, once a layout is loaded
set keep_outs {}
if {[ord::get_db_block] ne "NULL"} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}

# clock tree and repair, with the cells barred in the one-corner set-up
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL*}
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 25
set clock_max_skew 60
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Trunk balance after the tree, in ps at SS. The tile's mean insertion from
# its clock pin comes from the tile's views (the late arrival at its register
# clock pins at SS, which the views stage writes beside the SS view), and the
# lead is how far the top's registers stay ahead of the tiles' registers by
# the placement estimate. The release 1.5 tile gives 175.8 ps there, and the
# release 1.5 top was built with 150 and a lead of 34 ps for the 55 ps lead
# routed that flat skew and the stream outputs' budgets were set for, so the
# lead is 59.8 ps on the views' figure. The top's own tree comes out about
# 100 ps early and reaches the target in a few rounds of delay cells.
set top_lead 59.8
set trunk_tolerance 10
set trunk_balance_rounds 8
set trunk_delay_cell BUFx4_ASAP7_75t_L

# tile pins balanced again on the extracted wires, by delay cells and the
# size of the leaf buffer that drives each pin
set tile_delay_limit 2
set tile_leaf_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The stream output registers hang on a branch of their own, whose stages
# stand at these points (um from the core_clk pin) between the root buffer
# and the registers, so that long wires set much of its delay. The delay
# cells at its head clock the registers near the mean arrival of the tile
# registers at FF and ahead of it at SS.
set stream_branch_points {{-20 120} {40 20} {20 110} {46 10}}
set stream_branch_buffer BUFx16f_ASAP7_75t_L
set stream_leaf_buffers {4 BUFx2_ASAP7_75t_L 12 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L}
set stream_leaf_size 24
set stream_leaf_width 20
set stream_delay_cells 3

# On the extracted wires the route stage sets the count again, and the last
# cell from this list, for the most over these aims (ps): hold of the stream
# outputs at FF and design review S3 at SS, both by the flow's constraints.
# On the first routed layouts of release 1.2 the results' flat hold read
# about 5 ps over the flow's figure here, and S3 lost 7 to 8 ps in the
# routed repair and the last detailed route that follow the count.
set stream_delay_last_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# The tune reads the outputs' hold at FF against flat timing's reference,
# from the tiles' views (flat_reference), and design review S3 at SS from the
# clock port. Flat timing's reference pin clocked 4.0 ps after the mean that
# the views give on the closure layout (269.5 against 265.5 ps at FF; the
# tiles' pins see the top's slew, which the views, written from an ideal
# pin, leave out), and the reference carries that lag. The branch aims flat
# hold 2 ps over 0 and S3 2 ps over its 10 ps, since hold and S3 trade about
# 1 to 3 there; the outputs still under 3 ps then take slower port buffers
# while their own S3 keeps its aim.
set flat_reference_lag 4.0
set stream_hold_aim 2
set stream_trim_aim 3
set stream_s3_aim 12
# port buffers for the outputs still under the hold aim, slowest last
set stream_trim_buffers {BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
# the handshakes whose reset input is padded to flat timing's requirement at
# FF (the reference pin's early-to-late spread and the hold uncertainty),
# with this margin (ps), delay cell and most cells
set handshake_outputs {res_valid fill_ready}
set reset_hold_margin 5
set reset_pad_cell BUFx2_ASAP7_75t_R
set reset_pad_limit 4
# The final summary leaves hold from registers to the stream outputs to the
# stream report, which reads it at FF against flat timing's reference: the
# late clock arrival at FF averaged over every register of the unit, each
# tile's registers at its clock pin's arrival plus the tile's insertion from
# its views. Hold uncertainty as the constraints set it.
set summary_outputs_apart {^(res_valid|res_last|res_data\[[0-9]+\]|fill_ready)$}
set flat_hold_uncertainty 8
set stream_port_buffer BUFx6f_ASAP7_75t_L
set stream_gates {INV INVx4_ASAP7_75t_L NOR2 NOR2x2_ASAP7_75t_L}
set stream_register_distance 10
set stream_scan_buffer BUFx2_ASAP7_75t_R

# tile gates four rows above the core_clk pin, in the west-to-east order of their tiles
set root_gate_rows 4
set root_gate_pitch 2.16
set root_gate_order {0 4 1 5 2 6 3 7}


# Margins in ps. Hold into the SRAM pins needs about 50 ps at FF, which the
# hold repair reaches through the SRAMs' 10% derate and this margin.
set setup_margin 10
set hold_margin 15
set routed_setup_margin 5
set route_hold_margin $hold_margin
set routed_hold_margin 10

# routing, signals up to M7 below the M8 and M9 supply straps
# The global route keeps every track, because any derating left overflow at
# the tiles' pin edges while the die as a whole used less than a fifth of
# its tracks.
set bottom_routing_layer M2
set route_adjustment 0.0

# The electrical repair is left to the earlier stages. On the global routes
# it buffered some 40,000 nets against crosstalk on the wires over the
# tiles, which no limit asks for, and the die overflowed. Setup repair keeps
# every cell in its row (a fixed sequence of moves), because with cell moves
# it undid itself on the long adapter bus to the far tiles and left -84 ps.
# Setup is repaired again on the extracted wires.
set route_repair_design 0
set route_setup_options {-sequence unbuffer,sizeup,swap,buffer,vt_swap,clone,split}
set routed_setup_repair 1

# On the release 1.2 layout an SRAM data input behind a BUFx2 ended at
# 324 ps of slew at SS in sign-off, over the 320 ps limit, after the routed
# repairs, so the electrical repair runs once more on the extracted wires,
# with 5% of each slew limit in hand.
set routed_repair_design 1
set routed_slew_margin 5

# fill, with no decap, which can break the spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# spare cells for metal-only changes: two rows of clusters along the spine,
# one in the ring node's region on ring_clk, and more where the north-band
# channels and the fill and drain logic are still out of reach
set spare_library _ASAP7_75t_R
set spare_mix {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 ao22 AO22x1 1
  xor2 XOR2x1 1 buf BUFx2 1 sdfh SDFHx1 1 tielo TIELOx1 1 tiehi TIEHIx1 1}
set spare_gate_cell ICGx2_ASAP7_75t_R
set spare_pattern {spine 2}
set spare_spine_block lra_tile
set spare_ring_region ring_node
set spare_reach 40
set spare_reach_margin 1.5
set spare_sample_step 2.0
set spare_sample_rows 2
set spare_landing_tries 20
set spare_added_limit 40
