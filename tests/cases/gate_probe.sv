// Two cells of the kit with known delays and three known timing-check
// violations, for the gate-level runs' own test with tests/cases/gate_cells.sdf
`timescale 1ns/1fs

module gate_probe_cells (
  input  logic clock,
  input  logic reset_n,
  input  logic data,
  input  logic enable,
  output logic data_q,
  output logic gated_clock
);
  sg13g2_sdfrbpq_1 \u_cfg_port.u_request_sync.sync_stage1$_DFF_PP0_  (
    .Q       (data_q),
    .CLK     (clock),
    .D       (data),
    .RESET_B (reset_n),
    .SCD     (1'b0),
    .SCE     (1'b0)
  );

  sg13g2_slgcp_1 \g_lane[1].u_lane.u_decision_gate.u_cell  (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clock),
    .SCE  (1'b0)
  );
endmodule

module gate_probe;
  logic clock = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic data = 1'b0;
  logic enable = 1'b0;
  logic data_q;
  logic gated_clock;
  realtime clock_rise;
  realtime data_delay = -1.0;
  realtime gate_delay = -1.0;
  logic    data_after;
  logic    gate_after;

  gate_probe_cells dut (
    .clock       (clock),
    .reset_n     (rst_core_n),
    .data        (data),
    .enable      (enable),
    .data_q      (data_q),
    .gated_clock (gated_clock)
  );

  always #5 clock = ~clock;
  always @(posedge clock) clock_rise = $realtime;

  always @(rst_core_n) $display("gate_sdf: reset rst_core_n %b at %0.6f", rst_core_n, $realtime);
  always @(rst_cfg_n) $display("gate_sdf: reset rst_cfg_n %b at %0.6f", rst_cfg_n, $realtime);

  // First rise of each output, measured from the clock edge that caused it
  always @(posedge data_q) if (data_delay < 0.0) data_delay = $realtime - clock_rise;
  always @(posedge gated_clock) if (gate_delay < 0.0) gate_delay = $realtime - clock_rise;

  // Outputs just after the setup violations at 45 and 95
  initial begin
    #46 data_after = data_q;
    #50 gate_after = gated_clock;
  end

  initial begin
    #1 rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #2 rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    // Clean capture at 15 and a clean enable at 35
    #7 data = 1'b1;
    #20 enable = 1'b1;

    // D falls 0.05 ns before the edge at 45, inside its setup time
    #14.95 data = 1'b0;

    // RESET_B rises 0.1 ns before the edge at 65, inside its recovery time
    #5.55 rst_core_n = 1'b0;
    #14.4 rst_core_n = 1'b1;

    // GATE falls 0.22 ns before the edge at 95, inside its setup and hold window
    #29.88 enable = 1'b0;

    #20.22;
    $display("gate_probe: clock to Q %0.4f ns, clock to GCLK %0.4f ns", data_delay, gate_delay);
    $display("gate_probe_after: Q %b after its setup violation, GCLK %b after its gate violation", data_after, gate_after);
    $display("BENCH PASS");
    $finish;
  end
endmodule
