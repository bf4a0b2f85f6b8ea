// Cycle model of the pass engine, arbiter, correlator and report queue
package acq_engine_pkg;
  import acq_model_pkg::*;

  // register numbers of the read-write registers
  localparam int REG_CONTROL = 0;
  localparam int REG_CHANNEL_ENABLE = 1;
  localparam int REG_LANE_ENABLE = 2;
  localparam int REG_LOCK_THRESHOLD = 3;
  localparam int REG_UW_THRESHOLD = 4;
  localparam int REG_RATE = 5;
  localparam int REG_COUNT = 21;

  localparam logic [31:0] ID_VALUE = 32'h4143_5101;

  function automatic int register_number(logic [15:0] address);
    /*verilator no_inline_task*/
    if (address[1:0] != 2'b00) return -1;
    case (address)
      16'h0004: return REG_CONTROL;
      16'h0008: return REG_CHANNEL_ENABLE;
      16'h000C: return REG_LANE_ENABLE;
      16'h0010: return REG_LOCK_THRESHOLD;
      16'h0014: return REG_UW_THRESHOLD;
      default: begin
        if (address >= 16'h0040 && address <= 16'h007C) return REG_RATE + int'(address[5:2]);
        return -1;
      end
    endcase
  endfunction

  function automatic logic [31:0] register_mask(int number, int lanes);
    case (number)
      REG_CONTROL: return 32'h1;
      REG_CHANNEL_ENABLE: return 32'hFFFF;
      REG_LANE_ENABLE: return (32'h1 << lanes) - 1;
      REG_LOCK_THRESHOLD: return 32'hFFFF;
      REG_UW_THRESHOLD: return 32'h7F;
      default: return 32'h3FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int number);
    case (number)
      REG_CONTROL: return 32'h0;
      REG_CHANNEL_ENABLE: return 32'h0;
      REG_LANE_ENABLE: return 32'h0;
      REG_LOCK_THRESHOLD: return 32'h40;
      REG_UW_THRESHOLD: return 32'd28;
      default: return 32'h11000 + 32'(number - REG_RATE) * 32'h700;
    endcase
  endfunction

  function automatic int popcount(logic [31:0] value);
    int count;
    count = 0;
    for (int n = 0; n < 32; n++) count += int'(value[n]);
    return count;
  endfunction

  typedef struct {
    int lane;
    logic [63:0] hist;
    int rate_index;
    int phase;
    int position;
    int channel;
    int timestamp;
    int uw_threshold;
    longint tag;
    longint decide;
    longint rate;
    int first_correction;
  } record_t;

  typedef struct {
    logic [63:0] data;
    longint decided;
    longint tag;
    int lane;
  } report_t;

  // What the core may hold in each read-write register. A write is in flight
  // between the host's request and the acknowledge, so either value may be used.
  class register_model;
    int lanes;
    logic [31:0] possible [REG_COUNT][4];
    int possible_count [REG_COUNT];
    bit write_open;
    int write_number;
    logic [31:0] write_value;

    function new(int lane_count);
      lanes = lane_count;
      write_open = 0;
      write_number = -1;
      write_value = '0;
      reset();
    endfunction

    function void reset();
      for (int n = 0; n < REG_COUNT; n++) begin
        set_only(n, register_reset(n));
      end
      // an access still requested is made again after the release
      if (write_open && write_number >= 0) add(write_number, write_value);
    endfunction

    function void add(int number, logic [31:0] value);
      for (int n = 0; n < possible_count[number]; n++) if (possible[number][n] == value) return;
      if (possible_count[number] < 4) begin
        possible[number][possible_count[number]] = value;
        possible_count[number]++;
      end
    endfunction

    function void set_only(int number, logic [31:0] value);
      possible[number][0] = value;
      possible_count[number] = 1;
    endfunction

    function void write_begin(logic [15:0] address, logic [31:0] data);
      write_open = 1;
      write_number = register_number(address);
      if (write_number < 0) return;
      write_value = data & register_mask(write_number, lanes);
      add(write_number, write_value);
    endfunction

    function void write_end();
      if (write_open && write_number >= 0) begin
        set_only(write_number, write_value);
      end
      write_open = 0;
      write_number = -1;
    endfunction

    // a register port reset: the write landed or it did not
    function void write_abandon();
      write_open = 0;
      write_number = -1;
    endfunction

    function logic [31:0] value(int number);
      return possible[number][possible_count[number] - 1];
    endfunction
  endclass

  class engine_model;
    int lanes;
    register_model registers;
    longint now;
    int errors;
    bit trace;

    // channels as seen on chn_
    int buffer_i [16][128];
    int buffer_q [16][128];
    int buffer_block [16][128];
    int buffer_next [16];
    longint shown [16];
    longint since_enable [16];
    longint since_visit [16];
    bit had_visit [16];
    bit cleared [16];
    bit clear_pending [16];
    longint cleared_from [16];

    logic [63:0] table_word [256];

    // visit and pass
    bit visit_valid;
    int visit_channel;
    logic [31:0] visit_lanes;
    int visit_passes;
    int pass_index;
    bit pass_running;
    int step;
    bit start_pending;
    longint start_earliest;
    bit next_valid;
    int next_channel;
    logic [31:0] next_lanes;
    bit idle;
    longint idle_from;
    int previous_channel;
    longint visit_end;
    longint selected_at;
    longint release_cycle;
    bit clear_watch [16];
    longint clear_watch_end [16];

    // sampled at step 0
    int pass_channel;
    int pass_timestamp;
    int pass_uw_threshold;
    longint pass_tag;
    int lane_rate_index [8];
    longint lane_rate [8];
    int lane_first_correction [8];
    bit lane_active [8];
    lane_request_t lane_requests [8][$];
    int lane_next [8];

    // arbiter, correlator, queue
    logic [7:0] flags;
    record_t flag_record [8];
    int last_granted;
    record_t correlator [$];
    longint reported_tag [8];
    report_t queue [$];
    longint drops_total;
    longint drops_base_low;
    longint drops_base_high;
    longint pass_count;
    int hold_run;

    // statistics
    longint stat_passes;
    longint stat_requests;
    longint stat_grants;
    longint stat_hold_cycles;
    int stat_max_hold_run;
    longint stat_reports;
    longint stat_drops;
    longint stat_short_steps;
    longint stat_long_steps;
    longint stat_fast_short_steps;
    longint stat_unit_steps;
    longint stat_fast_late_reports;
    longint stat_fast_early_reports;
    longint stat_slow_reports;
    logic [127:0] stat_slow_positions;
    longint stat_integ_clamps_low [8];
    longint stat_integ_clamps_high [8];
    longint stat_uw_below;
    longint stat_uw_equal;
    int stat_rate_reports [16];

    // events for test sequencing
    longint last_pass_start;
    longint visits_of [16];

    function new(int lane_count, register_model register_file);
      lanes = lane_count;
      registers = register_file;
      errors = 0;
      trace = 0;
      now = 0;
      stat_passes = 0;
      stat_requests = 0;
      stat_grants = 0;
      stat_hold_cycles = 0;
      stat_max_hold_run = 0;
      stat_reports = 0;
      stat_drops = 0;
      stat_short_steps = 0;
      stat_long_steps = 0;
      stat_fast_short_steps = 0;
      stat_unit_steps = 0;
      stat_fast_late_reports = 0;
      stat_fast_early_reports = 0;
      stat_slow_reports = 0;
      stat_slow_positions = '0;
      for (int l = 0; l < 8; l++) begin
        stat_integ_clamps_low[l] = 0;
        stat_integ_clamps_high[l] = 0;
      end
      stat_uw_below = 0;
      stat_uw_equal = 0;
      foreach (stat_rate_reports[r]) stat_rate_reports[r] = 0;
      reset(0);
    endfunction

    // core reset asserted
    function void reset(longint cycle);
      now = cycle;
      for (int c = 0; c < 16; c++) begin
        buffer_next[c] = 0;
        shown[c] = 0;
        since_enable[c] = 0;
        since_visit[c] = 0;
        had_visit[c] = 0;
        cleared[c] = 1;
        clear_pending[c] = 0;
        cleared_from[c] = 0;
        visits_of[c] = 0;
        clear_watch[c] = 0;
        clear_watch_end[c] = 0;
        for (int k = 0; k < 128; k++) begin
          buffer_i[c][k] = 0;
          buffer_q[c][k] = 0;
          buffer_block[c][k] = 0;
        end
      end
      foreach (table_word[n]) table_word[n] = '0;
      visit_valid = 0;
      visit_channel = 0;
      visit_lanes = '0;
      visit_passes = 0;
      pass_index = 0;
      pass_running = 0;
      step = 0;
      start_pending = 0;
      start_earliest = 0;
      next_valid = 0;
      next_channel = 0;
      next_lanes = '0;
      idle = 0;
      idle_from = 0;
      previous_channel = 15;
      visit_end = -1000;
      selected_at = -1000;
      release_cycle = -1;
      pass_channel = 0;
      pass_timestamp = 0;
      pass_uw_threshold = 0;
      pass_tag = 0;
      for (int l = 0; l < 8; l++) begin
        lane_rate_index[l] = 0;
        lane_rate[l] = 0;
        lane_first_correction[l] = 0;
        lane_active[l] = 0;
        lane_requests[l].delete();
        lane_next[l] = 0;
        reported_tag[l] = -1;
      end
      flags = '0;
      last_granted = lanes - 1;
      correlator.delete();
      queue.delete();
      drops_total = 0;
      drops_base_low = 0;
      drops_base_high = 0;
      pass_count = 0;
      hold_run = 0;
      last_pass_start = -1;
      registers.reset();
    endfunction

    // core reset released at the pin; the table sweep follows
    function void release_reset(longint cycle);
      release_cycle = cycle;
      idle = 1;
      idle_from = cycle + 300;
    endfunction

    function void error(string message);
      errors++;
      $error("%s", message);
    endfunction

    function void bench_ambiguity(string message);
      errors++;
      $error("testbench timing: %s at core cycle %0d (the outcome depends on when a register write lands)",
             message, now);
    endfunction

    // a channel slot was skipped on chn_ while it could be disabled
    function void channel_absent(int channel);
      if (since_enable[channel] != 0 || shown[channel] != 0) since_enable[channel] = -1;
    endfunction

    function bit visit_holds(int channel);
      return (visit_valid && visit_channel == channel) || (next_valid && next_channel == channel);
    endfunction

    function void clear_words(int channel);
      for (int r = 0; r < 16; r++) table_word[16 * channel + r] = '0;
    endfunction

    // a sample shown on chn_ in this cycle
    function void channel_sample(int channel, int sample_i, int sample_q, int block);
      // first sample after a gap: the enable took effect
      if (since_enable[channel] < 0) begin
        since_enable[channel] = 0;
        had_visit[channel] = 0;
        cleared[channel] = 0;
        if (visit_holds(channel)) begin
          clear_pending[channel] = 1;
        end else begin
          clear_words(channel);
          cleared[channel] = 1;
          cleared_from[channel] = now + 64;
        end
      end
      buffer_i[channel][buffer_next[channel]] = sample_i;
      buffer_q[channel][buffer_next[channel]] = sample_q;
      buffer_block[channel][buffer_next[channel]] = block;
      buffer_next[channel] = (buffer_next[channel] + 1) % 128;
      shown[channel]++;
      since_enable[channel]++;
      since_visit[channel]++;
    endfunction

    function bit eligible(int channel, logic [31:0] channel_enable, output bit depends_on_clear);
      depends_on_clear = 0;
      if (!channel_enable[channel]) return 0;
      if (since_enable[channel] < 128) return 0;
      if (had_visit[channel] && since_visit[channel] < 128) return 0;
      if (!cleared[channel]) return 0;
      if (now < cleared_from[channel]) depends_on_clear = 1;
      return 1;
    endfunction

    // channel of a selection with the given register values, -1 for none
    function int select_channel(logic [31:0] run, logic [31:0] lane_enable, logic [31:0] channel_enable);
      bit depends;
      if (!run[0] || lane_enable == 0) return -1;
      for (int n = 1; n <= 16; n++) begin
        int channel;
        channel = (previous_channel + n) % 16;
        if (eligible(channel, channel_enable, depends)) begin
          if (depends) bench_ambiguity($sformatf("channel %0d eligible while its table clear may still run", channel));
          return channel;
        end
      end
      return -1;
    endfunction

    function bit selection(output int channel, output logic [31:0] lane_set);
      int choice;
      logic [31:0] lane_choice;
      bit first;
      first = 1;
      channel = -1;
      lane_set = '0;
      for (int a = 0; a < registers.possible_count[REG_CONTROL]; a++) begin
        for (int b = 0; b < registers.possible_count[REG_LANE_ENABLE]; b++) begin
          for (int e = 0; e < registers.possible_count[REG_CHANNEL_ENABLE]; e++) begin
            choice = select_channel(registers.possible[REG_CONTROL][a],
                                    registers.possible[REG_LANE_ENABLE][b],
                                    registers.possible[REG_CHANNEL_ENABLE][e]);
            lane_choice = (choice < 0) ? '0 : registers.possible[REG_LANE_ENABLE][b];
            if (first) begin
              channel = choice;
              lane_set = lane_choice;
              first = 0;
            end else if (choice != channel || lane_choice != lane_set) begin
              bench_ambiguity("a visit is selected");
            end
          end
        end
      end
      return channel >= 0;
    endfunction

    function int lane_rank(logic [31:0] lane_set, int lane);
      int rank;
      rank = 0;
      for (int l = 0; l < lane; l++) rank += int'(lane_set[l]);
      return rank;
    endfunction

    function longint sampled(int number, bit clamp_rate);
      longint first;
      longint value;
      first = 0;
      for (int n = 0; n < registers.possible_count[number]; n++) begin
        value = longint'(registers.possible[number][n]);
        if (clamp_rate) value = clamp(value, RATE_MIN, RATE_MAX);
        if (n == 0) first = value;
        else if (value != first) bench_ambiguity($sformatf("register %0d is sampled at step 0", number));
      end
      return first;
    endfunction

    function void start_pass();
      int window_i [128];
      int window_q [128];
      int newest;
      int count;
      longint lock_threshold;

      pass_running = 1;
      step = 0;
      start_pending = 0;
      pass_channel = visit_channel;
      pass_count++;
      pass_tag = pass_count;
      stat_passes++;
      last_pass_start = now;
      if (pass_index == 0) begin
        had_visit[visit_channel] = 1;
        since_visit[visit_channel] = 0;
        visits_of[visit_channel]++;
      end

      for (int k = 0; k < 128; k++) begin
        window_i[k] = buffer_i[visit_channel][(buffer_next[visit_channel] + k) % 128];
        window_q[k] = buffer_q[visit_channel][(buffer_next[visit_channel] + k) % 128];
      end
      newest = buffer_block[visit_channel][(buffer_next[visit_channel] + 127) % 128];
      pass_timestamp = (newest - 127) & 24'hFFFFFF;
      pass_uw_threshold = int'(sampled(REG_UW_THRESHOLD, 0));
      lock_threshold = sign_extend(sampled(REG_LOCK_THRESHOLD, 0), 16);

      count = popcount(visit_lanes);
      for (int l = 0; l < lanes; l++) begin
        lane_active[l] = 0;
        lane_requests[l].delete();
        lane_next[l] = 0;
        if (visit_lanes[l]) begin
          int candidate;
          candidate = pass_index * count + lane_rank(visit_lanes, l);
          if (candidate <= 15) begin
            lane_result_t result;
            longint rate;
            rate = sampled(REG_RATE + candidate, 1);
            lane_active[l] = 1;
            lane_rate_index[l] = candidate;
            lane_rate[l] = rate;
            result = lane_pass(window_i, window_q, table_word[16 * visit_channel + candidate], rate,
                               lock_threshold, lane_requests[l]);
            table_word[16 * visit_channel + candidate] = result.final_word;
            lane_first_correction[l] = result.first_correction;
            stat_short_steps += result.short_steps;
            stat_long_steps += result.long_steps;
            stat_unit_steps += result.unit_steps;
            if (rate == RATE_MIN) stat_fast_short_steps += result.short_steps;
            stat_integ_clamps_low[l] += result.integ_clamps_low;
            stat_integ_clamps_high[l] += result.integ_clamps_high;
            stat_requests += lane_requests[l].size();
            if (trace) begin
              int best;
              best = -1;
              foreach (lane_requests[l][q]) begin
                int metric;
                int rotation;
                correlate(lane_requests[l][q].hist, metric, rotation);
                if (metric > best) best = metric;
              end
              $display("pass %0d at cycle %0d: channel %0d pass %0d lane %0d candidate %0d, %0d requests, best agreement %0d, integrator %0d",
                       pass_count, now, visit_channel, pass_index, l, candidate, lane_requests[l].size(), best,
                       word_unpack(result.final_word).integ);
            end
          end
        end
      end
    endfunction

    function void end_visit();
      visit_end = now;
      for (int c = 0; c < 16; c++) begin
        if (clear_pending[c]) begin
          clear_pending[c] = 0;
          clear_words(c);
          cleared[c] = 1;
          cleared_from[c] = now + 64;
        end
      end
    endfunction

    // One core cycle. The chn_ sample is the one shown in this cycle, and
    // ready is rpt_ready during it. Returns the report queue as it stands
    // during the cycle, before this cycle's transfer.
    function void cycle(bit show_valid, int show_index, int show_i, int show_q, int show_block,
                        bit ready, output bit expect_valid, output logic [63:0] expect_data);
      logic [7:0] present;
      logic [7:0] grant_mask;
      int grant;
      bit hold;
      int size_during;
      bit selection_cycle;

      // pass start
      if (start_pending && now >= start_earliest && !(show_valid && show_index == visit_channel))
        start_pass();

      // requests presented in this step
      present = '0;
      if (pass_running) begin
        for (int l = 0; l < lanes; l++) begin
          if (lane_active[l] && lane_next[l] < lane_requests[l].size()
              && lane_requests[l][lane_next[l]].tick + 7 == step)
            present[l] = 1;
        end
      end

      // arbiter
      grant = -1;
      for (int n = 1; n <= lanes; n++) begin
        int lane;
        lane = (last_granted + n) % lanes;
        if (grant < 0 && flags[lane]) grant = lane;
      end
      hold = popcount(32'(flags)) >= 2;
      if (hold) begin
        hold_run++;
        stat_hold_cycles++;
        if (hold_run > stat_max_hold_run) stat_max_hold_run = hold_run;
      end else begin
        hold_run = 0;
      end

      // correlator decisions of this cycle
      size_during = queue.size();
      expect_valid = size_during > 0;
      expect_data = expect_valid ? queue[0].data : '0;
      while (correlator.size() > 0 && correlator[0].decide == now) begin
        record_t record;
        int metric;
        int rotation;
        record = correlator.pop_front();
        correlate(record.hist, metric, rotation);
        if (metric < record.uw_threshold) stat_uw_below++;
        if (metric == record.uw_threshold && reported_tag[record.lane] != record.tag) stat_uw_equal++;
        if (metric >= record.uw_threshold && reported_tag[record.lane] != record.tag) begin
          report_t report;
          reported_tag[record.lane] = record.tag;
          report.data = report_pack(record.timestamp, metric, record.phase, record.position, rotation,
                                    record.rate_index, record.channel);
          report.decided = now;
          report.tag = record.tag;
          report.lane = record.lane;
          stat_reports++;
          stat_rate_reports[record.rate_index]++;
          // at the fast end, the sign of the first correction says whether the
          // lane started sampling late (negative) or early
          if (record.rate == RATE_MIN && record.first_correction < 0) stat_fast_late_reports++;
          if (record.rate == RATE_MIN && record.first_correction > 0) stat_fast_early_reports++;
          if (record.rate == RATE_MAX) begin
            stat_slow_reports++;
            stat_slow_positions[record.position] = 1'b1;
          end
          if (trace) $display("model report decided at cycle %0d: lane %0d candidate %0d position %0d metric %0d%s",
                              now, record.lane, record.rate_index, record.position, metric,
                              size_during >= 4 ? ", dropped" : "");
          if (size_during >= 4) begin
            drops_total++;
            stat_drops++;
          end else begin
            queue.push_back(report);
          end
        end
      end

      // grant
      grant_mask = '0;
      if (grant >= 0) begin
        record_t record;
        grant_mask[grant] = 1;
        last_granted = grant;
        record = flag_record[grant];
        record.decide = now + 3;
        correlator.push_back(record);
        stat_grants++;
      end

      // transfer at the end of the cycle
      if (expect_valid && ready) void'(queue.pop_front());

      // selection
      selection_cycle = 0;
      if (visit_valid && pass_running && pass_index == visit_passes - 1 && step == 16 && !hold)
        selection_cycle = 1;
      if (!visit_valid && idle && now >= idle_from) selection_cycle = 1;
      if (selection_cycle) begin
        int channel;
        logic [31:0] lane_set;
        if (selection(channel, lane_set)) begin
          previous_channel = channel;
          if (visit_valid) begin
            next_valid = 1;
            next_channel = channel;
            next_lanes = lane_set;
          end else begin
            visit_valid = 1;
            visit_channel = channel;
            visit_lanes = lane_set;
            visit_passes = (16 + popcount(lane_set) - 1) / popcount(lane_set);
            pass_index = 0;
            start_pending = 1;
            // the table needs L cycles to prefetch and three more to stage
            start_earliest = now + ((popcount(lane_set) + 4 > 8) ? popcount(lane_set) + 4 : 8);
            selected_at = now;
            idle = 0;
          end
        end
      end

      // flags for the next cycle
      for (int l = 0; l < lanes; l++) begin
        if (present[l] && !hold) begin
          lane_request_t request;
          request = lane_requests[l][lane_next[l]];
          flag_record[l].lane = l;
          flag_record[l].hist = request.hist;
          flag_record[l].rate_index = lane_rate_index[l];
          flag_record[l].phase = request.phase;
          flag_record[l].position = request.tick;
          flag_record[l].channel = pass_channel;
          flag_record[l].timestamp = pass_timestamp;
          flag_record[l].uw_threshold = pass_uw_threshold;
          flag_record[l].tag = pass_tag;
          flag_record[l].rate = lane_rate[l];
          flag_record[l].first_correction = lane_first_correction[l];
          lane_next[l]++;
        end
      end
      flags = (flags & ~grant_mask) | (hold ? 8'h00 : present);

      // step
      if (pass_running && !hold) begin
        if (step == 137) begin
          pass_running = 0;
          if (flags != 0) error("model: request flags left at the end of a pass");
          for (int l = 0; l < lanes; l++) begin
            if (lane_active[l] && lane_next[l] != lane_requests[l].size())
              error($sformatf("model: lane %0d presented %0d of %0d requests", l, lane_next[l],
                              lane_requests[l].size()));
          end
          if (pass_index + 1 < visit_passes) begin
            pass_index++;
            start_pending = 1;
            start_earliest = now + 1;
          end else begin
            end_visit();
            if (next_valid) begin
              visit_channel = next_channel;
              visit_lanes = next_lanes;
              visit_passes = (16 + popcount(next_lanes) - 1) / popcount(next_lanes);
              pass_index = 0;
              start_pending = 1;
              start_earliest = now + 1;
              next_valid = 0;
            end else begin
              visit_valid = 0;
              idle = 1;
              idle_from = now + 8;
            end
          end
        end else begin
          step++;
        end
      end

      if (hold_run > lanes - 1) error($sformatf("model: hold of %0d cycles", hold_run));

      // the sample shown in this cycle
      if (show_valid) channel_sample(show_index, show_i, show_q, show_block);
    endfunction

    // a write that sets enable bits starts a table clear for each of them
    function void enable_written(logic [31:0] rising, longint acknowledged);
      for (int c = 0; c < 16; c++) begin
        if (rising[c]) begin
          clear_watch[c] = 1;
          clear_watch_end[c] = acknowledged + 64;
        end
      end
    endfunction

    // STATUS fields that the core may show in this cycle
    function void status_now(output bit sweep_may_be_0, output bit sweep_may_be_1,
                             output bit visit_may_be_0, output bit visit_may_be_1, output int level);
      bit clearing;
      clearing = 0;
      for (int c = 0; c < 16; c++) begin
        if (clear_pending[c] || now < cleared_from[c]) clearing = 1;
        if (clear_watch[c]) begin
          if (visit_holds(c) || now < clear_watch_end[c] || now < visit_end + 64) clearing = 1;
          else clear_watch[c] = 0;
        end
      end
      if (release_cycle < 0 || now < release_cycle + 256) begin
        sweep_may_be_0 = 0;
        sweep_may_be_1 = 1;
      end else if (now < release_cycle + 300 || clearing) begin
        sweep_may_be_0 = 1;
        sweep_may_be_1 = 1;
      end else begin
        sweep_may_be_0 = 1;
        sweep_may_be_1 = 0;
      end
      visit_may_be_1 = visit_valid || now <= visit_end + 8;
      visit_may_be_0 = !visit_valid || now <= selected_at + 2;
      level = queue.size();
    endfunction

    function void drops_now(output longint low, output longint high);
      low = drops_total - drops_base_high;
      high = drops_total - drops_base_low;
      if (low < 0) low = 0;
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
    endfunction
  endclass

endpackage
