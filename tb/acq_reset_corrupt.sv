`timescale 1ns / 1fs

// Arbitrary values in the storage without reset during core resets
package acq_reset_corrupt_pkg;

  typedef logic [255:0] word_t;

  // 0 random, 1 all ones, 2 all zeros
  int pattern;
  bit unguarded;
  longint unsigned state;
  longint bits;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic word_t fill(int width);
    word_t value;
    bits += width;
    if (pattern == 1) return '1;
    if (pattern == 2) return '0;
    for (int n = 0; n < $bits(word_t) / 64; n++) value[64*n +: 64] = next_random();
    return value;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

endpackage

module acq_reset_corrupt;
  import acq_reset_corrupt_pkg::*;

  acq_reset_deposits deposits ();

  bit armed;
  bit with_table;
  bit with_buffers;
  bit with_gates;
  bit trace;
  int late_cycles;
  real first_ns;
  longint resets;
  longint corrupted;
  longint count;
  longint late_count;
  longint pattern_seed;
  string pattern_name;

  initial begin
    armed = $value$plusargs("reset_corrupt=%s", pattern_name);
    with_table = !$test$plusargs("reset_corrupt_no_table");
    with_buffers = $test$plusargs("reset_corrupt_buffers");
    with_gates = $test$plusargs("reset_corrupt_gates");
    trace = $test$plusargs("reset_corrupt_trace");
    unguarded = $test$plusargs("reset_corrupt_unguarded");
    if (!$value$plusargs("reset_corrupt_late=%d", late_cycles)) late_cycles = 0;
    // the shortest core reset of the bench is 2.9 ns
    if (!$value$plusargs("reset_corrupt_first_ns=%f", first_ns)) first_ns = 2.5;
    if (!$value$plusargs("reset_corrupt_seed=%d", pattern_seed)) pattern_seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(pattern_seed) * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0) state = 1;
    case (pattern_name)
      "random", "": pattern = 0;
      "ones": pattern = 1;
      "zeros": pattern = 2;
      default: begin
        $display("ERROR: reset corruption: unknown pattern %s", pattern_name);
        $finish;
      end
    endcase
    resets = 0;
    corrupted = 0;
    count = 0;
    late_count = 0;
    bits = 0;
    if (armed) begin
      string parts;
      parts = $sformatf("%0d registers of %0d bits", deposits.FLOPS, deposits.FLOP_BITS);
      if (with_table) parts = {parts, ", table SRAM"};
      if (with_buffers) parts = {parts, ", buffer SRAMs"};
      if (with_gates) parts = {parts, $sformatf(", %0d clock-gate latches", deposits.LATCHES)};
      $display("reset corruption: armed, pattern %s, seed %0d, %s", pattern_name, pattern_seed, parts);
    end
    if (late_cycles > 0)
      $display("reset corruption: table SRAM words written %0d core cycles after every core release", late_cycles);
  end

  task automatic deposit();
    deposits.flops();
    if (with_table) deposits.table_sram();
    if (with_buffers) deposits.buffer_srams();
    if (with_gates) deposits.latches();
    count++;
  endtask

  always @(negedge acq_tb.rst_core_n) if (armed) resets++;

  // First deposit before the shortest reset can end, then more at random
  // gaps up to two core periods, so the last lands at a random point shortly
  // before the release. Nothing is deposited once rst_core_n has risen.
  always @(negedge acq_tb.rst_core_n) begin
    if (armed) begin
      realtime fell;
      realtime last;
      longint made_before;
      fell = $realtime;
      made_before = count;
      #(uniform(0.05, first_ns) * 1ns);
      while (acq_tb.rst_core_n === 1'b0) begin
        deposit();
        last = $realtime;
        #(uniform(0.1, 2.0 * acq_tb.period_ns) * 1ns);
      end
      if (count > made_before) corrupted++;
      if (trace)
        $display("reset corruption: core reset at %0.3f ns, %0d deposits, the last at %0.3f ns", fell, count - made_before,
                 last);
    end
  end

  // Known-bad case: the table SRAM is written long after the sweep
  always @(posedge acq_tb.rst_core_n) begin
    if (late_cycles > 0 && acq_tb.checking) begin
      repeat (late_cycles) @(posedge acq_tb.clk_core);
      #(0.5 * acq_tb.period_ns * 1ns);
      if (acq_tb.rst_core_n === 1'b1) begin
        deposits.table_sram();
        late_count++;
        $display("reset corruption: table SRAM written at %0.3f ns, %0d cycles after the release", $realtime,
                 late_cycles);
      end
    end
  end

  final begin
    if (armed || late_cycles > 0)
      $display("RESET CORRUPTION: %0d of %0d core resets corrupted, %0d deposits, %0d bits, %0d late writes, %0d spared behind closed gates",
               corrupted, resets, count, bits, late_count, deposits.spared);
  end

endmodule
