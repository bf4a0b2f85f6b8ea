// Test sequences of acq_tb, selected with +test=NAME

// A visit of channel c in round r of a full sweep starts about here, counted
// from the cycle in which the channels were enabled. Bursts are laid around
// these estimates with a wide margin, so holds that stretch passes do not
// move a window out of its burst.
function automatic longint visit_estimate(longint enabled, int channel, int round);
  return enabled + 2060 + longint'(16 * round + channel) * visit_cycles();
endfunction

// cycles of a visit with every lane enabled and no hold
function automatic longint visit_cycles();
  return longint'((16 + lanes - 1) / lanes) * 139;
endfunction

// Band of the full and the partial load, so that the two differ only in their
// configuration. Every channel carries bursts from the first sample on, one
// per round of the full sweep and back to back, with half-symbol periods across
// the candidate range. At an amplitude of 70 each, the sum of all 16 is
// clipped in about 5% of the samples.
task automatic load_band(longint enabled);
  real half_periods [3][16] = '{
    '{1.2, 1.4667, 1.0, 1.7333, 1.1333, 1.9333, 1.3333, 1.0667, 1.5333, 1.0, 1.8, 1.0667, 1.2667, 1.1333, 1.6667, 2.0},
    '{1.8667, 0.99, 1.3333, 1.0, 1.6, 1.2667, 1.0, 1.0667, 1.2, 1.6, 1.5333, 1.0, 1.9333, 1.4, 1.1333, 2.0},
    '{1.0, 1.2, 1.7333, 1.4, 1.0667, 1.0, 1.8, 1.3333, 1.0, 1.4667, 1.2, 1.9333, 1.0667, 1.6, 1.2667, 1.1333}};

  for (int round = 0; round < 3; round++) begin
    for (int channel = 0; channel < 16; channel++) begin
      longint first;
      longint last;
      first = (round == 0) ? enabled : visit_estimate(enabled, channel, round) - 2400;
      last = visit_estimate(enabled, channel, round + 1) - 2400;
      add_burst(channel, sample_at_cycle(first), sample_at_cycle(last), half_periods[round][channel], 70.0);
    end
  end
endtask

task automatic test_workload();
  longint enabled;
  logic [31:0] first_count;
  logic [31:0] second_count;
  longint first_cycle;
  longint second_cycle;
  longint cycles;
  longint passes;
  int figure;

  finding = "workload: R6 R7 R14";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_LOCK_THRESHOLD, 32'h7FFF);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF);
  samples_on = 1;
  enabled = core_cycle;

  load_band(enabled);

  // pass length with no lane locked, so with no hold
  wait_passes(2);
  reg_read(ADDR_PASS_COUNT, first_count);
  first_cycle = access_begin;
  wait_passes(32);
  reg_read(ADDR_PASS_COUNT, second_count);
  second_cycle = access_begin;
  require(engine.stat_hold_cycles == 0, "workload: a hold occurred while LOCK_THRESHOLD was at its maximum");
  passes = longint'(second_count) - longint'(first_count);
  cycles = second_cycle - first_cycle;
  if (passes <= 0) begin
    fail("R2: PASS_COUNT does not advance under full load");
  end else begin
    figure = int'((cycles + passes - 1) / passes);
    $display("pass length: %0d passes in %0d cycles", passes, cycles);
    $display("FIGURE pass_cycles %0d", figure);
  end

  // A lock threshold of 0 lets a lane lock on any burst near its rate, so the
  // lanes request and contend as they would in a crowded band.
  wait_pass_quiet();
  reg_write(ADDR_LOCK_THRESHOLD, 32'd0);
  wait_until_cycle(visit_estimate(enabled, 15, 1) + visit_cycles() + 250);
  reg_check(ADDR_PASS_COUNT, "(workload end)");
  reg_check(ADDR_REPORT_DROPS, "(workload end)");
  reg_check(ADDR_STATUS, "(workload end)");
  $display("reports seen %0d, made %0d, dropped %0d", reports_taken, engine.stat_reports, engine.stat_drops);
  require(engine.stat_step_clamps_low > 0, "R7: no lane step reached the 1.0 sample floor in the workload");
endtask

task automatic test_partial();
  longint enabled;
  longint visit;

  finding = "partial: R8";
  reports_required = 1;
  bench_start();
  probe_lanes();
  // the highest lane alone runs every candidate in rank order
  reg_write(ADDR_LANE_ENABLE, 32'h1 << (lanes - 1));
  for (int r = 0; r < 16; r++) set_rate(r, 32'h10000 + 32'h800 * r);
  // through the first visit every pass reports, which shows its candidate
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h4444);
  samples_on = 1;
  enabled = core_cycle;
  load_band(enabled);
  visit = 16 * 139;

  wait_passes(16);
  wait_pass_quiet();
  reg_write(ADDR_LOCK_THRESHOLD, 32'h40);
  reg_write(ADDR_UW_THRESHOLD, 32'd28);
  wait_cycles(200);
  require(taken_rates.size() >= 16, $sformatf("R8: %0d reports in the first visit, one per pass expected",
                                               taken_rates.size()));
  for (int n = 0; n < 16 && n < taken_rates.size(); n++)
    require(taken_rates[n] == n, $sformatf("R8: report %0d of the first visit is for candidate %0d", n,
                                           taken_rates[n]));

  wait_until_cycle(enabled + 2100 + 4 * visit + 300);
  reg_check(ADDR_PASS_COUNT, "(partial end)");
  reg_check(ADDR_STATUS, "(partial end)");
  require(engine.stat_passes >= 60, $sformatf("partial: only %0d passes with one lane", engine.stat_passes));
endtask

task automatic test_idle();
  finding = "idle";
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_CONTROL, 32'h1);
  wait_cycles(4000);
  reg_check(ADDR_PASS_COUNT, "(idle)");
  reg_check(ADDR_STATUS, "(idle)");
  require(chn_compared == 0, "idle: chn_valid was 1");
  require(reports_taken == 0 && engine.stat_reports == 0, "idle: a report was made");
  require(rpt_cycles_compared >= 4000, "idle: too few cycles checked");
endtask

task automatic test_contention();
  longint enabled;
  logic [31:0] first_count;
  logic [31:0] second_count;

  finding = "contention: R2 R3 R4 R14";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  // every candidate at one rate: the lanes of a pass run in step
  for (int r = 0; r < 16; r++) set_rate(r, 32'h10000);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, (32'h1 << 5) | (32'h1 << 11));
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 1.0, 220.0);
  add_burst(11, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 1.0, 140.0);
  wait_passes(2);
  reg_read(ADDR_PASS_COUNT, first_count);
  wait_until_cycle(enabled + 7600);
  reg_read(ADDR_PASS_COUNT, second_count);
  require(second_count > first_count + 8, "R2: PASS_COUNT stops advancing under contention");
  require(engine.stat_max_hold_run == lanes - 1,
          $sformatf("contention: longest hold %0d cycles, the run must reach %0d", engine.stat_max_hold_run,
                    lanes - 1));
  require(engine.stat_reports >= 8, "contention: too few reports under contention");
endtask

task automatic test_backpressure();
  longint enabled;
  logic [31:0] value;

  finding = "backpressure: R1";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  for (int r = 0; r < 16; r++) set_rate(r, 32'h10000);
  reg_write(ADDR_UW_THRESHOLD, 32'd12);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << 9);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(9, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 8000), 1.0, 220.0);

  // random ready through the first visit
  ready_mode = 2;
  ready_percent = 40;
  wait_until_cycle(enabled + 2100 + 700);
  require(reports_taken >= 4, "R1: too few reports taken with random rpt_ready");

  // stalled receiver through the second visit
  ready_mode = 1;
  wait_until_cycle(enabled + 2100 + 2100 + 200);
  reg_read(ADDR_REPORT_DROPS, value, "(receiver stalled)");
  wait_until_cycle(enabled + 2100 + 2100 + 700);
  reg_read(ADDR_STATUS, value, "(receiver stalled)");
  reg_read(ADDR_REPORT_DROPS, value, "(receiver stalled)");
  require(engine.stat_drops > 0, "backpressure: no report was dropped with rpt_ready low");
  require(value > 0, "REPORT_DROPS reads 0 after drops");

  // drain, then clear the count
  ready_mode = 0;
  wait_cycles(40);
  reg_write(ADDR_REPORT_DROPS, 32'h1234);
  reg_read(ADDR_REPORT_DROPS, value, "(after clear)");
  require(value == 0, "REPORT_DROPS not cleared by a write");
  ready_mode = 2;
  ready_percent = 70;
  wait_until_cycle(enabled + 2100 + 3 * 2100);
endtask

task automatic test_limits();
  longint enabled;
  longint sweep_start;
  longint visits_before;
  logic [31:0] value;

  finding = "limits: R6 R7 R9";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  // rates beyond both ends are clamped where they are used
  set_rate(0, 32'h00000);
  set_rate(1, 32'h0FFFF);
  set_rate(2, 32'h10000);
  set_rate(13, 32'h20000);
  set_rate(14, 32'h20001);
  set_rate(15, 32'h3FFFF);
  // every lane with 32 decisions requests, which shows its timing loop, and the
  // unique-word threshold sits where agreement counts commonly fall
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_UW_THRESHOLD, 32'd11);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << 3);
  samples_on = 1;
  gap_period = 4;
  enabled = core_cycle;
  // a symbol clock faster than the fastest candidate, then the slow end
  add_burst(3, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 4400), 0.985, 200.0);
  add_burst(3, sample_at_cycle(enabled + 4400), sample_at_cycle(enabled + 14000), 2.0, 200.0);

  // the only channel disabled and enabled again in the middle of its third visit
  wait_visits(3, 3);
  wait_pass_quiet();
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0);
  wait_cycles(200);
  reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << 3);
  visits_before = engine.visits_of[3];
  wait_cycles(2600);
  reg_read(ADDR_STATUS, value, "(R9: after the enable again)");
  require(value[0] == 1'b0, "R9: the table clear after enabling the channel again never finishes");
  wait_cycles(1000);
  require(engine.visits_of[3] > visits_before, "R9: the model visits the channel again");
  reg_check(ADDR_PASS_COUNT, "(R9: the channel must be visited again)");
  require(engine.stat_step_clamps_low > 0, "R7: the step never reached its 1.0 sample floor");
  require(engine.stat_uw_equal > 0 && engine.stat_uw_below > 0,
          "limits: no agreement count fell on or below UW_THRESHOLD");
  require(engine.stat_rate_reports[15] > 0 || engine.stat_rate_reports[14] > 0,
          "R6: no report from a candidate clamped to 2.0");
  require(engine.stat_rate_reports[0] > 0 || engine.stat_rate_reports[1] > 0,
          "R6: no report from a candidate clamped to 1.0");

  // Integrator limits. A carrier pair at an offset of f cycles per channel
  // sample holds a timing loop at a step of about 1 / (4 f) samples. The
  // offsets sweep that step upwards in channel 3, from 1.5 to 2.4, and
  // downwards in channel 4, from 1.88 to 1.25, out of reach of the candidates at
  // 1.45 and 1.95, so their integrators run into both limits. Every pass
  // reports, which shows each loop's state in the phase field. The gaps fall
  // between the slots of the two adjacent channels too.
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0);
  wait_until_cycle(enabled + 14000);
  for (int r = 0; r < 16; r++) set_rate(r, (r < 8) ? 32'h1_7333 : 32'h1_F333);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  gap_period = 16;
  sweep_start = core_cycle;
  add_pair(3, sample_at_cycle(sweep_start), sample_at_cycle(sweep_start + 22000), 0.1667, 0.105, 480.0);
  add_pair(4, sample_at_cycle(sweep_start), sample_at_cycle(sweep_start + 22000), 0.133, 0.2, 480.0);
  reg_write(ADDR_CHANNEL_ENABLE, 32'h18);
  wait_until_cycle(sweep_start + 22000);
  for (int l = 0; l < lanes; l++) begin
    require(engine.stat_integ_clamps_high[l] > 0,
            $sformatf("limits: the integrator of lane %0d never reached 32767", l));
    require(engine.stat_integ_clamps_low[l] > 0,
            $sformatf("limits: the integrator of lane %0d never reached -32768", l));
  end
endtask

// The host raises cfg_req again one clk_cfg cycle after dropping it, while
// cfg_ack is still 1. The block must wait for its acknowledge to fall before it
// takes the new request, make the access once and return the new register.
task automatic early_request(int idle_cycles, logic [15:0] first, logic [15:0] second);
  logic [15:0] address [2];
  int edges;
  int fewest;

  // The new request is taken at the earliest one edge after cfg_ack falls.
  // Its level then needs three core periods through the synchronizer, the
  // capture and the access, and the acknowledge three more clk_cfg edges.
  fewest = 4 + int'($floor(3.0 * period_ns / 20.0));
  address = '{first, second};
  repeat (idle_cycles) @(posedge clk_cfg);
  @(posedge clk_cfg);
  cfg_write <= 1'b0;
  cfg_addr <= first;
  cfg_req <= 1'b1;
  for (int n = 0; n < 2; n++) begin
    logic [31:0] expected;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 400);
    if (n == 1 && edges < fewest)
      fail($sformatf("register port: an early request acknowledged %0d clk_cfg cycles after cfg_ack fell, %0d at least",
                     edges, fewest));
    expected = (address[n] == ADDR_ID) ? ID_VALUE : registers.value(register_number(address[n]));
    if (cfg_rdata !== expected)
      fail($sformatf("register port: %s read %08h with an early request, expected %08h", register_name(address[n]),
                     cfg_rdata, expected));
    register_checks++;
    cfg_req <= 1'b0;
    if (n == 0) begin
      @(posedge clk_cfg);
      require(cfg_ack === 1'b1, "register port: cfg_ack fell too soon for an early request");
      cfg_addr <= second;
      cfg_req <= 1'b1;
      edges = 0;
      do begin
        @(posedge clk_cfg);
        edges++;
      end while (cfg_ack !== 1'b0 && edges < 400);
    end
  end

  // one access, one acknowledge
  edges = 0;
  do begin
    @(posedge clk_cfg);
    edges++;
  end while (cfg_ack !== 1'b0 && edges < 400);
  repeat (12) begin
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b0) fail("register port: cfg_ack rises again with cfg_req low after an early request");
  end
endtask

task automatic test_registers();
  logic [15:0] unmapped [12] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0024, 16'h0028, 16'h003C,
                                  16'h0043, 16'h0080, 16'h1004, 16'h8040, 16'hFFFC};
  longint enabled;

  finding = "registers: R6 R8";
  reports_required = 1;
  bench_start();

  // reset values; the table sweep is still running
  reg_check(ADDR_STATUS, "(reset value)");
  reg_check(ADDR_ID, "(reset value)");
  reg_check(ADDR_REPORT_DROPS, "(reset value)");
  reg_check(ADDR_PASS_COUNT, "(reset value)");
  check_all_registers("(reset value)");
  wait_cycles(400);
  reg_check(ADDR_STATUS, "(after the sweep)");
  probe_lanes();

  // a request raised again before cfg_ack falls, at every phase of the two clocks
  for (int n = 0; n < 10; n++) early_request(n % 5, (n % 2) ? ADDR_UW_THRESHOLD : ADDR_ID,
                                             (n % 2) ? ADDR_ID : ADDR_LANE_ENABLE);

  // read and write masks
  for (int n = 0; n < 2; n++) begin
    logic [31:0] pattern;
    pattern = (n == 0) ? 32'hFFFF_FFFF : 32'h0000_0000;
    reg_write(ADDR_CONTROL, pattern);
    reg_write(ADDR_CHANNEL_ENABLE, pattern);
    reg_write(ADDR_LANE_ENABLE, pattern);
    reg_write(ADDR_LOCK_THRESHOLD, pattern);
    reg_write(ADDR_UW_THRESHOLD, pattern);
    for (int r = 0; r < 16; r++) set_rate(r, pattern ^ (32'h5A5A_5A5A * r));
    check_all_registers("(mask)");
  end
  reg_write(ADDR_LOCK_THRESHOLD, 32'hA5C3_8001);
  reg_write(ADDR_UW_THRESHOLD, 32'h0000_00D5);
  for (int r = 0; r < 16; r++) set_rate(r, 32'h10000 + 32'h1111 * r);

  // read-only registers ignore writes
  reg_write(ADDR_ID, 32'h0);
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_write(ADDR_PASS_COUNT, 32'h1234_5678);
  reg_check(ADDR_ID, "(after a write)");
  reg_check(ADDR_STATUS, "(after a write)");
  reg_check(ADDR_PASS_COUNT, "(after a write)");

  // unmapped and unaligned addresses read 0, ignore writes and are acknowledged
  foreach (unmapped[n]) begin
    reg_write(unmapped[n], 32'hFFFF_FFFF);
    reg_check(unmapped[n], "(unmapped or unaligned)");
  end
  check_all_registers("(after unmapped writes)");

  // traffic with a rate beyond the range and LANE_ENABLE written mid-visit
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  set_rate(1, 32'h3FFFF);
  set_rate(2, 32'h0FFFF);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0081);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(0, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 1.0, 200.0);
  add_burst(7, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 2.0, 200.0);
  wait_passes(1);
  wait_pass_quiet();
  reg_write(ADDR_LANE_ENABLE, 32'h5 & all_lanes());
  reg_check(ADDR_LANE_ENABLE, "(R8: written mid-visit)");
  reg_check(ADDR_STATUS, "(visit running)");

  // two lanes on channel 7, then three for the next visit, so that every lane
  // meets candidates of both parities
  wait_visits(7, 1);
  wait_passes(1);
  wait_pass_quiet();
  reg_write(ADDR_LANE_ENABLE, 32'hE & all_lanes());

  // drops with the receiver stalled, then the clear on write
  wait_visits(0, 2);
  wait_passes(2);
  ready_mode = 1;
  wait_visits(7, 2);
  reg_check(ADDR_REPORT_DROPS, "(receiver stalled)");
  ready_mode = 0;
  wait_cycles(20);
  reg_write(ADDR_REPORT_DROPS, 32'h0);
  reg_check(ADDR_REPORT_DROPS, "(after clear)");
  wait_passes(4);
  reg_check(ADDR_PASS_COUNT, "(traffic)");
  require(engine.stat_drops > 0, "registers: no drop to clear");
  require(engine.stat_rate_reports[1] > 0 || engine.stat_rate_reports[2] > 0,
          "R6: no report from a candidate with an out-of-range rate");
endtask

// Core reset in the middle of traffic and of an access
task automatic test_reset_core();
  int reset_steps [4] = '{24, 61, 95, 130};
  longint enabled;
  bit acknowledge_fell;

  finding = "reset_core: R5";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_UW_THRESHOLD, 32'd20);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0420);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 40000), 1.0, 200.0);
  add_burst(10, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 40000), 1.2667, 150.0);
  wait_reports_made(2);

  // reset while a write waits for its acknowledge; samples keep coming
  drive_in_reset = 1;
  fork
    reg_write(ADDR_LOCK_THRESHOLD, 32'h0030);
    begin
      wait (cfg_req === 1'b1);
      core_reset_pulse(60);
    end
  join
  check_all_registers("(after the core reset)");
  reg_check(ADDR_STATUS, "(after the core reset)");
  reg_check(ADDR_PASS_COUNT, "(after the core reset)");

  // reset after the acknowledge while the host still holds the request
  @(posedge clk_cfg);
  cfg_write <= 1'b0;
  cfg_addr <= ADDR_CONTROL;
  cfg_req <= 1'b1;
  wait (cfg_ack === 1'b1);
  fork
    core_reset_pulse(40);
  join_none
  wait (rst_core_n === 1'b0);
  acknowledge_fell = 0;
  while (rst_core_n === 1'b0) begin
    @(posedge clk_cfg);
    if (cfg_ack === 1'b0) acknowledge_fell = 1;
  end
  require(acknowledge_fell, "R5: cfg_ack stays high through a core reset");
  wait (cfg_ack === 1'b1);
  @(posedge clk_cfg);
  require(cfg_rdata == 32'h0, $sformatf("R5: CONTROL read again after the core reset gives %08h", cfg_rdata));
  cfg_req <= 1'b0;
  wait (cfg_ack === 1'b0);

  // an access in the first cfg cycle after the release
  drive_in_reset = 0;
  fork
    begin
      wait (rst_core_n === 1'b0);
      wait (rst_core_n === 1'b1);
      reg_check(ADDR_CONTROL, "(first access after the core reset)");
    end
    core_reset_pulse(30);
  join
  check_all_registers("(after the third core reset)");

  // with scan_mode at 1 the reset reaches every flop without the synchronizer
  scan_mode = 1'b1;
  core_reset_pulse(10);
  wait_cycles(4);
  scan_mode = 1'b0;
  check_all_registers("(after a core reset in scan mode)");

  // traffic again from reset values
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_UW_THRESHOLD, 32'd20);
  reg_write(ADDR_CONTROL, 32'h1);
  enabled = core_cycle + 20;
  wait_until_cycle(enabled);
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0420);
  wait_until_cycle(enabled + 2100 + 2 * visit_cycles() + 200);
  require(engine.stat_passes > 8, "reset_core: no pass after the reset");

  // Resets at several steps of passes that run every lane, so that they
  // catch each lane's pipeline and loop filter in flight. Every pass reports,
  // which shows every lane's state, and everything after each reset is
  // compared with the model, which starts again from reset values.
  drive_in_reset = 1;
  wait_pass_quiet();
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  foreach (reset_steps[n]) begin
    longint reports_before;
    longint deadline;
    bit all_active;
    do begin
      @(pass_started);
      all_active = 1;
      for (int l = 0; l < lanes; l++) if (!engine.lane_active[l]) all_active = 0;
    end while (!all_active);
    wait_cycles(reset_steps[n]);
    core_reset_pulse(12 + 9 * n);
    reports_before = engine.stat_reports;
    reg_write(ADDR_LANE_ENABLE, all_lanes());
    reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
    reg_write(ADDR_UW_THRESHOLD, 32'd0);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CHANNEL_ENABLE, 32'h0420);
    deadline = core_cycle + 2100 + 2 * visit_cycles();
    while (engine.stat_reports < reports_before + 16 && core_cycle < deadline) @(posedge clk_core);
    require(engine.stat_reports >= reports_before + 16,
            $sformatf("reset_core: a visit after the core reset at step %0d of a pass does not report",
                      reset_steps[n]));
  end
  drive_in_reset = 0;
endtask

// Register port reset in the middle of traffic and of an access
task automatic test_reset_cfg();
  longint enabled;
  longint reports_before;

  finding = "reset_cfg: R5";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_UW_THRESHOLD, 32'd20);
  set_rate(15, 32'h20000);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0020);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 20000), 1.0, 200.0);
  wait_reports_made(1);

  // a write that clamps to the same rate either lands or not
  fork
    set_rate(15, 32'h3FFFF);
    begin
      wait (cfg_req === 1'b1);
      @(posedge clk_cfg);
      #1;
      rst_cfg_n = 1'b0;
      repeat (6) @(posedge clk_cfg);
      #2;
      rst_cfg_n = 1'b1;
    end
  join
  reg_check(ADDR_RATE + 16'd60, "(first access after the cfg reset)");
  check_all_registers("(after the cfg reset)");

  // reset after the acknowledge while the request is held
  @(posedge clk_cfg);
  cfg_write <= 1'b0;
  cfg_addr <= ADDR_UW_THRESHOLD;
  cfg_req <= 1'b1;
  wait (cfg_ack === 1'b1);
  @(posedge clk_cfg);
  #1;
  rst_cfg_n = 1'b0;
  cfg_req <= 1'b0;
  repeat (4) @(posedge clk_cfg);
  #2;
  rst_cfg_n = 1'b1;
  reg_check(ADDR_UW_THRESHOLD, "(first access after the second cfg reset)");
  reports_before = engine.stat_reports;
  check_all_registers("(after the second cfg reset)");
  wait_until_cycle(enabled + 2100 + 3 * 2100);
  require(engine.stat_reports > reports_before, "reset_cfg: no report after the cfg reset");
  reg_check(ADDR_PASS_COUNT, "(after the cfg resets)");
endtask

// Eligibility and the gates on new visits: CONTROL.run, LANE_ENABLE and a
// channel enabled again, which must wait for 128 new samples
task automatic test_enables();
  longint enabled;

  finding = "enables";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(0, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.0, 150.0);
  add_burst(6, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.2, 150.0);
  add_burst(11, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.0667, 150.0);

  // every channel eligible, but CONTROL.run is 0 and then no lane is enabled
  wait_until_cycle(enabled + 2400);
  reg_check(ADDR_PASS_COUNT, "(CONTROL.run at 0)");
  reg_check(ADDR_STATUS, "(CONTROL.run at 0)");
  reg_write(ADDR_LANE_ENABLE, 32'h0);
  reg_write(ADDR_CONTROL, 32'h1);
  wait_cycles(300);
  reg_check(ADDR_PASS_COUNT, "(LANE_ENABLE at 0)");

  // disabled and enabled again, no channel may be visited before 128 new samples
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0);
  wait_cycles(200);
  reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF);
  enabled = core_cycle;
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  wait_cycles(1600);
  reg_check(ADDR_PASS_COUNT, "(channels enabled again)");
  reg_check(ADDR_STATUS, "(channels enabled again)");
  wait_until_cycle(enabled + 2100 + 4 * visit_cycles());
  require(engine.stat_passes >= 12, "enables: no visit after the channels were enabled again");

  // CONTROL.run cleared in a visit: that visit ends and no other starts
  wait_pass_quiet();
  reg_write(ADDR_CONTROL, 32'h0);
  wait_cycles(1500);
  reg_check(ADDR_PASS_COUNT, "(CONTROL.run cleared)");
  wait_cycles(300);
  reg_check(ADDR_PASS_COUNT, "(CONTROL.run cleared)");
  reg_check(ADDR_STATUS, "(CONTROL.run cleared)");
endtask
