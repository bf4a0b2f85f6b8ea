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
// the candidate range and at both ends of the clamp. At an amplitude of 70
// each, the sum of all 16 is clipped in about 5% of the samples.
task automatic load_band(longint enabled);
  real half_periods [3][16] = '{
    '{1.1445, 1.2539, 1.0625, 1.3633, 1.1172, 1.4453, 1.1992, 1.0898, 1.2813, 1.0625, 1.3906, 1.0898, 1.1719, 1.1172, 1.3359, 1.5},
    '{1.418, 1.055, 1.1992, 1.0625, 1.3086, 1.1719, 1.0625, 1.0898, 1.1445, 1.3086, 1.2813, 1.0625, 1.4453, 1.2266, 1.1172, 1.5},
    '{1.0625, 1.1445, 1.3633, 1.2266, 1.0898, 1.0625, 1.3906, 1.1992, 1.0625, 1.2539, 1.1445, 1.4453, 1.0898, 1.3086, 1.1719, 1.1172}};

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

  finding = "workload: R14 S1 S2";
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
  require(engine.stat_fast_short_steps > 0, "S1: no lane at 0x11000 shortened its step in the workload");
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
  for (int r = 0; r < 16; r++) set_rate(r, 32'h11000 + 32'h770 * r);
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
  require(taken_reports.size() >= 16, $sformatf("R8: %0d reports in the first visit, one per pass expected",
                                                 taken_reports.size()));
  for (int n = 0; n < 16 && n < taken_reports.size(); n++)
    require(taken_reports[n][7:4] == 4'(n), $sformatf("R8: report %0d of the first visit is for candidate %0d", n,
                                                      taken_reports[n][7:4]));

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

// Every candidate at one rate, so the lanes of a pass lock in step and request
// in the same cycles. The rate is the fast end of the clamp range first and
// then the slow end, with bursts at exactly that rate.
task automatic test_contention();
  longint enabled;
  longint restart;
  logic [31:0] first_count;
  logic [31:0] second_count;
  longint fast_reports;
  int positions;
  int slow_rounds;

  finding = "contention: R2 R3 R4 R14 S1 S2";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  for (int r = 0; r < 16; r++) set_rate(r, 32'h11000);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, (32'h1 << 5) | (32'h1 << 11));
  samples_on = 1;
  enabled = core_cycle;

  // The symbols of channel 11 lie half a symbol later than those of channel
  // 5, so a window that starts early on one starts late on the other.
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 5000), 1.0625, 220.0);
  add_burst(11, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 5000), 1.0625, 140.0, 1.0625);
  // With four or five lanes a visit has four passes, and its revisits of a
  // channel repeat fewer word positions, so the slow end runs twice as long.
  slow_rounds = lanes == 3 ? 3 : 6;
  add_burst(5, sample_at_cycle(enabled + 5000), sample_at_cycle(enabled + 15000 + (slow_rounds - 3) * 2100), 1.5, 170.0);
  add_burst(11, sample_at_cycle(enabled + 5000), sample_at_cycle(enabled + 15000 + (slow_rounds - 3) * 2100), 1.5, 120.0,
            0.75);
  wait_passes(2);
  reg_read(ADDR_PASS_COUNT, first_count);
  wait_until_cycle(enabled + 4800);
  reg_read(ADDR_PASS_COUNT, second_count);
  require(second_count > first_count + 6, "R2: PASS_COUNT stops advancing under contention");
  fast_reports = engine.stat_reports;

  // The slow end. The channels are disabled until the last visit is over
  // and the rates are written, and enabled again. Their first visits then
  // start from cleared table words on windows of the slow bursts. Every lane
  // with 32 decisions requests, so a report shows that the loop found the word.
  wait_pass_quiet();
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0);
  wait_cycles(1000);
  for (int r = 0; r < 16; r++) set_rate(r, 32'h18000);
  reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
  reg_write(ADDR_CHANNEL_ENABLE, (32'h1 << 5) | (32'h1 << 11));
  restart = core_cycle;
  wait_until_cycle(restart + 2100 + slow_rounds * 2100);

  positions = $countones(engine.stat_slow_positions);
  $display("reports at 0x11000: %0d (%0d after a late start, %0d after an early start); at 0x18000: %0d at %0d positions",
           fast_reports, engine.stat_fast_late_reports, engine.stat_fast_early_reports, engine.stat_slow_reports,
           positions);
  require(engine.stat_max_hold_run == lanes - 1,
          $sformatf("contention: longest hold %0d cycles, the run must reach %0d", engine.stat_max_hold_run,
                    lanes - 1));
  require(fast_reports >= 8, "contention: too few reports at 0x11000");
  require(engine.stat_fast_late_reports > 0 && engine.stat_fast_early_reports > 0,
          "S1: at 0x11000 reports must follow both late and early starts");
  require(engine.stat_fast_short_steps > 0, "S1: no lane at 0x11000 shortened its step");
  require(engine.stat_slow_reports >= 8 && positions >= 8,
          "S2: at 0x18000 the unique word must be found at 8 or more window positions");
endtask

task automatic test_backpressure();
  longint enabled;
  logic [31:0] value;

  finding = "backpressure: R1";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  for (int r = 0; r < 16; r++) set_rate(r, 32'h11000);
  reg_write(ADDR_UW_THRESHOLD, 32'd12);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << 9);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(9, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 8000), 1.0625, 220.0);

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

// Reports of one visit whose passes started from cleared table words. The
// first pass runs candidates 0 to LANES-1 and the second the next LANES on
// one window each, so within a group the lanes run alike, and their reports
// must be equal but for the candidate, whatever their out-of-range rates.
task automatic check_clamp_groups(int first, string when);
  for (int group = 0; group < 2; group++) begin
    logic [63:0] reports [$];
    for (int n = first; n < taken_reports.size(); n++) begin
      int candidate;
      candidate = int'(taken_reports[n][7:4]);
      if (candidate >= group * lanes && candidate < (group + 1) * lanes) reports.push_back(taken_reports[n]);
    end
    if (reports.size() != lanes) begin
      fail($sformatf("%s: %0d reports from the candidates clamped to %s %s, %0d expected", group == 0 ? "S1" : "S2", reports.size(),
                     group == 0 ? "0x11000" : "0x18000", when, lanes));
      continue;
    end
    foreach (reports[n]) begin
      if ({reports[n][63:8], reports[n][3:0]} != {reports[0][63:8], reports[0][3:0]})
        fail($sformatf("%s: candidate %0d reports %s, candidate %0d %s %s, though both clamp to %s",
                       group == 0 ? "S1" : "S2", reports[n][7:4], report_fields(reports[n]), reports[0][7:4], report_fields(reports[0]), when,
                       group == 0 ? "0x11000" : "0x18000"));
    end
    register_checks++;
  end
endtask

task automatic test_limits();
  logic [31:0] low_rates [5] = '{32'h11000, 32'h10FFF, 32'h00000, 32'h0FFFF, 32'h08000};
  logic [31:0] high_rates [5] = '{32'h18000, 32'h18001, 32'h3FFFF, 32'h20000, 32'h1FFFF};
  longint enabled;
  longint sweep_start;
  longint visits_before;
  int first_report;
  logic [31:0] value;

  finding = "limits: R9 S1 S2";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  // rates at and beyond both ends of the clamp range
  for (int k = 0; k < lanes; k++) begin
    set_rate(k, low_rates[k]);
    set_rate(lanes + k, high_rates[k]);
  end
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
  // A symbol clock faster than the fastest candidate holds the loop's
  // correction at -0x1000 and the step at exactly 1.0 sample. The slow end
  // follows.
  add_burst(3, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 4400), 0.985, 200.0);
  add_burst(3, sample_at_cycle(enabled + 4400), sample_at_cycle(enabled + 14000), 1.5, 200.0);
  wait_visits(3, 2);
  check_clamp_groups(0, "in the first visit");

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
  wait_visits(3, visits_before + 1);
  first_report = taken_reports.size();
  wait_visits(3, visits_before + 2);
  check_clamp_groups(first_report, "in the first visit after the enable again");
  reg_check(ADDR_PASS_COUNT, "(R9: the channel must be visited again)");
  require(engine.stat_unit_steps > 0, "S1: no step of exactly 1.0 sample at 0x11000");
  require(engine.stat_uw_equal > 0 && engine.stat_uw_below > 0,
          "limits: no agreement count fell on or below UW_THRESHOLD");

  // Correction limits. A carrier pair at an offset of f cycles per channel
  // sample holds a timing loop at a step of about 1 / (4 f) samples. The
  // offsets sweep that step upwards in channel 3, from 1.04 to 1.56, and
  // downwards in channel 4, past the reach of the candidates at 1.15 and 1.4,
  // so their integrators run into both limits. Every pass reports, which
  // shows each loop's state in the phase field. The gaps fall between the
  // slots of the two adjacent channels too.
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0);
  wait_until_cycle(core_cycle + 1000);
  for (int r = 0; r < 16; r++) set_rate(r, (r < 8) ? 32'h1_2666 : 32'h1_6666);
  reg_write(ADDR_UW_THRESHOLD, 32'd0);
  gap_period = 16;
  sweep_start = core_cycle;
  add_pair(3, sample_at_cycle(sweep_start), sample_at_cycle(sweep_start + 9000), 0.24, 0.16, 480.0);
  add_pair(4, sample_at_cycle(sweep_start), sample_at_cycle(sweep_start + 9000), 0.16, 0.24, 480.0);
  reg_write(ADDR_CHANNEL_ENABLE, 32'h18);
  wait_until_cycle(sweep_start + 9000);
  for (int l = 0; l < lanes; l++) begin
    require(engine.stat_integ_clamps_high[l] > 0,
            $sformatf("limits: the integrator of lane %0d never reached 0x1000", l));
    require(engine.stat_integ_clamps_low[l] > 0,
            $sformatf("limits: the integrator of lane %0d never reached -0x1000", l));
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
  fewest = 4 + int'($floor(3.0 * period_ns / cfg_period_ns));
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

  finding = "registers: R8 S1 S2";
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
  for (int r = 0; r < 16; r++) set_rate(r, 32'h11000 + 32'h700 * r);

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
  add_burst(0, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 1.0625, 200.0);
  add_burst(7, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 9000), 1.5, 200.0);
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
          "S1 S2: no report from a candidate with an out-of-range rate");
endtask

// A core reset after cfg_ack rose for a write of CONTROL.run = 1, with
// cfg_req held for hold_cycles clk_cfg cycles after the release. cfg_ack must
// stay 1 until cfg_req falls and never rise again for that access, and the
// write must not be made again, so CONTROL keeps its reset value. With
// read_first the host drops cfg_req in the reset instead and reads CONTROL in
// the first clk_cfg cycle after the release.
task automatic held_acknowledge(int delay, real offset_ns, int length, int hold_cycles, bit read_first);
  int edges;
  int dropped;
  logic [31:0] value;

  @(posedge clk_cfg);
  cfg_write <= 1'b1;
  cfg_addr <= ADDR_CONTROL;
  cfg_wdata <= 32'h1;
  cfg_req <= 1'b1;
  registers.write_begin(ADDR_CONTROL, 32'h1);
  edges = 0;
  do begin
    @(posedge clk_cfg);
    edges++;
  end while (cfg_ack !== 1'b1 && edges < 400);
  registers.write_end();
  if (cfg_ack !== 1'b1) begin
    fail("register port: no acknowledge for a write of CONTROL");
    cfg_req <= 1'b0;
    return;
  end
  repeat (delay) @(posedge clk_cfg);
  #(offset_ns);

  fork
    core_reset_pulse(length);
  join_none
  wait (rst_core_n === 1'b0);
  if (read_first) begin
    @(posedge clk_cfg);
    cfg_req <= 1'b0;
    wait (rst_core_n === 1'b1);
    reg_read(ADDR_CONTROL, value, "(S4: read in the first cycle after the core reset)");
    require(value == 32'h0, "S4: an acknowledged write of CONTROL is made again after a core reset");
    return;
  end
  dropped = 0;
  while (rst_core_n === 1'b0) begin
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b1) dropped++;
  end
  repeat (hold_cycles) begin
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b1) dropped++;
  end
  require(dropped == 0, $sformatf("S4: cfg_ack is 0 in %0d cycles of a core reset of %0d cycles and after it, with cfg_req held",
                                  dropped, length));
  cfg_req <= 1'b0;
  edges = 0;
  do begin
    @(posedge clk_cfg);
    edges++;
  end while (cfg_ack !== 1'b0 && edges < 400);
  repeat (24) begin
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b0) fail("S4: a second acknowledge for a write acknowledged before a core reset");
  end
  reg_read(ADDR_CONTROL, value, "(S4: the write acknowledged before the core reset)");
  require(value == 32'h0, "S4: an acknowledged write of CONTROL is made again after a core reset");
endtask

// A short core reset delay core cycles after the host raised a write of
// CONTROL.run = 1 while CONTROL was already 1. If the core made the access
// before the reset and its acknowledge still arrives, cfg_rdata shows 1 and
// the reset has cleared CONTROL. If the access is made after the release, on
// reset values, cfg_rdata shows 0 and CONTROL holds 1. Anything else means an
// access made twice or lost.
task automatic acknowledge_in_flight(int delay, int length, ref int kept, ref int repeated);
  int edges;
  int acknowledges;
  logic [31:0] returned;
  logic [31:0] value;

  reg_write(ADDR_CONTROL, 32'h1);
  @(posedge clk_cfg);
  cfg_write <= 1'b1;
  cfg_addr <= ADDR_CONTROL;
  cfg_wdata <= 32'h1;
  cfg_req <= 1'b1;
  wait_cycles(delay);
  #1.7;
  core_reset_pulse(length);

  edges = 0;
  while (cfg_ack !== 1'b1 && edges < 400) begin
    @(posedge clk_cfg);
    edges++;
  end
  if (cfg_ack !== 1'b1) begin
    fail($sformatf("S4: no acknowledge after a core reset %0d cycles into a write", delay));
    cfg_req <= 1'b0;
    return;
  end
  returned = cfg_rdata;
  @(posedge clk_cfg);
  cfg_req <= 1'b0;
  acknowledges = 1;
  repeat (16) begin
    bit previous;
    previous = cfg_ack === 1'b1;
    @(posedge clk_cfg);
    if (cfg_ack === 1'b1 && !previous) acknowledges++;
  end
  require(acknowledges == 1 && cfg_ack === 1'b0,
          $sformatf("S4: %0d acknowledges for one write after a core reset %0d cycles into it", acknowledges, delay));

  // the register model learns the outcome from the read
  registers.set_only(REG_CONTROL, 32'h0);
  registers.add(REG_CONTROL, 32'h1);
  reg_read(ADDR_CONTROL, value, "(S4: after a core reset with the acknowledge in flight)");
  if (returned == 32'h1 && value == 32'h0) kept++;
  else if (returned == 32'h0 && value == 32'h1) repeated++;
  else fail($sformatf("S4: a core reset %0d cycles into a write of CONTROL returns %08h and leaves %08h", delay,
                      returned, value));
  registers.set_only(REG_CONTROL, value);
endtask

// Core reset in the middle of traffic and of an access
task automatic test_reset_core();
  int reset_steps [4] = '{24, 61, 95, 130};
  longint enabled;

  finding = "reset_core: R5 S4";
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
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 40000), 1.0625, 200.0);
  add_burst(10, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 40000), 1.1719, 150.0);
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

  // Core resets after an acknowledged write of CONTROL.run, with the request
  // held, at several moments and lengths. Then short resets while the
  // acknowledge of a write is in flight.
  held_acknowledge(0, 0.0, 3, 12, 0);
  held_acknowledge(1, 3.1, 12, 12, 0);
  held_acknowledge(3, 7.7, 40, 1, 0);
  held_acknowledge(0, 13.9, 2, 3, 0);
  held_acknowledge(2, 5.3, 30, 0, 1);
  begin
    int kept;
    int repeated;
    kept = 0;
    repeated = 0;
    for (int delay = 4; delay < 16; delay++) acknowledge_in_flight(delay, 2 + delay % 2, kept, repeated);
    $display("core resets with the acknowledge in flight: %0d acknowledges kept, %0d accesses made after the release",
             kept, repeated);
    require(kept > 0, "S4: no core reset fell between an access and its acknowledge");
    require(repeated > 0, "S4: no core reset fell before the access it interrupted");
  end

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

  // Selection pointer after a reset
  // We reset the core in the first pass of a visit of channel 5 and keep
  // CONTROL.run at 0 until channels 5 and 10 are both eligible, so that the
  // first selection sees both. Starting from channel 15 it must pick 5, and a
  // pointer left at 5 by the reset would pick 10. The cycle in which the write
  // of CONTROL lands decides when the visit starts, which the model cannot
  // know, so the model pauses and we read the channel of the first reports
  // from rpt_data. A last core reset brings the model back in step.
  begin
    longint visits;
    longint deadline;
    int channels [$];
    visits = engine.visits_of[5];
    wait_visits(5, visits + 1);
    wait_cycles(50);
    require(engine.previous_channel == 5, "reset_core: the core reset must fall in a visit of channel 5");
    core_reset_pulse(20);
    reg_write(ADDR_LANE_ENABLE, all_lanes());
    reg_write(ADDR_LOCK_THRESHOLD, 32'h8000);
    reg_write(ADDR_UW_THRESHOLD, 32'd0);
    reg_write(ADDR_CHANNEL_ENABLE, 32'h0420);
    wait_cycles(2400);
    model_paused = 1;
    reg_write(ADDR_CONTROL, 32'h1);
    deadline = core_cycle + 3 * visit_cycles();
    while (core_cycle < deadline && (channels.size() == 0 || channels[channels.size() - 1] == 5)) begin
      @(negedge clk_core);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) channels.push_back(int'(rpt_data[3:0]));
    end
    if (channels.size() == 0) begin
      fail("reset_core: no report after the last core reset");
    end else begin
      $display("reports after the last core reset but one: %0d, the first of channel %0d, the last of channel %0d",
               channels.size(), channels[0], channels[channels.size() - 1]);
      if (channels[0] != 5)
        fail($sformatf("reset_core: the first visit after a core reset is of channel %0d, 5 is the first eligible after 15",
                       channels[0]));
      else if (channels[channels.size() - 1] != 10)
        fail("reset_core: channel 10 is not visited after channel 5");
    end
    wait_cycles(1);
    core_reset_pulse(20);
    model_paused = 0;
  end
  drive_in_reset = 0;
endtask

// A cfg reset at 24 moments from the request of a write to the fall of its
// acknowledge, each after the register was set to old_value. The register
// must then hold old_value or new_value, never a mixture of the two, and the
// caller checks that no other register changed.
task automatic cfg_reset_sweep(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value);
  real lengths [3] = '{13.0, 35.0, 70.0};
  int landed;
  int lost;
  landed = 0;
  lost = 0;
  for (int n = 0; n < 24; n++) begin
    logic [31:0] value;
    reg_write(address, old_value);
    fork
      reg_write(address, new_value);
      begin
        wait (cfg_req === 1'b1);
        #(real'(n) * 7.3 + 0.9);
        rst_cfg_n = 1'b0;
        #(lengths[n % 3]);
        rst_cfg_n = 1'b1;
      end
    join
    // the host sees the end of the reset only at a clk_cfg edge
    @(posedge clk_cfg);
    reg_read(address, value, $sformatf("(S3: cfg reset %0.1f ns into a write)", real'(n) * 7.3 + 0.9));
    if (value == (new_value & register_mask(register_number(address), lanes))) landed++;
    else if (value == (old_value & register_mask(register_number(address), lanes))) lost++;
    registers.set_only(register_number(address), value);
  end
  $display("cfg resets around writes of %s: %0d landed, %0d lost", register_name(address), landed, lost);
  require(landed > 0 && lost > 0,
          $sformatf("S3: the cfg resets around writes of %s must stop some of them and let others land",
                    register_name(address)));
endtask

// Register port reset in the middle of traffic and of an access
task automatic test_reset_cfg();
  longint enabled;
  longint reports_before;

  finding = "reset_cfg: R5 S3";
  reports_required = 1;
  bench_start();
  probe_lanes();
  reg_write(ADDR_LANE_ENABLE, all_lanes());
  reg_write(ADDR_UW_THRESHOLD, 32'd20);

  // resets around writes before the traffic starts, so that no pass samples
  // a register while the bench cannot know its value
  cfg_reset_sweep(ADDR_CHANNEL_ENABLE, 32'h0020, 32'hFFFF);
  cfg_reset_sweep(ADDR_RATE + 16'd28, 32'h1_2C3A, 32'h2_D3C5);
  check_all_registers("(S3: after cfg resets around writes)");

  // candidates 0 to 5 run at the burst's rate
  for (int r = 0; r < 6; r++) set_rate(r, 32'h11000);
  set_rate(15, 32'h20000);
  reg_write(ADDR_CONTROL, 32'h1);
  // channels enabled before the first sample, so the first chn_ output fixes the latency
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0020);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 20000), 1.0625, 150.0);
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

// A core reset of a few ns to tens of ns, asserted and released at any
// moment, as the pins allow
task automatic short_core_reset(real length);
  blank_from = core_cycle;
  blank_until = 64'h7FFF_FFFF_FFFF_FFFF;
  engine.reset(core_cycle);
  rst_core_n = 1'b0;
  monitor_reset();
  #(length);
  rst_core_n = 1'b1;
  engine.release_reset(core_cycle);
  blank_until = core_cycle + 8;
endtask

// One write hit by a core reset that ends release_at ns after the request.
// The host holds cfg_req until it has seen cfg_ack and the reset is over,
// and counts every rise of cfg_ack until some cycles after its fall.
task automatic swept_write(logic [15:0] address, logic [31:0] data, real release_at, real length,
                           output logic [31:0] returned, output int acknowledges);
  int edges;
  bit previous;

  returned = '0;
  acknowledges = 0;
  @(posedge clk_cfg);
  cfg_write <= 1'b1;
  cfg_addr <= address;
  cfg_wdata <= data;
  cfg_req <= 1'b1;
  registers.write_begin(address, data);
  fork
    begin
      #(release_at - length);
      short_core_reset(length);
    end
    begin
      edges = 0;
      do begin
        @(posedge clk_cfg);
        edges++;
      end while (cfg_ack !== 1'b1 && edges < 100);
      if (cfg_ack === 1'b1) begin
        acknowledges = 1;
        returned = cfg_rdata;
      end
    end
  join
  @(posedge clk_cfg);
  cfg_req <= 1'b0;
  // what the core made of the write is learnt from the next access
  registers.write_abandon();

  previous = 1;
  edges = 0;
  while (cfg_ack === 1'b1 && edges < 100) begin
    @(posedge clk_cfg);
    edges++;
  end
  repeat (6) begin
    @(posedge clk_cfg);
    if (cfg_ack === 1'b1 && !previous) acknowledges++;
    previous = cfg_ack === 1'b1;
  end
endtask

// Core resets over the trip of a write of RATE[7] from old_value to
// new_value. The release is stepped by 1/32 of a clk_cfg period from 2.75
// periods before the acknowledge of an undisturbed write to a quarter period
// after it, and the length turns through a few ns to tens of ns. Either the
// acknowledge of the access made before the reset is kept, so the write
// returns old_value and the register keeps its reset value, or the access is
// made after the release, so it returns the reset value and the register
// holds new_value. The next write of old_value returns what the register
// held.
task automatic port_reset_sweep(string clock);
  real pulses [4] = '{3.0, 7.0, 16.0, 40.0};
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] reset_value;
  logic [15:0] address;
  real trip;
  real first;
  real step;
  int points;
  int kept;
  int made_after;
  int failed;
  real release_at [$];
  real length [$];
  logic [31:0] returned [$];
  int acknowledges [$];

  address = ADDR_RATE + 16'd28;
  old_value = 32'h2_D3C5;
  new_value = 32'h1_2C3A;
  reset_value = register_reset(REG_RATE + 7);
  points = 96;
  kept = 0;
  made_after = 0;
  failed = 0;

  // trip of an undisturbed write
  reg_write(address, old_value);
  reg_write(address, new_value);
  trip = acknowledge_rose - access_requested;
  first = trip - 2.75 * cfg_period_ns;
  step = cfg_period_ns / 32.0;

  for (int n = 0; n <= points; n++) begin
    logic [31:0] held;
    int errors_before;
    if (n < points) begin
      reg_write(address, old_value);
      held = host_result;
    end else begin
      reg_read(address, held, "", 0);
      registers.set_only(REG_RATE + 7, held);
    end
    if (n > 0) begin
      string where;
      int k;
      k = n - 1;
      errors_before = errors;
      where = $sformatf("a core reset of %0.0f ns released %0.1f ns after the request of a write of RATE[7] at %s",
                        length[k], release_at[k], clock);
      if (acknowledges[k] == 0)
        fail($sformatf("S4: %s: no acknowledge, and RATE[7] holds %05h", where, held));
      else if (acknowledges[k] > 1)
        fail($sformatf("S4: %s: %0d acknowledges for one write", where, acknowledges[k]));
      else if (returned[k] == old_value && held == reset_value)
        kept++;
      else if (returned[k] == reset_value && held == new_value)
        made_after++;
      else if (returned[k] == old_value && held == new_value)
        fail($sformatf("S4: %s: cfg_ack brings %05h from before the write, and RATE[7] holds %05h, so the write was made again after its acknowledge",
                       where, returned[k], held));
      else
        fail($sformatf("S4: %s: cfg_ack brings %05h and RATE[7] holds %05h, expected %05h and %05h or %05h and %05h",
                       where, returned[k], held, old_value, reset_value, reset_value, new_value));
      if (errors > errors_before) failed++;
    end
    if (n < points) begin
      logic [31:0] value;
      int count;
      release_at.push_back(first + real'(n) * step);
      length.push_back(pulses[n % 4]);
      swept_write(address, new_value, release_at[n], length[n], value, count);
      returned.push_back(value);
      acknowledges.push_back(count);
    end
  end
  $display("reset_port at %s: %0d core resets released %0.1f to %0.1f ns after the request (acknowledge at %0.1f ns): %0d acknowledges kept, %0d writes made after the release, %0d failed",
           clock, points, first, first + real'(points - 1) * step, trip, kept, made_after, failed);
  require(kept > 0 && made_after > 0,
          $sformatf("S4: at %s the core resets must keep some acknowledges and make some writes after the release", clock));
endtask

// A write in the first clk_cfg cycle after a core reset is served once, on
// reset values. It waits out the core's start-up, and its acknowledge comes
// no later than one of a request raised as the untimed window ends.
task automatic first_cycle_write(string clock);
  logic [15:0] address;
  realtime released;
  real limit;

  address = ADDR_RATE + 16'd28;
  reg_write(address, 32'h2_D3C5);
  fork
    core_reset_pulse(6);
  join_none
  wait (rst_core_n === 1'b0);
  wait (rst_core_n === 1'b1);
  released = $realtime;
  reg_write(address, 32'h1_2C3A);
  require(host_result == register_reset(REG_RATE + 7),
          $sformatf("S4: a write of RATE[7] in the first clk_cfg cycle after a core reset at %s returns %05h, not the reset value",
                    clock, host_result));
  limit = (16.0 * period_ns + 5.0 * cfg_period_ns) + (4.0 * period_ns + 5.0 * cfg_period_ns);
  $display("reset_port at %s: a write in the first clk_cfg cycle after a core reset is acknowledged %0.1f ns after the release, %0.1f ns allowed",
           clock, acknowledge_rose - released, limit);
  require(acknowledge_rose - released <= limit,
          $sformatf("register port: a write in the first clk_cfg cycle after a core reset at %s is acknowledged %0.1f ns after the release, %0.1f ns at most",
                    clock, acknowledge_rose - released, limit));
  repeat (6) begin
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b0) fail($sformatf("S4: a second acknowledge for a write after a core reset at %s", clock));
  end
  reg_check(address, $sformatf("(written in the first clk_cfg cycle after a core reset at %s)", clock));
endtask

// Core resets with an acknowledge in flight, at clk_cfg of 5, 20 and 50 MHz
// in turn, or at +cfg_period_ns alone. The clock changes only while the port
// is idle.
task automatic test_reset_port();
  real periods [$];
  real given;
  longint enabled;

  finding = "reset_port: R5 S4";
  if ($value$plusargs("cfg_period_ns=%f", given)) periods = '{given};
  else periods = '{200.0, 50.0, 20.0};
  set_cfg_period(periods[0]);
  bench_start();
  probe_lanes();
  foreach (periods[p]) begin
    string clock;
    set_cfg_period(periods[p]);
    repeat (4) @(posedge clk_cfg);
    clock = $sformatf("%0.0f MHz", 1000.0 / cfg_period_ns);
    port_reset_sweep(clock);
    first_cycle_write(clock);
  end
  check_all_registers("(after the core resets)");

  // a few blocks of one channel, so that the stream is compared too
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0020);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 2000), 1.0625, 150.0);
  wait_cycles(400);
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
  add_burst(0, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.0625, 150.0);
  add_burst(6, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.1445, 150.0);
  add_burst(11, sample_at_cycle(enabled), sample_at_cycle(enabled + 12000), 1.0898, 150.0);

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

// Handshake under resets

// outcomes of the trials of one sweep
int trial_kept;
int trial_made_after;
int trial_landed;
int trial_lost;
int trial_first_served;
int trial_failed;

// A write of RATE[7] with data that differs from the old value in every bit,
// or a read of it, hit by one reset of one kind that is asserted instant ns
// after the rise of cfg_req. The host holds cfg_req until it sees cfg_ack,
// unless it sees the cfg reset first, and then waits for cfg_ack to fall.
// The next access reads the register back, in the first clk_cfg cycle after
// the release when the handshake ended before it.
task automatic reset_trial(bit core, bit write, real instant, real length, string where);
  logic [15:0] address;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] reset_value;
  logic [31:0] returned;
  logic [31:0] held;
  realtime requested;
  realtime released;
  realtime ended;
  realtime answered;
  int acknowledges;
  bit interrupted;
  bit first_cycle;
  real limit;
  int errors_before;
  string access;

  address = ADDR_RATE + 16'd28;
  reset_value = register_reset(REG_RATE + 7);
  old_value = registers.value(REG_RATE + 7);
  new_value = ~old_value & register_mask(REG_RATE + 7, lanes);
  // after a core reset the old value must differ from the reset value
  if (core && (old_value == reset_value || new_value == reset_value)) begin
    reg_write(address, 32'h2_D3C5);
    old_value = 32'h2_D3C5;
    new_value = 32'h1_2C3A;
  end
  access = $sformatf("%s %0s reset asserted %0.2f ns after the request of a %s of RATE[7] (%05h over %05h), %0.1f ns long",
                     where, core ? "core" : "cfg", instant, write ? "write" : "read", new_value, old_value, length);
  errors_before = errors;

  @(posedge clk_cfg);
  cfg_write <= write;
  cfg_addr <= address;
  cfg_wdata <= write ? new_value : 32'h0;
  cfg_req <= 1'b1;
  if (write) registers.write_begin(address, new_value);
  requested = $realtime;
  returned = '0;
  acknowledges = 0;
  interrupted = 0;
  answered = 0;
  ended = 0;
  released = 0;

  fork
    begin
      #(instant);
      if (core) begin
        short_core_reset(length);
      end else begin
        rst_cfg_n = 1'b0;
        #(length);
        rst_cfg_n = 1'b1;
      end
      released = $realtime;
    end
    begin
      int edges;
      edges = 0;
      forever begin
        @(posedge clk_cfg);
        edges++;
        if (!core && !rst_cfg_n) begin
          cfg_req <= 1'b0;
          interrupted = 1;
          break;
        end
        if (cfg_ack === 1'b1) begin
          acknowledges++;
          returned = cfg_rdata;
          answered = acknowledge_rose;
          cfg_req <= 1'b0;
          break;
        end
        if (edges > 80) break;
      end
      while (cfg_ack === 1'b1 && edges <= 80) begin
        @(posedge clk_cfg);
        edges++;
      end
      ended = $realtime;
    end
  join
  registers.write_abandon();

  if (!interrupted && acknowledges == 0) fail($sformatf("S4: %s: no acknowledge", access));
  if (cfg_ack === 1'b1) fail($sformatf("S4: %s: cfg_ack never falls", access));
  wait (rst_cfg_n === 1'b1 && rst_core_n === 1'b1);

  // a request pending at the release is served within the latency rule from the end of the exempt window
  if (core) limit = (16.0 * period_ns + 5.0 * cfg_period_ns) + (4.0 * period_ns + 5.0 * cfg_period_ns);
  else limit = 9.0 * cfg_period_ns + (4.0 * period_ns + 5.0 * cfg_period_ns);
  if (acknowledges > 0 && answered > released && answered - released > limit)
    fail($sformatf("register port: %s: acknowledged %0.1f ns after the release, %0.1f ns at most", access,
                   answered - released, limit));

  first_cycle = ended <= released;
  if (!first_cycle) begin
    bit previous;
    previous = 0;
    repeat (6) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1 && !previous) fail($sformatf("S4: %s: a second acknowledge", access));
      previous = cfg_ack === 1'b1;
    end
  end
  reg_read(address, held, "", 0);
  if (first_cycle) begin
    trial_first_served++;
    if (acknowledge_rose - released > limit)
      fail($sformatf("register port: %s: the read in the first clk_cfg cycle after the release is acknowledged %0.1f ns after it, %0.1f ns at most",
                     access, acknowledge_rose - released, limit));
  end

  // what each reset allows
  if (core && write) begin
    if (returned == old_value && held == reset_value) trial_kept++;
    else if (returned == reset_value && held == new_value) trial_made_after++;
    else if (returned == old_value && held == new_value)
      fail($sformatf("S4: %s: cfg_ack brings the old value and RATE[7] holds the new one, so the write was made again after its acknowledge",
                     access));
    else if (acknowledges > 0)
      fail($sformatf("S4: %s: cfg_ack brings %05h and RATE[7] reads %05h, expected %05h and %05h or %05h and %05h",
                     access, returned, held, old_value, reset_value, reset_value, new_value));
  end else if (core) begin
    if (returned == old_value) trial_kept++;
    else if (returned == reset_value) trial_made_after++;
    else if (acknowledges > 0)
      fail($sformatf("S4: %s: cfg_ack brings %05h, not the value of a read before or after the reset", access, returned));
    if (held != reset_value) fail($sformatf("R5: %s: RATE[7] reads %05h after the core reset", access, held));
  end else if (interrupted) begin
    if (held == new_value) trial_landed++;
    else if (held == old_value) trial_lost++;
    else fail($sformatf("S3: %s: RATE[7] reads %05h, torn between the old and the new value", access, held));
  end else begin
    // a cfg reset that the host never saw, and the request taken again
    if (write && returned != old_value && returned != new_value)
      fail($sformatf("S3: %s: cfg_ack brings %05h, neither the old nor the new value", access, returned));
    if (!write && returned != old_value)
      fail($sformatf("S3: %s: a read brings %05h instead of %05h", access, returned, old_value));
    if (held != (write ? new_value : old_value))
      fail($sformatf("S3: %s: RATE[7] reads %05h after an acknowledged %s", access, held, write ? "write" : "read"));
    if (write) trial_landed++;
  end
  if (errors > errors_before) trial_failed++;
  registers.set_only(REG_RATE + 7, held);
endtask

// One kind of reset swept over a whole access at the current clk_cfg, from
// the rise of cfg_req to the fall of cfg_ack of an undisturbed write, in
// steps of step ns. Every fourth trial is a read.
task automatic reset_sweep(bit core, real step, string where);
  real window;
  real lengths [4];
  int points;

  if (core) lengths = '{2.9, 1.5 * period_ns, 4.0 * period_ns, 12.0 * period_ns};
  else lengths = '{0.35 * cfg_period_ns, 1.2 * cfg_period_ns, 3.1 * cfg_period_ns, 0.8 * cfg_period_ns};
  reg_write(ADDR_RATE + 16'd28, 32'h2_D3C5);
  reg_write(ADDR_RATE + 16'd28, 32'h1_2C3A);
  window = acknowledge_fell - access_requested;
  points = int'($ceil((window + cfg_period_ns) / step));
  trial_kept = 0;
  trial_made_after = 0;
  trial_landed = 0;
  trial_lost = 0;
  trial_first_served = 0;
  trial_failed = 0;
  for (int n = 0; n < points; n++)
    reset_trial(core, n % 4 != 3, 0.25 + real'(n) * step, lengths[n % 4], where);
  if (core) begin
    $display("resets at %s: %0d core resets from 0 to %0.1f ns after the request (access %0.1f ns): %0d acknowledges kept, %0d accesses made after the release, %0d reads in the first cycle after it, %0d failed",
             where, points, 0.25 + real'(points - 1) * step, window, trial_kept, trial_made_after, trial_first_served,
             trial_failed);
    require(trial_kept > 0 && trial_made_after > 0,
            $sformatf("S4: at %s the core resets must keep some acknowledges and make some accesses after the release", where));
  end else begin
    $display("resets at %s: %0d cfg resets from 0 to %0.1f ns after the request (access %0.1f ns): %0d writes landed, %0d lost, %0d reads in the first cycle after it, %0d failed",
             where, points, 0.25 + real'(points - 1) * step, window, trial_landed, trial_lost, trial_first_served,
             trial_failed);
    require(trial_landed > 0 && trial_lost > 0,
            $sformatf("S3: at %s the cfg resets must stop some writes and let others land", where));
  end
  require(trial_first_served > 0, $sformatf("resets at %s: no access in the first clk_cfg cycle after a release", where));
endtask

// Each reset alone swept over the register handshake at clk_cfg of 5, 20 and
// 50 MHz, each at a few phases against clk_core. At 5 MHz the step is 1.5
// core periods to keep the run short, and the second phase is half a core
// period on, so that the two sweeps together meet every core cycle of the
// access at two points.
task automatic test_resets();
  real periods [3] = '{200.0, 50.0, 20.0};
  int phases [3] = '{2, 3, 3};
  real steps [3];
  longint enabled;

  finding = "resets: R5 S3 S4";
  steps = '{1.5 * period_ns, 0.5 * period_ns, 0.5 * period_ns};
  set_cfg_period(periods[0]);
  bench_start();
  probe_lanes();
  foreach (periods[p]) begin
    set_cfg_period(periods[p]);
    repeat (4) @(posedge clk_cfg);
    for (int phase = 0; phase < phases[p]; phase++) begin
      string where;
      if (phase > 0) shift_cfg_phase(p == 0 ? 0.5 * period_ns : period_ns / real'(phases[p]));
      where = $sformatf("%0.0f MHz phase %0d", 1000.0 / cfg_period_ns, phase);
      reset_sweep(1, steps[p], where);
      reset_sweep(0, steps[p], where);
    end
    check_all_registers($sformatf("(after the resets at %0.0f MHz)", 1000.0 / cfg_period_ns));
  end

  // a few blocks of one channel, so that the stream is compared too
  reg_write(ADDR_CHANNEL_ENABLE, 32'h0020);
  samples_on = 1;
  enabled = core_cycle;
  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 2000), 1.0625, 150.0);
  wait_cycles(400);
endtask

// Channel sets

longint plan_state;

function automatic int plan_draw(int range);
  plan_state = plan_state * 64'd6364136223846793005 + 64'd1442695040888963407;
  return int'(plan_state[62:31] % 32'(range));
endfunction

function automatic void plan_seed();
  longint seed;
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  plan_state = seed * 64'd7919 + 64'd17;
  noise_state = seed * 64'd104729 + 64'd3;
  gap_state = seed * 64'd337 + 64'd5;
  void'(plan_draw(2));
endfunction

// Waits until the blocks that start two blocks from now and the holds - 1
// after them have left chn_, and a random number of steps more
task automatic hold_blocks(int holds);
  longint target;
  target = 16 * (input_steps / 16 + 2 + holds) + latency_steps + 25 + plan_draw(16);
  while (input_steps < target) @(posedge clk_core);
endtask

// Every set is held for 4 to 6 blocks with no write near them, and chn_ is
// compared with the channelizer model throughout: all, none, the partial set,
// channels 0 to 3, each channel alone, each one's complement and 200 random
// sets, in random order after the first. Sets 40 to 79 see samples of
// amplitude 8 and sets 120 to 179 input gaps. Then 60 writes at random times.
task automatic test_channel_sets();
  logic [15:0] sets [$];
  int holds [$];
  logic [15:0] value;
  int fewest;

  finding = "channel_sets";
  plan_seed();
  bench_start();
  probe_lanes();

  sets.push_back(16'hFFFF);
  sets.push_back(16'h0000);
  sets.push_back(16'h4444);
  sets.push_back(16'h000F);
  for (int c = 0; c < 16; c++) sets.push_back(16'h0001 << c);
  for (int c = 0; c < 16; c++) sets.push_back(~(16'h0001 << c));
  for (int n = 0; n < 200; n++) begin
    bit known;
    do begin
      value = 16'(plan_draw(65536));
      known = 0;
      foreach (sets[m]) if (sets[m] == value) known = 1;
    end while (known);
    sets.push_back(value);
  end
  // 0xFFFF stays first, so that the first chn_ output fixes the latency
  for (int n = sets.size() - 1; n > 1; n--) begin
    int other;
    other = 1 + plan_draw(n);
    value = sets[n];
    sets[n] = sets[other];
    sets[other] = value;
  end
  foreach (sets[n]) holds.push_back(4 + plan_draw(3));

  noise_amplitude = 512;
  reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF);
  samples_on = 1;
  wait_cycles(16 * 20);
  if (latency_steps < 0) fail("channel_sets: no chn_ sample 20 blocks into the run with every channel enabled");
  hold_blocks(holds[0]);

  fewest = 1000;
  for (int n = 1; n < sets.size(); n++) begin
    longint shown_before;
    int blocks;
    noise_amplitude = (n >= 40 && n < 80) ? 8 : 512;
    gap_percent = (n >= 120 && n < 180) ? 30 : 0;
    reg_write(ADDR_CHANNEL_ENABLE, {16'h0, sets[n]});
    shown_before = chn_compared;
    hold_blocks(holds[n]);
    // the blocks held in the set must all have been shown
    if (sets[n] != 0) begin
      blocks = int'((chn_compared - shown_before) / popcount({16'h0, sets[n]}));
      if (blocks < fewest) fewest = blocks;
      require(blocks >= holds[n], $sformatf("channel_sets: set %04h shown for %0d blocks, held for %0d", sets[n],
                                            blocks, holds[n]));
    end
  end

  for (int n = 0; n < 60; n++) begin
    logic [15:0] written;
    gap_percent = (n >= 30) ? 30 : 0;
    written = 16'(registers.value(REG_CHANNEL_ENABLE));
    case (plan_draw(4))
      0: value = written ^ (16'h0001 << plan_draw(16));
      1: value = ~written;
      default: value = 16'(plan_draw(65536));
    endcase
    reg_write(ADDR_CHANNEL_ENABLE, {16'h0, value});
    repeat (plan_draw(60)) @(posedge clk_cfg);
  end

  gap_percent = 0;
  reg_write(ADDR_CHANNEL_ENABLE, 32'hFFFF);
  hold_blocks(8);
  $display("channel_sets: %0d sets held, each shown for %0d blocks or more, %0d valid input steps, latency %0d steps",
           sets.size(), fewest, input_steps, latency_steps);
endtask

// Passes that fall due in input gaps
// One channel and one lane are enabled, so a visit has 16 passes. The input
// stops for 600 cycles early in a visit, at each of the 16 phases of the
// channel's slot (the gap's first cycle is the one after chn_ would show
// channel c + k with every channel enabled), over four channels. At least 3
// passes must start in each gap, since a pass due while chn_ shows nothing
// waits for nothing, and chn_ may show a sample only in the gap's first 4
// cycles.
task automatic test_passes();
  int channels [4];
  int phases [16];
  int fewest;
  int most;

  finding = "passes";
  plan_seed();
  bench_start();
  probe_lanes();

  for (int n = 0; n < 4; n++) begin
    bit taken;
    do begin
      channels[n] = plan_draw(16);
      taken = 0;
      for (int m = 0; m < n; m++) if (channels[m] == channels[n]) taken = 1;
    end while (taken);
  end
  foreach (phases[k]) phases[k] = k;
  for (int n = 15; n > 0; n--) begin
    int other;
    int held;
    other = plan_draw(n + 1);
    held = phases[n];
    phases[n] = phases[other];
    phases[other] = held;
  end

  noise_amplitude = 512;
  reg_write(ADDR_LANE_ENABLE, 32'h1);
  reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << channels[0]);
  samples_on = 1;
  reg_write(ADDR_CONTROL, 32'h1);

  fewest = 1000;
  most = 0;
  for (int n = 0; n < 16; n++) begin
    int channel;
    longint visits;
    longint deadline;
    longint gap_first;
    logic [31:0] count_in;
    logic [31:0] count_out;

    channel = channels[n / 4];
    // the enable changes right after a pass start, away from any selection
    if (registers.value(REG_CHANNEL_ENABLE) != 32'h1 << channel) begin
      wait_pass_quiet();
      reg_write(ADDR_CHANNEL_ENABLE, 32'h1 << channel);
    end

    // first pass of a new visit of the channel
    visits = engine.visits_of[channel];
    deadline = core_cycle + 8000;
    while (engine.visits_of[channel] == visits && core_cycle < deadline) @(posedge clk_core);
    if (engine.visits_of[channel] == visits) begin
      fail($sformatf("passes: no visit of channel %0d within 8000 cycles", channel));
      break;
    end

    // gap at the chosen phase
    do @(negedge clk_core); while (!(chn_valid === 1'b1 && chn_index == 4'(channel)) && core_cycle < deadline);
    repeat (phases[n]) @(negedge clk_core);
    samples_on = 0;
    gap_first = core_cycle + 1;
    fork
      begin
        while (core_cycle < gap_first + 599) begin
          @(negedge clk_core);
          if (chn_valid === 1'b1 && core_cycle >= gap_first + 4)
            fail($sformatf("passes: channel %0d shown %0d cycles into an input gap", chn_index, core_cycle - gap_first));
        end
      end
    join_none
    reg_read(ADDR_PASS_COUNT, count_in, "(passes: start of a gap)");
    wait_until_cycle(gap_first + 560);
    reg_read(ADDR_PASS_COUNT, count_out, "(passes: end of a gap)");
    wait_until_cycle(gap_first + 599);
    samples_on = 1;
    $display("passes: gap %0d, channel %0d, phase %0d, cycles %0d to %0d: PASS_COUNT %0d to %0d", n, channel,
             phases[n], gap_first, gap_first + 599, count_in, count_out);
    if (int'(count_out - count_in) < fewest) fewest = int'(count_out - count_in);
    if (int'(count_out - count_in) > most) most = int'(count_out - count_in);
    require(count_out - count_in >= 3,
            $sformatf("passes: only %0d passes started in the gap at phase %0d of channel %0d, at least 3 expected",
                      count_out - count_in, phases[n], channel));
  end
  wait_cycles(400);
  $display("passes: 16 gaps of 600 cycles over channels %0d, %0d, %0d and %0d, %0d to %0d passes started in a gap",
           channels[0], channels[1], channels[2], channels[3], fewest, most);
endtask
