# scan flip-flops before the power grid exists, since scan_replace fails on a gridded database
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 901 "$plain flip-flops or latches left without scan"
}
