#!/bin/sh
# Bench runs on the RTL built at other lane counts
# Usage: scripts/bench_lanes.sh BUILD_ROOT LANES... (runs from $BENCH_LANES_RUNS, bench and
# RTL of the tree $BENCH_TREE, whose tb/run.sh takes ACQ_RTL_FILES)
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: scripts/bench_lanes.sh BUILD_ROOT LANES..." >&2
  exit 2
fi
root=$(realpath -m "$1")
shift
tree=${BENCH_TREE:-.}

# Every run of the bench; each takes under a second once built
runs=${BENCH_LANES_RUNS:-"workload partial idle reset_core reset_cfg registers contention backpressure limits enables"}

passed=0
failed=""
for lanes in "$@"; do
  build=$root/bench-lanes$lanes
  mkdir -p $build
  for name in $runs; do
    log=$build/$name.log
    # The first run of each lane count also builds the bench
    ACQ_LANES=$lanes ACQ_BENCH_BUILD=$build $tree/tb/run.sh $name > $log 2>&1
    if grep -q "^BENCH PASS" $log; then
      echo "LANES=$lanes $name: pass"
      passed=$((passed + 1))
    else
      reason=$(grep -m1 -E "Error|BENCH FAIL" $log || tail -1 $log)
      echo "LANES=$lanes $name: FAIL ($reason)"
      failed="$failed $lanes/$name"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "FAIL bench-lanes: $passed runs passed, failed:$failed (logs in $root/bench-lanes*)"
  exit 1
fi
echo "PASS bench-lanes: $passed runs at LANES = $*"
