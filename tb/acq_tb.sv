// Self-checking top-level testbench of acq
`timescale 1ns / 1fs

module acq_tb;
  import acq_model_pkg::*;
  import acq_engine_pkg::*;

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

  // ACQ_LANES overrides the lane count of the design for runs at other sizes
`ifdef ACQ_LANES
  acq #(.LANES(`ACQ_LANES)) dut (
`else
  acq dut (
`endif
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

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_CHANNEL_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_LANE_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_LOCK_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_UW_THRESHOLD = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_REPORT_DROPS = 16'h001C;
  localparam logic [15:0] ADDR_PASS_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_RATE = 16'h0040;

  string test_name;
  int lanes;
  register_model registers;
  engine_model engine;
  channelizer_model channelizer;

  // bookkeeping
  longint core_cycle;
  int errors;
  longint chn_compared;
  longint rpt_cycles_compared;
  longint reports_taken;
  longint register_checks;
  longint reset_cycles_checked;
  longint vectors_compared;
  string finding;
  bit reports_required;
  bit checking;
  bit model_paused;

  // every failed check ends here
  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // clocks
  real period_ns;
  longint core_half_fs;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    // keep every core edge on a 10 fs grid and every cfg edge off it
    core_half_fs = longint'(period_ns * 1.0e5 / 2.0) * 10;
    clk_core = 1'b0;
    forever #(real'(core_half_fs) * 1.0e-6) clk_core = ~clk_core;
  end

  // The cfg clock runs at +cfg_period_ns (20 by default), and a test may
  // change its period between accesses. Half periods are whole multiples of
  // 10 fs, so every cfg edge stays 1 fs off the core clock's grid.
  real cfg_period_ns;
  longint cfg_half_fs;

  function automatic void set_cfg_period(real period);
    cfg_period_ns = period;
    cfg_half_fs = longint'(period * 1.0e5 / 2.0) * 10;
  endfunction

  initial begin
    real given;
    set_cfg_period(20.0);
    if ($value$plusargs("cfg_period_ns=%f", given)) set_cfg_period(given);
    clk_cfg = 1'b0;
    #3.300001;
    forever #(real'(cfg_half_fs) * 1.0e-6) clk_cfg = ~clk_cfg;
  end

  // Stretches one low half of clk_cfg, which moves its edges against the core
  // clock's. The shift is rounded to 10 fs so that cfg edges stay off the grid.
  task automatic shift_cfg_phase(real shift_ns);
    longint half;
    @(posedge clk_cfg);
    #1;
    half = cfg_half_fs;
    cfg_half_fs = half + longint'(shift_ns * 1.0e5) * 10;
    @(negedge clk_cfg);
    #1;
    cfg_half_fs = half;
  endtask

  initial core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // watchdog, stretched for a slower cfg clock
  longint watchdog_ns;
  initial begin
    wait (test_name != "");
    #1;
    #(real'(watchdog_ns) * (cfg_period_ns > 20.0 ? cfg_period_ns / 20.0 : 1.0));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // sample source

  typedef struct {
    int channel;
    longint first_sample;
    longint last_sample;
    real symbol_samples;
    real delay;
    int symbols;
    real amplitude;
    real rolloff;
    bit pair;
    real offset;
    real offset_end;
  } burst_t;

  burst_t bursts [$];
  bit samples_on;
  bit drive_in_reset;
  int gap_period;
  longint sample_index;
  longint blank_from;
  longint blank_until;
  real carrier_cos [16];
  real carrier_sin [16];

  initial begin
    for (int n = 0; n < 16; n++) begin
      carrier_cos[n] = $cos(2.0 * 3.14159265358979 * n / 16.0);
      carrier_sin[n] = $sin(2.0 * 3.14159265358979 * n / 16.0);
    end
  end

  function automatic real raised_cosine(real t, real beta);
    real x;
    if (t < 0) t = -t;
    if (t < 1.0e-9) return 1.0;
    if (beta > 0.0 && (t * 2.0 * beta - 1.0) < 1.0e-6 && (t * 2.0 * beta - 1.0) > -1.0e-6)
      return 3.14159265358979 / 4.0 * $sin(3.14159265358979 / (2.0 * beta)) / (3.14159265358979 / (2.0 * beta));
    x = 3.14159265358979 * t;
    return $sin(x) / x * $cos(beta * x) / (1.0 - 4.0 * beta * beta * t * t);
  endfunction

  // symbols repeat the unique word back to back
  function automatic logic [1:0] burst_symbol(int index);
    return UNIQUE_WORD[63 - 2 * (index % 32) -: 2];
  endfunction

  function automatic void band_sample(longint n, output int value_i, output int value_q);
    real total_i;
    real total_q;
    total_i = 0.0;
    total_q = 0.0;
    foreach (bursts[b]) begin
      real position;
      real base_i;
      real base_q;
      int first;
      int turn;
      if (bursts[b].pair) begin
        real elapsed;
        real sweep;
        // two carriers either side of the centre, equal in I and Q
        if (n < bursts[b].first_sample || n >= bursts[b].last_sample) continue;
        elapsed = real'(n - bursts[b].first_sample);
        sweep = (bursts[b].offset_end - bursts[b].offset) / real'(bursts[b].last_sample - bursts[b].first_sample);
        base_i = bursts[b].amplitude
                 * $cos(2.0 * 3.14159265358979 * (bursts[b].offset + 0.5 * sweep * elapsed) * elapsed / 16.0);
        base_q = base_i;
      end else begin
        position = (real'(n - bursts[b].first_sample) / 16.0 - bursts[b].delay) / bursts[b].symbol_samples;
        if (position < -6.0 || position > real'(bursts[b].symbols) + 6.0) continue;
        base_i = 0.0;
        base_q = 0.0;
        first = int'($floor(position)) - 5;
        for (int s = first; s <= first + 11; s++) begin
          if (s >= 0 && s < bursts[b].symbols) begin
            real pulse;
            logic [1:0] symbol;
            pulse = raised_cosine(position - real'(s), bursts[b].rolloff);
            symbol = burst_symbol(s);
            base_i += symbol[1] ? -pulse : pulse;
            base_q += symbol[0] ? -pulse : pulse;
          end
        end
        base_i *= bursts[b].amplitude;
        base_q *= bursts[b].amplitude;
      end
      turn = int'((longint'(bursts[b].channel) * n) % 16);
      total_i += base_i * carrier_cos[turn] - base_q * carrier_sin[turn];
      total_q += base_i * carrier_sin[turn] + base_q * carrier_cos[turn];
    end
    value_i = int'(clamp(longint'($floor(total_i + 0.5)), -512, 511));
    value_q = int'(clamp(longint'($floor(total_q + 0.5)), -512, 511));
  endfunction

  // delay moves the symbols later by a number of channel samples
  function automatic void add_burst(int channel, longint first_sample, longint last_sample, real half_period,
                                    real amplitude, real delay = 0.0);
    burst_t burst;
    burst.channel = channel;
    // symbols start on a block boundary
    burst.first_sample = first_sample - first_sample % 16;
    burst.symbol_samples = 2.0 * half_period;
    burst.delay = delay;
    burst.symbols = int'(real'(last_sample - first_sample) / (16.0 * burst.symbol_samples));
    burst.last_sample = last_sample;
    burst.amplitude = amplitude;
    burst.rolloff = 0.5;
    burst.pair = 0;
    burst.offset = 0.0;
    burst.offset_end = 0.0;
    bursts.push_back(burst);
  endfunction

  // offsets in cycles per channel sample, swept linearly over the pair
  function automatic void add_pair(int channel, longint first_sample, longint last_sample, real offset,
                                   real offset_end, real amplitude);
    burst_t burst;
    burst.channel = channel;
    burst.first_sample = first_sample;
    burst.last_sample = last_sample;
    burst.symbol_samples = 0.0;
    burst.delay = 0.0;
    burst.symbols = 0;
    burst.amplitude = amplitude;
    burst.rolloff = 0.0;
    burst.pair = 1;
    burst.offset = offset;
    burst.offset_end = offset_end;
    bursts.push_back(burst);
  endfunction

  // ready pattern
  int ready_mode;
  int ready_percent;
  longint ready_state;
  longint gap_state;

  // Uniform noise in place of the band, and gaps of random length as well as
  // single ones, for the channel-set runs
  int noise_amplitude;
  longint noise_state;
  int gap_percent;
  int idle_left;

  function automatic int pseudo_random(inout longint state);
    state = (state * 64'd6364136223846793005 + 64'd1442695040888963407);
    return int'(state[46:33]);
  endfunction

  // samples keep coming through a core reset when drive_in_reset is set,
  // except around the release, where the synchronizer makes the first one uncertain
  always @(posedge clk_core) begin
    bit take;
    int value_i;
    int value_q;
    take = samples_on && !(core_cycle + 1 >= blank_from && core_cycle + 1 < blank_until);
    if (take && gap_period > 0) take = (pseudo_random(gap_state) % gap_period) != 0;
    if (take && gap_percent > 0) begin
      if (idle_left > 0) begin
        idle_left--;
        take = 0;
      end else if (pseudo_random(gap_state) % 200 == 0) begin
        idle_left = pseudo_random(gap_state) % 40;
        take = 0;
      end else begin
        take = pseudo_random(gap_state) % 100 >= gap_percent;
      end
    end
    if (take && noise_amplitude > 0) begin
      value_i = pseudo_random(noise_state) % (2 * noise_amplitude) - noise_amplitude;
      value_q = pseudo_random(noise_state) % (2 * noise_amplitude) - noise_amplitude;
      smp_valid <= 1'b1;
      smp_i <= 10'(value_i);
      smp_q <= 10'(value_q);
      sample_index <= sample_index + 1;
    end else if (take) begin
      band_sample(sample_index, value_i, value_q);
      smp_valid <= 1'b1;
      smp_i <= 10'(value_i);
      smp_q <= 10'(value_q);
      sample_index <= sample_index + 1;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= 1'b0;
      default: rpt_ready <= (pseudo_random(ready_state) % 100) < ready_percent;
    endcase
  end

  // monitor, sampled in the middle of every core cycle

  typedef struct {
    int block;
    int index;
    int value_i;
    int value_q;
    longint ready_cycle;
    longint ready_step;
  } slot_t;

  slot_t slots [$];
  longint input_steps;
  longint latency_steps;
  int blocks_in;
  longint last_possibly_on [16];
  longint last_possibly_off [16];
  bit core_in_reset;
  longint reset_cycles;
  event pass_started;
  bit previous_valid;
  bit previous_ready;
  logic [63:0] previous_data;
  logic [63:0] last_taken;
  logic [63:0] taken_reports [$];
  bit trace_reports;

  // read checks follow the model over the access window
  bit watch_active;
  int watch_kind;
  int watch_number;
  logic [31:0] watch_values [$];
  bit watch_sweep [2];
  bit watch_visit [2];
  bit watch_level [5];
  longint watch_low;
  longint watch_high;

  function automatic void watch_update();
    bit sweep0;
    bit sweep1;
    bit visit0;
    bit visit1;
    int level;
    longint low;
    longint high;
    case (watch_kind)
      1: begin
        for (int n = 0; n < registers.possible_count[watch_number]; n++) begin
          bit known;
          known = 0;
          foreach (watch_values[m]) if (watch_values[m] == registers.possible[watch_number][n]) known = 1;
          if (!known) watch_values.push_back(registers.possible[watch_number][n]);
        end
      end
      2: begin
        engine.status_now(sweep0, sweep1, visit0, visit1, level);
        if (sweep0) watch_sweep[0] = 1;
        if (sweep1) watch_sweep[1] = 1;
        if (visit0) watch_visit[0] = 1;
        if (visit1) watch_visit[1] = 1;
        if (level <= 4) watch_level[level] = 1;
      end
      3: begin
        if (engine.pass_count < watch_low) watch_low = engine.pass_count;
        if (engine.pass_count > watch_high) watch_high = engine.pass_count;
      end
      4: begin
        engine.drops_now(low, high);
        if (low < watch_low) watch_low = low;
        if (high > watch_high) watch_high = high;
      end
      default: ;
    endcase
  endfunction

  function automatic void channels_enable_track();
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n < registers.possible_count[REG_CHANNEL_ENABLE]; n++) begin
        if (registers.possible[REG_CHANNEL_ENABLE][n][c]) last_possibly_on[c] = core_cycle;
        else last_possibly_off[c] = core_cycle;
      end
    end
  endfunction

  function automatic void monitor_reset();
    slots.delete();
    input_steps = 0;
    blocks_in = 0;
    channelizer.reset();
    previous_valid = 0;
    previous_ready = 0;
    previous_data = '0;
  endfunction

  function automatic string report_fields(logic [63:0] report);
    return $sformatf("timestamp %0d metric %0d phase %04h position %0d rotation %0d rate %0d channel %0d",
                     report[63:40], report[39:33], report[32:17], report[16:10], report[9:8],
                     report[7:4], report[3:0]);
  endfunction

  function automatic string report_difference(logic [63:0] got, logic [63:0] want);
    string text;
    text = "";
    if (got[63:40] != want[63:40]) text = {text, $sformatf(" timestamp %0d expected %0d (R14)", got[63:40], want[63:40])};
    if (got[39:33] != want[39:33]) text = {text, $sformatf(" metric %0d expected %0d", got[39:33], want[39:33])};
    if (got[32:17] != want[32:17]) text = {text, $sformatf(" phase %04h expected %04h", got[32:17], want[32:17])};
    if (got[16:10] != want[16:10]) text = {text, $sformatf(" position %0d expected %0d", got[16:10], want[16:10])};
    if (got[9:8] != want[9:8]) text = {text, $sformatf(" rotation %0d expected %0d", got[9:8], want[9:8])};
    if (got[7:4] != want[7:4]) text = {text, $sformatf(" rate %0d expected %0d", got[7:4], want[7:4])};
    if (got[3:0] != want[3:0]) text = {text, $sformatf(" channel %0d expected %0d (R14)", got[3:0], want[3:0])};
    return text;
  endfunction

  always @(negedge clk_core) begin
    if (!checking) begin
      // nothing is judged before the first reset
    end else if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_cycles = 0;
      end
      reset_cycles++;
      begin
        if (chn_valid !== 1'b0) fail($sformatf("chn_valid is %b during the core reset", chn_valid));
        if (rpt_valid !== 1'b0) fail($sformatf("rpt_valid is %b during the core reset", rpt_valid));
        reset_cycles_checked++;
      end
    end else if (test_name != "" && engine != null && !model_paused) begin
      bit show_valid;
      int show_index;
      int show_i;
      int show_q;
      int show_block;
      bit expect_valid;
      logic [63:0] expect_data;

      core_in_reset = 0;
      engine.now = core_cycle;
      channels_enable_track();

      // input side of the channelizer
      if (smp_valid === 1'b1) begin
        int out_i [16];
        int out_q [16];
        input_steps++;
        if (channelizer.push(int'(sign_extend(longint'(smp_i), 10)), int'(sign_extend(longint'(smp_q), 10)),
                             out_i, out_q)) begin
          for (int k = 0; k < 16; k++) begin
            slot_t slot;
            slot.block = blocks_in;
            slot.index = k;
            slot.value_i = out_i[k];
            slot.value_q = out_q[k];
            slot.ready_cycle = core_cycle;
            slot.ready_step = input_steps;
            slots.push_back(slot);
          end
          blocks_in++;
        end
        // a slot long overdue is either skipped for a disabled channel or lost
        while (slots.size() > 0 && slots[0].ready_step + 128 < input_steps) begin
          if (last_possibly_off[slots[0].index] < slots[0].ready_cycle)
            fail($sformatf("chn_: block %0d channel %0d has not come out %0d valid steps after its last input",
                           slots[0].block, slots[0].index, input_steps - slots[0].ready_step));
          engine.channel_absent(slots[0].index);
          void'(slots.pop_front());
        end
      end else if (smp_valid !== 1'b0) begin
        fail("testbench drives smp_valid unknown");
      end

      // output side
      show_valid = 0;
      show_index = 0;
      show_i = 0;
      show_q = 0;
      show_block = 0;
      if (chn_valid === 1'b1) begin
        bit matched;
        int chosen;
        // the first slot of this channel, or the next one when the first
        // may have been skipped and the latency seen so far points past it
        chosen = -1;
        for (int n = 0; n < slots.size(); n++) begin
          if (slots[n].index == int'(chn_index)) begin
            if (chosen < 0) begin
              chosen = n;
            end else if (latency_steps >= 0 && last_possibly_off[slots[chosen].index] >= slots[chosen].ready_cycle) begin
              longint early;
              longint late;
              early = input_steps - (slots[chosen].ready_step + slots[chosen].index) - latency_steps;
              late = input_steps - (slots[n].ready_step + slots[n].index) - latency_steps;
              if ((late < 0 ? -late : late) < (early < 0 ? -early : early)) chosen = n;
            end
          end
        end
        matched = chosen >= 0;
        for (int n = 0; n < chosen; n++) begin
          if (last_possibly_off[slots[0].index] < slots[0].ready_cycle)
            fail($sformatf("chn_: block %0d channel %0d is enabled but was skipped (chn_index %0d shown at cycle %0d)",
                           slots[0].block, slots[0].index, chn_index, core_cycle));
          engine.channel_absent(slots[0].index);
          void'(slots.pop_front());
        end
        if (!matched) begin
          fail($sformatf("chn_: channel %0d shown at cycle %0d with no block computed for it", chn_index, core_cycle));
        end else begin
          int got_i;
          int got_q;
          got_i = int'(sign_extend(longint'(chn_i), 12));
          got_q = int'(sign_extend(longint'(chn_q), 12));
          if (last_possibly_on[slots[0].index] < slots[0].ready_cycle)
            fail($sformatf("chn_: channel %0d of block %0d shown at cycle %0d while disabled",
                           slots[0].index, slots[0].block, core_cycle));
          if (got_i != slots[0].value_i || got_q != slots[0].value_q)
            fail($sformatf("chn_: block %0d channel %0d at cycle %0d is %0d,%0d, expected %0d,%0d",
                           slots[0].block, slots[0].index, core_cycle, got_i, got_q, slots[0].value_i,
                           slots[0].value_q));
          show_valid = 1;
          show_index = slots[0].index;
          show_i = got_i;
          show_q = got_q;
          show_block = slots[0].block;
          latency_steps = input_steps - (slots[0].ready_step + slots[0].index);
          chn_compared++;
          void'(slots.pop_front());
        end
      end else if (chn_valid !== 1'b0) begin
        fail($sformatf("chn_valid is %b at cycle %0d", chn_valid, core_cycle));
      end

      // pass engine, arbiter, correlator and queue
      engine.cycle(show_valid, show_index, show_i, show_q, show_block, rpt_ready === 1'b1,
                   expect_valid, expect_data);
      if (engine.last_pass_start == core_cycle) ->pass_started;

      // report port
      if (rpt_valid !== expect_valid) begin
        fail($sformatf("rpt_valid is %b at cycle %0d, expected %b%s [%s]", rpt_valid, core_cycle, expect_valid,
                       expect_valid ? {" with ", report_fields(expect_data)} : "", finding));
      end else if (expect_valid && rpt_data !== expect_data) begin
        fail($sformatf("rpt_data at cycle %0d:%s [%s]", core_cycle, report_difference(rpt_data, expect_data),
                       finding));
      end
      rpt_cycles_compared++;

      // R1: a report on the pins stays until taken, and leaves once
      if (previous_valid && !previous_ready && (rpt_valid !== 1'b1 || rpt_data !== previous_data))
        fail($sformatf("R1: report %016h withdrawn or changed at cycle %0d before it was taken", previous_data,
                       core_cycle));
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        if (reports_taken > 0 && rpt_data == last_taken)
          fail($sformatf("R1: report %016h taken twice in a row at cycle %0d", rpt_data, core_cycle));
        last_taken = rpt_data;
        reports_taken++;
        if (trace_reports) $display("report taken at cycle %0d: %s", core_cycle, report_fields(rpt_data));
        if (taken_reports.size() < 4096) taken_reports.push_back(rpt_data);
      end
      previous_valid = rpt_valid === 1'b1;
      previous_ready = rpt_ready === 1'b1;
      previous_data = rpt_data;

      if (watch_active) watch_update();

      if (engine.errors > 0) errors += engine.errors;
      engine.errors = 0;
    end
  end

  // register port host

  longint cfg_reset_cycles;
  longint core_reset_cfg_cycles;
  bit previous_ack;
  bit request_dropped;
  bit cfg_reset_seen;

  always @(negedge rst_cfg_n) cfg_reset_seen = 1;

  always @(negedge clk_cfg) begin
    if (!checking) begin
      cfg_reset_cycles = 0;
    end else if (!rst_cfg_n) begin
      cfg_reset_cycles++;
      if (cfg_ack !== 1'b0)
        fail($sformatf("R5: cfg_ack is %b during the cfg reset", cfg_ack));
    end else begin
      cfg_reset_cycles = 0;
    end
    if (!rst_core_n) core_reset_cfg_cycles++;
    else core_reset_cfg_cycles = 0;
    // an acknowledge in flight may still arrive just after the core reset begins
    if (cfg_ack === 1'b1 && !previous_ack && core_reset_cfg_cycles > 4)
      fail("R5: cfg_ack rises while the core is in reset");
    // cfg_ack stays 1 until the host drops cfg_req, whatever the core does
    if (cfg_ack === 1'b1 && !previous_ack) request_dropped = 0;
    if (cfg_req !== 1'b1) request_dropped = 1;
    if (checking && previous_ack && cfg_ack === 1'b0 && !request_dropped && rst_cfg_n === 1'b1 && !cfg_reset_seen)
      fail($sformatf("S4: cfg_ack falls at core cycle %0d while cfg_req is held", core_cycle));
    cfg_reset_seen = !rst_cfg_n;
    previous_ack = cfg_ack === 1'b1;
  end

  // Acknowledge latency. The request takes two clk_cfg edges, the core up to
  // four clk_core edges and the acknowledge up to three clk_cfg edges, so
  // cfg_ack rises within 5 clk_cfg plus 4 clk_core periods of cfg_req. A
  // request raised while cfg_ack is still 1 is timed from the fall of cfg_ack.
  // Accesses near a reset are not timed: the core takes no request for 8
  // core cycles and then 4 clk_cfg cycles after its reset, so the first 16
  // core cycles and the 5 clk_cfg cycles after them are left out, and a cfg
  // reset restarts the handshake.
  int ack_limit;
  int ack_wait;
  bit ack_timed;
  bit ack_seen;
  bit cfg_reset_hit;
  bit core_reset_hit;
  longint core_up_cycles;
  int core_up_cfg_cycles;
  int cfg_up_cycles;
  longint acks_timed;
  int ack_wait_longest;

  initial begin
    ack_wait = 0;
    ack_timed = 0;
    ack_seen = 0;
    cfg_reset_hit = 0;
    core_reset_hit = 0;
    core_up_cycles = 0;
    core_up_cfg_cycles = 0;
    cfg_up_cycles = 0;
    acks_timed = 0;
    ack_wait_longest = 0;
  end

  // either reset may begin and end between two samples
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_up_cycles <= 0;
    else core_up_cycles <= core_up_cycles + 1;
  end

  always @(negedge rst_core_n) core_reset_hit = 1;
  always @(negedge rst_cfg_n) cfg_reset_hit = 1;

  always @(negedge clk_cfg) begin
    bit settled;
    if (!rst_cfg_n || cfg_reset_hit) cfg_up_cycles = 0;
    else cfg_up_cycles++;
    cfg_reset_hit = 0;
    if (core_reset_hit || core_up_cycles < 16) core_up_cfg_cycles = 0;
    else if (core_up_cfg_cycles < 1000) core_up_cfg_cycles++;
    core_reset_hit = 0;
    settled = checking && rst_core_n === 1'b1 && core_up_cfg_cycles > 5 && cfg_up_cycles > 8;
    ack_limit = 5 + int'($ceil(4.0 * period_ns / cfg_period_ns));
    if (cfg_ack === 1'b1) begin
      if (!ack_seen && ack_wait > 0 && ack_timed) begin
        acks_timed++;
        if (ack_wait > ack_wait_longest) ack_wait_longest = ack_wait;
      end
      ack_wait = 0;
    end else if (cfg_req === 1'b1) begin
      if (ack_wait == 0) ack_timed = settled;
      else if (!settled) ack_timed = 0;
      ack_wait++;
      if (ack_timed && ack_wait == ack_limit + 1)
        fail($sformatf("register port: no acknowledge %0d clk_cfg cycles after the request for %s at core cycle %0d, %0d at most",
                       ack_wait, register_name(cfg_addr), core_cycle, ack_limit));
    end else begin
      ack_wait = 0;
    end
    ack_seen = cfg_ack === 1'b1;
  end

  longint access_begin;
  realtime access_requested;
  realtime acknowledge_rose;
  bit access_interrupted;

  always @(posedge cfg_ack) acknowledge_rose = $realtime;

  realtime acknowledge_fell;
  always @(negedge cfg_ack) acknowledge_fell = $realtime;

  // one four-phase access; gives up when the cfg reset hits it
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    logic [31:0] enable_before;
    completed = 0;
    read_data = '0;
    @(posedge clk_cfg);
    if (!rst_cfg_n) return;
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    access_begin = core_cycle;
    access_requested = $realtime;
    access_interrupted = 0;
    enable_before = registers.value(REG_CHANNEL_ENABLE);
    if (write) registers.write_begin(address, data);
    if (write && address == ADDR_REPORT_DROPS) engine.drops_base_low = engine.drops_total;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_req <= 1'b0;
        access_interrupted = 1;
        if (write) registers.write_abandon();
        return;
      end
      if (cfg_ack === 1'b1) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register port: no acknowledge for %s of %04h", write ? "write" : "read", address));
        cfg_req <= 1'b0;
        if (write) registers.write_abandon();
        return;
      end
    end
    read_data = cfg_rdata;
    if (write) registers.write_end();
    if (write && address == ADDR_REPORT_DROPS) engine.drops_base_high = engine.drops_total;
    if (write && address == ADDR_CHANNEL_ENABLE) engine.enable_written(data & ~enable_before, core_cycle);
    cfg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) break;
      if (cfg_ack === 1'b0) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register port: acknowledge of %04h never falls", address));
        break;
      end
    end
    completed = 1;
  endtask


  function automatic string register_name(logic [15:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_CHANNEL_ENABLE: return "CHANNEL_ENABLE";
      ADDR_LANE_ENABLE: return "LANE_ENABLE";
      ADDR_LOCK_THRESHOLD: return "LOCK_THRESHOLD";
      ADDR_UW_THRESHOLD: return "UW_THRESHOLD";
      ADDR_STATUS: return "STATUS";
      ADDR_REPORT_DROPS: return "REPORT_DROPS";
      ADDR_PASS_COUNT: return "PASS_COUNT";
      default: begin
        if (address >= ADDR_RATE && address <= 16'h007C && address[1:0] == 0)
          return $sformatf("RATE[%0d]", (address - ADDR_RATE) / 4);
        return $sformatf("address %04h", address);
      end
    endcase
  endfunction

  // a read checked against every value the model allows during the access
  task automatic host_read(input logic [15:0] address, output logic [31:0] value, input string tag, input bit check);
    bit completed;
    int number;
    number = register_number(address);
    watch_values.delete();
    watch_sweep = '{0, 0};
    watch_visit = '{0, 0};
    watch_level = '{0, 0, 0, 0, 0};
    watch_low = 64'h7FFF_FFFF_FFFF_FFFF;
    watch_high = -1;
    watch_number = number;
    if (number >= 0) watch_kind = 1;
    else if (address == ADDR_STATUS) watch_kind = 2;
    else if (address == ADDR_PASS_COUNT) watch_kind = 3;
    else if (address == ADDR_REPORT_DROPS) watch_kind = 4;
    else watch_kind = 0;
    watch_update();
    watch_active = 1;
    cfg_access(1'b0, address, '0, value, completed);
    watch_update();
    watch_active = 0;
    if (!completed) begin
      if (!access_interrupted) fail($sformatf("register port: read of %s not completed", register_name(address)));
      return;
    end
    if (!check) return;
    register_checks++;
    case (watch_kind)
      1: begin
        bit found;
        found = 0;
        foreach (watch_values[n]) if (watch_values[n] == value) found = 1;
        if (!found)
          fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), value,
                         watch_values[watch_values.size() - 1], tag));
      end
      2: begin
        if (value[31:5] != 0 || !watch_sweep[value[0]] || !watch_visit[value[1]] || value[4:2] > 4
            || !watch_level[value[4:2]])
          fail($sformatf("STATUS reads %08h (sweep_busy %0d visit_active %0d level %0d), model allows sweep_busy %0d%0d visit_active %0d%0d levels %0d%0d%0d%0d%0d %s",
                         value, value[0], value[1], value[4:2], watch_sweep[0], watch_sweep[1], watch_visit[0],
                         watch_visit[1], watch_level[0], watch_level[1], watch_level[2], watch_level[3],
                         watch_level[4], tag));
      end
      3: begin
        if (longint'(value) < watch_low || longint'(value) > watch_high)
          fail($sformatf("PASS_COUNT reads %0d, model has %0d to %0d over the access %s", value, watch_low,
                         watch_high, tag));
      end
      4: begin
        if (longint'(value) < watch_low || longint'(value) > watch_high)
          fail($sformatf("REPORT_DROPS reads %0d, model has %0d to %0d over the access %s", value, watch_low,
                         watch_high, tag));
      end
      default: begin
        logic [31:0] expected;
        expected = (address == ADDR_ID) ? ID_VALUE : 32'h0;
        if (value != expected)
          fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), value, expected, tag));
      end
    endcase
  endtask

  // One process serves every access, so that Verilator builds the access code
  // once instead of inlining it at every call
  bit host_write;
  bit host_check;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_result;
  string host_tag;
  event host_start;
  event host_done;

  initial begin
    forever begin
      @(host_start);
      if (host_write) begin
        bit completed;
        cfg_access(1'b1, host_address, host_data, host_result, completed);
        if (!completed && !access_interrupted)
          fail($sformatf("register port: write of %s not completed", register_name(host_address)));
      end else begin
        host_read(host_address, host_result, host_tag, host_check);
      end
      ->host_done;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    host_write = 1;
    host_check = 1;
    host_address = address;
    host_data = data;
    ->host_start;
    @(host_done);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, input string tag = "",
                          input bit check = 1);
    host_write = 0;
    host_check = check;
    host_address = address;
    host_tag = tag;
    ->host_start;
    @(host_done);
    value = host_result;
  endtask

  task automatic reg_check(logic [15:0] address, string tag = "");
    logic [31:0] value;
    reg_read(address, value, tag);
  endtask

  task automatic check_all_registers(string tag);
    reg_check(ADDR_ID, tag);
    reg_check(ADDR_CONTROL, tag);
    reg_check(ADDR_CHANNEL_ENABLE, tag);
    reg_check(ADDR_LANE_ENABLE, tag);
    reg_check(ADDR_LOCK_THRESHOLD, tag);
    reg_check(ADDR_UW_THRESHOLD, tag);
    for (int r = 0; r < 16; r++) reg_check(ADDR_RATE + 16'(4 * r), tag);
  endtask

  // sequencing tasks

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  task automatic wait_passes(int count);
    repeat (count) @(pass_started);
  endtask

  task automatic wait_visits(int channel, longint count);
    while (engine.visits_of[channel] < count) @(posedge clk_core);
  endtask

  task automatic wait_reports_made(longint count);
    while (engine.stat_reports < count) @(posedge clk_core);
  endtask

  // waits for a pass start, then a few cycles so that no register is sampled
  // while the next access is in flight
  task automatic wait_pass_quiet();
    @(pass_started);
    wait_cycles(20);
  endtask

  task automatic core_reset_pulse(longint length);
    blank_from = drive_in_reset ? core_cycle + length - 4 : core_cycle;
    blank_until = 64'h7FFF_FFFF_FFFF_FFFF;
    engine.reset(core_cycle);
    rst_core_n = 1'b0;
    monitor_reset();
    wait_cycles(length);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    engine.release_reset(core_cycle);
    blank_until = core_cycle + 8;
  endtask

  // The resets start released and are asserted once the clocks have run a
  // few cycles. A reset synchronizer that starts at 0 would otherwise give
  // the flops behind it no reset edge, and a flop under a closed clock gate
  // would keep its start value.
  task automatic bench_start();
    wait_cycles(4);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    checking = 1;
    engine.reset(0);
    monitor_reset();
    blank_from = 0;
    blank_until = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(20);
    @(posedge clk_cfg);
    #2;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    engine.release_reset(core_cycle);
    blank_until = core_cycle + 8;
  endtask

  // LANES from the read-back of an all-ones LANE_ENABLE
  task automatic probe_lanes();
    logic [31:0] value;
    reg_write(ADDR_LANE_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_LANE_ENABLE, value, "", 0);
    lanes = popcount(value);
    if (lanes < 1 || lanes > 8 || value != (32'h1 << lanes) - 1) begin
      fail($sformatf("LANE_ENABLE reads %08h after writing all ones", value));
      lanes = 4;
    end
    registers.lanes = lanes;
    engine.lanes = lanes;
    engine.last_granted = lanes - 1;
    registers.set_only(REG_LANE_ENABLE, value);
    register_checks++;
  endtask

  function automatic logic [31:0] all_lanes();
    return (32'h1 << lanes) - 1;
  endfunction

  task automatic set_rate(int index, logic [31:0] value);
    reg_write(ADDR_RATE + 16'(4 * index), value);
  endtask

  // index of the sample driven in a given cycle, with the stream running without gaps
  function automatic longint sample_at_cycle(longint cycle);
    return sample_index + (cycle - core_cycle);
  endfunction

  task automatic require(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic print_summary();
    $display("test %s: chn_ samples %0d, report cycles %0d, reset cycles %0d, reports taken %0d, made %0d, dropped %0d",
             test_name, chn_compared, rpt_cycles_compared, reset_cycles_checked, reports_taken, engine.stat_reports,
             engine.stat_drops);
    $display("test %s: passes %0d, requests %0d, grants %0d, hold cycles %0d (longest %0d), steps %0d short %0d long %0d of 1.0, register checks %0d",
             test_name, engine.stat_passes, engine.stat_requests, engine.stat_grants, engine.stat_hold_cycles,
             engine.stat_max_hold_run, engine.stat_short_steps, engine.stat_long_steps, engine.stat_unit_steps,
             register_checks);
    $display("test %s: at 0x11000 %0d short steps, reports after a late start %0d, after an early start %0d; at 0x18000 reports %0d at %0d positions",
             test_name, engine.stat_fast_short_steps, engine.stat_fast_late_reports, engine.stat_fast_early_reports,
             engine.stat_slow_reports, $countones(engine.stat_slow_positions));
    begin
      string text;
      text = "";
      for (int l = 0; l < lanes; l++)
        text = {text, $sformatf(" %0d/%0d", engine.stat_integ_clamps_low[l], engine.stat_integ_clamps_high[l])};
      $display("test %s: integrator updates clamped at -0x1000/0x1000 by lane%s", test_name, text);
    end
    $display("test %s: acknowledges timed %0d, longest %0d clk_cfg cycles, %0d allowed", test_name, acks_timed,
             ack_wait_longest, ack_limit);
    $display("test %s: agreement counts below the threshold %0d, on it %0d", test_name, engine.stat_uw_below,
             engine.stat_uw_equal);
    begin
      string text;
      text = "";
      for (int r = 0; r < 16; r++) text = {text, $sformatf(" %0d", engine.stat_rate_reports[r])};
      $display("test %s: reports by candidate%s", test_name, text);
    end
  endtask

  `include "acq_tb_tests.svh"

`ifdef ACQ_RESET_CORRUPT
  acq_reset_corrupt reset_corrupt ();
`endif

  // A run may name several tests, separated by commas. Each one after the
  // first starts from quiet inputs and then from its own reset.
  string test_list [$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int n = 0; n <= names.len(); n++) begin
      if (n == names.len() || names[n] == ",") begin
        if (n > start) test_list.push_back(names.substr(start, n - 1));
        start = n + 1;
      end
    end
  endfunction

  function automatic longint test_watchdog(string name);
    case (name)
      "workload", "limits": return 500000;
      "reset_core": return 400000;
      "reset_port": return 2000000;
      "resets": return 8000000;
      "channel_sets": return 1500000;
      "passes": return 1000000;
      default: return 200000;
    endcase
  endfunction

  task automatic bench_restart();
    samples_on = 0;
    gap_period = 0;
    gap_percent = 0;
    idle_left = 0;
    noise_amplitude = 0;
    bursts.delete();
    drive_in_reset = 0;
    ready_mode = 0;
    cfg_req <= 1'b0;
    wait_cycles(40);
    set_cfg_period(20.0);
    wait_cycles(40);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_port": test_reset_port();
      "registers": test_registers();
      "contention": test_contention();
      "backpressure": test_backpressure();
      "limits": test_limits();
      "enables": test_enables();
      "resets": test_resets();
      "channel_sets": test_channel_sets();
      "passes": test_passes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // main

  initial begin
    int vector_errors;
    int compared;

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rpt_ready = 1'b0;
    samples_on = 0;
    drive_in_reset = 0;
    gap_period = 0;
    sample_index = 0;
    blank_from = 0;
    blank_until = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_mode = 0;
    ready_percent = 50;
    ready_state = 64'd12345;
    gap_state = 64'd777;
    noise_amplitude = 0;
    noise_state = 64'd4242;
    gap_percent = 0;
    idle_left = 0;
    errors = 0;
    chn_compared = 0;
    rpt_cycles_compared = 0;
    reports_taken = 0;
    register_checks = 0;
    reset_cycles_checked = 0;
    vectors_compared = 0;
    finding = "";
    reports_required = 0;
    checking = 0;
    model_paused = 0;
    watch_active = 0;
    watch_kind = 0;
    core_in_reset = 0;
    reset_cycles = 0;
    cfg_reset_cycles = 0;
    core_reset_cfg_cycles = 0;
    previous_ack = 0;
    request_dropped = 1;
    cfg_reset_seen = 0;
    last_taken = '0;
    // the channelizer latency is learnt once and kept through core resets
    latency_steps = -1;
    for (int c = 0; c < 16; c++) begin
      last_possibly_on[c] = -1;
      last_possibly_off[c] = 0;
    end
    lanes = 4;
    registers = new(lanes);
    engine = new(lanes, registers);
    channelizer = new();
    engine.trace = $test$plusargs("trace_passes");
    trace_reports = $test$plusargs("trace_reports");

    begin
      string name;
      if (!$value$plusargs("test=%s", name)) name = "workload";
      split_tests(name);
      watchdog_ns = 0;
      foreach (test_list[n]) watchdog_ns += test_watchdog(test_list[n]);
      test_name = name;
    end

    // own model against the reference vectors
    vector_errors = check_vectors("tests/cases/vectors", compared);
    vectors_compared = compared;
    if (vector_errors > 0) fail($sformatf("model disagrees with the reference vectors in %0d places", vector_errors));
    if (compared < 1000) fail($sformatf("only %0d reference vectors compared", compared));

    if (test_list.size() == 0) fail($sformatf("no test named in %s", test_name));
    foreach (test_list[n]) begin
      if (n > 0) bench_restart();
      run_test(test_list[n]);
    end

    wait_cycles(20);
    print_summary();
    if (chn_compared == 0 && test_name != "idle") fail("no chn_ sample was compared");
    if (reports_required && reports_taken == 0) fail("no report was compared in a run that must make reports");
    if (rpt_cycles_compared == 0) fail("no report cycle was compared");
    if (acks_timed == 0) fail("no acknowledge was timed");
    errors += engine.errors;
    if (errors == 0) begin
      $display("vectors compared %0d, model self-test passed", vectors_compared);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
