FLOW_HOME ?= /opt/orfs/flow
TIMING_OUT ?= build/timing
TIMING_MODES ?= func shift
TIMING_CORNERS ?= slow fast
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_LEVELS ?= rfs_slice rfs_top
ALLOW_ESTIMATE ?= 0

# Inputs of each level: signoff (its layout and extracted parasitics), orfs (the flow's final database
# and parasitics) or placed (the newest placed database, with parasitics estimated from placement).
# A parasitics path may name the corner as CORNER, and none reads no parasitics at all.
TIMING_SOURCE ?= signoff
timing_results = build/flow/results/ihp-sg13g2/$(1)/base
timing_netlist_signoff = build/signoff/$(1)/layout/final.v
timing_spef_signoff = build/signoff/$(1)/parasitics/CORNER.spef
timing_netlist_orfs = $(TIMING_OUT)/orfs/$(1).v
timing_spef_orfs = $(call timing_results,$(1))/6_final.spef
timing_netlist_placed = $(TIMING_OUT)/placed/$(1).v
timing_spef_placed = $(TIMING_OUT)/placed/$(1).spef

TIMING_TOP_NETLIST ?= $(call timing_netlist_$(TIMING_SOURCE),rfs_top)
TIMING_SLICE_NETLIST ?= $(call timing_netlist_$(TIMING_SOURCE),rfs_slice)
TIMING_TOP_SPEF ?= $(call timing_spef_$(TIMING_SOURCE),rfs_top)
TIMING_SLICE_SPEF ?= $(call timing_spef_$(TIMING_SOURCE),rfs_slice)
TIMING_ESTIMATED := $(if $(filter placed,$(TIMING_SOURCE)),parasitics estimated from placement)
TIMING_PREREQUISITES := $(filter $(TIMING_OUT)/%,$(TIMING_TOP_NETLIST) $(TIMING_SLICE_NETLIST))

timing_env = FLOW_HOME=$(FLOW_HOME) RFS_TOP_NETLIST=$(TIMING_TOP_NETLIST) RFS_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) \
  RFS_TOP_SPEF=$(TIMING_TOP_SPEF) RFS_SLICE_SPEF=$(TIMING_SLICE_SPEF) RFS_ESTIMATED="$(TIMING_ESTIMATED)" \
  ALLOW_ESTIMATE=$(ALLOW_ESTIMATE)

# $(1) script, $(2) level, $(3) mode, $(4) corner, $(5) constraints, $(6) output folder, $(7) other inputs
timing_run = rm -rf $(6) && mkdir -p $(6) && \
  $(timing_env) $(7) RFS_LEVEL=$(2) RFS_MODE=$(3) RFS_CORNER=$(4) RFS_SDC="$(5)" RFS_OUT=$(6) \
  sta -no_init -no_splash -exit scripts/$(1).tcl > $(6)/sta.log 2>&1; echo $$? > $(6)/status

# $(1) target, $(2) run folders. A run passes only with a zero status and its summary written.
define timing_summary
	@status=0; \
	for run in $(2); do \
	  if [ -s $$run/summary.txt ]; then \
	    cat $$run/summary.txt; \
	  else \
	    grep -h "^FAIL" $$run/sta.log || tail -n 3 $$run/sta.log; \
	    echo "$$run: no summary"; \
	    status=1; \
	  fi; \
	  [ "$$(cat $$run/status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; fi; \
	exit $$status
endef

# The flow's own final netlist leaves out the antenna diodes that its parasitics name, so the
# netlist is written again from the final database. Before routing, netlists and estimated parasitics
# come from the newest placed database.
placed_database = $(firstword $(shell ls -t $(wildcard $(addprefix $(call timing_results,$(1))/,4_cts.odb 3_place.odb)) 2>/dev/null) \
  $(call timing_results,$(1))/3_place.odb)

$(TIMING_OUT)/orfs/%.v: $(call timing_results,%)/6_final.odb scripts/timing_netlist.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) RFS_ODB=$< RFS_NETLIST=$@ RFS_ESTIMATE_SPEF= \
	  openroad -no_init -no_splash -threads 1 -exit scripts/timing_netlist.tcl > $(@:.v=.log) 2>&1

$(TIMING_OUT)/placed/rfs_top.v: $(call placed_database,rfs_top)
$(TIMING_OUT)/placed/rfs_slice.v: $(call placed_database,rfs_slice)
$(TIMING_OUT)/placed/rfs_top.v $(TIMING_OUT)/placed/rfs_slice.v: scripts/timing_netlist.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) RFS_ODB=$(filter %.odb,$^) RFS_NETLIST=$@ RFS_ESTIMATE_SPEF=$(@:.v=.spef) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/timing_netlist.tcl > $(@:.v=.log) 2>&1

# flat timing of the top with every slice instance read from the slice's own netlist
FLAT_OUT := $(TIMING_OUT)/flat
FLAT_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLAT_OUT)/$(mode)-$(corner)))

$(FLAT_OUT)/%/status: $(TIMING_PREREQUISITES) FORCE
	@echo "flat timing $*"
	@$(call timing_run,flat_timing,rfs_top,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),constraints/rfs_top_$(firstword $(subst -, ,$*)).sdc,$(@D))

.PHONY: flat-timing
flat-timing: $(addsuffix /status,$(FLAT_RUNS))
	$(call timing_summary,flat-timing,$(FLAT_RUNS))

# clock-pin slew of each level, the top read flat so that every slice pin sees the top's tree
SLEW_OUT := $(TIMING_OUT)/clock_slew
SLEW_RUNS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(SLEW_OUT)/$(level)-$(mode)-$(corner))))
slew_sdc = $(if $(filter rfs_slice,$(1)),constraints/rfs_slice.sdc,constraints/rfs_top_$(2).sdc)

$(SLEW_OUT)/%/status: $(TIMING_PREREQUISITES) FORCE
	@echo "clock slew $*"
	@$(call timing_run,clock_slew,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(call slew_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))),$(@D))

.PHONY: clock-slew
clock-slew: $(addsuffix /status,$(SLEW_RUNS))
	$(call timing_summary,clock-slew,$(SLEW_RUNS))

# Each check must fail on a bad input. Flat timing is given a core clock of 4 ns, slices read with
# the top's parasitics, a missing slice netlist, the top's netlist in place of the slice's and a false
# path through every slice pin. The clock slew is given a clock-path limit of 50 ps.
FAULT_OUT := $(TIMING_OUT)/fault

.PHONY: flat-timing-fault
flat-timing-fault: $(TIMING_PREREQUISITES)
	@mkdir -p $(FAULT_OUT)
	sed 's/-period 8.695 \[get_ports core_clk\]/-period 4.0 [get_ports core_clk]/' constraints/rfs_top_func.sdc > $(FAULT_OUT)/rfs_top_func_4ns.sdc
	@grep -q "period 4.0 \[get_ports core_clk\]" $(FAULT_OUT)/rfs_top_func_4ns.sdc
	@$(call timing_run,flat_timing,rfs_top,func,slow,$(FAULT_OUT)/rfs_top_func_4ns.sdc,$(FAULT_OUT)/flat_period)
	@if [ "$$(cat $(FAULT_OUT)/flat_period/status)" = 0 ]; then echo "flat-timing-fault: a 4 ns core clock passed"; exit 1; fi
	grep "setup all .* FAIL$$" $(FAULT_OUT)/flat_period/summary.txt
	@$(call timing_run,flat_timing,rfs_top,func,slow,constraints/rfs_top_func.sdc,$(FAULT_OUT)/flat_parasitics,RFS_SLICE_SPEF=$(TIMING_TOP_SPEF))
	@if [ "$$(cat $(FAULT_OUT)/flat_parasitics/status)" = 0 ]; then echo "flat-timing-fault: slices with the top's parasitics passed"; exit 1; fi
	grep "^FAIL parasitics of u_slice0" $(FAULT_OUT)/flat_parasitics/sta.log
	@$(call timing_run,flat_timing,rfs_top,func,slow,constraints/rfs_top_func.sdc,$(FAULT_OUT)/flat_netlist,RFS_SLICE_NETLIST=$(FAULT_OUT)/absent.v)
	@if [ "$$(cat $(FAULT_OUT)/flat_netlist/status)" = 0 ]; then echo "flat-timing-fault: a missing slice netlist passed"; exit 1; fi
	grep "^FAIL netlist missing" $(FAULT_OUT)/flat_netlist/sta.log
	@$(call timing_run,flat_timing,rfs_top,func,slow,constraints/rfs_top_func.sdc,$(FAULT_OUT)/flat_link,RFS_SLICE_NETLIST=$(TIMING_TOP_NETLIST))
	@if [ "$$(cat $(FAULT_OUT)/flat_link/status)" = 0 ]; then echo "flat-timing-fault: unlinked slices passed"; exit 1; fi
	grep "^FAIL u_slice0 is not linked" $(FAULT_OUT)/flat_link/sta.log
	cp constraints/rfs_top_func.sdc $(FAULT_OUT)/rfs_top_func_cut.sdc
	echo "set_false_path -through [get_pins u_slice*/*]" >> $(FAULT_OUT)/rfs_top_func_cut.sdc
	@$(call timing_run,flat_timing,rfs_top,func,slow,$(FAULT_OUT)/rfs_top_func_cut.sdc,$(FAULT_OUT)/flat_edge)
	@if [ "$$(cat $(FAULT_OUT)/flat_edge/status)" = 0 ]; then echo "flat-timing-fault: slices cut off by a false path passed"; exit 1; fi
	grep "edge slice to top: no path FAIL$$" $(FAULT_OUT)/flat_edge/summary.txt
	@echo "flat-timing-fault: every bad input failed"

.PHONY: clock-slew-fault
clock-slew-fault: $(TIMING_PREREQUISITES)
	@mkdir -p $(FAULT_OUT)
	cp constraints/rfs_slice.sdc $(FAULT_OUT)/rfs_slice_50ps.sdc
	echo "set_max_transition -clock_path 0.05 [get_clocks core_clk]" >> $(FAULT_OUT)/rfs_slice_50ps.sdc
	@$(call timing_run,clock_slew,rfs_slice,func,slow,$(FAULT_OUT)/rfs_slice_50ps.sdc,$(FAULT_OUT)/slew_limit)
	@if [ "$$(cat $(FAULT_OUT)/slew_limit/status)" = 0 ]; then echo "clock-slew-fault: a 50 ps clock-path limit passed"; exit 1; fi
	grep "over [1-9][0-9]* .* FAIL$$" $(FAULT_OUT)/slew_limit/summary.txt
	@echo "clock-slew-fault: the bad input failed"

# rows of the specification's known risks, the top flat with its slices and the slice alone, setup at
# the slow corner and hold at the fast one
RISKS_OUT := $(TIMING_OUT)/known_risks
RISKS_RUNS := $(foreach level,rfs_top rfs_slice,$(foreach corner,slow fast,$(RISKS_OUT)/$(level)-$(corner)))

# A run older than the constraints is read with the constraints of its own commit, because its
# netlists lack the ports that were added since.
RISKS_TOP_SDC ?= constraints/rfs_top_func.sdc
RISKS_SLICE_SDC ?= constraints/rfs_slice.sdc

$(RISKS_OUT)/%/status: $(TIMING_PREREQUISITES) FORCE
	@echo "known risks $*"
	@$(call timing_run,known_risks,$(firstword $(subst -, ,$*)),func,$(lastword $(subst -, ,$*)),$(if $(filter rfs_slice-%,$*),$(RISKS_SLICE_SDC),$(RISKS_TOP_SDC)),$(@D))

.PHONY: known-risks
known-risks: $(addsuffix /status,$(RISKS_RUNS))
	$(call timing_summary,known-risks,$(RISKS_RUNS))
