# The gather's select registers sit on a gated branch of their own, which came out of the tree up to
# 0.64 ns ahead of the mean arrival of the port registers at the slow corner, against 0.5 ns allowed.
# Buffers at the root of the branch delay it by about 0.12 ns each there and by less at the fast corner.
# The output branch needs none since the trunk runs on Metal4: with four it came out 0.27 ns late.
proc delay_branch {gate_name stages prefix} {
  set gate [[ord::get_db_block] findInst $gate_name]
  set root [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
  }
}
delay_branch {u_gather/u_gather_gate.u_gate} 2 gather_select_delay

source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 300

source $::env(RFS_FLOW)/common/post_cts.tcl
