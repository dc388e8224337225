# The router's antenna check leaves out the Metal2 that an SRAM pin runs inside the macro. It is folded
# into the pin's gate area, so that the repairs after routing count the outside wire against what is left
# of the ratio. The model is rebuilt from the LEF each time, so sourcing this again changes nothing.
# The strict deck still read 222.6 at a bank 1 pin of S17, where the macro holds more of the net than the
# LEF's Metal2 figure, so the outside wire is held to 85% of the ratio.
set tech [[ord::get_db] getTech]
set ratio_limit 200.0
set share 0.85
set sram_pins 0
foreach lef $::env(ADDITIONAL_LEFS) {
  set sram_master [[ord::get_db] findMaster [file rootname [file tail $lef]]]
  if {$sram_master eq "NULL" || ![string match RM_IHPSG13_* [$sram_master getName]]} {
    continue
  }
  set file [open $lef]
  set inside 0.0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line match pin]} {
      set inside 0.0
    }
    regexp {ANTENNAPARTIALMETALAREA ([\d.]+) LAYER Metal2 } $line match inside
    if {[regexp {ANTENNAGATEAREA ([\d.]+) LAYER (\S+) } $line match gate layer] && $inside > 0.0} {
      set area [expr {$gate * $share - $inside / $ratio_limit}]
      [[$sram_master findMTerm $pin] createDefaultAntennaModel] addGateAreaEntry $area [$tech findLayer $layer]
      incr sram_pins
    }
  }
  close $file
}
puts "antenna gate areas at SRAM pins: $sram_pins"
