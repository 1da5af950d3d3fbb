# The layout tool's repair also buffers and sizes against crosstalk by its
# own estimate, on long nets, nets into blocks and wires over them. No limit
# asks for it and sign-off times without crosstalk, and on the top it put
# some 13,000 repeaters at 33 to 46 um, so it is turned off at every repair
# of both levels.
set_signoff_parts -noise_cures 0
