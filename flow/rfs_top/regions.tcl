# The retire controller and the gather, with its output register, are placed in the east column beside the
# retire-queue SRAMs. The region spans the whole column and holds the SRAMs too, because global placement
# counts every placement blockage of the die against a region's room and would otherwise find none left.
set block [ord::get_db_block]
set core [$block getCoreArea]

set slice_right [$core xMin]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice[0-3]$} [$inst getName]]} {
    set slice_right [expr {max($slice_right, [[$inst getBBox] xMax])}]
  }
}

set region [odb::dbRegion_create $block retire]
odb::dbBox_create $region $slice_right [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region retire]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(retire|gather)/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "region retire: $members cells and SRAMs"
