source $::env(RFS_FLOW)/common/clock_sinks.tcl
buffer_far_clock_sinks 600

# port input buffers whose net reaches more than 400 um
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^input[0-9]+$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  if {[ord::dbu_to_microns [expr {$right - $left + $top - $bottom}]] > 400.0} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr resized
  }
}
puts "port input buffers resized for long nets: $resized"
