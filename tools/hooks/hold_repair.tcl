# The layout tool's hold repair also pads ends that already meet the margin,
# for coupling and variation by its own estimate (RSZ-9495). Sign-off times
# without coupling and each level keeps its own hold margin, so the rounds on
# the global routes and the extracted wires keep nothing in hand at the ends
# that meet it.
set hold_repair_options {-hold_missed_only}
