source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RFS_ABSTRACT_SOURCE)
load_design $stage.odb $stage.sdc

# ideal drive at the pins, since a driving cell at the clock port adds its delay into every arc of the view
set_drive 0 [all_inputs]

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# one corner a session, named after it, so that the top can load both
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
