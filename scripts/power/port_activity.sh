#!/bin/sh
# Port activity of the RTL in the full-load bench run, as a VCD for synthesis
# Usage: scripts/power/port_activity.sh OUT.vcd BUILD_DIR
set -e
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/power/port_activity.sh OUT.vcd BUILD_DIR" >&2
  exit 2
fi
out=$1
build=$2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files="tb/acq_model_pkg.sv tb/acq_engine_pkg.sv tb/acq_tb.sv scripts/power/acq_port_activity.sv"
cell_files="tb/models/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p $build
verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module acq_port_activity -Mdir $build/obj +define+FUNCTIONAL +incdir+tb \
  $cell_files $rtl_files $bench_files > $build/verilator.log 2>&1 || {
    tail -20 $build/verilator.log >&2
    exit 1
  }

# The run must pass, or its activity is not that of the workload
rm -f $out
$build/obj/Vacq_port_activity +test=workload +period_ns=${ACQ_CORE_PERIOD:?ACQ_CORE_PERIOD is not set} +activity=$out > $build/workload.log 2>&1 || true
if ! grep -q "^BENCH PASS" $build/workload.log; then
  tail -5 $build/workload.log >&2
  echo "port_activity: the workload run did not pass" >&2
  exit 1
fi
[ -s $out ] || { echo "port_activity: no activity written to $out" >&2; exit 1; }
echo "port_activity: $(wc -c < $out) bytes in $out"
