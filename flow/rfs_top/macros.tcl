# Four slices stand in two rows around the central channel, the southern ones R0 and the northern ones MX,
# so that every slice's pins face the channel. The northern row is flush with the core's north edge, so that
# no strip of rows is left there beyond the reach of the grid. The retire queue sits in the east column,
# facing the channel too.
set column 350.0
set site 0.48
set row 3.78

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set west [expr {$core_left + ceil($column / $site) * $site}]
set north [expr {$core_top - $slice_height}]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_slice([0-3])$} $name -> slice]} {
    set x [expr {$west + ($slice / 2) * $slice_width}]
    if {$slice % 2 == 0} {
      place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $north] -orientation MX
    }
    $inst setPlacementStatus FIRM
  }
}

set east [expr {$west + 2 * $slice_width}]
set channel_bottom [expr {$core_bottom + $slice_height}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp {u_retire/u_rq([01])/} $name -> queue]} {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {$east + floor(($core_right - $east - $width) / 2.0 / $site) * $site}]
    if {$queue == 0} {
      set y [expr {$core_bottom + floor(($channel_bottom - $height - $core_bottom) / $row) * $row}]
      place_macro -macro_name $name -location [list $x $y] -orientation MX
    } else {
      place_macro -macro_name $name -location [list $x $north] -orientation R0
    }
    $inst setPlacementStatus FIRM
  }
}

source $::env(RFS_FLOW)/rfs_top/regions.tcl
