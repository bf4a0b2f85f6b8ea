#!/bin/sh
# Build the channel-set bench and run it for one seed.
# Usage: tests/channel_sets/run.sh BUILD_DIR [SEED] [plusargs]
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: tests/channel_sets/run.sh BUILD_DIR [SEED] [plusargs]" >&2
  exit 2
fi
build=$1
seed=${2:-1}
shift
[ $# -gt 0 ] && shift

# RTL as listed in design.json, unless ACQ_RTL_FILES names other copies
if [ -n "$ACQ_RTL_FILES" ]; then
  rtl_files=$ACQ_RTL_FILES
else
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_files="tb/models/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bench_files="tb/acq_model_pkg.sv tests/channel_sets/acq_sets_tb.sv"
sources="$cell_files $rtl_files $bench_files"

# Built again only when a source or the list of sources has changed
mkdir -p "$build"
if ! { echo $sources; cat $sources; } | sha256sum | cmp -s - "$build/sources.sha256" \
    || [ ! -x "$build/obj/Vacq_sets_tb" ]; then
  rm -rf "$build/obj" "$build/sources.sha256"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module acq_sets_tb \
      -Mdir "$build/obj" +define+FUNCTIONAL $sources > "$build/verilator.log" 2>&1; then
    tail -20 "$build/verilator.log"
    echo "channel sets: the bench does not build (see $build/verilator.log)"
    exit 1
  fi
  { echo $sources; cat $sources; } | sha256sum > "$build/sources.sha256"
fi

# The run passes only on a clean exit whose last line of its own is BENCH PASS
log="$build/seed$seed.log"
"$build/obj/Vacq_sets_tb" +seed="$seed" "$@" +period_ns=${ACQ_CORE_PERIOD:-8.333} > "$log" 2>&1
status=$?
cat "$log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
  exit 0
fi
echo "channel sets: seed $seed failed (exit status $status, verdict '${verdict:-none}', log $log)"
exit 1
