# The tree builder hangs a few registers straight on its upper nets, up to 0.96 mm from the driving
# buffer. On T14 two of them had 165.5 and 153 ps of clock slew at the typical corner, against 150.
# Registers farther than the given distance from their clock net's driver get a buffer beside them, one
# for each group of such registers of one net that lie within half that distance of each other.
proc buffer_far_clock_sinks {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set bin [ord::microns_to_dbu [expr {$distance / 2.0}]]
  set groups [dict create]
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
    # a clock port's own buffer drives the whole clock ahead of the tree
    if {$driver eq "" || [string match port_buffer_* [[$driver getInst] getName]]} {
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
        dict lappend groups "[$net getName] [expr {$x / $bin}] [expr {$y / $bin}]" [list [$term getInst] $x $y]
      }
    }
  }

  set index 0
  set registers 0
  dict for {key sinks} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink instance x y
      lappend pins [get_pins -of_objects [get_cells [$instance getName]] -filter "name == CLK"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name far_clock_sink_$index -net_name far_clock_sink_$index
    incr index
    incr registers $count
  }
  puts "post_cts: $registers registers far from their clock driver buffered by $index buffers"
}
