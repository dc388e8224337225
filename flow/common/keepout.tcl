# Rows stop 4 um short of each macro, and a blockage keeps cells 10 um clear of its pin edge. At 2 um,
# cells beside an SRAM left less than the 1.8 um of p-well that rule NW.b1 asks between the n-wells.
set edge 4.0
set depth 10.0
cut_rows -halo_width_x $edge -halo_width_y $edge

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins 0
  set above 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr pins
      if {[[$iterm getBBox] yMin] > ([$box yMin] + [$box yMax]) / 2} {
        incr above
      }
    }
  }
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $edge}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $edge}]
  if {$above > $pins / 2} {
    set side [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list $left $side $right [expr {$side + $depth}]]
  } else {
    set side [ord::dbu_to_microns [$box yMin]]
    create_blockage -region [list $left [expr {$side - $depth}] $right $side]
  }
}
