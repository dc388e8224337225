# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails strapped to TopMetal1 over the top's own logic, and TopMetal2 across the die as its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# At an offset of 20 um one strap overlapped the ends of the TopMetal1 straps beside retire queue 1 by
# half a micron and got no via there (PDN-0110). At 30 um every strap crosses them fully.
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: TopMetal2 joins their TopMetal1 supply pins, with no straps of this level over them
define_pdn_grid -name slice -macro -cells rfs_slice -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# Metal5 straps across each retire-queue SRAM's Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x16_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
