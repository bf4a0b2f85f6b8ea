#!/bin/sh
# Build the FFT bench around one copy of the FFT and run it.
# Usage: tests/fft/run.sh FFT_FILE BUILD_DIR [plusargs]
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: tests/fft/run.sh FFT_FILE BUILD_DIR [plusargs]" >&2
  exit 2
fi
fft=$1
build=$2
shift 2

if [ ! -f "$fft" ]; then
  echo "FAIL fft_bench: no FFT file $fft"
  exit 1
fi

# Built again only when a source has changed
sources="tb/models/sg13g2_slgcp_1.v rtl/acq_clock_gate.sv rtl/acq_fft_stage.sv rtl/acq_fft_twiddle.sv $fft
  tb/acq_model_pkg.sv tests/fft/fft_bench.sv"
mkdir -p "$build"
if ! cat $sources | sha256sum | cmp -s - "$build/sources.sha256" || [ ! -x "$build/obj/Vfft_bench" ]; then
  rm -rf "$build/obj" "$build/sources.sha256"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fft_bench -Mdir "$build/obj" \
      $sources > "$build/verilator.log" 2>&1; then
    tail -20 "$build/verilator.log"
    echo "FAIL fft_bench: the bench does not build (see $build/verilator.log)"
    exit 1
  fi
  cat $sources | sha256sum > "$build/sources.sha256"
fi

# The bench's own lines only, which end with its verdict
log="$build/run.log"
"$build/obj/Vfft_bench" "$@" > "$log" 2>&1
status=$?
grep -E "^(fft_bench|FIGURE|PASS fft_bench|FAIL fft_bench)" "$log"
verdict=$(grep -E "^(PASS|FAIL) fft_bench" "$log")
case $verdict in
  "PASS fft_bench"*) [ "$status" -eq 0 ] && exit 0
    echo "FAIL fft_bench: the bench passed but exited with status $status (see $log)" ;;
  "FAIL fft_bench"*) ;;
  *) tail -5 "$log"; echo "FAIL fft_bench: no verdict (see $log)" ;;
esac
exit 1
