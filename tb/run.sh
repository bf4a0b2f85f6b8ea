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

# ACQ_LANES builds the design at another lane count, in a folder of its own
# unless ACQ_BENCH_BUILD gives one (also for runs side by side)
lanes_define=
default_build=build/bench
if [ -n "$ACQ_LANES" ]; then
  case $ACQ_LANES in
    *[!0-9]*) echo "ACQ_LANES must be a number, not $ACQ_LANES" >&2; exit 2 ;;
  esac
  lanes_define=+define+ACQ_LANES=$ACQ_LANES
  default_build=build/bench-lanes$ACQ_LANES
fi
build=${ACQ_BENCH_BUILD:-$default_build}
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
# ACQ_BENCH_ARGS adds Verilator arguments (defines, include folders) and
# ACQ_BENCH_FILES sources after the testbench's own, for optional bench parts
extra_args=${ACQ_BENCH_ARGS:-}
extra_files=${ACQ_BENCH_FILES:-}
stamp="$lanes_define${extra_args:+ $extra_args}${extra_files:+ $extra_files}"
cell_files="tb/models/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p $build
binary=$build/obj/Vacq_tb
stale=1
if [ -x $binary ] && [ "$(cat $build/lanes 2>/dev/null)" = "$stamp" ]; then
  stale=$(find $rtl_files $bench_files $extra_files tb/acq_tb_tests.svh tb/models -newer $binary | head -1)
fi
if [ -n "$stale" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module acq_tb -Mdir $build/obj +define+FUNCTIONAL $lanes_define $extra_args +incdir+tb \
    $cell_files $rtl_files $bench_files $extra_files > $build/verilator.log 2>&1 || {
      tail -40 $build/verilator.log >&2
      exit 1
    }
  echo "$stamp" > $build/lanes
fi

# clk_core at the grade's period, the 120 MHz grade unless ACQ_CORE_PERIOD says otherwise
exec $binary +test=$test_name "$@" +period_ns=${ACQ_CORE_PERIOD:-8.333}
