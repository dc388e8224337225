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

# The tree builder hangs a few registers straight on its upper nets, up to 0.96 mm from the driving
# buffer. On T14 two of them had 165.5 and 153 ps of clock slew at the typical corner, against 150.
# Each register more than 300 um from its clock net's driver gets a buffer of its own beside it.
proc buffer_far_clock_sinks {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach term [$net getITerms] {
      if {$term eq $driver || [[$term getMTerm] getName] ne "CLK"} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list [$term getInst] $x $y]
      }
    }
  }
  set index 0
  foreach sink $far {
    lassign $sink instance x y
    set pin [get_pins -of_objects [get_cells [$instance getName]] -filter "name == CLK"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name far_clock_sink_$index -net_name far_clock_sink_$index
    incr index
  }
  puts "post_cts: $index registers far from their clock driver buffered"
}
buffer_far_clock_sinks 300

source $::env(RFS_FLOW)/common/post_cts.tcl
