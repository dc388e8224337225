proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# every pin on the north edge: inputs from the west and requests in the western third,
# retire in the eastern third, clock, reset, configuration, status and scan between them
set west [concat ret_valid [bus ret_slot 8] [bus ret_beat 2] [bus ret_data 64] \
  disp_valid [bus disp_data 40] [bus disp_newest 10] disp_credit \
  req_valid [bus req_data 44] req_credit]
set middle [concat [bus cfg_age_cap 10] stat_issue stat_hit stat_urgent \
  rst_n core_clk scan_en scan_mode [bus scan_in 4] [bus scan_out 4]]
set east [concat rob_read rob_valid [bus rob_data 64] [bus hd_count 3]]

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set third [expr {$die_width / 3.0}]
set margin 20.0

# spread each group evenly over its stretch, alternating Metal2 and Metal4 on the 0.48 um grid
foreach {names start} [list $west 0.0 $middle $third $east [expr {2.0 * $third}]] {
  set step [expr {($third - 2.0 * $margin) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {round(($start + $margin + ($index + 0.5) * $step) / 0.48) * 0.48}]
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - 0.5}]] -pin_size {0.26 1.0}
    incr index
  }
}
