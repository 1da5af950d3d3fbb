# Stream ports of the top on the final layout: launch and capture registers,
# their clock, delays at SS and FF, design review S3 slack, flat setup and
# hold, and the cells and routed wires of each path.
STREAM_TABLE ?= $(CHECKS)/stream_table
STREAM_ODB ?= $(UNIT)/final.odb
STREAM_OUTPUTS := -output 'res_data=555=res_data[*]' -output 'res_control=555=res_last,res_valid' \
  -output 'fill_ready=500=fill_ready'
STREAM_INPUTS := -input 'inputs=fill_valid,fill_kind[*],fill_data[*],res_ready,core_rst_n'

.PHONY: stream-table
stream-table:
	scripts/stream_ports $(FLAT_UNIT) -sdc sdc/lra_unit_func.sdc -clock core_clk -uncertainty $(SETUP_UNCERTAINTY) \
	  $(STREAM_OUTPUTS) $(STREAM_INPUTS) -odb $(STREAM_ODB) -work $(STREAM_TABLE) -timer $(CHECK_TIMER)
