set design lra_tile

# outline, 2:1 at 60% of the scan-ready cell area of the first synthesis
set rows 213
set sites 2170
set core_space 1.08
set aspect_ratio 2.0
set utilization_limits {0.50 0.70}

# every port on the south edge, which faces the spine in orientation R0
set pin_edge bottom
set pin_sides [list * $pin_edge]
set pin_layers {M3 M5}
set pin_corner_space 1.0
set clock_pin core_clk

# lane pins in lane order, then the middle band, then the adapter lane at the east end
set lanes 32
set lane_buses {act_data 8 wgt_data 4}
set adapter_ports {adp_* ax_*}

set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M6
set top_routing_layer M5

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set place_density 0.68

# one clock domain, four chains
set scan_chains {core_clk {0 1 2 3}}

# clock tree and repair, with the cells barred in the one-corner set-up
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL*}
set timing_corners {SS FF}
set clock_gate_cell ICG*
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 25

# A skew limit of 60 ps lets the builder shorten the latest branches, which
# lowers the mean register arrival that the top's ports count from. Tighter
# limits left the tree almost as it was.
set clock_max_skew 60

# Gated branches that launch data into another gate's registers are delayed
# while they lead that branch by more than the tolerance (ps) on at least
# this many hold paths within the margin at FF: by the gate's size, from
# these sizes of its own flavour, and by a delay cell ahead of the gate where
# the smallest size is not enough. A delay cell on each such gate put the
# adapter's word registers 25 to 30 ps behind the tile's other registers at
# SS and the flat skew at 102 ps (first closure layout of release 1.5).
set branch_balance_rounds 3
set branch_balance_paths 4
set branch_balance_tolerance 2
set branch_gate_sizes {x6p67DC x5p33DC x5 x4DC x4 x3 x2p67DC x2 x1}
set branch_delay_cell BUFx2_ASAP7_75t_L

# Margins in ps. Hold keeps about 10 ps at FF after extraction, because the
# top reads hold inside a tile a few ps worse in flat timing. The clock tree
# stage aims 15 ps, and the rounds on the global routes and the extracted
# wires mend only the ends that fall below 10: aimed at the same figure
# again, each round took a buffer for every end that the new estimate put
# a fraction of a ps under it (549 buffers on the global routes of the first
# release 1.5 closure layout, and 360 on its extracted wires).
set setup_margin 10
set hold_margin 15
set route_hold_margin 10
set routed_hold_margin 10

# routing, with the estimates' signal wires from the kit's mean, and the
# electrical repair run again on the global routes
set bottom_routing_layer M2
set route_adjustment 0.25
set signal_wire_layers {}
set route_repair_design 1
set route_setup_options {}
set routed_setup_repair 0
set routed_repair_design 0

# fill, with no decap, which can break the spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# spare cells for metal-only changes, a cluster of the mix at each point of a
# 4 x 2 grid, so that every placed cell is within 30 um of one
set spare_library _ASAP7_75t_R
set spare_mix {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 ao22 AO22x1 1
  xor2 XOR2x1 1 buf BUFx2 1 sdfh SDFHx1 1 tielo TIELOx1 1 tiehi TIEHIx1 1}
set spare_gate_cell ICGx2_ASAP7_75t_R
set spare_pattern {grid 4 2}
set spare_reach 30
set spare_reach_margin 0.5
set spare_sample_step 1.0
set spare_sample_rows 2
set spare_landing_tries 20
set spare_added_limit 16
