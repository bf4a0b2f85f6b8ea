#!/bin/sh
# Usage: four_state.sh WORK_DIR [NETLIST], on the RTL of DESIGN_JSON (design.json) without a netlist
set -eu
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tools/four_state.sh WORK_DIR [NETLIST]" >&2
    exit 2
fi
work=$1
netlist=${2:-}
label=${netlist:+netlist}
label=${label:-rtl}
mkdir -p "$work"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    echo "FAIL four_state ($label): no netlist $netlist"
    exit 1
fi

# Harness
# Both resets are asserted with an edge after time 0, so that the flops see
# it, and every control output is judged on each core cycle from two cycles
# into the reset until well after the table sweep that follows its release.
cat > "$work/acq_reset_harness.sv" <<'HARNESS'
`timescale 1ns/1ps
module acq_reset_harness;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        chn_valid;
  logic        rpt_valid;
  logic        cfg_ack;
  logic [7:0]  scan_out;
  int          judged = 0;
  int          unknown = 0;

  always #4.1665 clk_core = ~clk_core;
  initial #3 forever #10 clk_cfg = ~clk_cfg;

  acq dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (1'b0),
    .smp_i      (10'd0),
    .smp_q      (10'd0),
    .chn_valid  (chn_valid),
    .chn_index  (),
    .chn_i      (),
    .chn_q      (),
    .rpt_valid  (rpt_valid),
    .rpt_data   (),
    .rpt_ready  (1'b1),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  initial begin
    $timeformat(-9, 1, " ns", 8);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) @(negedge clk_core);
    fork
      begin
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (400) @(negedge clk_core);
      end
      forever begin
        if ($isunknown({chn_valid, rpt_valid, cfg_ack, scan_out})) begin
          if (unknown < 8) begin
            $display("four_state: at %t chn_valid %b rpt_valid %b cfg_ack %b scan_out %b (reset %b)",
                     $realtime, chn_valid, rpt_valid, cfg_ack, scan_out, rst_core_n);
          end
          unknown++;
        end
        judged++;
        @(negedge clk_core);
      end
    join_any
    if (unknown == 0) begin
      $display("RESULT pass %0d", judged);
    end else begin
      $error("control outputs unknown in %0d of %0d cycles", unknown, judged);
    end
    $finish;
  end
endmodule
HARNESS

# Sources
{
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "$udp"
    echo "-v $cells"
    for model in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
        echo "$sram/$model.v"
    done
    if [ -n "$netlist" ]; then
        echo "$netlist"
    else
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"
    fi
    echo "$work/acq_reset_harness.sv"
} > "$work/files.f"

# Run in four states from an all-X start
status=0
poppy sim -f "$work/files.f" --top acq_reset_harness --threads 4 --build-threads 4 \
    > "$work/four_state.log" 2>&1 || status=$?
grep -E "^four_state:" "$work/four_state.log" || true
result=$(grep -E "^RESULT pass" "$work/four_state.log" || true)
if [ "$status" -eq 0 ] && [ -n "$result" ]; then
    echo "PASS four_state ($label): chn_valid, rpt_valid, cfg_ack and scan_out known in all ${result#RESULT pass } cycles from reset on"
else
    echo "FAIL four_state ($label): control outputs unknown or the simulation failed (status $status, see $work/four_state.log)"
    exit 1
fi
