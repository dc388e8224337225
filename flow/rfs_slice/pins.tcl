proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Every pin is on the north edge, in the three gaps beside and between the bank 1 SRAMs: returns and the
# oldest window entry in the west gap, dispatch, requests, clock, reset, configuration, status and scan in
# the column gap, and the retire port in the east gap. The oldest entry is kept out of the column gap,
# whose nets then overflowed global routing beside bank 1.
set west [concat oldest_valid [bus oldest_seq 10] ret_valid [bus ret_slot 8] [bus ret_beat 2] [bus ret_data 64]]
set middle [concat disp_valid [bus disp_data 40] [bus disp_newest 10] disp_credit \
  req_valid [bus req_data 54] req_credit [bus cfg_age_cap 10] stat_issue stat_hit stat_urgent \
  rst_n core_clk scan_en scan_mode [bus scan_in 4] [bus scan_out 4]]
set east [concat rob_read rob_valid [bus rob_data 64] [bus hd_count 3]]

# gaps as flow/rfs_slice/macros.tcl places the SRAM columns, since the pins are placed before the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set sram [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]
set side 60.0
set low_left [expr {$core_left + ceil($side / 0.48) * 0.48}]
set high_left [expr {$core_left + floor(($core_right - $core_left - $side - $sram) / 0.48) * 0.48}]
set lefts [list $low_left $high_left]
set rights [list [expr {$low_left + $sram}] [expr {$high_left + $sram}]]
set margin 6.0

# spread each group evenly over its gap, alternating Metal2 and Metal4 on the 0.48 um grid
foreach names [list $west $middle $east] start [list 0.0 [lindex $rights 0] [lindex $rights end]] \
  end [list [lindex $lefts 0] [lindex $lefts end] [ord::dbu_to_microns [[$block getDieArea] xMax]]] {
  set step [expr {($end - $start - 2.0 * $margin) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {round(($start + $margin + ($index + 0.5) * $step) / 0.48) * 0.48}]
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - 0.5}]] -pin_size {0.26 1.0}
    incr index
  }
}
