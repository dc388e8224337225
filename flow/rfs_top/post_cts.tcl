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

# With buffers 600 um apart the tree builder left the root buffer of each small gated branch driving 16
# or 32 loads, against the kit's fanout limit of 8 (T21: 14 buffers). Their loads are split into groups
# of eight nearest each other, each behind a buffer of its own, so the whole branch gains one stage.
proc split_clock_fanout {limit} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lassign [$term getAvgXY] found x y
        lappend loads [list $term $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load term x y
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name clock_split_$split -net_name clock_split_$split
      incr split
    }
  }
  puts "post_cts: $split buffers split clock nets over a fanout of $limit"
}
split_clock_fanout 8

source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 300

source $::env(RFS_FLOW)/common/post_cts.tcl
