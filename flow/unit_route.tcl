source flow/unit_settings.tcl
source flow/unit_stream.tcl

# The extracted wires differ from the global routes on the long nets from
# the tiles to the result bank, so setup and hold are repaired once more.
# Ahead of that, the delay cells at the head of the stream registers'
# branch are counted again on the extracted wires, whose delay the
# clock-tree stage's estimate puts about 30 ps too high at SS.
proc routed_changes {} {
  lassign [tune_stream_delays [ord::get_db_block] [stream_clock_pins] [get_ports $::stream_outputs]] count cell
  puts "stream branch: $count delay cells, the last $cell"
}

source flow/route.tcl
