# worst paths, slice edge and congestion of a signed-off run, into runs/excerpts/
EXCERPTS_OUT ?= runs/excerpts
EXCERPTS_SLICE_SIGNOFF ?= build/signoff/rfs_slice
EXCERPTS_TOP_SIGNOFF ?= build/signoff/rfs_top
EXCERPTS_FLAT ?= $(TIMING_OUT)/flat

.PHONY: excerpts

excerpts:
	@if [ -z "$(SLICE_RUN)" ] || [ -z "$(TOP_RUN)" ] || [ -z "$(COMMIT)" ]; then \
	  echo "excerpts: FAIL, name the runs and commit (SLICE_RUN=S18 TOP_RUN=T25 COMMIT=c042338)"; \
	  exit 1; \
	fi
	python3 scripts/excerpts.py --slice-run $(SLICE_RUN) --top-run $(TOP_RUN) --commit $(COMMIT) \
	  --slice-signoff $(EXCERPTS_SLICE_SIGNOFF) --top-signoff $(EXCERPTS_TOP_SIGNOFF) --flat $(EXCERPTS_FLAT) --out $(EXCERPTS_OUT)
