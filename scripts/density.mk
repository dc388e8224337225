# kit density rules on each level's final GDS, as a record
DENSITY_OUT ?= build/density
DENSITY_THREADS ?= 4
DENSITY_SLICE_GDS ?= build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.gds
DENSITY_TOP_GDS ?= build/flow/results/ihp-sg13g2/rfs_top/base/6_final.gds
DENSITY = $(PYTHON_EXE) scripts/density.py --threads $(DENSITY_THREADS)

.PHONY: density density-rfs_slice density-rfs_top density-fault

# The block is delivered unfilled, so the figures fall short of the kit's minimums and the
# target fails only when the deck cannot run or leaves no report.
density:
	@status=0; \
	$(MAKE) --no-print-directory density-rfs_slice || status=1; \
	$(MAKE) --no-print-directory density-rfs_top || status=1; \
	if [ $$status = 0 ]; then echo "density: PASS, both reports written"; else echo "density: FAIL"; fi; \
	exit $$status

density-rfs_slice:
	$(DENSITY) --gds $(DENSITY_SLICE_GDS) --top rfs_slice --out $(DENSITY_OUT)/rfs_slice

density-rfs_top:
	$(DENSITY) --gds $(DENSITY_TOP_GDS) --top rfs_top --out $(DENSITY_OUT)/rfs_top

# a missing GDS, and a top cell that the layout does not hold
DENSITY_FAULT := $(DENSITY_OUT)/fault

density-fault:
	rm -rf $(DENSITY_FAULT)
	mkdir -p $(DENSITY_FAULT)
	! $(DENSITY) --gds $(DENSITY_FAULT)/absent.gds --top rfs_slice --out $(DENSITY_FAULT)/absent > $(DENSITY_FAULT)/absent.txt
	cat $(DENSITY_FAULT)/absent.txt
	grep -q "^density: FAIL .*absent.gds missing" $(DENSITY_FAULT)/absent.txt
	! $(DENSITY) --gds $(DENSITY_SLICE_GDS) --top rfs_other --out $(DENSITY_FAULT)/top_cell > $(DENSITY_FAULT)/top_cell.txt
	cat $(DENSITY_FAULT)/top_cell.txt
	grep -q "^density: FAIL" $(DENSITY_FAULT)/top_cell.txt
	@echo "density-fault: PASS, every bad input failed"
