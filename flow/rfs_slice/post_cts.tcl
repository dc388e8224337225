# On S14 a port register 787 um from its clock buffer gave five registers of its branch up to 220 ps of
# clock slew at the typical corner, against 150.
source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 600

source $::env(RFS_FLOW)/common/post_cts.tcl
