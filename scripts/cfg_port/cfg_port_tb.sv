// Register port alone under random accesses and resets, then core resets swept over an access
`timescale 1ns / 1fs

module cfg_port_tb;

  localparam int LANES = 3;
  localparam int ACCESSES = 4000;
  localparam real CORE_PERIOD = 8.333;
  localparam real NOMINAL_CFG_PERIOD = 20.014;

  // Directed core resets over the acknowledge's trip
  localparam real SWEEP_STEP = 1.0;
  localparam int SWEEP_PULSES = 4;
  localparam real SWEEP_PULSE [SWEEP_PULSES] = '{1.5, 4.0, 11.0, 30.0};

  // The period comes from +cfg_period_ns. Keep it a little off a round value
  // (run.sh makes it 0.07% long), so that the cfg edges walk through every
  // phase of the core clock. Times drawn in ns scale with it.
  real cfg_period;
  real scale;

  logic              clk_core;
  logic              clk_cfg;
  logic              rst_core_pin_n;
  logic              rst_cfg_pin_n;
  logic              rst_n;
  logic              rst_cfg_n;
  logic              cfg_req;
  logic              cfg_write;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              run;
  logic [15:0]       channel_enable;
  logic [LANES-1:0]  lane_enable;
  logic [15:0]       lock_threshold;
  logic [6:0]        uw_threshold;
  logic [16*18-1:0]  rates;

  // Resets reach the port through the same synchronizers as in acq
  acq_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  acq_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_cfg_n)
  );

  acq_cfg_port #(
    .LANES (LANES)
  ) dut (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .run            (run),
    .channel_enable (channel_enable),
    .lane_enable    (lane_enable),
    .lock_threshold (lock_threshold),
    .uw_threshold   (uw_threshold),
    .rates          (rates),
    .sweep_busy     (1'b1),
    .visit_active   (1'b0),
    .queue_level    (3'd3),
    .report_drop    (1'b0),
    .pass_start     (1'b0)
  );

  // Internal signals the checks look at
  wire        holding_write = dut.cfg_write_q;
  wire [15:0] holding_addr = dut.cfg_addr_q;
  wire [17:0] holding_wdata = dut.cfg_wdata_q;
  wire        request_level = dut.request_level;
  wire        file_access = dut.u_regfile.access;
  wire        file_write = dut.u_regfile.access_write;
  wire        file_base = dut.u_regfile.access_base;
  wire        file_rate = dut.u_regfile.access_rate;
  wire [3:0]  file_word = dut.u_regfile.access_word;
  wire [17:0] file_wdata = dut.u_regfile.access_wdata;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    cfg_period = NOMINAL_CFG_PERIOD;
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    scale = cfg_period / NOMINAL_CFG_PERIOD;
    clk_cfg = 1'b0;
    #3.3;
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // random numbers of our own, so that every simulator draws the same sequence
  longint seed;

  function automatic int draw(int range);
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(seed[62:31] % 32'(range));
  endfunction

  function automatic real draw_real(real low, real high);
    return low + (high - low) * real'(draw(1000000)) / 1.0e6;
  endfunction

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) $display("%0.3f ns: %s", $realtime, message);
  endtask

  // Register file model
  logic [31:0] file_value [16];
  logic [17:0] rate_value [16];

  function automatic void file_reset();
    foreach (file_value[n]) file_value[n] = '0;
    file_value[0] = 32'h4143_5101;
    file_value[4] = 32'h40;
    file_value[5] = 32'd28;
    file_value[6] = 32'b01101;
    foreach (rate_value[r]) rate_value[r] = 18'h11000 + 18'(r) * 18'h700;
  endfunction

  function automatic logic [31:0] file_read(bit base, bit rate, logic [3:0] word);
    if (rate) return {14'd0, rate_value[word]};
    if (base) return file_value[word];
    return 32'h0;
  endfunction

  function automatic void file_write_model(bit base, bit rate, logic [3:0] word, logic [17:0] data);
    if (rate) rate_value[word] = data;
    if (!base) return;
    case (word)
      4'd1: file_value[1] = {31'd0, data[0]};
      4'd2: file_value[2] = {16'd0, data[15:0]};
      4'd3: file_value[3] = 32'(data[LANES-1:0]);
      4'd4: file_value[4] = {16'd0, data[15:0]};
      4'd5: file_value[5] = {25'd0, data[6:0]};
      default: ;
    endcase
  endfunction

  // Host accesses as issued, with what the core made of each
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          abandoned;
    bit          acknowledged;
    int          allowed;
    int          made;
    logic [31:0] read_values [$];
    int          number;
    bit          port_acknowledged;
    realtime     port_acknowledge_time;
    logic [31:0] acknowledged_read;
    logic [31:0] returned;
  } host_access_t;

  host_access_t accesses [$];
  int issued;
  int current;
  bit holding_request;

  function automatic bit decodes_to(int index, bit write, bit base, bit rate, logic [3:0] word, logic [17:0] data);
    logic [15:0] addr;
    addr = accesses[index].addr;
    return write == accesses[index].write
           && base == ((addr[15:6] == 10'd0) && (addr[1:0] == 2'd0))
           && rate == ((addr[15:7] == 9'd0) && addr[6] && (addr[1:0] == 2'd0))
           && word == addr[5:2]
           && data == accesses[index].wdata[17:0];
  endfunction

  // statistics
  int stat_acknowledged;
  int stat_abandoned;
  int stat_held_through_cfg_reset;
  int stat_core_accesses;
  int stat_made_again;
  int stat_cfg_resets;
  int stat_cfg_resets_in_access;
  int stat_cfg_resets_at_capture;
  int stat_core_resets;
  int stat_core_resets_in_access;
  int stat_core_resets_before_acknowledge;
  int stat_holding_loads;
  int stat_sweep_points;
  int stat_sweep_kept;
  int stat_sweep_made_after;
  int stat_sweep_failed;

  // Core side

  int level_age;
  int level_high;
  int since_release;
  bit access_pending;
  bit pending_write;
  bit pending_base;
  bit pending_rate;
  logic [3:0] pending_word;
  logic [17:0] pending_data;

  always @(posedge clk_core) begin
    level_age = (request_level === 1'b1) ? 0 : (level_age < 1000 ? level_age + 1 : level_age);
    level_high = (request_level === 1'b1) ? (level_high < 1000 ? level_high + 1 : level_high) : 0;
    if (access_pending && rst_n === 1'b1) core_access(pending_write, pending_base, pending_rate, pending_word,
                                                        pending_data);
    access_pending = 0;
  end

  // first access after a core reset
  realtime release_time;
  bit release_open;
  real first_access_wait;
  real release_wait_shortest = 1.0e9;
  real release_wait_longest = 0.0;

  always @(posedge rst_n) begin
    release_time = $realtime;
    release_open = 1;
  end

  // Cycle n after the core reset ends is counted n here. A request taken in
  // cycle 9, the first allowed, shows as an access in cycle 10.
  always @(negedge clk_core) begin
    since_release = (rst_n === 1'b1) ? (since_release < 1000 ? since_release + 1 : since_release) : 0;
    if (rst_n !== 1'b1) begin
      file_reset();
    end else if (started) begin
      compare_outputs();
      if (file_access === 1'b1) begin
        if (since_release < 10)
          fail($sformatf("the core makes an access in cycle %0d after its reset ends", since_release));
        if (release_open) begin
          real wait_ns;
          wait_ns = $realtime - release_time;
          release_open = 0;
          if (wait_ns < release_wait_shortest) release_wait_shortest = wait_ns;
          first_access_wait = wait_ns;
        end
        access_pending = 1;
        pending_write = file_write;
        pending_base = file_base;
        pending_rate = file_rate;
        pending_word = file_word;
        pending_data = file_wdata;
      end
    end
  end

  task automatic compare_outputs();
    logic [17:0] rate;
    if (run !== file_value[1][0] || channel_enable !== file_value[2][15:0]
        || lane_enable !== file_value[3][LANES-1:0] || lock_threshold !== file_value[4][15:0]
        || uw_threshold !== file_value[5][6:0])
      fail($sformatf("registers hold run %b channels %04h lanes %b lock %04h word %0d, the accesses give %b %04h %b %04h %0d",
                     run, channel_enable, lane_enable, lock_threshold, uw_threshold, file_value[1][0],
                     file_value[2][15:0], file_value[3][LANES-1:0], file_value[4][15:0], file_value[5][6:0]));
    for (int r = 0; r < 16; r++) begin
      rate = rates[18*r +: 18];
      if (rate !== rate_value[r])
        fail($sformatf("RATE[%0d] holds %05h, the accesses give %05h", r, rate, rate_value[r]));
    end
  endtask

  // One register file access, matched to the newest host access it can be
  task automatic core_access(bit write, bit base, bit rate, logic [3:0] word, logic [17:0] data);
    int found;
    stat_core_accesses++;
    found = -1;
    for (int n = accesses.size() - 1; n >= 0 && n >= accesses.size() - 4; n--) begin
      if (found < 0 && decodes_to(n, write, base, rate, word, data)) found = n;
    end
    if (found < 0) begin
      string kind;
      kind = write ? "write" : "read";
      fail($sformatf("the core makes a %s of base %b rate %b word %0d data %05h, which no host access asked for",
                     kind, base, rate, word, data));
    end else begin
      if (accesses[found].port_acknowledged)
        fail($sformatf("access %0d (%s %04h) is made again %0.1f ns after cfg_ack rose for it", accesses[found].number,
                       accesses[found].write ? "write" : "read", accesses[found].addr,
                       $realtime - accesses[found].port_acknowledge_time));
      else if (accesses[found].acknowledged)
        fail($sformatf("access %0d (%s %04h) is made again after its acknowledge", accesses[found].number,
                       accesses[found].write ? "write" : "read", accesses[found].addr));
      else if (accesses[found].allowed == 0)
        fail($sformatf("access %0d (%s %04h) is made twice with no reset between", accesses[found].number,
                       accesses[found].write ? "write" : "read", accesses[found].addr));
      if (accesses[found].made > 0) stat_made_again++;
      accesses[found].made++;
      if (accesses[found].allowed > 0) accesses[found].allowed--;
      accesses[found].read_values.push_back(file_read(base, rate, word));
    end
    if (write) file_write_model(base, rate, word, data);
  endtask

  // The holding registers may change only while the core cannot capture
  // them: the request level must have been 0 at the last two core edges.
  always @(holding_write or holding_addr or holding_wdata) begin
    if (started) begin
      stat_holding_loads++;
      if (level_age < 2 && rst_n === 1'b1)
        fail($sformatf("the holding registers change to %b %04h %05h %0d core edges after the request level was 1",
                       holding_write, holding_addr, holding_wdata, level_age));
    end
  end

  // An acknowledge that was on its way may still arrive in a core reset, at
  // most three cfg edges after it began.
  realtime core_reset_start;

  // Once the port raises cfg_ack the core must not make the access again,
  // and the host must get the read data of the newest core access made for
  // it. A cfg reset can cut cfg_ack short before the host samples it, and
  // the request still held is then taken again.
  always @(posedge cfg_ack) begin
    if (current < 0 || accesses[current].abandoned || !holding_request) begin
      fail("cfg_ack rises with no request held");
    end else if (accesses[current].made == 0) begin
      fail($sformatf("access %0d is acknowledged but was never made", accesses[current].number));
    end else begin
      accesses[current].port_acknowledged = 1;
      accesses[current].port_acknowledge_time = $realtime;
      accesses[current].acknowledged_read = accesses[current].read_values[accesses[current].read_values.size() - 1];
    end
    if (rst_core_pin_n === 1'b0 && $realtime - core_reset_start > 3.5 * cfg_period)
      fail("cfg_ack rises while the core is in reset");
  end

  // a cfg reset pulse between two host samples
  bit cfg_reset_pulse;

  always @(negedge rst_cfg_pin_n) begin
    cfg_reset_pulse = 1;
    foreach (accesses[n]) accesses[n].port_acknowledged = 0;
  end

  // Resets at random moments. A host access may be made once, and once more
  // for every reset that it went through before its acknowledge.
  function automatic void mark_reset();
    foreach (accesses[n]) if (!accesses[n].acknowledged) accesses[n].allowed++;
  endfunction

  bit stopping;
  bit started;
  bit cfg_resets_done;
  bit core_resets_done;

  // A quarter of the cfg resets are aimed at the few core cycles in which the
  // core can capture a new request, which a slow clk_cfg would rarely hit
  initial begin
    rst_cfg_pin_n = 1'b1;
    cfg_resets_done = 0;
    wait (stopping == 0);
    #500;
    while (!stopping) begin
      #(draw_real(200.0, 2500.0) * scale);
      if (!stopping && draw(4) == 0) begin
        @(posedge request_level or posedge stopping);
        #(draw_real(0.0, 3.0 * CORE_PERIOD));
      end
      if (stopping) break;
      rst_cfg_pin_n = 1'b0;
      stat_cfg_resets++;
      if (holding_request) stat_cfg_resets_in_access++;
      if (request_level === 1'b1 && level_high <= 3) stat_cfg_resets_at_capture++;
      mark_reset();
      #(draw_real(1.0, 120.0) * scale);
      rst_cfg_pin_n = 1'b1;
    end
    cfg_resets_done = 1;
  end

  task automatic pulse_core_reset(real length);
    rst_core_pin_n = 1'b0;
    core_reset_start = $realtime;
    mark_reset();
    #(length);
    rst_core_pin_n = 1'b1;
  endtask

  // Half of the core resets are short pulses at every clk_cfg, since those
  // are the ones an acknowledge in flight can outlive
  initial begin
    rst_core_pin_n = 1'b1;
    core_resets_done = 0;
    #700;
    while (!stopping) begin
      #(draw_real(300.0, 3500.0) * scale);
      if (stopping) break;
      stat_core_resets++;
      if (holding_request) stat_core_resets_in_access++;
      if (current >= 0 && accesses[current].made > 0 && !accesses[current].acknowledged && holding_request)
        stat_core_resets_before_acknowledge++;
      pulse_core_reset(draw(2) == 0 ? draw_real(1.0, 40.0) : draw_real(1.0, 200.0) * scale);
    end
    core_resets_done = 1;
  end

  // Host. It drives the port at the falling edge of clk_cfg, raises a
  // request only once cfg_ack is 0, and on a cfg reset either drops the
  // access or keeps requesting it.
  logic [15:0] addresses [24] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
                                  16'h001C, 16'h0020, 16'h0040, 16'h0044, 16'h0050, 16'h0064, 16'h0078,
                                  16'h007C, 16'h0024, 16'h003C, 16'h0080, 16'h1004, 16'hFFFC, 16'h0041,
                                  16'h0006, 16'h4048, 16'h8008};

  task automatic wait_acknowledge_low();
    int edges;
    edges = 0;
    while (cfg_ack !== 1'b0 && edges < 200) begin
      @(negedge clk_cfg);
      edges++;
    end
  endtask

  task automatic host_access();
    host_access_t access;
    repeat (draw(4)) @(negedge clk_cfg);
    wait_acknowledge_low();
    access.write = draw(2) == 1;
    access.addr = addresses[draw(24)];
    access.wdata = {16'(draw(65536)), 16'(draw(65536))};
    request(access);
  endtask

  task automatic request(host_access_t access);
    int edges;
    logic [31:0] returned;

    access.abandoned = 0;
    access.acknowledged = 0;
    access.allowed = 1;
    access.made = 0;
    access.port_acknowledged = 0;
    access.number = issued;
    issued++;
    accesses.push_back(access);
    if (accesses.size() > 8) void'(accesses.pop_front());
    current = accesses.size() - 1;
    cfg_write = access.write;
    cfg_addr = access.addr;
    cfg_wdata = access.wdata;
    cfg_req = 1'b1;
    holding_request = 1;

    edges = 0;
    cfg_reset_pulse = 0;
    forever begin
      @(negedge clk_cfg);
      edges++;
      if (cfg_reset_pulse || rst_cfg_pin_n === 1'b0) begin
        cfg_reset_pulse = 0;
        if (draw(2) == 0) begin
          cfg_req = 1'b0;
          holding_request = 0;
          accesses[current].abandoned = 1;
          stat_abandoned++;
          return;
        end
        stat_held_through_cfg_reset++;
      end
      if (cfg_ack === 1'b1) break;
      if (edges > 400) begin
        fail($sformatf("no acknowledge for access %0d (%s %04h)", access.number, access.write ? "write" : "read",
                       access.addr));
        cfg_req = 1'b0;
        holding_request = 0;
        accesses[current].abandoned = 1;
        return;
      end
    end

    accesses[current].acknowledged = 1;
    returned = cfg_rdata;
    accesses[current].returned = returned;
    stat_acknowledged++;
    if (returned !== accesses[current].acknowledged_read)
      fail($sformatf("access %0d (%s %04h) returns %08h, the last core access for it before cfg_ack rose read %08h",
                     access.number, access.write ? "write" : "read", access.addr, returned,
                     accesses[current].acknowledged_read));
    cfg_reset_pulse = 0;
    repeat (draw(3)) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b1 && !cfg_reset_pulse && rst_cfg_pin_n === 1'b1 && rst_cfg_n === 1'b1)
        fail("cfg_ack falls while cfg_req is held");
    end
    cfg_req = 1'b0;
    holding_request = 0;
  endtask

  // Directed core resets
  // A write of RATE[5] is hit by a short core reset at a moment from the rise
  // of its request level to past the rise of cfg_ack, in steps of SWEEP_STEP
  // over successive writes, with the pulse length turning through
  // SWEEP_PULSE. The acknowledge must then bring the read data of an access
  // made before the reset, with none made after it, or that of the one
  // access made after the release. A register left at its reset value is
  // written first, so that the two read data differ.
  int sweep_points;

  function automatic int sweep_point_count();
    return int'((4.0 * cfg_period + 4.0 * CORE_PERIOD) / SWEEP_STEP);
  endfunction

  task automatic sweep_core_reset();
    for (int n = 0; n < sweep_points; n++) begin
      host_access_t access;
      real delay;
      real length;
      int errors_before;
      int made_before;
      int made_after;

      delay = real'(n) * SWEEP_STEP;
      length = SWEEP_PULSE[n % SWEEP_PULSES];
      errors_before = errors;
      access.write = 1;
      access.addr = 16'h0054;
      if (rate_value[5] == 18'h11000 + 18'd5 * 18'h700) begin
        access.wdata = 32'h2_5A5A;
        wait_acknowledge_low();
        request(access);
      end
      access.wdata = 32'(draw(1 << 18));
      wait_acknowledge_low();
      fork
        request(access);
        begin
          @(posedge request_level);
          #(delay);
          made_before = accesses[current].made;
          pulse_core_reset(length);
        end
      join

      stat_sweep_points++;
      access = accesses[current];
      made_after = access.made - made_before;
      if (access.acknowledged) begin
        if (made_before == 1 && made_after == 0 && access.returned == access.read_values[0]) begin
          stat_sweep_kept++;
        end else if (made_after == 1 && access.returned == access.read_values[made_before]) begin
          stat_sweep_made_after++;
          if (first_access_wait > release_wait_longest) release_wait_longest = first_access_wait;
        end else if (made_before == 1 && made_after > 0 && access.returned == access.read_values[0]) begin
          fail($sformatf("access %0d (write %05h to RATE[5]) returns %05h, the read data of its access before the core reset, and is made again after it",
                         access.number, access.wdata[17:0], access.returned[17:0]));
        end else begin
          fail($sformatf("access %0d (write %05h to RATE[5]) is made %0d times before the core reset and %0d after it, and returns %05h",
                         access.number, access.wdata[17:0], made_before, made_after, access.returned[17:0]));
        end
      end
      if (errors > errors_before) begin
        stat_sweep_failed++;
        if (stat_sweep_failed <= 6)
          $display("%0.3f ns: sweep: the core reset %0.1f ns after the request level rose, %0.1f ns long, fails",
                   $realtime, delay, length);
      end
    end
  endtask

  initial begin
    longint given;
    errors = 0;
    seed = 64'd20250101;
    if ($value$plusargs("seed=%d", given)) seed = given;
    current = -1;
    issued = 0;
    holding_request = 0;
    stopping = 0;
    started = 0;
    level_age = 1000;
    since_release = 0;
    access_pending = 0;
    core_reset_start = 0;
    level_high = 0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    stat_acknowledged = 0;
    stat_abandoned = 0;
    stat_held_through_cfg_reset = 0;
    stat_core_accesses = 0;
    stat_made_again = 0;
    stat_cfg_resets = 0;
    stat_cfg_resets_in_access = 0;
    stat_cfg_resets_at_capture = 0;
    stat_core_resets = 0;
    stat_core_resets_in_access = 0;
    stat_core_resets_before_acknowledge = 0;
    stat_holding_loads = 0;
    stat_sweep_points = 0;
    stat_sweep_kept = 0;
    stat_sweep_made_after = 0;
    stat_sweep_failed = 0;
    file_reset();

    // Both resets once at the start, after a few edges, so that the flops
    // behind the synchronizers see one
    #40;
    force rst_core_pin_n = 1'b0;
    force rst_cfg_pin_n = 1'b0;
    started = 1;
    #100;
    // a released variable keeps its forced value until it is written
    release rst_cfg_pin_n;
    release rst_core_pin_n;
    rst_cfg_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    #200;
    $display("cfg_port: clk_cfg period %0.3f ns (%0.2f MHz), core period %0.3f ns", cfg_period, 1000.0 / cfg_period,
             CORE_PERIOD);

    repeat (ACCESSES) host_access();
    stopping = 1;
    wait (cfg_resets_done && core_resets_done);
    #(3000.0 * scale);

    $display("cfg_port: %0d host accesses, %0d acknowledged, %0d dropped and %0d held through a cfg reset",
             ACCESSES, stat_acknowledged, stat_abandoned, stat_held_through_cfg_reset);
    $display("cfg_port: %0d core accesses, %0d of them made again after a reset, %0d holding register loads",
             stat_core_accesses, stat_made_again, stat_holding_loads);
    $display("cfg_port: %0d cfg resets, %0d in an access, %0d while the core could capture",
             stat_cfg_resets, stat_cfg_resets_in_access, stat_cfg_resets_at_capture);
    $display("cfg_port: %0d core resets, %0d in an access, %0d between a core access and its acknowledge",
             stat_core_resets, stat_core_resets_in_access, stat_core_resets_before_acknowledge);
    if (stat_acknowledged < ACCESSES / 2) fail("too few accesses acknowledged");
    if (stat_cfg_resets_at_capture < 20) fail("too few cfg resets while the core could capture");
    if (stat_core_resets_before_acknowledge < 20) fail("too few core resets between an access and its acknowledge");
    if (stat_held_through_cfg_reset < 20) fail("too few requests held through a cfg reset");
    if (stat_made_again < 10) fail("too few accesses made again after a reset");

    sweep_points = sweep_point_count();
    sweep_core_reset();
    #(3000.0 * scale);
    $display("cfg_port: sweep of %0d core resets 0 to %0.0f ns after the request level rose: %0d acknowledges kept, %0d accesses made after the release, %0d failed",
             stat_sweep_points, real'(sweep_points - 1) * SWEEP_STEP, stat_sweep_kept, stat_sweep_made_after,
             stat_sweep_failed);
    $display("cfg_port: first access %0.1f ns after the core reset ends at the earliest, and for a request waiting through it %0.1f ns at the latest",
             release_wait_shortest, release_wait_longest);
    if (stat_sweep_kept < 10) fail("too few acknowledges kept in the sweep");
    if (stat_sweep_made_after < 10) fail("too few accesses made after the release in the sweep");

    if (errors == 0)
      $display("PASS cfg_port at %0.2f MHz: every core access was one the host asked for, whole and once",
               1000.0 / cfg_period);
    else $display("FAIL cfg_port at %0.2f MHz: %0d errors", 1000.0 / cfg_period, errors);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #((real'(ACCESSES) * 2000.0 + 100000.0) * scale + real'(sweep_point_count()) * (40.0 * cfg_period + 1000.0));
    $display("FAIL cfg_port: watchdog");
    $finish;
  end

endmodule
