#!/bin/sh
# Core-reset tests with arbitrary values deposited in the storage without reset
# Usage: scripts/reset_corrupt/run.sh BUILD_ROOT good|bad [plusargs]
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: scripts/reset_corrupt/run.sh BUILD_ROOT good|bad [plusargs]" >&2
  exit 2
fi
root=$(realpath -m "$1")
mode=$2
shift 2
tests=${RESET_CORRUPT_TESTS:-reset_core reset_port resets}
patterns=${RESET_CORRUPT_PATTERNS:-random:1 random:2 ones:1 zeros:1}
jobs=${RESET_CORRUPT_JOBS:-4}
late_cycles=${RESET_CORRUPT_LATE:-1000}
mkdir -p "$root/logs"

# deposits and bench
deposits=$root/acq_reset_deposits.sv
python3 scripts/reset_corrupt/deposits.py --work "$root/deposits" --out "$deposits" \
  --list "$root/deposits/list.txt" || exit 1
export ACQ_BENCH_BUILD=$root/bench
export ACQ_BENCH_ARGS=+define+ACQ_RESET_CORRUPT
export ACQ_BENCH_FILES="tb/acq_reset_corrupt.sv $deposits"
tb/run.sh none > "$root/logs/build.log" 2>&1
if [ ! -x "$root/bench/obj/Vacq_tb" ] || ! grep -q "unknown test none" "$root/logs/build.log"; then
  tail -20 "$root/logs/build.log"
  echo "FAIL reset-corrupt: the testbench with the deposits does not build"
  exit 1
fi

# The known-bad case writes the table SRAM long after the sweep, with no
# deposit during the resets, and must fail on the reports
if [ "$mode" = bad ]; then
  log=$root/logs/reset_core_late.log
  start=$(date +%s)
  tb/run.sh reset_core +reset_corrupt_late=$late_cycles "$@" +verilator+error+limit+1000 > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))
  writes=$(sed -n 's/^RESET CORRUPTION: .* \([0-9]*\) late writes,.*/\1/p' "$log")
  if grep -q "^BENCH PASS" "$log"; then
    echo "FAIL reset-corrupt-bad: reset_core passes with the table SRAM written $late_cycles cycles after every release (log $log)"
    exit 1
  fi
  if [ -z "$writes" ] || [ "$writes" -eq 0 ]; then
    tail -3 "$log"
    echo "FAIL reset-corrupt-bad: no late write of the table SRAM was made (log $log)"
    exit 1
  fi
  if ! grep -q "Assertion failed in acq_tb.fail: rpt_" "$log"; then
    tail -3 "$log"
    echo "FAIL reset-corrupt-bad: reset_core fails for another reason than the reports (log $log)"
    exit 1
  fi
  echo "reset_core: $writes late writes, $(grep -c "Assertion failed in acq_tb.fail: rpt_" "$log") report errors in $seconds s, the first:"
  grep -m 1 "Assertion failed in acq_tb.fail: rpt_" "$log"

  # The held read data behind a gate that the reset cannot open, corrupted
  # all the same, must reach cfg_rdata with the acknowledge that outlives it
  log=$root/logs/reset_port_unguarded.log
  tb/run.sh reset_port +reset_corrupt=random +reset_corrupt_unguarded "$@" +verilator+error+limit+1000 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "FAIL reset-corrupt-bad: reset_port passes with every register corrupted whether its gate can open or not (log $log)"
    exit 1
  fi
  if ! grep -q "Assertion failed in acq_tb.fail: S4: .*: cfg_ack brings" "$log"; then
    tail -3 "$log"
    echo "FAIL reset-corrupt-bad: reset_port fails for another reason than the read data (log $log)"
    exit 1
  fi
  echo "reset_port unguarded: $(grep -c "cfg_ack brings" "$log") wrong read data, the first:"
  grep -m 1 "cfg_ack brings" "$log"
  echo "PASS reset-corrupt-bad: the bench fails when the table SRAM is written $late_cycles cycles after every core release, and when the held read data is corrupted behind its closed gate"
  exit 0
fi

# Every test with every pattern, at most $jobs at a time
runs=
for test_name in $tests; do
  for pattern in $patterns; do
    runs="$runs $test_name:$pattern"
  done
done
running=0
for run in $runs; do
  test_name=${run%%:*}
  value=${run#*:}
  log=$root/logs/$test_name.${value%%:*}.${value#*:}.log
  (
    start=$(date +%s)
    tb/run.sh "$test_name" +reset_corrupt="${value%%:*}" +reset_corrupt_seed="${value#*:}" "$@" \
      +verilator+error+limit+1000 > "$log" 2>&1
    echo "wall time $(( $(date +%s) - start )) s" >> "$log"
  ) &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

status=0
for run in $runs; do
  test_name=${run%%:*}
  value=${run#*:}
  log=$root/logs/$test_name.${value%%:*}.${value#*:}.log
  label="$test_name ${value%%:*} seed ${value#*:}"
  counts=$(grep "^RESET CORRUPTION:" "$log")
  corrupted=$(echo "$counts" | sed -n 's/^RESET CORRUPTION: \([0-9]*\) of \([0-9]*\) core resets.*/\1/p')
  resets=$(echo "$counts" | sed -n 's/^RESET CORRUPTION: \([0-9]*\) of \([0-9]*\) core resets.*/\2/p')
  bits=$(echo "$counts" | sed -n 's/.* deposits, \([0-9]*\) bits.*/\1/p')
  wall=$(sed -n 's/^wall time //p' "$log")
  if [ -z "$corrupted" ] || [ "$corrupted" -eq 0 ] || [ "$corrupted" -ne "$resets" ] || [ "$bits" -eq 0 ]; then
    echo "$label: ${counts:-no count of the corruption} ($wall, log $log)"
    echo "FAIL reset-corrupt $label: not every core reset was corrupted"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    errors=$(grep -c "%Error" "$log")
    echo "$label: ${counts#RESET CORRUPTION: }, $errors errors ($wall, log $log), the first:"
    grep -m 1 "%Error" "$log"
    echo "FAIL reset-corrupt $label: the bench fails"
    status=1
  else
    echo "$label: ${counts#RESET CORRUPTION: }, BENCH PASS ($wall)"
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS reset-corrupt: $(echo $runs | wc -w) runs of $tests pass with the storage without reset corrupted in every core reset"
else
  echo "FAIL reset-corrupt: see the runs above"
fi
exit $status
