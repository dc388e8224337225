#!/bin/bash
# Every level to GDS, the sign-off command on each, then the project's own checks. Each step runs
# whatever the one before gave, and the summary lists every step that did not pass.
set -u
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes each level's figures into runs/signoff.csv as the new record
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
failed=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

step "rfs_slice to GDS and views" make --no-print-directory rfs_slice-final views
step "rfs_top to GDS" make --no-print-directory rfs_top-final
step "signoff rfs_slice" signoff run signoff/rfs_slice.toml -j "$jobs" "${record[@]}"
step "signoff rfs_top" signoff run signoff/rfs_top.toml -j "$jobs" "${record[@]}"
step "floorplan targets on the final databases" make --no-print-directory check-final
step "flat timing" make --no-print-directory flat-timing
step "clock-pin slew" make --no-print-directory clock-slew
step "scan flush" make --no-print-directory scan-flush
step "four-state simulation" make --no-print-directory fourstate

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: ${#failed[@]} steps did not pass:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff: every step passed"
