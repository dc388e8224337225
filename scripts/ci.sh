#!/bin/bash
# The landing checks. The flow's steps use few cores for most of their time and set the length, so
# the benches of both levels run beside them at a lower priority, and the two early sign-offs run side
# by side once the slice is placed.
set -u

cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}

# the top is placed on slice views from the built tree, so that CI stops the slice at the tree
export SLICE_ABSTRACT_SOURCE=4_cts
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

# every step, in the order of the summary
steps="kit reference_model bench_rfs_top bench_rfs_slice flow_rfs_slice early_rfs_slice early_rfs_top
  floorplan_rfs_slice floorplan_rfs_top floorplan_faults"

# A step writes its log and its result into build/ci; a step without a result has not run and fails.
step() {
  local name=$1 start=$SECONDS
  shift
  echo "ci: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo passed > "$log_dir/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$log_dir/$name.status"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

bench() {
  nice -n 10 signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/ci/signoff/$1.bench"
}

# Once the slice's placement stage has passed, the later steps only read its database, so they run
# side by side. After a failure they run one after another, so that no two rebuild the same stage.
flow() {
  step flow_rfs_slice make flow-ci
  if [ "$(cat "$log_dir/flow_rfs_slice.status")" = passed ]; then
    step early_rfs_slice make early-rfs_slice &
    step floorplan_rfs_slice make check-floorplan-rfs_slice &
    step early_rfs_top make early-rfs_top
    step floorplan_rfs_top make check-floorplan-rfs_top
    wait
  else
    step early_rfs_slice make early-rfs_slice
    step floorplan_rfs_slice make check-floorplan-rfs_slice
    step early_rfs_top make early-rfs_top
    step floorplan_rfs_top make check-floorplan-rfs_top
  fi
  step floorplan_faults make check-floorplan-faults
}

start=$SECONDS
step kit make check-kit
step reference_model python3 -m pytest -q model
step bench_rfs_top bench rfs_top &
step bench_rfs_slice bench rfs_slice &
flow &
wait

passed=0
failed=0
failures=""
for name in $steps; do
  if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
if [ $failed -ne 0 ]; then
  echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
