export RFS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RFS_FLOW := $(RFS_ROOT)/flow
export RFS_SDC := $(RFS_ROOT)/constraints/rfs_top_func.sdc
export RFS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RFS_SLICE_VIEWS := $(WORK_HOME)/results/ihp-sg13g2/rfs_slice/base

export DESIGN_NAME = rfs_top
export DESIGN_NICKNAME = rfs_top
export PLATFORM = ihp-sg13g2

# sources, listed in flow.mk
export VERILOG_FILES = $(RFS_RTL)
export SDC_FILE = $(RFS_SDC)

# views and corners, the slice's from its own run
export ADDITIONAL_GDS = $(RFS_SRAM)/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds $(RFS_SLICE_VIEWS)/6_final.gds
export ADDITIONAL_LEFS = $(RFS_SRAM)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(RFS_SLICE_VIEWS)/rfs_slice.lef
export ADDITIONAL_SLOW_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib $(RFS_SLICE_VIEWS)/rfs_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib $(RFS_SLICE_VIEWS)/rfs_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(RFS_SRAM)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib $(RFS_SLICE_VIEWS)/rfs_slice_slow.lib

# The smallest buffer may load 0.3 pF at most. On T15 the repair stage drove a 1.2 mm slice input net
# with one, whose wire it estimates at 0.17 fF/um, and after the new route the net held 381 fF at the
# slow corner. The platform adds its own cells to this list, and flow/rfs_top/eco.tcl applies it in
# the repair stage.
export DONT_USE_CELLS = sg13g2_buf_1

# synthesis, with the slice a black box from its own Liberty view
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The die is twice as wide as tall, as the specification asks: the 350 um west column, two slices of
# 1612 um and the 446 um east column wide, and two slices of 811 um and the 378 um central channel tall,
# with a 10 um margin all round.
export DIE_AREA = 0 0 4040 2020
export CORE_AREA = 10 10 4030 2010
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(RFS_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(RFS_FLOW)/common/fastroute.tcl
export LAYER_PARASITICS_FILE = $(RFS_FLOW)/common/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Pins are placed by script at the floorplan, which also skips the flow's own pin placement.
# The pad views that a footprint script would load are not wanted.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(RFS_FLOW)/rfs_top/pins.tcl
export POST_FLOORPLAN_TCL = $(RFS_FLOW)/common/floorplan.tcl
# tie cells stay shared until global placement, which regroups them in eights
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = $(RFS_FLOW)/rfs_top/macros.tcl
export TAPCELL_TCL = $(RFS_FLOW)/common/keepout.tcl
export PDN_TCL = $(RFS_FLOW)/rfs_top/pdn.tcl

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(RFS_FLOW)/rfs_top/global_place.tcl
export PRE_RESIZE_TCL = $(RFS_FLOW)/rfs_top/resize.tcl
export POST_DETAIL_PLACE_TCL = $(RFS_FLOW)/common/place_repair.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
# The trunk runs in the channels between the slices, on Metal4 and above. At 100 um the tree set a
# buffer every 190 um (0.12 ns each at slow), and 3.1 to 3.5 ns of the 5.2 ns to the top's registers lay
# ahead of the slices' pins at global route (T20).
export CTS_BUF_DISTANCE = 600
export RFS_CLOCK_LAYERS = Metal4-TopMetal1
export PRE_CTS_TCL = $(RFS_FLOW)/rfs_top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RFS_FLOW)/rfs_top/post_cts.tcl
# margins for the difference between the router's estimate and extraction
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RFS_FLOW)/rfs_top/global_route.tcl

# repair on extracted parasitics, then a new route, ahead of fill
export PRE_FILLCELL_TCL = $(RFS_FLOW)/rfs_top/eco.tcl
# port registers' branches balanced there on the extraction (flow/rfs_top/port_clock.tcl)
export RFS_ECO_CLOCK_TCL = $(RFS_FLOW)/rfs_top/port_clock.tcl
# The new route after the repair moves hold at the fast corner by 25 to 35 ps (T20). The margin was
# 0.15 ns while the fast corner read 0.786 times the nominal capacitance instead of 0.88 and repaired
# nets were timed without wire.
export RFS_ECO_HOLD_MARGIN = 0.1
export RFS_ECO_ESTIMATE_EDITS = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
