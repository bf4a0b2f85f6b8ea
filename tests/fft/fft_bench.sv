// FFT alone: every computed bin against the reference model, and its pruning against each block's set
`timescale 1ns / 1ps

module fft_bench;
  import acq_model_pkg::*;

  // largest filter output
  localparam int LIMIT = 589;
  localparam int RANDOM_BLOCKS = 2400;
  localparam int SHOWN_ERRORS = 20;

  // Bins of block B leave from 19 steps after its first element
  localparam int LATENCY = 19;

  logic               clk;
  logic               rst_n;
  logic [3:0]         position;
  logic [15:0]        channel_enable;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic               bin_computed;

  acq_fft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .position       (position),
    .channel_enable (channel_enable),
    .in_re          (in_re),
    .in_im          (in_im),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_computed   (bin_computed)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // random numbers of our own, so that every simulator draws the same sequence
  longint seed;

  function automatic int draw(int range);
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(seed[62:31] % 32'(range));
  endfunction

  int     errors;
  longint step_count;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("fft_bench: step %0d: %s", step_count, message);
    if (errors == SHOWN_ERRORS + 1) $display("fft_bench: further errors are counted only");
  endfunction

  // Blocks and their sets
  // A reset empties every set taken before it, so each block carries the reset epoch it
  // was started in.
  class fft_block;
    int          number;
    int          epoch;
    bit          taken;
    logic [15:0] set;
    longint      u_re [16];
    longint      u_im [16];
    longint      expected_re [16];
    longint      expected_im [16];
    int          checked;
  endclass

  fft_block    started [longint];
  fft_block    current;
  int          epoch;
  int          block_count;
  logic [3:0]  position_next;
  int          pattern_re [16];
  int          pattern_im [16];

  // results
  longint bins_compared;
  longint flags_checked;
  int     blocks_compared;
  int     largest_bin;
  int     resets;
  longint compared_since_reset;

  // Input patterns
  // Full-scale blocks use +-589 only: constants, alternating signs, random signs, and the
  // pattern that lines every element up with one bin, which makes that bin the largest.
  function automatic void new_pattern();
    int kind;
    int bin;
    int turn;
    kind = draw(20);
    bin = draw(16);
    turn = draw(4);
    for (int n = 0; n < 16; n++) begin
      if (kind < 12) begin
        pattern_re[n] = draw(2 * LIMIT + 1) - LIMIT;
        pattern_im[n] = draw(2 * LIMIT + 1) - LIMIT;
      end else if (kind < 15) begin
        pattern_re[n] = draw(2) ? LIMIT : -LIMIT;
        pattern_im[n] = draw(2) ? LIMIT : -LIMIT;
      end else if (kind < 18) begin
        real angle;
        angle = 2.0 * 3.14159265358979 * real'((n * bin) % 16) / 16.0 + 3.14159265358979 / 2.0 * real'(turn);
        pattern_re[n] = $cos(angle) >= -1.0e-9 ? LIMIT : -LIMIT;
        pattern_im[n] = $sin(angle) >= -1.0e-9 ? LIMIT : -LIMIT;
      end else if (kind == 18) begin
        pattern_re[n] = turn[0] ? LIMIT : -LIMIT;
        pattern_im[n] = turn[1] ? LIMIT : -LIMIT;
      end else begin
        pattern_re[n] = ((n % 2) ^ turn[0]) ? LIMIT : -LIMIT;
        pattern_im[n] = ((n % 2) ^ turn[1]) ? -LIMIT : LIMIT;
      end
    end
  endfunction

  function automatic logic [15:0] draw_set();
    case (draw(10))
      0: return 16'h4444;
      1: return 16'h000F;
      2: return 16'hFFFF;
      3: return 16'h0000;
      4: return 16'h0001 << draw(16);
      5: return (16'h0001 << draw(16)) | (16'h0001 << draw(16)) | (16'h0001 << draw(16));
      default: return 16'(draw(65536));
    endcase
  endfunction

  // Output check
  // The element on the output in a step at position P is e[p] with p = P - 3, of the block
  // whose first element came in 19 + p steps earlier.
  function automatic void check_output();
    int          element;
    int          channel;
    longint      first;
    fft_block    block;
    logic [15:0] set;
    string       name;

    element = (int'(position) + 13) % 16;
    channel = bit_reverse4(element);
    first = step_count - LATENCY - element;
    block = started.exists(first) ? started[first] : null;
    if (block != null && !(block.taken && block.epoch == epoch)) block = null;
    set = (block != null) ? block.set : 16'h0;
    name = (block != null) ? $sformatf("block %0d bin %0d", block.number, channel) : $sformatf("bin %0d", channel);

    flags_checked++;
    if (bin_computed !== set[channel]) begin
      if (set[channel]) fail($sformatf("%s: missing computed bin, set %04h", name, set));
      else fail($sformatf("%s: computed outside the set %04h", name, set));
    end else if (set[channel]) begin
      if (bin_re != block.expected_re[channel] || bin_im != block.expected_im[channel]) begin
        fail($sformatf("%s: bin mismatch, (%0d, %0d) where the model gives (%0d, %0d)", name, bin_re, bin_im,
                       block.expected_re[channel], block.expected_im[channel]));
      end
      bins_compared++;
      compared_since_reset++;
      if ((bin_re < 0 ? -bin_re : bin_re) > largest_bin) largest_bin = (bin_re < 0 ? -bin_re : bin_re);
      if ((bin_im < 0 ? -bin_im : bin_im) > largest_bin) largest_bin = (bin_im < 0 ? -bin_im : bin_im);
    end

    if (block != null) begin
      block.checked++;
      if (block.checked == 16 && set != 16'h0) blocks_compared++;
    end
  endfunction

  // Plan of the run
  // The whole run is planned first as one entry per step, then driven by a single loop.
  typedef struct {
    bit          reset;
    logic [15:0] enable;
    int          measure;
  } planned_step_t;

  planned_step_t plan [$];
  logic [3:0]    plan_position;

  function automatic void plan_steps(input int count, input logic [15:0] enable, input int measure = -1);
    planned_step_t entry;
    entry.reset = 1'b0;
    entry.enable = enable;
    entry.measure = measure;
    repeat (count) begin
      plan.push_back(entry);
      plan_position = plan_position + 4'd1;
    end
  endfunction

  function automatic void plan_to(input int target, input logic [15:0] enable);
    while (int'(plan_position) != target) plan_steps(1, enable);
  endfunction

  // The position restarts at 0 after a reset
  function automatic void plan_reset(input int count);
    planned_step_t entry;
    entry.reset = 1'b1;
    entry.measure = -1;
    repeat (count) begin
      entry.enable = draw_set();
      plan.push_back(entry);
    end
    plan_position = 4'd0;
  endfunction

  // Work counts, over one block with its set held for the three blocks before it
  localparam int MEASURES = 3;
  string       measure_label [MEASURES] = '{"4444", "000F", "FFFF"};
  logic [15:0] measure_set [MEASURES] = '{16'h4444, 16'h000F, 16'hFFFF};
  int          specified_outputs [MEASURES] = '{23, 44, 64};
  int          specified_products [MEASURES] = '{3, 9, 9};
  int          stage_outputs [MEASURES];
  int          twiddle_products [MEASURES];

  function automatic void plan_measure(input int measure);
    plan_to(0, measure_set[measure]);
    plan_steps(48, measure_set[measure]);
    plan_steps(16, measure_set[measure], measure);
  endfunction

  function automatic void count_work(input int measure);
    if (measure < 0) return;
    stage_outputs[measure] += int'(dut.a_pass) + int'(dut.b_pass) + int'(dut.c_pass) + int'(dut.bin_computed);
    if (dut.u_twiddle.load && dut.u_twiddle.turn_next) twiddle_products[measure]++;
  endfunction

  localparam int PAIRS = 6;
  logic [15:0] pair_old [PAIRS] = '{16'h4444, 16'h000F, 16'h0000, 16'hFFFF, 16'h4444, 16'h8421};
  logic [15:0] pair_new [PAIRS] = '{16'h000F, 16'h4444, 16'hFFFF, 16'h0000, 16'hBBBB, 16'h7BDE};

  function automatic void make_plan();
    logic [15:0] enable;

    plan_position = 4'd0;
    plan_reset(4);

    for (int measure = 0; measure < MEASURES; measure++) plan_measure(measure);

    // Named sets held for several blocks and changed at random steps
    for (int round = 0; round < 12; round++) begin
      plan_steps(16 * (2 + draw(3)) + draw(16), 16'h4444);
      plan_steps(16 * (2 + draw(3)) + draw(16), 16'h000F);
      plan_steps(16 * (2 + draw(3)) + draw(16), 16'hFFFF);
      plan_steps(16 * (2 + draw(3)) + draw(16), 16'h0000);
      plan_steps(16 * (2 + draw(3)) + draw(16), draw_set());
    end

    // A change at every position of a block, and a single step of another set at every
    // position, which only a position-15 step may take
    for (int target = 0; target < 16; target++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        plan_steps(32, pair_old[pair]);
        plan_to(target, pair_old[pair]);
        plan_steps(32, pair_new[pair]);
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        plan_steps(32, pair_old[pair]);
        plan_to(target, pair_old[pair]);
        plan_steps(1, pair_new[pair]);
        plan_steps(32, pair_old[pair]);
      end
    end

    // Resets at every position of a block
    for (int target = 0; target < 16; target++) begin
      enable = draw_set();
      plan_steps(32 + draw(16), enable);
      plan_to(target, enable);
      plan_reset(2 + draw(4));
      plan_steps(48, draw(2) ? enable | (16'h0001 << draw(16)) : 16'hFFFF);
    end

    // Random sets held for 1 to 80 steps, with an occasional reset. Every reset is followed
    // by three blocks with a channel set, so that each one is seen to restart the checks.
    while (plan.size() < 16 * (RANDOM_BLOCKS + 1000)) begin
      enable = draw_set();
      if (draw(40) == 0) begin
        plan_to(draw(16), enable);
        plan_reset(1 + draw(5));
        plan_steps(48, enable | (16'h0001 << draw(16)));
      end
      plan_steps(1 + draw(80), enable);
    end

    // flush
    plan_steps(48, 16'hFFFF);
  endfunction

  // Driver
  // Inputs change just after the rising edge and the outputs are checked at the falling edge.
  // The set of the block at position 15 is the enable sampled by the edge that ends the step,
  // and a reset clears the sets at once.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd20250611;
    errors = 0;
    epoch = 0;
    step_count = 0;
    block_count = 0;
    largest_bin = 0;
    resets = 0;
    compared_since_reset = 0;
    current = null;
    rst_n = 1'b0;
    position = 4'd0;
    position_next = 4'd0;
    channel_enable = 16'h0;
    in_re = '0;
    in_im = '0;
    make_plan();

    foreach (plan[index]) begin
      @(posedge clk);
      #1;
      channel_enable = plan[index].enable;
      if (plan[index].reset) begin
        if (rst_n) begin
          if (compared_since_reset == 0) fail("no bin was compared since the previous reset");
          resets++;
          compared_since_reset = 0;
        end
        rst_n = 1'b0;
        epoch++;
        current = null;
        position = 4'd0;
        position_next = 4'd0;
        in_re = 12'(draw(2 * LIMIT + 1) - LIMIT);
        in_im = 12'(draw(2 * LIMIT + 1) - LIMIT);
      end else begin
        rst_n = 1'b1;
        position = position_next;
        position_next = position + 4'd1;
        if (position == 4'd0) begin
          new_pattern();
          current = new();
          current.number = block_count++;
          current.epoch = epoch;
          started[step_count] = current;
        end
        in_re = 12'(pattern_re[position]);
        in_im = 12'(pattern_im[position]);
        current.u_re[position] = pattern_re[position];
        current.u_im[position] = pattern_im[position];
      end

      @(negedge clk);
      check_output();
      count_work(plan[index].measure);
      if (!plan[index].reset && position == 4'd15) begin
        fft16(current.u_re, current.u_im, current.expected_re, current.expected_im);
        current.set = plan[index].enable;
        current.taken = 1'b1;
        current = null;
      end
      if (started.exists(step_count - 64)) started.delete(step_count - 64);
      step_count++;
    end

    for (int measure = 0; measure < MEASURES; measure++) begin
      $display("FIGURE stage_outputs_%s %0d", measure_label[measure], stage_outputs[measure]);
      $display("FIGURE twiddle_products_%s %0d", measure_label[measure], twiddle_products[measure]);
      if (stage_outputs[measure] != specified_outputs[measure])
        fail($sformatf("set %s computes %0d stage outputs per block, the specification %0d",
                       measure_label[measure], stage_outputs[measure], specified_outputs[measure]));
      if (twiddle_products[measure] != specified_products[measure])
        fail($sformatf("set %s computes %0d turning twiddle products per block, the specification %0d",
                       measure_label[measure], twiddle_products[measure], specified_products[measure]));
    end
    if (compared_since_reset == 0) fail("no bin was compared after the last reset");
    if (blocks_compared < RANDOM_BLOCKS) fail($sformatf("only %0d blocks compared", blocks_compared));
    $display("fft_bench: %0d steps, %0d blocks, %0d resets, %0d computed flags checked", step_count, block_count,
             resets, flags_checked);
    $display("fft_bench: largest computed bin part %0d", largest_bin);
    if (errors == 0) begin
      $display("PASS fft_bench: %0d blocks with a set compared, %0d bins bit-exact, every computed flag as its set says",
               blocks_compared, bins_compared);
      $finish;
    end else begin
      $display("FAIL fft_bench: %0d errors over %0d blocks and %0d bins compared", errors, blocks_compared,
               bins_compared);
      $fatal(0);
    end
  end

  // watchdog
  initial begin
    #100_000_000;
    $display("FAIL fft_bench: watchdog");
    $fatal(0);
  end

endmodule
