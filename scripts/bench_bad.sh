#!/bin/sh
# One testbench run on a copy of the RTL with a known fault, which must fail with a given message
# Usage: scripts/bench_bad.sh BUILD_ROOT TESTS PATCH MESSAGE [plusargs]
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: scripts/bench_bad.sh BUILD_ROOT TESTS PATCH MESSAGE [plusargs]" >&2
  exit 2
fi
root=$(realpath -m "$1")
tests=$2
patch_file=$3
message=$4
shift 4
case_name=$(basename "$patch_file" .patch)
copy=$root/$case_name

# patched copy of rtl/
rm -rf "$copy/rtl"
mkdir -p "$copy"
cp -r rtl "$copy/"
if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < "$patch_file"; then
  echo "FAIL $case_name: the patch does not apply"
  exit 1
fi
if diff -rq rtl "$copy/rtl" > /dev/null; then
  echo "FAIL $case_name: the patch changed nothing"
  exit 1
fi
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
patched_files=$(for file in $rtl_files; do printf '%s ' "$copy/$file"; done)

log=$copy/$(echo "$tests" | tr ',' '_').log
ACQ_RTL_FILES="$patched_files" ACQ_BENCH_BUILD=$copy/bench \
  tb/run.sh "$tests" "$@" +verilator+error+limit+1000 > "$log" 2>&1
if grep -q "^BENCH PASS" "$log"; then
  echo "FAIL $case_name: test $tests passes on the faulty copy (log $log)"
  exit 1
fi
if ! grep -q "$message" "$log"; then
  tail -3 "$log"
  echo "FAIL $case_name: test $tests fails for another reason than '$message' (log $log)"
  exit 1
fi
echo "$case_name: $(grep -c "$message" "$log") failures such as"
grep -m 1 "$message" "$log"
echo "PASS $case_name: test $tests fails on the faulty copy"
