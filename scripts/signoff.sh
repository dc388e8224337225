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

step "rfs_slice to GDS" make --no-print-directory rfs_slice-final
step "rfs_top to GDS" make --no-print-directory rfs_top-final
step "hand-off views" make --no-print-directory views
# The slice first, since the top's LVS and levels checks read the slice's report. The top's extra DRC
# decks take up to 14 GB each, so its job count stays low: side by side with the slice's mutant runs at
# four jobs each, one deck was killed for memory.
mkdir -p build/signoff
for level in rfs_slice rfs_top; do
  level_jobs=$jobs
  if [ $level = rfs_top ]; then
    level_jobs=${SIGNOFF_TOP_JOBS:-3}
  fi
  echo "signoff: signoff $level (build/signoff/$level.log)"
  if ! signoff run signoff/$level.toml -j $level_jobs "${record[@]}" > build/signoff/$level.log 2>&1; then
    failed+=("signoff $level")
  fi
  tail -n 3 build/signoff/$level.log
done
step "floorplan targets on the final databases" make --no-print-directory check-final
step "flat timing" make --no-print-directory flat-timing
step "hand-off views read back" make --no-print-directory check-views
step "clock-pin slew" make --no-print-directory clock-slew
step "scan flush" make --no-print-directory scan-flush
step "four-state simulation" make --no-print-directory fourstate
step "strict antenna check" make --no-print-directory antenna

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: ${#failed[@]} steps did not pass:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff: every step passed"
