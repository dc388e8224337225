# scan flush of the final netlists in shift mode
SCAN_DIR ?= build/scan
SCAN_JOBS ?= 3
SCAN_SLICE_NETLIST ?= build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/results/ihp-sg13g2/rfs_top/base/6_final.v
SCAN_SLICE_REPORT ?= build/flow/reports/ihp-sg13g2/rfs_slice/base/scan_chains.rpt
SCAN_TOP_REPORT ?= build/flow/reports/ihp-sg13g2/rfs_top/base/scan_chains.rpt
SCAN_FLUSH = python3 scripts/scan_flush.py --slice-report $(SCAN_SLICE_REPORT) --top-report $(SCAN_TOP_REPORT) --jobs $(SCAN_JOBS)

.PHONY: scan-flush scan-flush-fault scan-netlists-placed fourstate fourstate-fault

scan-flush:
	$(SCAN_FLUSH) --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_DIR)/flush

# One slice link skips a flop, so its slice chain and the four top chains through it come out one short.
scan-flush-fault:
	rm -rf $(SCAN_DIR)/fault
	$(SCAN_FLUSH) --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --break-link $(SCAN_DIR)/fault/rfs_slice.v
	$(SCAN_FLUSH) --slice-netlist $(SCAN_DIR)/fault/rfs_slice.v --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_DIR)/fault > $(SCAN_DIR)/fault/flush.log; \
	status=$$?; \
	cat $(SCAN_DIR)/fault/flush.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL rfs_slice chain" $(SCAN_DIR)/fault/flush.log || ! grep -q "^FAIL rfs_top chain" $(SCAN_DIR)/fault/flush.log; then \
	  echo "scan-flush-fault: FAIL, the broken link was not caught (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "scan-flush-fault: PASS, the broken link was caught"

# netlists of the placed databases, for a flush before the final netlists exist
scan-netlists-placed:
	mkdir -p $(SCAN_DIR)/placed
	for level in rfs_slice rfs_top; do \
	  printf 'read_db build/flow/results/ihp-sg13g2/%s/base/3_place.odb\nwrite_verilog %s/placed/%s.v\n' $$level $(SCAN_DIR) $$level > $(SCAN_DIR)/placed/$$level.tcl; \
	  openroad -no_init -exit $(SCAN_DIR)/placed/$$level.tcl > $(SCAN_DIR)/placed/$$level.log 2>&1 || { tail -n 5 $(SCAN_DIR)/placed/$$level.log; exit 1; }; \
	done

# four-state simulation of the top's RTL
FOURSTATE_DIR ?= build/fourstate

fourstate:
	python3 tests/fourstate/run_fourstate.py --rtl rtl --out $(FOURSTATE_DIR)/rtl

# The return credit phase loses its reset in a copy of the RTL, so mret_credit stays unknown.
fourstate-fault:
	rm -rf $(FOURSTATE_DIR)/fault
	mkdir -p $(FOURSTATE_DIR)/fault
	cp -r rtl $(FOURSTATE_DIR)/fault/rtl
	sed -i "/credit_phase <= '0;/d" $(FOURSTATE_DIR)/fault/rtl/rfs_ret_route.sv
	! cmp -s rtl/rfs_ret_route.sv $(FOURSTATE_DIR)/fault/rtl/rfs_ret_route.sv
	python3 tests/fourstate/run_fourstate.py --rtl $(FOURSTATE_DIR)/fault/rtl --out $(FOURSTATE_DIR)/fault --expect fail
