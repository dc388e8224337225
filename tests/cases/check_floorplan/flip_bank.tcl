# bank 1's low half turned to face north, away from the channel
read_db $::env(RFS_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank1_lo/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(RFS_BAD_ODB)
