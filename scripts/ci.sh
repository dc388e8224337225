#!/bin/bash
set -u

cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}

# the top is placed on slice views from the built tree, so that CI stops the slice at the tree
export SLICE_ABSTRACT_SOURCE=4_cts
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
}

bench() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/ci/signoff/$1.bench"
}

step kit make check-kit
step reference_model python3 -m pytest -q model
step bench_rfs_top bench rfs_top
step bench_rfs_slice bench rfs_slice
step flow_rfs_slice make flow-ci
step early_rfs_slice make early-rfs_slice
step early_rfs_top make early-rfs_top
step floorplan_rfs_slice make check-floorplan-rfs_slice
step floorplan_rfs_top make check-floorplan-rfs_top
step floorplan_faults make check-floorplan-faults

if [ $failed -ne 0 ]; then
  echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
