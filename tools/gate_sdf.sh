#!/bin/sh
# Usage: gate_sdf.sh run|run-x WORK_DIR NETLIST SDF ARRIVALS min|max TEST [PLUSARGS...]
#        gate_sdf.sh probe|probe-x WORK_DIR [SDF]
# The -x modes let every violation turn its flop, latch or SRAM word unknown.
set -eu
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/gate_sdf.sh run|run-x WORK_DIR NETLIST SDF ARRIVALS min|max TEST [PLUSARGS...]" >&2
    echo "       tools/gate_sdf.sh probe|probe-x WORK_DIR [SDF]" >&2
    exit 2
}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog

# Events for the classifier: times in ns, instances below SCOPE. A report row
# of another shape is passed on as unparsed, so that the classifier fails on it.
write_events() {
    scope=$1
    {
        grep -E "^gate_sdf: reset " "$work/sim.log" | awk '{ print "reset\t" $3 "\t" $4 "\t" $6 }'
        awk '/^ERROR: / { sub(/^ERROR: [^:]*:[0-9]+: /, ""); message = $0; next }
             message != "" && /^ +Time: / { printf "bench_error\t%.6f\t%s\n", $2 / 1e6, message; message = ""; next }
             message != "" { print "unparsed\t" message; message = "" }' "$work/sim.log"
        if [ -f "$work/violations.txt" ]; then
            awk -F '\t' -v scope="$scope." 'NR == 1 { next }
                NF == 8 && $1 ~ /^[0-9]+$/ && $4 ~ /^\$/ && index($2, scope) == 1 {
                    $2 = substr($2, length(scope) + 1); sub(/^\$/, "", $4)
                    printf "violation\t%.6f\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\n", $1 / 1e6, $2, $3, $4, $5 / 1e6, $6 / 1e6, $7 / 1e6, $8 / 1e6
                    next }
                { print "unparsed\t" $0 }' "$work/violations.txt"
        fi
        sed -nE 's/^\[tchk\] timing checks .*: ([0-9]+) violation\(s\).*/violations\t\1/p' "$work/sim.log"
        sed -nE 's/^BENCH (PASS|FAIL).*/bench\t\1/p' "$work/sim.log"
        printf "status\t%s\n" "$status"
    } > "$work/events.txt"
}

# Annotation summary
# Every cell must be found and every delay and check applied. Only the SRAM
# macros may stay partly annotated, because their models also time the BIST
# clocks (one path a port), which the SDF leaves out. Arguments: the number of
# SRAM macros and of BIST clock paths in the design.
check_annotation() {
    summary=$(grep -E "^\[sdf\] " "$work/sim.log" || true)
    echo "$summary"
    if [ -z "$summary" ] || [ "$(echo "$summary" | wc -l)" -ne 1 ] ||
        ! echo "$summary" | grep -qE "cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([1-9][0-9]*) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([1-9][0-9]*) \(\4 applied\);.*skipped constructs 0; parse errors 0;"; then
        echo "FAIL gate_sdf: the SDF was not applied in full (see $work/sim.log)"
        exit 1
    fi
    coverage=$(echo "$summary" | sed -nE 's/.*coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \(([0-9]+) partial, ([0-9]+) not, ([0-9]+) path rows at default\).*/\1 \2 \3/p')
    if echo "$summary" | grep -q "coverage:" && [ -z "$coverage" ]; then
        echo "FAIL gate_sdf: unparsed coverage in the annotation summary (see $work/sim.log)"
        exit 1
    fi
    if [ "${coverage:-0 0 0}" != "$1 0 $2" ]; then
        echo "FAIL gate_sdf: ${coverage:-no} partial, not and default-path counts where $1 0 $2 are the SRAMs' BIST paths"
        exit 1
    fi
    if ! grep -qE "^\[tchk\] timing checks \($notifier_mode, unit 1fs\): [0-9]+ violation" "$work/sim.log"; then
        echo "FAIL gate_sdf: no summary of the timing checks (see $work/sim.log)"
        exit 1
    fi
}

mode=${1:-}
[ $# -gt 0 ] && shift
case $mode in
    probe|probe-x) [ $# -eq 1 ] || [ $# -eq 2 ] || usage ;;
    run|run-x) [ $# -ge 6 ] || usage ;;
    *) usage ;;
esac
notifiers=
notifier_mode=report-only
case $mode in
    *-x) notifiers=-tchk_xgen; notifier_mode="notifier x-injection ON"; mode=${mode%-x} ;;
esac
work=$1
mkdir -p "$work"
rm -f "$work/violations.txt" "$work/sim.log" "$work/status.txt" "$work/events.txt"

# Probe
# Two cells with the delays and checks of tests/cases/gate_cells.sdf. The run
# counts only when the known clock-to-output delays show and exactly the
# three known violations are reported.
if [ "$mode" = probe ]; then
    sdf=${2:-tests/cases/gate_cells.sdf}
    status=0
    poppy sim "$udp" -v "$cells" tests/cases/gate_probe.sv --top gate_probe --threads 1 --build-threads 4 \
        -sdf "max:gate_probe.dut=$sdf" +neg_tchk --violations warn $notifiers \
        -tchk_report "$work/violations.txt" > "$work/sim.log" 2>&1 || status=$?
    write_events gate_probe.dut
    check_annotation 0 0
    delays=$(grep -E "^gate_probe: " "$work/sim.log" || true)
    echo "$delays"
    if [ "$status" -ne 0 ] || [ "$delays" != "gate_probe: clock to Q 0.3332 ns, clock to GCLK 0.1988 ns" ]; then
        echo "FAIL gate_sdf probe: the annotated delays did not show (status $status, see $work/sim.log)"
        exit 1
    fi
    found=$(grep -cE "^violation	" "$work/events.txt" || true)
    if [ "$found" -ne 3 ] || ! grep -qE "^violations	3$" "$work/events.txt"; then
        echo "FAIL gate_sdf probe: $found violations reported where 3 are known (see $work/violations.txt)"
        exit 1
    fi
    # Quiet notifiers leave known values behind the violations, active ones an
    # unknown flop. The kit's clock-gate latch ignores its notifier while it is
    # closed, which it is at the edge that checks its setup.
    after=$(grep -E "^gate_probe_after: " "$work/sim.log" || true)
    echo "$after"
    if [ -n "$notifiers" ]; then
        expected="Q x after its setup violation, GCLK [01] after its gate violation"
    else
        expected="Q [01] after its setup violation, GCLK [01] after its gate violation"
    fi
    if ! echo "$after" | grep -qxE "gate_probe_after: $expected"; then
        echo "FAIL gate_sdf probe: the values after the violations are not as the notifiers set them ($notifier_mode)"
        exit 1
    fi
    echo "PASS gate_sdf probe: clock to Q and to GCLK as annotated, and the 3 known violations reported ($notifier_mode)"
    exit 0
fi

netlist=$2
sdf=$3
arrivals=$4
delays=$5
test_name=$6
shift 6
case $delays in
    min|max) ;;
    *) echo "FAIL gate_sdf: delays must be min or max, not $delays"; exit 1 ;;
esac
for input in "$netlist" "$sdf" "$arrivals"; do
    if [ ! -f "$input" ]; then
        echo "FAIL gate_sdf: no file $input"
        exit 1
    fi
done
# Mean clock arrivals
core_arrival=$(awk '$1 == "clk_core" { print $2 }' "$arrivals")
cfg_arrival=$(awk '$1 == "clk_cfg" { print $2 }' "$arrivals")
if [ -z "$core_arrival" ] || [ -z "$cfg_arrival" ]; then
    echo "FAIL gate_sdf: $arrivals lacks the arrival of clk_core or clk_cfg"
    exit 1
fi

# Netlist under another name
# The bench instantiates acq, which here is the port shell below.
sed '1,/^module acq (/s/^module acq (/module acq_routed (/' "$netlist" > "$work/acq_routed.v"
if ! grep -q "^module acq_routed (" "$work/acq_routed.v"; then
    echo "FAIL gate_sdf: no module acq in $netlist"
    exit 1
fi

# Port shell
# The constraints measure every input budget from the mean clock arrival
# inside the block, while the bench changes inputs on the port's clock edge.
# Each synchronous input is therefore delayed by its clock's mean arrival,
# the earliest moment the constraints allow. The resets are asynchronous and
# bounded from the port, so they pass unchanged. The test controls and scan
# inputs are held at their functional values whatever the bench drives.
cat > "$work/acq_shell.sv" <<SHELL
\`timescale 1ns/1fs
module acq (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  output logic        chn_valid,
  output logic [3:0]  chn_index,
  output logic [11:0] chn_i,
  output logic [11:0] chn_q,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
  localparam realtime CORE_ARRIVAL = ${core_arrival};
  localparam realtime CFG_ARRIVAL = ${cfg_arrival};

  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        report_ready;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;

  always @(rst_core_n) \$display("gate_sdf: reset rst_core_n %b at %0.6f", rst_core_n, \$realtime);
  always @(rst_cfg_n) \$display("gate_sdf: reset rst_cfg_n %b at %0.6f", rst_cfg_n, \$realtime);

  always @(smp_valid) sample_valid <= #(CORE_ARRIVAL) smp_valid;
  always @(smp_i) sample_i <= #(CORE_ARRIVAL) smp_i;
  always @(smp_q) sample_q <= #(CORE_ARRIVAL) smp_q;
  always @(rpt_ready) report_ready <= #(CORE_ARRIVAL) rpt_ready;
  always @(cfg_req) request <= #(CFG_ARRIVAL) cfg_req;
  always @(cfg_write) write <= #(CFG_ARRIVAL) cfg_write;
  always @(cfg_addr) address <= #(CFG_ARRIVAL) cfg_addr;
  always @(cfg_wdata) write_data <= #(CFG_ARRIVAL) cfg_wdata;

  acq_routed routed (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (sample_valid),
    .smp_i      (sample_i),
    .smp_q      (sample_q),
    .chn_valid  (chn_valid),
    .chn_index  (chn_index),
    .chn_i      (chn_i),
    .chn_q      (chn_q),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (report_ready),
    .cfg_req    (request),
    .cfg_write  (write),
    .cfg_addr   (address),
    .cfg_wdata  (write_data),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );
endmodule
SHELL

# Sources
# GATE_BENCH_DIR may name another copy of the bench, one under trial.
bench=${GATE_BENCH_DIR:-tb}
# The SRAM models are read without FUNCTIONAL, which would drop their
# specify blocks.
{
    echo "+incdir+$bench"
    echo "$udp"
    echo "-v $cells"
    for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
        echo "$sram/$model.v"
    done
    echo "$work/acq_routed.v"
    echo "$work/acq_shell.sv"
    echo "$bench/acq_model_pkg.sv"
    echo "$bench/acq_engine_pkg.sv"
    echo "$bench/acq_tb.sv"
} > "$work/files.f"

# Run with delays and timing checks
# Negative hold and removal limits act through the models' delayed pins.
status=0
poppy sim -f "$work/files.f" --top acq_tb --threads 4 --build-threads 4 \
    -sdf "$delays:acq_tb.dut.routed=$sdf" -sdf_port_wires +neg_tchk --violations warn $notifiers \
    -tchk_report "$work/violations.txt" \
    +test="$test_name" "$@" +period_ns="${ACQ_CORE_PERIOD:?ACQ_CORE_PERIOD is not set}" > "$work/sim.log" 2>&1 || status=$?
echo "$status" > "$work/status.txt"

write_events acq_tb.dut.routed

# The run counts only when the bench reached its verdict and the SDF was
# applied in full. The bench's errors and the violations are judged by the
# classifier.
two_port=$(grep -cE "^ *RM_IHPSG13_2P_" "$netlist" || true)
one_port=$(grep -cE "^ *RM_IHPSG13_1P_" "$netlist" || true)
check_annotation $((two_port + one_port)) $((2 * two_port + one_port))
grep -E "^BENCH (PASS|FAIL)" "$work/sim.log" || true
if [ "$status" -gt 1 ] || ! grep -qE "^BENCH (PASS|FAIL)" "$work/sim.log" || [ ! -f "$work/violations.txt" ]; then
    echo "FAIL gate_sdf: test $test_name did not run to its end, simulator status $status (see $work/sim.log)"
    exit 1
fi
echo "gate_sdf: test $test_name ran on the netlist with the $delays delays of $sdf, simulator status $status"
