read_db $::env(RESULTS_DIR)/6_final.odb
set level $::env(DESIGN_NAME)
set views $::env(RFS_VIEWS)

# Fill and tap cells have no signal pin and leave the netlist. Antenna diodes stay, because the
# parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$level.v

# macros of the level
set stream [open $views/${level}_macros.txt w]
puts $stream [format "%-36s %-34s %10s %10s %s" instance master x_um y_um orientation]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $stream [format "%-36s %-34s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  }
}
close $stream

# The kit's extraction rules are nominal only. The slow and fast parasitics take their capacitance
# times 1.12 and 0.88, as sign-off does. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${level}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/${level}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/${level}_fast.spef
