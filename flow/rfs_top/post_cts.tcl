# The gather's output registers, the only port registers on their gated branch, came out of the tree
# 0.73 ns ahead of the mean arrival of the port registers at the slow corner, against 0.5 ns allowed.
# Four buffers at the root of the branch delay it by about 0.5 ns there and by less at the fast corner.
set block [ord::get_db_block]
set gate [$block findInst {u_gather/u_output_gate.u_gate}]
set root [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name gather_output_delay_$stage -net_name gather_output_delay_$stage
}

source $::env(RFS_FLOW)/common/post_cts.tcl
