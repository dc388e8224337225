# The port registers beside the pins in the gaps are far from the band's clock buffers. On S14 five of
# them had up to 220 ps of clock slew at the typical corner, against 150.
source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 200

source $::env(RFS_FLOW)/common/post_cts.tcl
