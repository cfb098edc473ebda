# ROUTER OPTIONS AHEAD OF THE TOP'S GLOBAL ROUTE
# Noise cures stay off: with them repair_design sharpened the edges of some 10,000 nets into
# and over the banks with 12,000 buffers, which no limit asks for and which overflowed the arms.
set_signoff_parts -noise_cures 0

source [file dirname [info script]]/../flow/top_global_route.tcl
