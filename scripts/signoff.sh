#!/bin/bash
# Every level to GDS, the sign-off command on each, then the project's own checks. Each step runs
# whatever the one before gave, and the summary lists every step that did not pass.
set -u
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
mkdir -p build/signoff

# The slice's sign-off runs beside the top's flow, which needs only the slice's views. The top's LVS
# and levels checks read the slice's report, so the top's sign-off waits for it.
signoff_level() {
  local level=$1 level_jobs=$2
  echo "signoff: signoff $level (build/signoff/$level.log)"
  if signoff run signoff/$level.toml -j $level_jobs "${record[@]}" > build/signoff/$level.log 2>&1; then
    echo passed > build/signoff/$level.status
  else
    echo failed > build/signoff/$level.status
  fi
  tail -n 3 build/signoff/$level.log
}
rm -f build/signoff/rfs_slice.status
signoff_level rfs_slice ${SIGNOFF_SLICE_JOBS:-6} &
slice_signoff=$!
step "rfs_top to GDS" make --no-print-directory rfs_top-final
step "hand-off views" make --no-print-directory views
wait $slice_signoff
if [ "$(cat build/signoff/rfs_slice.status 2>/dev/null)" != passed ]; then
  failed+=("signoff rfs_slice")
fi

# The top's extra DRC decks take up to 14 GB each, so its job count stays low.
signoff_level rfs_top ${SIGNOFF_TOP_JOBS:-3}
if [ "$(cat build/signoff/rfs_top.status)" != passed ]; then
  failed+=("signoff rfs_top")
fi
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
