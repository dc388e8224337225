source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RFS_ABSTRACT_SOURCE)

# The views are written from a copy of the constraints without set_driving_cell, since write_timing_model
# counts a driving cell at the clock port into every arc and set_drive 0 does not remove it.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set copy [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
load_design $stage.odb ${stage}_views.sdc
set_drive 0 [all_inputs]

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
# The slice's views for the top read the flow's nominal extraction at every corner. Hand-off views
# name the corner's own parasitics.
if {[info exists ::env(RFS_ABSTRACT_SPEF)]} {
  read_spef $::env(RFS_ABSTRACT_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# one corner a session, named after it, so that the top can load both
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The chip's grid takes the layers named here, where the level has only its supply straps, which are
# pins. Their obstruction over the whole outline is dropped, so the grid can reach the straps.
if {[info exists ::env(RFS_ABSTRACT_FREE_LAYERS)]} {
  set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set obstruction 0
  set drop 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [lindex $words 0] eq "END"} {
      set obstruction 0
      set drop 0
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
      set drop [expr {[lindex $words 1] in $::env(RFS_ABSTRACT_FREE_LAYERS)}]
    }
    if {!$drop} {
      lappend kept $line
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
