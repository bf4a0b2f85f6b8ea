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
  add_burst(5, sample_at_cycle(enabled + 5000), sample_at_cycle(enabled + 15000), 1.5, 170.0);
  add_burst(11, sample_at_cycle(enabled + 5000), sample_at_cycle(enabled + 15000), 1.5, 120.0, 0.75);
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
  wait_until_cycle(restart + 2100 + 3 * 2100);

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
