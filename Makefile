SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_JOBS ?= 8
LEVELS := rfs_slice rfs_top

.PHONY: all kit check-kit model test-model bench ci signoff clean

all: bench

# kit
kit:
	sh kit/withdraw_sram.sh

check-kit: kit
	sh tests/kit/check_withdrawn.sh

# protocol models, outside CI
model:
	$(MAKE) -C model

# reference model
test-model:
	python3 -m pytest -q model

# testbench sign-off on both levels
bench: kit
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$$level.bench || exit 1; \
	done

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# both levels from the sources to GDS, the sign-off command and the project's own checks
signoff: kit
	bash scripts/signoff.sh

include flow/flow.mk
include scripts/timing.mk
include scripts/scan_flush.mk
include scripts/antenna.mk
include scripts/density.mk
include scripts/excerpts.mk

clean:
	rm -rf build/signoff build/ci
