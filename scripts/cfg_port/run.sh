#!/bin/sh
# Build the register port bench around one copy of the port and run it.
# Usage: scripts/cfg_port/run.sh PORT_FILE BUILD_DIR [plusargs]
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: scripts/cfg_port/run.sh PORT_FILE BUILD_DIR [plusargs]" >&2
  exit 2
fi
port=$1
build=$2
shift 2

if [ ! -f "$port" ]; then
  echo "FAIL cfg_port: no port file $port"
  exit 1
fi

mkdir -p "$build"
rm -rf "$build/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cfg_port_tb -Mdir "$build/obj" \
    tb/models/sg13g2_slgcp_1.v rtl/acq_clock_gate.sv rtl/acq_sync.sv rtl/acq_reset_sync.sv rtl/acq_regfile.sv \
    "$port" scripts/cfg_port/cfg_port_tb.sv > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "FAIL cfg_port: the bench does not build (see $build/verilator.log)"
  exit 1
fi

"$build/obj/Vcfg_port_tb" "$@" > "$build/run.log" 2>&1
grep -v "^- " "$build/run.log"
tail -5 "$build/run.log" | grep -q "^PASS cfg_port"
