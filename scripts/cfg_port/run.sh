#!/bin/sh
# Build the register port bench around one copy of the port and run it at one clk_cfg.
# Usage: scripts/cfg_port/run.sh PORT_FILE BUILD_DIR MHZ [plusargs]
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "usage: scripts/cfg_port/run.sh PORT_FILE BUILD_DIR MHZ [plusargs]" >&2
  exit 2
fi
port=$1
build=$2
mhz=$3
shift 3

if [ ! -f "$port" ]; then
  echo "FAIL cfg_port: no port file $port"
  exit 1
fi
case $mhz in
  ''|*[!0-9.]*) echo "FAIL cfg_port: clk_cfg frequency $mhz is not a number of MHz"; exit 1 ;;
esac

# 0.07% slow, so that the cfg edges walk through every phase of the core clock
period=$(awk -v mhz="$mhz" 'BEGIN { printf "%.4f", 1000.0 / mhz * 1.0007 }')

# The bench is built again only when a source has changed, so that one build
# serves the runs at every frequency
sources="tb/models/sg13g2_slgcp_1.v rtl/acq_clock_gate.sv rtl/acq_sync.sv rtl/acq_reset_sync.sv rtl/acq_regfile.sv
  $port scripts/cfg_port/cfg_port_tb.sv"
mkdir -p "$build"
if ! cat $sources | sha256sum | cmp -s - "$build/sources.sha256" || [ ! -x "$build/obj/Vcfg_port_tb" ]; then
  rm -rf "$build/obj" "$build/sources.sha256"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cfg_port_tb -Mdir "$build/obj" \
      $sources > "$build/verilator.log" 2>&1; then
    tail -20 "$build/verilator.log"
    echo "FAIL cfg_port: the bench does not build (see $build/verilator.log)"
    exit 1
  fi
  cat $sources | sha256sum > "$build/sources.sha256"
fi

log="$build/run_${mhz}MHz.log"
"$build/obj/Vcfg_port_tb" +cfg_period_ns="$period" "$@" > "$log" 2>&1
grep -v "^- " "$log"
tail -5 "$log" | grep -q "^PASS cfg_port"
