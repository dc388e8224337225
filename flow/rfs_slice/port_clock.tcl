source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 600
