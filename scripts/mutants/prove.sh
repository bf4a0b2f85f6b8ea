#!/usr/bin/env bash
# Prove that a mutant of the core changes no output of its unit, from reset,
# or prove an invariant of the original core that such a proof assumes.
# Usage: scripts/mutants/prove.sh NAME BUILD_DIR
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/mutants/prove.sh NAME BUILD_DIR" >&2
  exit 2
fi
name=$1
mkdir -p "$2"
build=$(cd "$2" && pwd)

# Jobs
# The unit is the core less the blocks cut from it, and its reset is the
# synchronized core reset. Registers in keep stay apart in the two copies,
# the one in free with a power-up value of its own. An invariant is a checker
# on registers and nets of the original, proved on its own and then assumed
# by the mutants that name it. The nets in nets keep their names for it.
core_cut="acq_channelizer acq_cfg_port acq_correlator acq_report_queue acq_reset_sync acq_buffer_sram acq_table_sram"
reset=u_core_reset_sync.rst_out_n

job() {
  mutation=""
  keep=""
  free=""
  invariant=""
  checker=""
  connect=""
  nets=""
  case $1 in
    swap-window)
      checker=scripts/mutants/swap_window.sv
      connect="swap=u_pass_control.swap in_pass=u_pass_control.in_pass step=u_pass_control.step
        awake=u_pass_control.awake read_awake=u_buffers.read_awake bcast_valid=u_buffers.bcast_valid
        bcast_tick=u_buffers.bcast_tick"
      cut="$core_cut acq_lane acq_arbiter" ;;
    operand-swap)
      mutation="stuck g_lane[1].u_lane.produce_next A 0 acq_lane.sv:215"
      invariant=swap-window
      cut=$core_cut ;;
    visit-channel)
      mutation="noreset u_pass_control.visit_channel"
      free=u_pass_control.visit_channel
      keep="u_pass_control.newest_block u_pass_control.newest_behind"
      cut="$core_cut acq_lane acq_arbiter" ;;
    first-edge)
      checker=scripts/mutants/first_edge.sv
      connect="clk=clk_core rst_n=$reset hold=u_arbiter.hold running=g_lane[1].u_lane.running
        pass_start=u_pass_control.pass_start swap=u_pass_control.swap"
      nets=u_arbiter.hold
      cut=$core_cut ;;
    filter-valid)
      mutation="noreset g_lane[1].u_lane.filter_valid"
      free=g_lane[1].u_lane.filter_valid
      keep=g_lane[1].u_lane.corr
      invariant=first-edge
      cut=$core_cut ;;

    # Neighbours that do change an output, for the known-bad runs
    clear-address-bad)
      mutation="noreset u_pass_control.u_table.clear_addr"
      free=u_pass_control.u_table.clear_addr
      cut="$core_cut acq_lane acq_arbiter" ;;
    request-bad)
      mutation="noreset g_lane[1].u_lane.request"
      free=g_lane[1].u_lane.request
      invariant=first-edge
      cut=$core_cut ;;
    request-window-bad)
      mutation="noreset g_lane[1].u_lane.request"
      free=g_lane[1].u_lane.request
      invariant=swap-window
      cut=$core_cut ;;
    *)
      return 1 ;;
  esac
}

if ! job "$name"; then
  echo "FAIL mutant proof: unknown job $name"
  exit 1
fi

# The invariant is proved first, and its checker attached to the original
# as assumptions
if [ -n "$invariant" ]; then
  scripts/mutants/prove.sh "$invariant" "$build/$invariant" || exit 1
  job "$invariant"
  assumed_checker=$checker
  assumed_connect=$connect
  assumed_nets=$nets
  job "$name"
  checker=$assumed_checker
  connect=$assumed_connect
  nets=$assumed_nets
fi

rm -rf "$build"/*.il "$build"/*.log "$build/prove"
edit="python3 scripts/mutants/rtlil_edit.py"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=""
for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  sram_models="$sram_models $sram/$model.v"
done
blackboxes=""
for module in $cut; do
  blackboxes="$blackboxes --blackboxed-module $module"
done
named=""
for net in $nets; do
  named="${named}setattr -set keep 1 w:$net; "
done

# Unit
# Cut blocks and SRAMs become ports: their outputs are inputs of the unit,
# shared by both copies, and their inputs are compared like any output. Clock
# pins are left out, since each macro's enable pin is compared. Clock gates
# turn into enables of the flops behind them, so that every flop is on
# clk_core.
cat > "$build/unit.ys" <<EOF
read_slang -D FUNCTIONAL tb/models/sg13g2_slgcp_1.v $sram_models $rtl_files --top acq $blackboxes
hierarchy -top acq
expose -evert acq/t:acq_*
delete -port acq/w:*.clk acq/w:*.read_clk acq/w:*.write_clk acq/w:*.clk_cfg
proc
opt_expr -mux_undef
opt_clean
formalff -declockgate
formalff -declockgate
formalff -declockgate
$named
opt_clean -purge
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr
select -set flops t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre
select -assert-none @flops %x:+[CLK] @flops %d w:clk_core %d
stat
write_rtlil $build/unit.il
EOF
if ! yosys -q -l "$build/unit.log" "$build/unit.ys" > /dev/null 2>&1; then
  grep -E "ERROR|error:" "$build/unit.log" | head -5
  echo "FAIL mutant proof $name: the unit does not build (see $build/unit.log)"
  exit 1
fi

# Checker, with its assertions made assumptions where a mutant relies on it
if [ -n "$checker" ]; then
  module=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$checker")
  to_assumptions=""
  [ -n "$mutation" ] && to_assumptions="chformal -assert2assume;"
  if ! yosys -q -l "$build/checker.log" -p "read_slang $checker --top $module; proc; $to_assumptions
      write_rtlil $build/checker.il" > /dev/null 2>&1; then
    echo "FAIL mutant proof $name: the checker does not build (see $build/checker.log)"
    exit 1
  fi
  ports=""
  for pair in $connect; do
    ports="$ports --connect $pair"
  done
fi

# Flops without reset keep a free power-up value, which no optimization may
# narrow. Asynchronous resets act at the clock, which holds for a reset
# released through the synchronizer.
to_global_clock="async2sync; formalff -clk2ff -ff2anyinit"

if [ -z "$mutation" ]; then
  # Invariant of the original
  $edit attach "$build/unit.il" "$build/checked.il" --module acq --checker "$build/checker.il" $ports || exit 1
  $edit start "$build/checked.il" "$build/started.il" --module acq --reset "$reset" || exit 1
  top=acq
  model=started.il
else
  # Mutated copy
  sed 's/^module \\acq$/module \\gold/' "$build/unit.il" > "$build/gold.il"
  $edit mutate "$build/unit.il" "$build/gate.il" $mutation || exit 1
  if diff -q <(sed 1,/^module/d "$build/gold.il") <(sed 1,/^module/d "$build/gate.il") > /dev/null; then
    echo "FAIL mutant proof $name: the mutated copy is unchanged"
    exit 1
  fi
  if [ -n "$checker" ]; then
    $edit attach "$build/gold.il" "$build/gold_checked.il" --module gold --checker "$build/checker.il" $ports || exit 1
    mv "$build/gold_checked.il" "$build/gold.il"
  fi

  # Miter. Every output of the unit is compared in every cycle.
  if ! yosys -q -l "$build/miter.log" -p "read_rtlil $build/gold.il; read_rtlil $build/gate.il;
      flatten gold; $to_global_clock; miter -equiv -flatten -make_assert gold gate miter;
      hierarchy -top miter; write_rtlil $build/miter.il" > /dev/null 2>&1; then
    echo "FAIL mutant proof $name: no miter (see $build/miter.log)"
    exit 1
  fi
  apart=""
  for register in $keep; do
    apart="$apart --keep $register"
  done
  for register in $free; do
    apart="$apart --free $register"
  done
  $edit merge "$build/miter.il" "$build/merged.il" $apart || exit 1
  $edit start "$build/merged.il" "$build/started.il" --module miter --reset "$reset" --prefix in_ || exit 1
  top=miter
  model=started.il
  to_global_clock=""
fi

# Proof
cat > "$build/prove.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil $model
hierarchy -top $top
flatten
$to_global_clock
prep -top $top

[files]
$build/$model
EOF
start=$(date +%s)
sby -f -d "$build/prove" "$build/prove.sby" > "$build/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
what="no output of the unit changes"
[ -z "$mutation" ] && what="the invariant holds"
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$build/sby.log"; then
  echo "PASS mutant proof $name: $what, from reset (abc pdr, ${seconds} s)"
  exit 0
fi
failed=$(sed -n 's/.*Assert failed in [a-z]*: //p' "$build/sby.log" | head -3 | tr '\n' ' ')
if grep -q "DONE (FAIL" "$build/sby.log"; then
  echo "FAIL mutant proof $name: counterexample, failing $failed(trace in $build/prove, ${seconds} s)"
  exit 1
fi
echo "FAIL mutant proof $name: undecided (see $build/sby.log, ${seconds} s)"
exit 1
