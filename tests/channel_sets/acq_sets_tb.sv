// Whole-block bench: chn_ against the channelizer model under many CHANNEL_ENABLE values, and passes
// that fall due in input gaps (+test=passes)
`timescale 1ns / 1fs

module acq_sets_tb;
  import acq_model_pkg::*;

  localparam int RANDOM_SETS = 200;
  localparam int RANDOM_WRITES = 60;
  localparam int SHOWN_ERRORS = 20;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_CHANNEL_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_LANE_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_PASS_COUNT = 16'h0020;

  // A block's slots are finalized this many steps after its channel 0 should have been
  // shown. It leaves room for the offset that input gaps give and for channel 15.
  localparam int CLOSE_STEPS = 24;

  // Accepted offset, in valid input steps, of a shown sample from its slot. Gaps make a
  // sample come out when fewer valid inputs have been seen than without them.
  localparam int EARLY_STEPS = 6;
  localparam int LATE_STEPS = 1;

  // Passes run
  localparam int PASSES_PER_VISIT = 16;
  localparam int GAP_CHANNELS = 4;
  localparam int GAP_CYCLES = 600;
  localparam int FEWEST_GAP_PASSES = 3;
  localparam int VISIT_WAIT_CYCLES = 8000;

  // A chn_ sample may still come out in the first cycles of a gap, from the valid input
  // held in the pin register when the gap reaches it.
  localparam int IN_FLIGHT_CYCLES = 4;

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        smp_valid;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        chn_valid;
  logic [3:0]  chn_index;
  logic [11:0] chn_i;
  logic [11:0] chn_q;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  acq dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .chn_valid  (chn_valid),
    .chn_index  (chn_index),
    .chn_i      (chn_i),
    .chn_q      (chn_q),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Random numbers of our own, one stream for the plan and one for the samples, so that
  // the draws do not depend on the order in which the two clocks' processes run.
  longint plan_state;
  longint sample_state;

  function automatic int draw(inout longint state, input int range);
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(state[62:31] % 32'(range));
  endfunction

  int     errors;
  longint core_cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("acq_sets_tb: cycle %0d: %s", core_cycle, message);
    if (errors == SHOWN_ERRORS + 1) $display("acq_sets_tb: further mismatches are counted only");
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $fatal(1, "channel set bench failed");
    end
  endfunction

  // Clocks
  // Core edges sit on a 10 fs grid and cfg edges 1 fs off it, so the two never meet.
  real    period_ns;
  longint core_half_fs;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_fs = longint'(period_ns * 1.0e5 / 2.0) * 10;
    clk_core = 1'b0;
    forever #(real'(core_half_fs) * 1.0e-6) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #3.300001;
    forever #10 clk_cfg = ~clk_cfg;
  end

  initial core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  initial begin
    #5_000_000;
    fail("watchdog: the run is still going after 5 ms");
    finish_run();
  end

  // Sample source
  bit samples_on;
  int amplitude;
  int gap_percent;
  int idle_left;

  always @(posedge clk_core) begin
    bit take;
    take = samples_on;
    if (take && gap_percent > 0) begin
      if (idle_left > 0) begin
        idle_left--;
        take = 0;
      end else if (draw(sample_state, 200) == 0) begin
        idle_left = draw(sample_state, 40);
        take = 0;
      end else begin
        take = draw(sample_state, 100) >= gap_percent;
      end
    end
    if (take) begin
      smp_valid <= 1'b1;
      smp_i <= 10'(draw(sample_state, 2 * amplitude) - amplitude);
      smp_q <= 10'(draw(sample_state, 2 * amplitude) - amplitude);
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // Enable changes
  // A write reaches the core somewhere between the request and the acknowledge, so each
  // write is kept with that span in core cycles and the bits it changes.
  typedef struct {
    longint      requested;
    longint      acknowledged;
    logic [15:0] bits;
  } change_t;

  localparam longint NOT_YET = 64'h7FFF_FFFF_FFFF_FFFF;

  change_t     changes [$];
  logic [15:0] enable_written;
  logic [15:0] enable_held;
  int          set_index;

  // Blocks on their way to chn_
  class channel_block;
    int          number;
    longint      end_step;
    longint      first_cycle;
    int          value_i [16];
    int          value_q [16];
    logic [15:0] shown;
  endclass

  channelizer_model channelizer;
  channel_block     pending [$];
  channel_block     filling;
  bit               monitoring;
  longint           input_steps;
  int               blocks_in;
  longint           latency;
  int               last_block;
  int               last_channel;

  // results
  int     blocks_checked;
  int     stable_blocks;
  longint samples_compared;
  int     offset_low;
  int     offset_high;
  int     stable_by_set [int];

  function automatic void take_input();
    int out_i [16];
    int out_q [16];
    if (smp_valid !== 1'b1) begin
      if (smp_valid !== 1'b0) fail("smp_valid is unknown");
      return;
    end
    if (filling == null) begin
      filling = new();
      filling.number = blocks_in;
      filling.first_cycle = core_cycle;
      filling.shown = '0;
    end
    input_steps++;
    if (channelizer.push(int'(sign_extend(longint'(smp_i), 10)), int'(sign_extend(longint'(smp_q), 10)),
                         out_i, out_q)) begin
      filling.end_step = input_steps;
      filling.value_i = out_i;
      filling.value_q = out_q;
      pending.push_back(filling);
      filling = null;
      blocks_in++;
    end
  endfunction

  // Output side
  // Channel c of block m comes out when 16m + 16 + latency + c valid inputs have been seen.
  // The latency is learnt from the first sample, which must be channel 0 of block 0.
  function automatic void check_output();
    int           channel;
    int           number;
    int           offset;
    channel_block block;

    if (chn_valid !== 1'b1) begin
      if (chn_valid !== 1'b0) fail("chn_valid is unknown");
      return;
    end
    if ($isunknown(chn_index) || $isunknown(chn_i) || $isunknown(chn_q)) begin
      fail($sformatf("chn_ shows unknown bits: index %b, I %b, Q %b", chn_index, chn_i, chn_q));
      return;
    end
    channel = int'(chn_index);

    if (latency < 0) begin
      if (pending.size() == 0) begin
        fail($sformatf("channel %0d shown before the first block is complete", channel));
        return;
      end
      if (pending[0].number != 0 || channel != 0)
        fail($sformatf("the first sample shown is channel %0d, not channel 0 of block 0", channel));
      latency = input_steps - pending[0].end_step - channel;
    end

    number = int'((input_steps - 16 - latency - channel + 8) / 16);
    offset = int'(input_steps - (16 * longint'(number) + 16 + latency + channel));
    if (pending.size() == 0 || number < pending[0].number || number >= pending[0].number + pending.size()) begin
      fail($sformatf("channel %0d shown where block %0d is not on its way out", channel, number));
      return;
    end
    block = pending[number - pending[0].number];

    if (offset < offset_low) offset_low = offset;
    if (offset > offset_high) offset_high = offset;
    if (offset < -EARLY_STEPS || offset > LATE_STEPS)
      fail($sformatf("block %0d channel %0d shown %0d valid steps off its slot", number, channel, offset));
    if (number < last_block || (number == last_block && channel <= last_channel))
      fail($sformatf("block %0d channel %0d shown after block %0d channel %0d", number, channel, last_block,
                     last_channel));
    last_block = number;
    last_channel = channel;

    if (block.shown[channel]) fail($sformatf("block %0d channel %0d shown twice", number, channel));
    block.shown[channel] = 1'b1;
    samples_compared++;
    if (int'(sign_extend(longint'(chn_i), 12)) != block.value_i[channel]
        || int'(sign_extend(longint'(chn_q), 12)) != block.value_q[channel])
      fail($sformatf("block %0d channel %0d is (%0d, %0d), the model gives (%0d, %0d)", number, channel,
                     sign_extend(longint'(chn_i), 12), sign_extend(longint'(chn_q), 12),
                     block.value_i[channel], block.value_q[channel]));
  endfunction

  // Closing a block
  // Its window runs from 16 cycles before its first sample to now, well after its slots
  // have left. A bit that a write may have changed inside it may be shown or not.
  function automatic void close_blocks();
    channel_block block;
    longint       opened;
    logic [15:0]  changed;
    logic [15:0]  required;
    logic [15:0]  allowed;

    while (latency >= 0 && pending.size() > 0 && input_steps >= pending[0].end_step + latency + CLOSE_STEPS) begin
      block = pending.pop_front();
      opened = block.first_cycle - 16;
      changed = '0;
      foreach (changes[n])
        if (changes[n].requested <= core_cycle && changes[n].acknowledged >= opened) changed |= changes[n].bits;
      required = enable_held & ~changed;
      allowed = enable_held | changed;
      if ((required & ~block.shown) != 0)
        fail($sformatf("block %0d: channels %04h of its set %04h were not shown (shown %04h)", block.number,
                       required & ~block.shown, enable_held, block.shown));
      if ((block.shown & ~allowed) != 0)
        fail($sformatf("block %0d: channels %04h were shown outside its set %04h", block.number,
                       block.shown & ~allowed, enable_held));
      blocks_checked++;
      if (changed == 0) begin
        stable_blocks++;
        if (stable_by_set.exists(set_index)) stable_by_set[set_index]++;
        else stable_by_set[set_index] = 1;
      end
    end

    while (changes.size() > 1 && pending.size() > 0 && changes[0].acknowledged < pending[0].first_cycle - 64)
      void'(changes.pop_front());
  endfunction

  // Output during a gap
  longint gap_first;
  longint gap_last;
  int     gap_latest;

  function automatic void watch_gap();
    int into;
    if (chn_valid !== 1'b1 || core_cycle < gap_first || core_cycle > gap_last) return;
    into = int'(core_cycle - gap_first);
    if (into > gap_latest) gap_latest = into;
    if (into >= IN_FLIGHT_CYCLES)
      fail($sformatf("channel %0d shown %0d cycles into an input gap", chn_index, into));
  endfunction

  always @(negedge clk_core) begin
    if (monitoring && rst_core_n) begin
      take_input();
      check_output();
      close_blocks();
      watch_gap();
    end else if (monitoring && chn_valid !== 1'b0) begin
      fail($sformatf("chn_valid is %b during the core reset", chn_valid));
    end
  end

  // Register port
  task automatic raise_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
  endtask

  task automatic await_acknowledge(input string access, output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > 400) begin
        fail($sformatf("register port: no acknowledge for the %s", access));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
  endtask

  task automatic drop_request(input string access);
    int waited;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > 400) begin
        fail($sformatf("register port: the acknowledge of the %s never falls", access));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input string name);
    string       access;
    logic [31:0] old_value;
    access = $sformatf("write of %0h to %s", value, name);
    raise_request(1'b1, address, value);
    await_acknowledge(access, old_value);
    drop_request(access);
  endtask

  task automatic read_register(input logic [15:0] address, input string name, output logic [31:0] value);
    string access;
    access = $sformatf("read of %s", name);
    raise_request(1'b0, address, '0);
    await_acknowledge(access, value);
    drop_request(access);
    if ($isunknown(value)) fail($sformatf("register port: %s reads %b", name, value));
  endtask

  task automatic write_enable(input logic [15:0] value, input int index);
    string       access;
    logic [31:0] old_value;
    change_t     change;

    access = $sformatf("write of %04h to CHANNEL_ENABLE", value);
    raise_request(1'b1, ADDR_CHANNEL_ENABLE, {16'h0, value});
    change.requested = core_cycle;
    change.acknowledged = NOT_YET;
    change.bits = value ^ enable_written;
    changes.push_back(change);
    enable_written = value;

    await_acknowledge(access, old_value);
    changes[changes.size() - 1].acknowledged = core_cycle;
    enable_held = value;
    set_index = index;
    drop_request(access);
  endtask

  task automatic wait_steps(longint target);
    while (input_steps < target) @(posedge clk_cfg);
  endtask

  // Plan of channel sets
  // Each set is held for 4 to 6 blocks whose windows hold no write. The first of them
  // starts two blocks after the acknowledge, and the next write comes at a random step
  // once the last of them has closed.
  logic [15:0] sets [$];
  int          holds [$];

  function automatic bit planned(logic [15:0] value);
    foreach (sets[n]) if (sets[n] == value) return 1;
    return 0;
  endfunction

  function automatic void make_plan();
    logic [15:0] value;
    int          other;

    // 0xFFFF stays first, for the latency
    sets.push_back(16'hFFFF);
    sets.push_back(16'h0000);
    sets.push_back(16'h4444);
    sets.push_back(16'h000F);
    for (int c = 0; c < 16; c++) sets.push_back(16'h0001 << c);
    for (int c = 0; c < 16; c++) sets.push_back(~(16'h0001 << c));
    for (int n = 0; n < RANDOM_SETS; n++) begin
      do value = 16'(draw(plan_state, 65536)); while (planned(value));
      sets.push_back(value);
    end

    for (int n = sets.size() - 1; n > 1; n--) begin
      other = 1 + draw(plan_state, n);
      value = sets[n];
      sets[n] = sets[other];
      sets[other] = value;
    end

    foreach (sets[n]) holds.push_back(4 + draw(plan_state, 3));
  endfunction

  // Stimulus of each part of the plan
  // Sets 40 to 79 see low-amplitude samples and sets 120 to 179 see gaps.
  function automatic void set_stimulus(int index);
    amplitude = (index >= 40 && index < 80) ? 8 : 512;
    gap_percent = (index >= 120 && index < 180) ? 30 : 0;
  endfunction

  task automatic hold_set(int index);
    longint first;
    first = input_steps / 16 + 2;
    wait_steps(16 * (first + holds[index] - 1) + 16 + latency + CLOSE_STEPS + 1 + draw(plan_state, 16));
  endtask

  // Drain
  // The input runs on until every block that has come in is closed.
  task automatic drain(output int planned_blocks);
    wait_steps(input_steps + 64);
    planned_blocks = blocks_in;
    wait_steps(input_steps + latency + CLOSE_STEPS + 32);
    samples_on = 0;
    repeat (20) @(posedge clk_core);
    if (blocks_checked < planned_blocks)
      fail($sformatf("only %0d of %0d blocks were checked", blocks_checked, planned_blocks));
  endtask

  task automatic learn_latency();
    set_stimulus(0);
    write_enable(16'hFFFF, 0);
    samples_on = 1;
    wait_steps(16 * 20);
    if (latency < 0) begin
      fail("no channel sample shown 20 blocks into the run with every channel enabled");
      finish_run();
    end
  endtask

  // Channel sets run
  task automatic check_sets(longint seed);
    longint      planned_stable;
    int          planned_blocks;
    int          fewest;
    logic [15:0] value;

    make_plan();

    // Latency, with every channel on
    learn_latency();
    hold_set(0);

    // Sets held for 4 to 6 blocks each
    planned_stable = holds[0];
    for (int n = 1; n < sets.size(); n++) begin
      set_stimulus(n);
      write_enable(sets[n], n);
      hold_set(n);
      planned_stable += holds[n];
    end

    // Writes at random times, in the second half with gaps
    for (int n = 0; n < RANDOM_WRITES; n++) begin
      gap_percent = (n >= RANDOM_WRITES / 2) ? 30 : 0;
      case (draw(plan_state, 4))
        0: value = enable_written ^ (16'h0001 << draw(plan_state, 16));
        1: value = ~enable_written;
        default: value = 16'(draw(plan_state, 65536));
      endcase
      write_enable(value, -1);
      repeat (draw(plan_state, 60)) @(posedge clk_cfg);
    end

    gap_percent = 0;
    write_enable(16'hFFFF, -1);
    drain(planned_blocks);

    fewest = 1000;
    foreach (sets[n]) begin
      int count;
      count = stable_by_set.exists(n) ? stable_by_set[n] : 0;
      if (count < fewest) fewest = count;
      if (count < holds[n])
        fail($sformatf("set %04h was judged in %0d blocks with no write near them, %0d planned", sets[n], count,
                       holds[n]));
    end

    $display("acq_sets_tb: seed %0d, %0d sets and %0d writes at random times, %0d valid input steps", seed,
             sets.size(), RANDOM_WRITES, input_steps);
    $display("acq_sets_tb: latency %0d valid steps, shown samples %0d to %0d steps off their slots", latency,
             offset_low, offset_high);
    $display("acq_sets_tb: %0d blocks checked (%0d planned), %0d with no write near them (%0d planned, at least %0d per set), %0d samples compared, %0d mismatches",
             blocks_checked, planned_blocks, stable_blocks, planned_stable, fewest, samples_compared, errors);
  endtask

  // Passes run
  // One channel and one lane are enabled, so every visit has 16 passes and PASS_COUNT
  // modulo 16 tells which pass of its visit has started last. Each gap comes early in a
  // visit of its own and starts at phase k: its first cycle is the one after chn_ would
  // show channel c + k if every channel were enabled. The 16 phases are spread over a few
  // channels.
  task automatic check_passes(longint seed);
    int          channels [GAP_CHANNELS];
    int          phases [16];
    int          channel;
    int          other;
    int          held;
    bit          taken;
    int          visit;
    int          gap_passes;
    int          fewest;
    int          most;
    int          latest;
    int          planned_blocks;
    longint      waited_from;
    logic [31:0] count;
    logic [31:0] count_in;
    logic [31:0] count_out;

    for (int n = 0; n < GAP_CHANNELS; n++)
      do begin
        channels[n] = draw(plan_state, 16);
        taken = 0;
        for (int m = 0; m < n; m++) if (channels[m] == channels[n]) taken = 1;
      end while (taken);
    foreach (phases[k]) phases[k] = k;
    for (int n = 15; n > 0; n--) begin
      other = draw(plan_state, n + 1);
      held = phases[n];
      phases[n] = phases[other];
      phases[other] = held;
    end

    learn_latency();
    write_register(ADDR_LANE_ENABLE, 32'h1, "LANE_ENABLE");

    visit = -1;
    fewest = 1000;
    most = 0;
    latest = 0;
    for (int n = 0; n < 16; n++) begin
      channel = channels[n * GAP_CHANNELS / 16];
      if (enable_written != 16'h0001 << channel) write_enable(16'h0001 << channel, -1);
      if (n == 0) write_register(ADDR_CONTROL, 32'h1, "CONTROL");

      // First pass of a new visit
      waited_from = core_cycle;
      do begin
        read_register(ADDR_PASS_COUNT, "PASS_COUNT", count);
        if (core_cycle - waited_from > VISIT_WAIT_CYCLES) begin
          fail($sformatf("no new visit of channel %0d started within %0d cycles (PASS_COUNT %0d)", channel,
                         VISIT_WAIT_CYCLES, count));
          finish_run();
        end
      end while (count % PASSES_PER_VISIT != 1 || int'(count / PASSES_PER_VISIT) <= visit);
      visit = int'(count / PASSES_PER_VISIT);

      // Gap at the chosen phase
      waited_from = core_cycle;
      do begin
        @(negedge clk_core);
        if (core_cycle - waited_from > 64) begin
          fail($sformatf("channel %0d not shown for 64 cycles with a sample in every cycle", channel));
          finish_run();
        end
      end while (!(chn_valid === 1'b1 && chn_index == 4'(channel)));
      repeat (phases[n]) @(negedge clk_core);
      samples_on = 0;
      gap_first = core_cycle + 1;
      gap_last = NOT_YET;
      gap_latest = -1;

      read_register(ADDR_PASS_COUNT, "PASS_COUNT", count_in);
      while (core_cycle < gap_first + GAP_CYCLES - 40) @(negedge clk_core);
      read_register(ADDR_PASS_COUNT, "PASS_COUNT", count_out);
      while (core_cycle < gap_first + GAP_CYCLES - 1) @(negedge clk_core);
      gap_last = core_cycle;
      samples_on = 1;

      gap_passes = int'(count_out - count_in);
      if (gap_passes < fewest) fewest = gap_passes;
      if (gap_passes > most) most = gap_passes;
      if (gap_latest > latest) latest = gap_latest;
      $display("acq_sets_tb: gap %0d, channel %0d, phase %0d, cycles %0d to %0d: PASS_COUNT %0d to %0d", n,
               channel, phases[n], gap_first, gap_last, count_in, count_out);
      if (gap_passes < FEWEST_GAP_PASSES)
        fail($sformatf("only %0d passes started in the gap at phase %0d of channel %0d, at least %0d expected",
                       gap_passes, phases[n], channel, FEWEST_GAP_PASSES));
    end

    drain(planned_blocks);

    $display("acq_sets_tb: seed %0d, 16 gaps of %0d cycles over channels %0d, %0d, %0d and %0d, %0d valid input steps",
             seed, GAP_CYCLES, channels[0], channels[1], channels[2], channels[3], input_steps);
    $display("acq_sets_tb: %0d to %0d passes started in a gap, last chn_ sample %0d cycles into a gap", fewest,
             most, latest);
    $display("acq_sets_tb: latency %0d valid steps, %0d blocks checked (%0d planned), %0d samples compared, %0d mismatches",
             latency, blocks_checked, planned_blocks, samples_compared, errors);
  endtask

  // Main
  initial begin
    longint seed;
    string  test;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "sets";
    plan_state = seed * 64'd7919 + 64'd17;
    sample_state = seed * 64'd104729 + 64'd3;
    void'(draw(plan_state, 2));
    void'(draw(sample_state, 2));

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rpt_ready = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    samples_on = 0;
    amplitude = 512;
    gap_percent = 0;
    idle_left = 0;
    errors = 0;
    monitoring = 0;
    input_steps = 0;
    blocks_in = 0;
    latency = -1;
    last_block = -1;
    last_channel = 15;
    blocks_checked = 0;
    stable_blocks = 0;
    samples_compared = 0;
    offset_low = 0;
    offset_high = 0;
    enable_written = '0;
    enable_held = '0;
    set_index = -1;
    filling = null;
    gap_first = NOT_YET;
    gap_last = NOT_YET;
    gap_latest = -1;
    channelizer = new();

    // Resets
    // Both start released and are asserted once the clocks run, so that every flop behind
    // a reset synchronizer or a clock gate sees a reset edge.
    repeat (4) @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    monitoring = 1;
    repeat (20) @(posedge clk_core);
    @(posedge clk_cfg);
    #2;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (24) @(posedge clk_core);
    repeat (10) @(posedge clk_cfg);

    case (test)
      "sets": check_sets(seed);
      "passes": check_passes(seed);
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
