# top die stretched north by 300 um, away from the outline that its slices give
read_db $::env(RFS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set stretched [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 300.0]}]]
$block setDieArea $stretched
write_db $::env(RFS_BAD_ODB)
