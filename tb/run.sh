#!/bin/sh
# Build the testbench with Verilator (once per source change) and run one test.
# Usage: tb/run.sh NAME [more plusargs]
set -e
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: tb/run.sh NAME [plusargs]" >&2
  exit 2
fi
test_name=$1
shift

# ACQ_BENCH_BUILD gives a build folder of its own, for runs side by side
build=${ACQ_BENCH_BUILD:-build/bench}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# RTL as listed in design.json, else every file in rtl/ with packages first
if [ -n "$ACQ_RTL_FILES" ]; then
  rtl_files=$ACQ_RTL_FILES
elif [ -f design.json ]; then
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl_files=$(ls rtl/*_pkg.sv 2>/dev/null || true; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi
bench_files="tb/acq_model_pkg.sv tb/acq_engine_pkg.sv tb/acq_tb.sv"
cell_files="tb/models/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p $build
binary=$build/obj/Vacq_tb
stale=1
if [ -x $binary ]; then
  stale=$(find $rtl_files $bench_files tb/acq_tb_tests.svh tb/models -newer $binary | head -1)
fi
if [ -n "$stale" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module acq_tb -Mdir $build/obj +define+FUNCTIONAL +incdir+tb \
    $cell_files $rtl_files $bench_files > $build/verilator.log 2>&1 || {
      tail -40 $build/verilator.log >&2
      exit 1
    }
fi

exec $binary +test=$test_name "$@" +period_ns=8.333
