source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's Metal5 capacitance is 0.086 fF/um, but extraction of the routed slice gives 0.19 to
# 0.21 fF/um on nets routed mostly in Metal5 (the long east-west nets of the window). With the platform's
# figure, repair before routing missed a 570 um Metal5 net by 0.67 ns (runs/slice_route.rst).
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.0E-04
