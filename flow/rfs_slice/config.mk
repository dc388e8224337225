export RFS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RFS_FLOW := $(RFS_ROOT)/flow
export RFS_SDC := $(RFS_ROOT)/constraints/rfs_slice.sdc
export RFS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = rfs_slice
export DESIGN_NICKNAME = rfs_slice
export PLATFORM = ihp-sg13g2

# sources, listed in flow.mk
export VERILOG_FILES = $(RFS_RTL)
export SDC_FILE = $(RFS_SDC)

# views and corners
export ADDITIONAL_GDS = $(RFS_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export ADDITIONAL_LEFS = $(RFS_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The SRAM columns and gaps set the width, and the specification's die area of 1,321,000 um2 the height.
# Bank 0 lies along the south edge and bank 1 along the north edge, so that the window, the ROB and its
# tracking share the 343 um band between them and no net of theirs crosses a bank. Stacked banks with a
# channel between them overflowed at this height, since the band above them then held the window and the
# tracking's nets crossed bank 1 (runs/slice_outline.rst).
export DIE_AREA = 0 0 1612 811
export CORE_AREA = 10 10 1602 801
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(RFS_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(RFS_FLOW)/common/fastroute.tcl
export LAYER_PARASITICS_FILE = $(RFS_FLOW)/common/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Pins are placed by script at the floorplan, which also skips the flow's own pin placement.
# The pad views that a footprint script would load are not wanted.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(RFS_FLOW)/rfs_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(RFS_FLOW)/common/floorplan.tcl
# tie cells stay shared until global placement, which regroups them in eights
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = $(RFS_FLOW)/rfs_slice/macros.tcl
export TAPCELL_TCL = $(RFS_FLOW)/common/keepout.tcl
export PDN_TCL = $(RFS_FLOW)/rfs_slice/pdn.tcl

# placement
# Routability mode spread the window below bank 1 on the shorter outline (10,905 overflow), so it is off.
export PLACE_DENSITY = 0.58
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(RFS_FLOW)/rfs_slice/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RFS_FLOW)/common/place_repair.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RFS_FLOW)/common/post_cts.tcl
# Margins for the difference between the router's estimate and extraction. The slice's pick loop missed
# sign-off by 0.33 ns after the repair stage's new route with 0.1 ns here and 0.15 ns in that stage.
export SETUP_SLACK_MARGIN = 0.3
export RFS_ECO_SETUP_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
# S14 failed sign-off at two port registers that global placement had drawn 640 and 787 um from their pins
# in the gaps: an input buffer drove 345.7 fF against 300, and one register gave its clock branch 220 ps
# of slew against 150. Moving port registers, or buffering far clock sinks, before global routing
# overflowed it through the gaps, and so did a 500 um wire limit in the repair stage (304 buffers), so
# the repair stage mends only those port nets on the routed design, inputs and outputs.
export RFS_ECO_CLOCK_TCL = $(RFS_FLOW)/rfs_slice/port_clock.tcl
# The eco's clock buffers drive sinks up to 600 um away. Their new nets are estimated from placement
# rather than timed without wire, which left S19 short of hold by 0.065 ns on a scan path and over the
# slew limit at an SRAM data input once routed.
export RFS_ECO_HOLD_MARGIN = 0.1
export RFS_ECO_ESTIMATE_EDITS = 1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RFS_FLOW)/common/global_route.tcl

# repair on extracted parasitics, then a new route, ahead of fill
export PRE_FILLCELL_TCL = $(RFS_FLOW)/common/eco.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
