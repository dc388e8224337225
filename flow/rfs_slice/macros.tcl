# Bank 0 lies along the south edge with its pins facing north and bank 1 along the north edge with its pins
# facing south, so that the window, the ROB and the tracking share one band between them. Low halves are in
# the west column and high halves in the east column.
set side 60.0
set site 0.48
set row 3.78

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {u_bank([01])_(lo|hi)} [$inst getName] -> bank half]} {
    utl::error FLW 902 "unexpected SRAM instance [$inst getName]"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  if {$half eq "lo"} {
    set x [expr {$core_left + ceil($side / $site) * $site}]
  } else {
    set x [expr {$core_left + floor(($core_right - $core_left - $side - $width) / $site) * $site}]
  }
  if {$bank == 0} {
    set y $core_bottom
    set orient MX
  } else {
    set y [expr {$core_bottom + floor(($core_top - $core_bottom - $height) / $row) * $row}]
    set orient R0
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The global placer fills the column gap beside each bank with window logic, and global routing then
# overflowed at the banks' pin edges, where the gap's cells and the band's nets to the SRAM pins meet
# (S16). Partial blockages hold the gap sparse while the placer runs, and global_place.tcl takes them out
# before legalization, since the detailed placer treats every blockage as hard. The gap beside bank 1 keeps
# room for the port registers of its pins.
set gap_left [expr {$core_left + ceil($side / $site) * $site + [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]}]
set gap_right [expr {$core_left + floor(($core_right - $core_left - $side - [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]) / $site) * $site}]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight]]
set bank1_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $sram_height) / $row) * $row}]
create_blockage -region [list $gap_left $core_bottom $gap_right [expr {$core_bottom + $sram_height}]] -max_density 20
create_blockage -region [list $gap_left $bank1_bottom $gap_right $core_top] -max_density 50
