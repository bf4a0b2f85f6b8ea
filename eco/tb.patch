--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -112,21 +112,35 @@
     forever #(real'(core_half_fs) * 1.0e-6) clk_core = ~clk_core;
   end
 
+  // The cfg clock runs at +cfg_period_ns (20 by default), and a test may
+  // change its period between accesses. Half periods are whole multiples of
+  // 10 fs, so every cfg edge stays 1 fs off the core clock's grid.
+  real cfg_period_ns;
+  longint cfg_half_fs;
+
+  function automatic void set_cfg_period(real period);
+    cfg_period_ns = period;
+    cfg_half_fs = longint'(period * 1.0e5 / 2.0) * 10;
+  endfunction
+
   initial begin
+    real given;
+    set_cfg_period(20.0);
+    if ($value$plusargs("cfg_period_ns=%f", given)) set_cfg_period(given);
     clk_cfg = 1'b0;
     #3.300001;
-    forever #10 clk_cfg = ~clk_cfg;
+    forever #(real'(cfg_half_fs) * 1.0e-6) clk_cfg = ~clk_cfg;
   end
 
   initial core_cycle = 0;
   always @(posedge clk_core) core_cycle <= core_cycle + 1;
 
-  // watchdog
+  // watchdog, stretched for a slower cfg clock
   longint watchdog_ns;
   initial begin
     wait (test_name != "");
     #1;
-    #(real'(watchdog_ns));
+    #(real'(watchdog_ns) * (cfg_period_ns > 20.0 ? cfg_period_ns / 20.0 : 1.0));
     fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
     $display("BENCH FAIL");
     $finish;
@@ -612,13 +626,17 @@
   // cfg_ack rises within 5 clk_cfg plus 4 clk_core periods of cfg_req. A
   // request raised while cfg_ack is still 1 is timed from the fall of cfg_ack.
   // Accesses near a reset are not timed: the core takes no request for 8
-  // cycles after its reset, and a cfg reset restarts the handshake.
+  // core cycles and then 4 clk_cfg cycles after its reset, so the first 16
+  // core cycles and the 5 clk_cfg cycles after them are left out, and a cfg
+  // reset restarts the handshake.
   int ack_limit;
   int ack_wait;
   bit ack_timed;
   bit ack_seen;
   bit cfg_reset_hit;
+  bit core_reset_hit;
   longint core_up_cycles;
+  int core_up_cfg_cycles;
   int cfg_up_cycles;
   longint acks_timed;
   int ack_wait_longest;
@@ -628,18 +646,21 @@
     ack_timed = 0;
     ack_seen = 0;
     cfg_reset_hit = 0;
+    core_reset_hit = 0;
     core_up_cycles = 0;
+    core_up_cfg_cycles = 0;
     cfg_up_cycles = 0;
     acks_timed = 0;
     ack_wait_longest = 0;
   end
 
-  always @(posedge clk_core) begin
+  // either reset may begin and end between two samples
+  always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) core_up_cycles <= 0;
     else core_up_cycles <= core_up_cycles + 1;
   end
 
-  // a cfg reset may begin and end between two samples
+  always @(negedge rst_core_n) core_reset_hit = 1;
   always @(negedge rst_cfg_n) cfg_reset_hit = 1;
 
   always @(negedge clk_cfg) begin
@@ -647,8 +668,11 @@
     if (!rst_cfg_n || cfg_reset_hit) cfg_up_cycles = 0;
     else cfg_up_cycles++;
     cfg_reset_hit = 0;
-    settled = checking && rst_core_n === 1'b1 && core_up_cycles >= 16 && cfg_up_cycles > 8;
-    ack_limit = 5 + int'($ceil(4.0 * period_ns / 20.0));
+    if (core_reset_hit || core_up_cycles < 16) core_up_cfg_cycles = 0;
+    else if (core_up_cfg_cycles < 1000) core_up_cfg_cycles++;
+    core_reset_hit = 0;
+    settled = checking && rst_core_n === 1'b1 && core_up_cfg_cycles > 5 && cfg_up_cycles > 8;
+    ack_limit = 5 + int'($ceil(4.0 * period_ns / cfg_period_ns));
     if (cfg_ack === 1'b1) begin
       if (!ack_seen && ack_wait > 0 && ack_timed) begin
         acks_timed++;
@@ -669,8 +693,12 @@
   end
 
   longint access_begin;
+  realtime access_requested;
+  realtime acknowledge_rose;
   bit access_interrupted;
 
+  always @(posedge cfg_ack) acknowledge_rose = $realtime;
+
   // one four-phase access; gives up when the cfg reset hits it
   task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit completed);
@@ -685,6 +713,7 @@
     cfg_addr <= address;
     cfg_wdata <= data;
     access_begin = core_cycle;
+    access_requested = $realtime;
     access_interrupted = 0;
     enable_before = registers.value(REG_CHANNEL_ENABLE);
     if (write) registers.write_begin(address, data);
@@ -1071,6 +1100,7 @@
       case (name)
         "workload", "limits": watchdog_ns = 500000;
         "reset_core": watchdog_ns = 400000;
+        "reset_port": watchdog_ns = 2000000;
         default: watchdog_ns = 200000;
       endcase
       test_name = name;
@@ -1088,6 +1118,7 @@
       "idle": test_idle();
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
+      "reset_port": test_reset_port();
       "registers": test_registers();
       "contention": test_contention();
       "backpressure": test_backpressure();
--- a/tb/acq_tb_tests.svh
+++ b/tb/acq_tb_tests.svh
@@ -375,7 +375,7 @@
   // The new request is taken at the earliest one edge after cfg_ack falls.
   // Its level then needs three core periods through the synchronizer, the
   // capture and the access, and the acknowledge three more clk_cfg edges.
-  fewest = 4 + int'($floor(3.0 * period_ns / 20.0));
+  fewest = 4 + int'($floor(3.0 * period_ns / cfg_period_ns));
   address = '{first, second};
   repeat (idle_cycles) @(posedge clk_cfg);
   @(posedge clk_cfg);
@@ -908,6 +908,228 @@
   reg_check(ADDR_PASS_COUNT, "(after the cfg resets)");
 endtask
 
+// A core reset of a few ns to tens of ns, asserted and released at any
+// moment, as the pins allow
+task automatic short_core_reset(real length);
+  blank_from = core_cycle;
+  blank_until = 64'h7FFF_FFFF_FFFF_FFFF;
+  engine.reset(core_cycle);
+  rst_core_n = 1'b0;
+  monitor_reset();
+  #(length);
+  rst_core_n = 1'b1;
+  engine.release_reset(core_cycle);
+  blank_until = core_cycle + 8;
+endtask
+
+// One write hit by a core reset that ends release_at ns after the request.
+// The host holds cfg_req until it has seen cfg_ack and the reset is over,
+// and counts every rise of cfg_ack until some cycles after its fall.
+task automatic swept_write(logic [15:0] address, logic [31:0] data, real release_at, real length,
+                           output logic [31:0] returned, output int acknowledges);
+  int edges;
+  bit previous;
+
+  returned = '0;
+  acknowledges = 0;
+  @(posedge clk_cfg);
+  cfg_write <= 1'b1;
+  cfg_addr <= address;
+  cfg_wdata <= data;
+  cfg_req <= 1'b1;
+  registers.write_begin(address, data);
+  fork
+    begin
+      #(release_at - length);
+      short_core_reset(length);
+    end
+    begin
+      edges = 0;
+      do begin
+        @(posedge clk_cfg);
+        edges++;
+      end while (cfg_ack !== 1'b1 && edges < 100);
+      if (cfg_ack === 1'b1) begin
+        acknowledges = 1;
+        returned = cfg_rdata;
+      end
+    end
+  join
+  @(posedge clk_cfg);
+  cfg_req <= 1'b0;
+  // what the core made of the write is learnt from the next access
+  registers.write_abandon();
+
+  previous = 1;
+  edges = 0;
+  while (cfg_ack === 1'b1 && edges < 100) begin
+    @(posedge clk_cfg);
+    edges++;
+  end
+  repeat (6) begin
+    @(posedge clk_cfg);
+    if (cfg_ack === 1'b1 && !previous) acknowledges++;
+    previous = cfg_ack === 1'b1;
+  end
+endtask
+
+// Core resets over the trip of a write of RATE[7] from old_value to
+// new_value. The release is stepped by 1/32 of a clk_cfg period from 2.75
+// periods before the acknowledge of an undisturbed write to a quarter period
+// after it, and the length turns through a few ns to tens of ns. Either the
+// acknowledge of the access made before the reset is kept, so the write
+// returns old_value and the register keeps its reset value, or the access is
+// made after the release, so it returns the reset value and the register
+// holds new_value. The next write of old_value returns what the register
+// held.
+task automatic port_reset_sweep(string clock);
+  real pulses [4] = '{3.0, 7.0, 16.0, 40.0};
+  logic [31:0] old_value;
+  logic [31:0] new_value;
+  logic [31:0] reset_value;
+  logic [15:0] address;
+  real trip;
+  real first;
+  real step;
+  int points;
+  int kept;
+  int made_after;
+  int failed;
+  real release_at [$];
+  real length [$];
+  logic [31:0] returned [$];
+  int acknowledges [$];
+
+  address = ADDR_RATE + 16'd28;
+  old_value = 32'h2_D3C5;
+  new_value = 32'h1_2C3A;
+  reset_value = register_reset(REG_RATE + 7);
+  points = 96;
+  kept = 0;
+  made_after = 0;
+  failed = 0;
+
+  // trip of an undisturbed write
+  reg_write(address, old_value);
+  reg_write(address, new_value);
+  trip = acknowledge_rose - access_requested;
+  first = trip - 2.75 * cfg_period_ns;
+  step = cfg_period_ns / 32.0;
+
+  for (int n = 0; n <= points; n++) begin
+    logic [31:0] held;
+    int errors_before;
+    if (n < points) begin
+      reg_write(address, old_value);
+      held = host_result;
+    end else begin
+      reg_read(address, held, "", 0);
+      registers.set_only(REG_RATE + 7, held);
+    end
+    if (n > 0) begin
+      string where;
+      int k;
+      k = n - 1;
+      errors_before = errors;
+      where = $sformatf("a core reset of %0.0f ns released %0.1f ns after the request of a write of RATE[7] at %s",
+                        length[k], release_at[k], clock);
+      if (acknowledges[k] == 0)
+        fail($sformatf("S4: %s: no acknowledge, and RATE[7] holds %05h", where, held));
+      else if (acknowledges[k] > 1)
+        fail($sformatf("S4: %s: %0d acknowledges for one write", where, acknowledges[k]));
+      else if (returned[k] == old_value && held == reset_value)
+        kept++;
+      else if (returned[k] == reset_value && held == new_value)
+        made_after++;
+      else if (returned[k] == old_value && held == new_value)
+        fail($sformatf("S4: %s: cfg_ack brings %05h from before the write, and RATE[7] holds %05h, so the write was made again after its acknowledge",
+                       where, returned[k], held));
+      else
+        fail($sformatf("S4: %s: cfg_ack brings %05h and RATE[7] holds %05h, expected %05h and %05h or %05h and %05h",
+                       where, returned[k], held, old_value, reset_value, reset_value, new_value));
+      if (errors > errors_before) failed++;
+    end
+    if (n < points) begin
+      logic [31:0] value;
+      int count;
+      release_at.push_back(first + real'(n) * step);
+      length.push_back(pulses[n % 4]);
+      swept_write(address, new_value, release_at[n], length[n], value, count);
+      returned.push_back(value);
+      acknowledges.push_back(count);
+    end
+  end
+  $display("reset_port at %s: %0d core resets released %0.1f to %0.1f ns after the request (acknowledge at %0.1f ns): %0d acknowledges kept, %0d writes made after the release, %0d failed",
+           clock, points, first, first + real'(points - 1) * step, trip, kept, made_after, failed);
+  require(kept > 0 && made_after > 0,
+          $sformatf("S4: at %s the core resets must keep some acknowledges and make some writes after the release", clock));
+endtask
+
+// A write in the first clk_cfg cycle after a core reset is served once, on
+// reset values. It waits out the core's start-up, and its acknowledge comes
+// no later than one of a request raised as the untimed window ends.
+task automatic first_cycle_write(string clock);
+  logic [15:0] address;
+  realtime released;
+  real limit;
+
+  address = ADDR_RATE + 16'd28;
+  reg_write(address, 32'h2_D3C5);
+  fork
+    core_reset_pulse(6);
+  join_none
+  wait (rst_core_n === 1'b0);
+  wait (rst_core_n === 1'b1);
+  released = $realtime;
+  reg_write(address, 32'h1_2C3A);
+  require(host_result == register_reset(REG_RATE + 7),
+          $sformatf("S4: a write of RATE[7] in the first clk_cfg cycle after a core reset at %s returns %05h, not the reset value",
+                    clock, host_result));
+  limit = (16.0 * period_ns + 5.0 * cfg_period_ns) + (4.0 * period_ns + 5.0 * cfg_period_ns);
+  $display("reset_port at %s: a write in the first clk_cfg cycle after a core reset is acknowledged %0.1f ns after the release, %0.1f ns allowed",
+           clock, acknowledge_rose - released, limit);
+  require(acknowledge_rose - released <= limit,
+          $sformatf("register port: a write in the first clk_cfg cycle after a core reset at %s is acknowledged %0.1f ns after the release, %0.1f ns at most",
+                    clock, acknowledge_rose - released, limit));
+  repeat (6) begin
+    @(posedge clk_cfg);
+    if (cfg_ack !== 1'b0) fail($sformatf("S4: a second acknowledge for a write after a core reset at %s", clock));
+  end
+  reg_check(address, $sformatf("(written in the first clk_cfg cycle after a core reset at %s)", clock));
+endtask
+
+// Core resets with an acknowledge in flight, at clk_cfg of 5, 20 and 50 MHz
+// in turn, or at +cfg_period_ns alone. The clock changes only while the port
+// is idle.
+task automatic test_reset_port();
+  real periods [$];
+  real given;
+  longint enabled;
+
+  finding = "reset_port: R5 S4";
+  if ($value$plusargs("cfg_period_ns=%f", given)) periods = '{given};
+  else periods = '{200.0, 50.0, 20.0};
+  set_cfg_period(periods[0]);
+  bench_start();
+  probe_lanes();
+  foreach (periods[p]) begin
+    string clock;
+    set_cfg_period(periods[p]);
+    repeat (4) @(posedge clk_cfg);
+    clock = $sformatf("%0.0f MHz", 1000.0 / cfg_period_ns);
+    port_reset_sweep(clock);
+    first_cycle_write(clock);
+  end
+  check_all_registers("(after the core resets)");
+
+  // a few blocks of one channel, so that the stream is compared too
+  reg_write(ADDR_CHANNEL_ENABLE, 32'h0020);
+  samples_on = 1;
+  enabled = core_cycle;
+  add_burst(5, sample_at_cycle(enabled - 200), sample_at_cycle(enabled + 2000), 1.0625, 150.0);
+  wait_cycles(400);
+endtask
+
 // Eligibility and the gates on new visits: CONTROL.run, LANE_ENABLE and a
 // channel enabled again, which must wait for 128 new samples
 task automatic test_enables();
