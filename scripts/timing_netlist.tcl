read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(RFS_ODB)

# Fill, decap and tap cells have no signal pin and no timing view. Antenna diodes stay, because
# the extracted parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RFS_NETLIST)

# parasitics estimated from placement, for a level that is not routed yet
if {$::env(RFS_ESTIMATE_SPEF) ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(RFS_ESTIMATE_SPEF)
}
