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
