FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_CORES ?= 4

# sources of each level
SLICE_RTL ?= $(addprefix rtl/, rfs_pkg.sv rfs_clock_gate.sv rfs_sram_512x32.sv \
  rfs_bank_state.sv rfs_window.sv rfs_rob_track.sv rfs_rob.sv rfs_slice.sv)
TOP_RTL ?= $(addprefix rtl/, rfs_pkg.sv rfs_clock_gate.sv rfs_sync.sv rfs_reset_sync.sv \
  rfs_sram_512x16.sv rfs_footprint.sv rfs_addr_map.sv rfs_dispatch.sv rfs_req_arb.sv \
  rfs_ret_route.sv rfs_retire.sv rfs_gather.sv rfs_cfg_cdc.sv rfs_apb_regs.sv rfs_top.sv)

# results of each level
flow_results = $(FLOW_WORK)/results/ihp-sg13g2/$(1)/base
SLICE_VIEWS := $(addprefix $(call flow_results,rfs_slice)/, rfs_slice.lef rfs_slice_slow.lib rfs_slice_typ.lib rfs_slice_fast.lib)

# Placement, the tree and the router give the same result again only at the same thread count,
# so each level's count is fixed.
flow_threads_rfs_slice := 8
flow_threads_rfs_top := 8
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(flow_threads_$(1)) \
  RFS_RTL="$(abspath $(2))"

# inputs of each stage, besides the stage before
stage_synth_rfs_slice = $(SLICE_RTL) flow/rfs_slice/config.mk constraints/rfs_slice.sdc
stage_synth_rfs_top = $(TOP_RTL) flow/rfs_top/config.mk constraints/rfs_top_func.sdc
stage_floorplan = flow/$(1)/config.mk flow/common/layer_rc.tcl flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/floorplan.tcl \
  flow/common/keepout.tcl flow/$(1)/pins.tcl flow/$(1)/macros.tcl $(wildcard flow/$(1)/regions.tcl) flow/$(1)/pdn.tcl
stage_place = flow/$(1)/config.mk flow/common/port_cells.tcl flow/common/scan_chains.tcl flow/common/ties.tcl flow/common/place_repair.tcl flow/$(1)/global_place.tcl $(wildcard flow/$(1)/resize.tcl)
stage_cts = flow/$(1)/config.mk flow/common/post_cts.tcl flow/common/clock_sinks.tcl $(wildcard flow/$(1)/post_cts.tcl flow/$(1)/pre_cts.tcl)
stage_route = flow/$(1)/config.mk flow/common/global_route.tcl flow/common/sram_antenna.tcl flow/common/pin_antenna.tcl $(wildcard flow/$(1)/global_route.tcl)
stage_eco = flow/$(1)/config.mk flow/common/eco.tcl flow/common/global_route.tcl flow/common/sram_antenna.tcl flow/common/pin_antenna.tcl \
  flow/common/clock_sinks.tcl $(wildcard flow/$(1)/eco.tcl flow/$(1)/port_clock.tcl)
stage_final = flow/$(1)/config.mk

# ORFS targets and results of each stage
orfs_synth = clean_synth synth
orfs_floorplan = do-floorplan
orfs_place = do-place
orfs_cts = do-cts
orfs_route = do-5_1_grt do-5_2_route
orfs_eco = do-5_3_fillcell do-5_route do-5_route.sdc
orfs_final = do-finish do-gds
result_synth = 1_synth.odb
result_floorplan = 2_floorplan.odb
result_place = 3_place.odb
result_cts = 4_cts.odb
result_route = 5_2_route.odb
result_eco = 5_route.odb
result_final = 6_final.gds

# A stage is redone when the hash of its inputs' content and of the stamp before it changes.
# Paths are left out, so that a copy of a source with the same content changes nothing.
# $(1) level, $(2) stage, $(3) stamp before, $(4) input files, $(5) sources, $(6) other prerequisites
define flow_stage
$(FLOW_STAMPS)/$(1).$(2): $(3) $(4) $(6) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$( { for input in $(4); do sha256sum < $$$$input; done; cat $(3) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$hash" ] && [ -f $(call flow_results,$(1))/$(result_$(2)) ]; then \
	  echo "flow: $(1) $(2) is up to date"; \
	else \
	  rm -f $$@; \
	  echo "flow: $(1) $(2)"; \
	  $(call orfs,$(1),$(5)) $(orfs_$(2)) && echo $$$$hash > $$@; \
	fi
	@test -f $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_STAMPS)/$(1).$(2)
endef

$(eval $(call flow_stage,rfs_slice,synth,,$(stage_synth_rfs_slice),$(SLICE_RTL),kit))
$(eval $(call flow_stage,rfs_slice,floorplan,$(FLOW_STAMPS)/rfs_slice.synth,$(call stage_floorplan,rfs_slice),$(SLICE_RTL)))
$(eval $(call flow_stage,rfs_slice,place,$(FLOW_STAMPS)/rfs_slice.floorplan,$(call stage_place,rfs_slice),$(SLICE_RTL)))
$(eval $(call flow_stage,rfs_slice,cts,$(FLOW_STAMPS)/rfs_slice.place,$(call stage_cts,rfs_slice),$(SLICE_RTL)))
$(eval $(call flow_stage,rfs_slice,route,$(FLOW_STAMPS)/rfs_slice.cts,$(call stage_route,rfs_slice),$(SLICE_RTL)))
$(eval $(call flow_stage,rfs_slice,eco,$(FLOW_STAMPS)/rfs_slice.route,$(call stage_eco,rfs_slice),$(SLICE_RTL)))
$(eval $(call flow_stage,rfs_slice,final,$(FLOW_STAMPS)/rfs_slice.eco,$(call stage_final,rfs_slice),$(SLICE_RTL)))

# The top follows the content of the slice's views, so a slice run that gives the same views leaves it be.
$(SLICE_VIEWS): $(FLOW_STAMPS)/rfs_slice.views ;
$(eval $(call flow_stage,rfs_top,synth,,$(stage_synth_rfs_top) $(SLICE_VIEWS),$(TOP_RTL),kit))
$(eval $(call flow_stage,rfs_top,floorplan,$(FLOW_STAMPS)/rfs_top.synth,$(call stage_floorplan,rfs_top),$(TOP_RTL)))
$(eval $(call flow_stage,rfs_top,place,$(FLOW_STAMPS)/rfs_top.floorplan,$(call stage_place,rfs_top),$(TOP_RTL)))
$(eval $(call flow_stage,rfs_top,cts,$(FLOW_STAMPS)/rfs_top.place,$(call stage_cts,rfs_top),$(TOP_RTL)))
$(eval $(call flow_stage,rfs_top,route,$(FLOW_STAMPS)/rfs_top.cts,$(call stage_route,rfs_top),$(TOP_RTL)))
$(eval $(call flow_stage,rfs_top,eco,$(FLOW_STAMPS)/rfs_top.route,$(call stage_eco,rfs_top),$(TOP_RTL)))
$(eval $(call flow_stage,rfs_top,final,$(FLOW_STAMPS)/rfs_top.eco,$(call stage_final,rfs_top) $(call flow_results,rfs_slice)/6_final.gds,$(TOP_RTL)))

# Liberty views, two sessions a corner and one corner a session, since a session with both corners
# loaded writes the slow clock-to-output into the fast view. The second session puts the OCV derates
# into the setup and hold values and joins the models. Every view is a table over these slews (ns),
# which doc/integration.rst states as the ports' ranges. Reset ports keep no arc.
VIEW_DATA_SLEWS := 0.005 0.05 0.15 0.4 0.8 1.5
VIEW_CLOCK_SLEWS := 0.01 0.15 0.4
view_resets_rfs_slice :=
view_resets_rfs_top := core_rst_n apb_presetn
view_model = $(call orfs,$(1),$(view_rtl_$(1))) NUM_CORES=$(VIEWS_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(2)_$(3) CORNERS=$(2) RFS_ABSTRACT_PASS=$(3) RFS_ABSTRACT_DATA_SLEWS="$(VIEW_DATA_SLEWS)" \
  RFS_ABSTRACT_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" RFS_ABSTRACT_RESETS="$(view_resets_$(1))"
view_settings = $(VIEW_DATA_SLEWS) / $(VIEW_CLOCK_SLEWS) / $(view_resets_$(1))
# Each corner's two sessions run in turn and the corners side by side. $(1) names the function that
# gives a session from corner, pass and $(2), the level. A corner that fails prints its logs' ends.
view_side_by_side = pids=; \
  $(foreach corner,$(view_corners),( $(call $(1),$(corner),plain,$(2)) > /dev/null && $(call $(1),$(corner),ocv,$(2)) > /dev/null || \
    { tail -n 20 $(FLOW_WORK)/logs/ihp-sg13g2/$(2)/base/abstract_$(corner)_*.log; exit 1; } ) & pids="$$pids $$!"; ) \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]

# a session of the slice's views for the top: corner, pass
view_session_slice = $(call view_model,rfs_slice,$(1),$(2)) RFS_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE)

# Slice views for the top. They are the slice's hand-off views, written from the routed slice with each
# corner's parasitics, and are copied where the top's flow and sign-off read them. The top follows
# their content. SLICE_ABSTRACT_SOURCE=4_cts lets the top start from the built tree before the slice
# is routed, with parasitics estimated from placement.
SLICE_ABSTRACT_SOURCE ?= 6_final
SLICE_ABSTRACT_STAGE := $(if $(filter 6_final,$(SLICE_ABSTRACT_SOURCE)),handoff,cts)
slice_views_handoff = $(addprefix $(VIEWS_DIR)/rfs_slice/, rfs_slice.lef rfs_slice_slow.lib rfs_slice_typ.lib rfs_slice_fast.lib)
$(FLOW_STAMPS)/rfs_slice.views: $(FLOW_STAMPS)/rfs_slice.$(SLICE_ABSTRACT_STAGE) flow/common/abstract.tcl FORCE
ifeq ($(SLICE_ABSTRACT_SOURCE),6_final)
	@for view in $(slice_views_handoff); do \
	  cmp -s $$view $(call flow_results,rfs_slice)/$$(basename $$view) || cp $$view $(call flow_results,rfs_slice)/ || exit 1; \
	done
	@{ for view in $(SLICE_VIEWS); do sha256sum < $$view; done; } | sha256sum | cut -c1-64 > $@
	@echo "flow: rfs_slice views from its hand-off views"
else
	@hash=$$( { echo $(SLICE_ABSTRACT_SOURCE) $(call view_settings,rfs_slice); sha256sum flow/common/abstract.tcl flow/common/lef_antenna.tcl flow/common/pin_antenna.tcl; cat $<; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && ls $(SLICE_VIEWS) >/dev/null 2>&1; then \
	  echo "flow: rfs_slice views are up to date"; \
	else \
	  rm -f $@; \
	  echo "flow: rfs_slice views from $(SLICE_ABSTRACT_SOURCE)"; \
	  $(call view_side_by_side,view_session_slice,rfs_slice) && echo $$hash > $@; \
	fi
endif
	@test -f $@

.PHONY: rfs_slice-views
rfs_slice-views: $(FLOW_STAMPS)/rfs_slice.views

# Hand-off views of each level from its final database, the Liberty from each corner's own parasitics.
# The top's are characterized on the slice's views. The top's abstract leaves TopMetal2, where it has
# only its supply straps, to the chip's grid.
VIEWS_DIR := build/views
VIEWS_THREADS ?= 2
view_corners := slow typ fast
view_modes := func shift
view_scripts := flow/common/handoff.tcl flow/common/mode_sdc.tcl flow/common/abstract.tcl flow/common/lef_antenna.tcl flow/common/pin_antenna.tcl
view_sdc_rfs_slice = constraints/rfs_slice.sdc
view_sdc_rfs_top = constraints/rfs_top_$(1).sdc
view_rtl_rfs_slice := $(SLICE_RTL)
view_rtl_rfs_top := $(TOP_RTL)
view_libs_rfs_top := ADDITIONAL_TYP_LIBS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(call flow_results,rfs_slice)/rfs_slice_typ.lib"
view_free_rfs_top := RFS_ABSTRACT_FREE_LAYERS=TopMetal2
view_after_rfs_top := $(FLOW_STAMPS)/rfs_slice.views
view_run = $(call orfs,$(1),$(view_rtl_$(1))) NUM_CORES=$(VIEWS_THREADS) run RFS_VIEWS=$(abspath $(VIEWS_DIR)/$(1)) \
  RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(2)$(if $(3),_$(3))

# a session of a level's hand-off views: corner, pass, level
view_session_handoff = $(call view_model,$(3),$(1),$(2)) $(view_libs_$(3)) RFS_ABSTRACT_SOURCE=6_final \
  RFS_ABSTRACT_OUT=$(abspath $(VIEWS_DIR)/$(3)) RFS_ABSTRACT_SPEF=$(abspath $(VIEWS_DIR)/$(3)/$(3)_$(1).spef) $(view_free_$(3))

# $(1) level; netlist, parasitics and macro list, one constraint file a mode, then LEF and Liberty
define level_views
$(FLOW_STAMPS)/$(1).handoff: $(FLOW_STAMPS)/$(1).final $(view_after_$(1)) \
  $(view_scripts) $(foreach mode,$(view_modes),$(call view_sdc_$(1),$(mode))) FORCE
	@test "$(SLICE_ABSTRACT_SOURCE)" = 6_final || { echo "views: the hand-off views come from 6_final"; exit 1; }
	@hash=$$$$( { for input in $(view_scripts) $(foreach mode,$(view_modes),$(call view_sdc_$(1),$(mode))); do sha256sum < $$$$input; done; \
	  echo $(call view_settings,$(1)); cat $(FLOW_STAMPS)/$(1).final $(view_after_$(1)); } | sha256sum | cut -c1-64 ); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$hash" ] && [ -d $(VIEWS_DIR)/$(1) ]; then \
	  echo "views: $(1) is up to date"; \
	else \
	  rm -f $$@ && rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1) && \
	  echo "views: $(1)" && \
	  $(call view_run,$(1),handoff) && \
	  $(foreach mode,$(view_modes),$(call view_run,$(1),mode_sdc,$(mode)) RFS_MODE=$(mode) RFS_MODE_SDC=$(abspath $(call view_sdc_$(1),$(mode))) && ) \
	  $$(call view_side_by_side,view_session_handoff,$(1)) && \
	  cp $(call flow_results,$(1))/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds && \
	  echo $$$$hash > $$@; \
	fi
	@test -f $$@

.PHONY: views-$(1)
views-$(1): $(FLOW_STAMPS)/$(1).handoff
endef

$(eval $(call level_views,rfs_slice))
$(eval $(call level_views,rfs_top))

.PHONY: views
views: views-rfs_slice views-rfs_top
	ls -l $(VIEWS_DIR)/rfs_slice $(VIEWS_DIR)/rfs_top

# Read-back of the hand-off views, each in a fresh session. The abstract is held to the database and the
# floorplan's edges, and the GDS to the outline and its macros. Each level's Liberty is timed at its ports
# against flat timing of the sign-off layout (flat), and the levels are timed flat again from the
# hand-off netlists and parasitics (handoff). A view may be pessimistic, but no more than
# VIEWS_TOLERANCE optimistic at any port.
VIEWS_OUT := build/timing/views
VIEWS_TOLERANCE ?= 0.02
view_check_corners := slow typ fast

# Delay bounds of the reset ports (ns) from the pin to every pin that they reach, as doc/integration.rst
# gives them to the chip. The views carry no arc on these ports.
view_reset_bounds_rfs_slice_func :=
view_reset_bounds_rfs_slice_shift :=
view_reset_bounds_rfs_top_func := core_rst_n=0.5 apb_presetn=0.5
view_reset_bounds_rfs_top_shift := core_rst_n=6.0 apb_presetn=4.0

# run folders are named kind-level-mode-corner
view_level = $(word 1,$(subst -, ,$(1)))
view_mode = $(word 2,$(subst -, ,$(1)))
view_corner = $(word 3,$(subst -, ,$(1)))
view_port_env = RFS_PORT_TOLERANCE=$(VIEWS_TOLERANCE) RFS_PORT_RESETS="$(view_reset_bounds_$(call view_level,$(1))_$(call view_mode,$(1)))"
view_reference = RFS_PORT_REFERENCE=$(VIEWS_OUT)/flat-$(1)/ports.txt
view_sdc = $(call view_sdc_$(call view_level,$(1)),$(call view_mode,$(1)))
view_check = $(call timing_run,port_timing,$(call view_level,$(1)),$(call view_mode,$(1)),$(call view_corner,$(1)),$(call view_sdc,$(1)),$(2),$(call view_port_env,$(1)) $(3))
VIEW_RUNS := $(foreach level,rfs_slice rfs_top,$(foreach corner,$(view_check_corners), \
  $(foreach kind,flat view,$(foreach mode,$(view_modes),$(VIEWS_OUT)/$(kind)-$(level)-$(mode)-$(corner))) \
  $(VIEWS_OUT)/handoff-$(level)-func-$(corner)))

$(VIEWS_OUT)/flat-%/status: FORCE
	@echo "port timing flat $*"
	@$(call view_check,$*,$(@D))

$(VIEWS_OUT)/view-%/status: $(VIEWS_OUT)/flat-%/status FORCE
	@echo "port timing view $*"
	@$(call view_check,$*,$(@D),RFS_PORT_VIEW=$(VIEWS_DIR)/$(call view_level,$*)/$(call view_level,$*)_$(call view_corner,$*).lib \
	  RFS_PORT_NETLIST=$(VIEWS_DIR)/$(call view_level,$*)/$(call view_level,$*).v $(call view_reference,$*))

$(VIEWS_OUT)/handoff-%/status: $(VIEWS_OUT)/flat-%/status FORCE
	@echo "port timing handoff $*"
	@$(call view_check,$*,$(@D),RFS_TOP_NETLIST=$(VIEWS_DIR)/rfs_top/rfs_top.v RFS_SLICE_NETLIST=$(VIEWS_DIR)/rfs_slice/rfs_slice.v \
	  RFS_TOP_SPEF=$(VIEWS_DIR)/rfs_top/rfs_top_$(call view_corner,$*).spef RFS_SLICE_SPEF=$(VIEWS_DIR)/rfs_slice/rfs_slice_$(call view_corner,$*).spef \
	  $(call view_reference,$*))

.PHONY: check-views check-views-rfs_slice check-views-rfs_top
check-views-rfs_slice check-views-rfs_top: check-views-%: $(FLOW_STAMPS)/%.handoff
	@mkdir -p $(VIEWS_OUT)
	RFS_LEVEL=$* RFS_VIEWS=$(VIEWS_DIR)/$* RFS_ODB=$(call flow_results,$*)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_views.tcl > $(VIEWS_OUT)/abstract-$*.log 2>&1 || \
	  { grep "^FAIL" $(VIEWS_OUT)/abstract-$*.log || tail -n 5 $(VIEWS_OUT)/abstract-$*.log; exit 1; }
	grep -A40 "^size" $(VIEWS_OUT)/abstract-$*.log
	size=$$(grep "^size" $(VIEWS_OUT)/abstract-$*.log | awk '{print $$2, $$4}' | tr -d ,); \
	klayout -b -rd gds=$(VIEWS_DIR)/$*/$*.gds -rd level=$* -rd width=$${size% *} -rd height=$${size#* } \
	  -r scripts/check_gds.py > $(VIEWS_OUT)/gds-$*.log 2>&1; status=$$?; cat $(VIEWS_OUT)/gds-$*.log; \
	  [ $$status = 0 ] && grep -q "^check-gds $*: PASS" $(VIEWS_OUT)/gds-$*.log

check-views: check-views-rfs_slice check-views-rfs_top $(addsuffix /status,$(VIEW_RUNS))
	$(call timing_summary,check-views,$(VIEW_RUNS))

# the slice's placement stage, with constraint, macro and supply checks on its global placement
FLOW_CI := $(FLOW_WORK)/ci
.PHONY: flow-ci
flow-ci: $(FLOW_STAMPS)/rfs_slice.place
	@mkdir -p $(FLOW_CI)
	FLOW_HOME=$(FLOW_HOME) RFS_ODB=$(call flow_results,rfs_slice)/3_3_place_gp.odb RFS_SDC=$(CURDIR)/constraints/rfs_slice.sdc \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/common/ci_checks.tcl 2>&1 | tee $(FLOW_CI)/rfs_slice.log
	@if grep -E "not found|^Warning: There (is|are)|^CHECK FAIL" $(FLOW_CI)/rfs_slice.log; then \
	  echo "flow-ci: FAIL"; exit 1; \
	fi
	@grep -q "^CHECK DONE" $(FLOW_CI)/rfs_slice.log
	@echo "flow-ci: PASS"

# early sign-off of each level on its placed database
.PHONY: early early-rfs_slice early-rfs_top
early: early-rfs_slice early-rfs_top
early-rfs_slice: $(FLOW_STAMPS)/rfs_slice.place
	signoff run signoff/rfs_slice.toml --early $(call flow_results,rfs_slice)/3_place.odb
early-rfs_top: $(FLOW_STAMPS)/rfs_top.place
	signoff run signoff/rfs_top.toml --early $(call flow_results,rfs_top)/3_place.odb

# floorplan and scan targets on the placed databases
.PHONY: check-floorplan check-floorplan-rfs_slice check-floorplan-rfs_top
check-floorplan: check-floorplan-rfs_slice check-floorplan-rfs_top
check-floorplan-rfs_slice check-floorplan-rfs_top: check-floorplan-%: $(FLOW_STAMPS)/%.place
	RFS_LEVEL=$* RFS_ODB=$(FLOW_WORK)/results/ihp-sg13g2/$*/base/3_place.odb RFS_CONFIG=flow/$*/config.mk \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# the same targets on the final databases, where utilization and region densities are measured again
.PHONY: check-final check-final-rfs_slice check-final-rfs_top
check-final: check-final-rfs_slice check-final-rfs_top
check-final-rfs_slice check-final-rfs_top: check-final-%: $(FLOW_STAMPS)/%.final
	RFS_LEVEL=$* RFS_STAGE=final RFS_ODB=$(FLOW_WORK)/results/ihp-sg13g2/$*/base/6_final.odb RFS_CONFIG=flow/$*/config.mk \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:

# layout pictures of the final levels
FLOW_RECORDS := $(FLOW_WORK)/records
picture_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(call flow_results,rfs_slice)/rfs_slice.lef
.PHONY: flow-pictures
flow-pictures: $(FLOW_STAMPS)/rfs_slice.final $(FLOW_STAMPS)/rfs_top.final
	@mkdir -p $(FLOW_RECORDS)
	for level in rfs_slice rfs_top; do \
	  echo "read_db $(FLOW_WORK)/results/ihp-sg13g2/$$level/base/6_final.odb; write_def $(FLOW_RECORDS)/$$level.def" > $(FLOW_RECORDS)/$$level.tcl; \
	  openroad -no_init -no_splash -exit $(FLOW_RECORDS)/$$level.tcl > /dev/null || exit 1; \
	  klayout -zz -rd def_file=$(FLOW_RECORDS)/$$level.def -rd png_file=$(FLOW_RECORDS)/$$level.png \
	    -rd lefs="$(picture_lefs)" -rd layer_properties=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd width=1600 -r flow/common/picture.py || exit 1; \
	  rm -f $(FLOW_RECORDS)/$$level.def $(FLOW_RECORDS)/$$level.tcl; \
	done

# the floorplan check must fail on a flipped SRAM, on a slice routed above Metal5 and on a stretched top
FLOW_FAULTS := $(FLOW_WORK)/faults
.PHONY: check-floorplan-faults
check-floorplan-faults: $(FLOW_STAMPS)/rfs_slice.place $(FLOW_STAMPS)/rfs_top.place
	@mkdir -p $(FLOW_FAULTS)
	RFS_ODB=$(call flow_results,rfs_slice)/3_place.odb RFS_BAD_ODB=$(FLOW_FAULTS)/flipped_bank.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/flip_bank.tcl > $(FLOW_FAULTS)/flip_bank.log
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/rfs_slice/config.mk > $(FLOW_FAULTS)/wrong_layer.mk
	@if RFS_LEVEL=rfs_slice RFS_ODB=$(FLOW_FAULTS)/flipped_bank.odb RFS_CONFIG=flow/rfs_slice/config.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_FAULTS)/flipped_bank.log; then \
	  echo "check-floorplan-faults: a flipped bank passed"; exit 1; \
	fi
	grep "^FAIL u_rob/u_bank1_lo" $(FLOW_FAULTS)/flipped_bank.log
	@if RFS_LEVEL=rfs_slice RFS_ODB=$(call flow_results,rfs_slice)/3_place.odb RFS_CONFIG=$(FLOW_FAULTS)/wrong_layer.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_FAULTS)/wrong_layer.log; then \
	  echo "check-floorplan-faults: a slice routed above Metal5 passed"; exit 1; \
	fi
	grep "^FAIL MAX_ROUTING_LAYER" $(FLOW_FAULTS)/wrong_layer.log
	RFS_ODB=$(call flow_results,rfs_top)/3_place.odb RFS_BAD_ODB=$(FLOW_FAULTS)/stretched_top.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/stretch_top.tcl > $(FLOW_FAULTS)/stretch_top.log
	@if RFS_LEVEL=rfs_top RFS_ODB=$(FLOW_FAULTS)/stretched_top.odb RFS_CONFIG=flow/rfs_top/config.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_FAULTS)/stretched_top.log; then \
	  echo "check-floorplan-faults: a stretched top passed"; exit 1; \
	fi
	grep "^FAIL outline aspect" $(FLOW_FAULTS)/stretched_top.log
