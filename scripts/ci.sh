#!/usr/bin/env bash
# Landing checks: each step runs to its end, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED"
        failed=$((failed + 1))
    fi
}

# Function: the lock, the design description, every bench run on the RTL,
# coverage (from RTL freeze on) and the mutants
step function signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The 140 MHz grade's design description and every bench run at its period
step function-140 signoff run signoff/acq140.toml --only lock,design,bench --out build/signoff/ci-function-140

# Own function checks: the reference model's word positions at the ends of
# the rate range, and the register port alone under random resets, each with
# its known-bad copy. The port runs from 5 to 50 MHz, and both benches must
# find the fault of release 1.0's port below 30 MHz.
step lane-range make lane-range lane-range-bad
step cfg-port make cfg-port cfg-port-bad cfg-port-1.0-fails
step bench-1.0-fails make bench-1.0-fails

# The testbench's reset, channel-set and gap tests on faulty copies of the RTL
step bench-bad make resets-bad channel-sets-bad passes-bad

# Core resets with the storage without reset corrupted, and the two runs
# that must fail
step reset-corrupt make reset-corrupt reset-corrupt-bad

# The FFT alone against the reference model, with its known-bad copy
step fft-bench make fft-bench fft-bench-bad

# The gate-level runs' probe and classifier on their known-bad inputs; the
# runs themselves need a final layout
step gate-sdf-bad make gate-sdf-bad

# Every bench run on the RTL built with four and with five lanes
step bench-lanes make bench-lanes

# Proofs that the mutants surviving the bench change no output, with their
# known-bad neighbours
step mutant-proofs make mutant-proofs mutant-proofs-bad

# Flow through global placement, constraint and supply checks, the floorplan
# check on the legalized placement, the constraint check on its known-bad
# copy, and the stitched netlist proved equal to
# the RTL
step flow make ci-flow check-place-bad

# Every crossing between the resets in the synthesized and stitched
# netlists against the list, with its known-bad copies
step reset-domains make reset-domains reset-domains-bad

# Constraints of both modes and both grades on the placed design. CI lays out
# only the 120 MHz grade, so the 140 MHz grade's constraints are read on its
# placement, which has the same registers, ports and clock gates.
step early signoff run signoff/acq.toml --early build/acq/scan_stitch.def --out build/signoff/ci-early
step early-140 signoff run signoff/acq140.toml --early build/acq/scan_stitch.def --out build/signoff/ci-early-140

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
