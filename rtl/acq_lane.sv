// Hypothesis lane: one symbol-timing loop at one candidate rate over the
// broadcast window. After the input register a tick passes four stages (NCO
// and interpolator product, interpolant, detector product with metric and
// decision, loop filter), so the correction made by tick k reaches the NCO at
// tick k + 4. The live state swaps with a staging register that the table
// sequencer fills and empties, and the hold stops the lane at its root gate.
module acq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        bcast_valid,
  input  logic [6:0]  bcast_tick,
  input  logic [11:0] bcast_i,
  input  logic [11:0] bcast_q,
  input  logic        pass_start,
  input  logic        active,
  input  logic [3:0]  candidate,
  input  logic [17:0] rate,
  input  logic [15:0] lock_threshold,
  input  logic        swap,
  input  logic        stage_load,
  input  logic [63:0] stage_word,
  output logic [63:0] final_word,
  output logic        request,
  output logic [63:0] req_hist,
  output logic [15:0] req_phase,
  output logic [6:0]  req_position,
  output logic [3:0]  req_candidate
);

  localparam int StateBits = 51;

  // Clamp a sum to the 16-bit signed range
  function automatic logic signed [15:0] clamp16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Clamp a sum to the loop correction limit of 1/16 sample
  function automatic logic signed [13:0] limit(input logic signed [16:0] value);
    if (value > 17'sd4096) begin
      return 14'sd4096;
    end
    if (value < -17'sd4096) begin
      return -14'sd4096;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [13:0] magnitude(input logic signed [11:0] value);
    logic signed [13:0] wide;
    wide = value;
    return value[11] ? -wide : wide;
  endfunction

  logic lane_clk;
  logic running;
  logic tick_valid;
  logic produce;
  logic produce_next;
  logic interp_valid;
  logic interp_ontime;
  logic symbol_valid;
  logic error_valid;
  logic metric_valid;
  logic filter_valid;
  logic have_mid;
  logic have_early;

  // Root gate
  logic root_enable;

  assign root_enable = !hold && (running || pass_start || swap);

  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= active;
    end else if (swap) begin
      running <= 1'b0;
    end
  end

  // Pass parameters
  // The rate is clamped to 0x11000..0x18000 and stored less 1.0.
  logic        pass_clk;
  logic [15:0] rate_excess;
  logic [15:0] rate_excess_next;
  logic signed [15:0] threshold;

  always_comb begin
    if (rate[17] || (rate[16] && rate[15])) begin
      rate_excess_next = 16'h8000;
    end else if (!rate[16] || (rate[15:12] == 4'h0)) begin
      rate_excess_next = 16'h1000;
    end else begin
      rate_excess_next = rate[15:0];
    end
  end

  acq_clock_gate u_pass_gate (
    .clk     (lane_clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    rate_excess <= rate_excess_next;
    threshold <= lock_threshold;
    req_candidate <= candidate;
  end

  // Lane input
  logic        input_clk;
  logic        input_enable;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic [6:0]  tick;

  assign input_enable = running && bcast_valid;

  acq_clock_gate u_input_gate (
    .clk     (lane_clk),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    last_i <= bcast_i;
    last_q <= bcast_q;
    tick <= bcast_tick;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_valid <= 1'b0;
    end else begin
      tick_valid <= input_enable && (bcast_tick != 7'd0);
    end
  end

  // Interpolator operands
  // We load x0 and x1 only for ticks that will make an interpolant, so the
  // multiplier inputs stay still on the others.
  logic        operand_clk;
  logic        operand_enable;
  logic signed [11:0] x0_i;
  logic signed [11:0] x0_q;
  logic signed [11:0] x1_i;
  logic signed [11:0] x1_q;

  assign operand_enable = input_enable && produce_next;

  acq_clock_gate u_operand_gate (
    .clk     (lane_clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x0_i <= last_i;
    x0_q <= last_q;
    x1_i <= bcast_i;
    x1_q <= bcast_q;
  end

  // Timing NCO
  // The step less one sample lies between 0 and 0x9000, because the clamped
  // rate is at least 1.0625 and the correction at least -0.0625. The 16-bit
  // sum is therefore exact without saturation, and the position stays below
  // 2.0.
  logic        nco_clk;
  logic        nco_enable;
  logic [16:0] nco_pos;
  logic        ontime;
  logic signed [13:0] corr;
  logic [15:0] step_excess;
  logic [16:0] nco_advance;
  logic [16:0] nco_after;
  logic [StateBits-1:0] staging;

  assign produce = tick_valid && !nco_pos[16];
  assign step_excess = rate_excess + {{2{corr[13]}}, corr};
  assign nco_advance = {1'b0, nco_pos[15:0]} + {1'b0, step_excess};

  always_comb begin
    if (!tick_valid) begin
      nco_after = nco_pos;
    end else if (produce) begin
      nco_after = nco_advance;
    end else begin
      nco_after = {1'b0, nco_pos[15:0]};
    end
  end

  // Taken from the next NCO value, a swap included, so the operands are
  // always those of the next tick that interpolates.
  assign produce_next = swap || !nco_after[16];
  assign nco_enable = tick_valid || swap;

  acq_clock_gate u_nco_gate (
    .clk     (lane_clk),
    .enable  (nco_enable),
    .scan_en (scan_en),
    .gclk    (nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    if (swap) begin
      nco_pos <= {1'b0, staging[15:0]};
      ontime <= staging[16];
    end else begin
      nco_pos <= nco_after;
      ontime <= ontime ^ produce;
    end
  end

  // Phase and position of an on-time interpolant
  logic        capture_clk;
  logic [15:0] ontime_phase;
  logic [6:0]  ontime_tick;

  acq_clock_gate u_capture_gate (
    .clk     (lane_clk),
    .enable  (produce && ontime),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ontime_phase <= nco_pos[15:0];
    ontime_tick <= tick;
  end

  // Interpolator product
  // The sum carries x0 and the rounding constant, so the interpolant is its
  // upper twelve bits. It always lies between x0 and x1, so we leave out
  // the saturation.
  logic        product_clk;
  logic signed [8:0]  mu;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  assign mu = {1'b0, nco_pos[15:8]};
  assign diff_i = x1_i - x0_i;
  assign diff_q = x1_q - x0_q;
  assign base_i = {x0_i, 8'h80};
  assign base_q = {x0_q, 8'h80};
  assign product_i = mu * diff_i + base_i;
  assign product_q = mu * diff_q + base_q;

  acq_clock_gate u_product_gate (
    .clk     (lane_clk),
    .enable  (produce),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    y_i <= product_i[19:8];
    y_q <= product_q[19:8];
    interp_ontime <= ontime;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= produce;
    end
  end

  // Mid-symbol interpolant
  logic        mid_clk;
  logic signed [11:0] mid_i;
  logic signed [11:0] mid_q;

  acq_clock_gate u_mid_gate (
    .clk     (lane_clk),
    .enable  (interp_valid && !interp_ontime),
    .scan_en (scan_en),
    .gclk    (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_i <= y_i;
    mid_q <= y_q;
  end

  // On-time interpolant and error
  logic        early_clk;
  logic signed [11:0] early_i;
  logic signed [11:0] early_q;
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic signed [13:0] spread;
  logic signed [13:0] spread_next;

  assign spread_next = magnitude(y_i) + magnitude(y_q) - magnitude(mid_i) - magnitude(mid_q);

  acq_clock_gate u_early_gate (
    .clk     (lane_clk),
    .enable  (interp_valid && interp_ontime),
    .scan_en (scan_en),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_i <= y_i;
    early_q <= y_q;
    error_i <= early_i - y_i;
    error_q <= early_q - y_q;
    spread <= spread_next;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_mid <= 1'b0;
      have_early <= 1'b0;
      symbol_valid <= 1'b0;
      error_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        have_mid <= 1'b0;
        have_early <= 1'b0;
      end else if (interp_valid) begin
        have_mid <= have_mid || !interp_ontime;
        have_early <= have_early || interp_ontime;
      end
      symbol_valid <= interp_valid && interp_ontime;
      error_valid <= interp_valid && interp_ontime && have_early && have_mid;
      metric_valid <= interp_valid && interp_ontime && have_mid;
    end
  end

  // Detector product
  // The rounding constant of the scaled error rides along in the sum, so we
  // keep only the bits above the six that are dropped.
  logic        detector_clk;
  logic signed [18:0] detector_sum;
  logic signed [24:0] detector_next;

  assign detector_next = mid_i * error_i + mid_q * error_q + 25'sd32;

  acq_clock_gate u_detector_gate (
    .clk     (lane_clk),
    .enable  (error_valid),
    .scan_en (scan_en),
    .gclk    (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    detector_sum <= detector_next[24:6];
  end

  // Lock metric and count
  // The metric moves a sixteenth of the way towards the spread and never
  // leaves 16 bits, so it has no saturation.
  logic        metric_clk;
  logic signed [15:0] metric;
  logic [3:0]  count;
  logic signed [16:0] metric_delta;
  logic signed [15:0] metric_next;
  logic        metric_locked;
  logic [3:0]  count_next;

  assign metric_delta = spread - metric + 17'sd8;
  assign metric_next = metric + 16'(metric_delta >>> 4);
  assign metric_locked = (metric_next >= threshold);

  always_comb begin
    if (!metric_locked) begin
      count_next = 4'd0;
    end else if (count == 4'd15) begin
      count_next = 4'd15;
    end else begin
      count_next = count + 4'd1;
    end
  end

  acq_clock_gate u_metric_gate (
    .clk     (lane_clk),
    .enable  (metric_valid || swap),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (swap) begin
      metric <= staging[46:31];
      count <= staging[50:47];
    end else begin
      metric <= metric_next;
      count <= count_next;
    end
  end

  // Decision history
  // We do not clear the history at pass start, because a request waits for
  // 32 decisions of the pass, which fill all 64 bits.
  logic        decision_clk;
  logic [4:0]  decisions;
  logic [3:0]  count_after;

  assign count_after = metric_valid ? count_next : count;

  acq_clock_gate u_decision_gate (
    .clk     (lane_clk),
    .enable  (symbol_valid || pass_start),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    req_hist <= {req_hist[61:0], early_i[11], early_q[11]};
    req_phase <= ontime_phase;
    req_position <= ontime_tick;
    if (pass_start) begin
      decisions <= 5'd0;
    end else if (decisions != 5'd31) begin
      decisions <= decisions + 5'd1;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      request <= symbol_valid && (decisions == 5'd31) && count_after[3];
      filter_valid <= error_valid;
    end
  end

  // Loop filter
  logic        integ_clk;
  logic        corr_clk;
  logic signed [13:0] integ;
  logic signed [15:0] scaled;
  logic signed [1:0]  round_up;
  logic signed [16:0] integ_sum;
  logic signed [16:0] corr_sum;
  logic signed [13:0] integ_next;
  logic signed [13:0] corr_next;

  // Rounding by 5 bits adds the last bit shifted out
  assign scaled = clamp16(detector_sum);
  assign round_up = {1'b0, scaled[4]};
  assign integ_sum = integ + (scaled >>> 5) + round_up;
  assign integ_next = limit(integ_sum);
  assign corr_sum = scaled + integ_next;
  assign corr_next = limit(corr_sum);

  acq_clock_gate u_integ_gate (
    .clk     (lane_clk),
    .enable  (filter_valid || swap),
    .scan_en (scan_en),
    .gclk    (integ_clk)
  );

  always_ff @(posedge integ_clk) begin
    if (swap) begin
      integ <= staging[30:17];
    end else begin
      integ <= integ_next;
    end
  end

  acq_clock_gate u_corr_gate (
    .clk     (lane_clk),
    .enable  (filter_valid || pass_start),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (pass_start) begin
      corr <= integ;
    end else begin
      corr <= corr_next;
    end
  end

  // Staging register
  // Its gate hangs on the free clock, so a load goes ahead in a held cycle.
  // That is harmless, because a held load is repeated with the same word,
  // and a swap never meets a hold. The integrator never leaves +-0x1000, so
  // we keep 14 of its 16 bits in the table word and restore the top two
  // from its sign.
  logic        staging_clk;

  acq_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (stage_load || swap),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (swap) begin
      staging <= {count, metric, integ, ontime, nco_pos[15:0]};
    end else begin
      staging <= {stage_word[52:33], stage_word[30:0]};
    end
  end

  assign final_word = {11'd0, staging[50:31], {2{staging[30]}}, staging[30:0]};

endmodule
