# strict antenna check of each level's final GDS
PYTHON_EXE ?= python3
ANTENNA_OUT ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_SLICE_GDS ?= build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.gds
ANTENNA_TOP_GDS ?= build/flow/results/ihp-sg13g2/rfs_top/base/6_final.gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA = $(PYTHON_EXE) scripts/antenna.py --threads $(ANTENNA_THREADS)

.PHONY: antenna antenna-rfs_slice antenna-rfs_top antenna-fault antenna-lef-fault

# the levels one after the other, to stay within the thread count
antenna:
	@status=0; \
	$(MAKE) --no-print-directory antenna-rfs_slice || status=1; \
	$(MAKE) --no-print-directory antenna-rfs_top || status=1; \
	exit $$status

antenna-rfs_slice:
	$(ANTENNA) --gds $(ANTENNA_SLICE_GDS) --top rfs_slice --out $(ANTENNA_OUT)/rfs_slice

antenna-rfs_top:
	$(ANTENNA) --gds $(ANTENNA_TOP_GDS) --top rfs_top --out $(ANTENNA_OUT)/rfs_top

# Three gates with long Metal2 wires: one bare at a ratio near 300, one near 210 that may stand, and
# one near 300 whose diode joins only through Metal3. Then a kit deck in which one of the strict
# deck's edits no longer matches, and a top cell that the layout does not hold.
ANTENNA_FAULT := $(ANTENNA_OUT)/fault

antenna-fault:
	rm -rf $(ANTENNA_FAULT)
	mkdir -p $(ANTENNA_FAULT)/kit
	$(PYTHON_EXE) tests/cases/antenna/long_wire.py $(ANTENNA_FAULT)/long_wire.gds
	$(ANTENNA) --gds $(ANTENNA_FAULT)/long_wire.gds --top antenna_fault --out $(ANTENNA_FAULT)/long_wire > $(ANTENNA_FAULT)/long_wire.txt; \
	status=$$?; \
	cat $(ANTENNA_FAULT)/long_wire.txt; \
	if [ $$status -ne 1 ] || [ "$$(grep -c ': FAIL Ant.b_Metal2 to Ant.b_TopMetal2 .* ratio 29[0-9]' $(ANTENNA_FAULT)/long_wire.txt)" != 2 ] || \
	   ! grep -q ': standing Ant.b_Metal2 .* ratio 20[0-9]' $(ANTENNA_FAULT)/long_wire.txt; then \
	  echo "antenna-fault: FAIL, the long wires were not caught as expected (exit $$status)"; \
	  exit 1; \
	fi
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_FAULT)/kit/antenna.drc
	! cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_FAULT)/kit/antenna.drc
	! $(ANTENNA) --gds $(ANTENNA_FAULT)/long_wire.gds --top antenna_fault --out $(ANTENNA_FAULT)/deck --deck-dir $(ANTENNA_FAULT)/kit > $(ANTENNA_FAULT)/deck.txt
	cat $(ANTENNA_FAULT)/deck.txt
	grep -q ': FAIL deck: ' $(ANTENNA_FAULT)/deck.txt
	! $(ANTENNA) --gds $(ANTENNA_FAULT)/long_wire.gds --top rfs_top --out $(ANTENNA_FAULT)/top_cell > $(ANTENNA_FAULT)/top_cell.txt
	cat $(ANTENNA_FAULT)/top_cell.txt
	grep -q ': FAIL klayout exited with 1' $(ANTENNA_FAULT)/top_cell.txt
	@echo "antenna-fault: PASS, every bad input failed"

# The views read-back must fail on a slice abstract whose first gate area is doubled, and on that
# figure alone.
ANTENNA_LEF_FAULT := $(ANTENNA_OUT)/lef_fault

antenna-lef-fault:
	rm -rf $(ANTENNA_LEF_FAULT)
	RFS_VIEWS=$(VIEWS_DIR)/rfs_slice RFS_BAD_VIEWS=$(ANTENNA_LEF_FAULT)/rfs_slice \
	  openroad -no_init -no_splash -exit tests/cases/check_views/gate_area.tcl
	@if RFS_LEVEL=rfs_slice RFS_VIEWS=$(ANTENNA_LEF_FAULT)/rfs_slice RFS_ODB=$(call flow_results,rfs_slice)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_views.tcl > $(ANTENNA_LEF_FAULT)/check_views.log 2>&1; then \
	  echo "antenna-lef-fault: FAIL, the read-back passed a wrong gate area"; exit 1; \
	fi
	grep "^FAIL" $(ANTENNA_LEF_FAULT)/check_views.log
	@if [ "$$(grep -c '^FAIL' $(ANTENNA_LEF_FAULT)/check_views.log)" != 1 ] || \
	   ! grep -q '^FAIL pin .* antenna gate ' $(ANTENNA_LEF_FAULT)/check_views.log; then \
	  echo "antenna-lef-fault: FAIL, the read-back did not fail on the gate area alone"; exit 1; \
	fi
	@echo "antenna-lef-fault: PASS, the wrong gate area failed"
