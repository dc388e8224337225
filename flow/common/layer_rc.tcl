source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's Metal5 capacitance is 0.086 fF/um, but extraction of the routed slice gives 0.19 to
# 0.21 fF/um on nets routed mostly in Metal5 (the long east-west nets of the window). With the platform's
# figure, repair before routing missed a 570 um Metal5 net by 0.67 ns (runs/slice_route.rst).
set metal5 2.0E-04

# Sign-off takes the extraction rules' capacitance times 1.12 at the slow corner and 0.88 at the fast
# one, so each corner's estimates are scaled the same way from the platform's figures.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform [read $stream]
close $stream
set scales {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  set scale [dict get $scales $corner]
  foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform] {
    if {$layer eq "Metal5"} {
      set capacitance $metal5
    }
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
