// Bit-exact arithmetic of the acquisition engine, written from the specification
package acq_model_pkg;

  localparam longint ONE = 64'sd65536;

  // rate clamp and loop correction limit
  localparam longint CORRECTION = 64'sd4096;
  localparam longint RATE_MIN = ONE + CORRECTION;
  localparam longint RATE_MAX = 64'sd98304;
  localparam logic [63:0] UNIQUE_WORD = 64'h1ACF_FC1D_2D3E_B94C;

  // rounding and saturation
  function automatic longint rnd(longint value, int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint low;
    longint high;
    low = -(64'sd1 <<< (width - 1));
    high = (64'sd1 <<< (width - 1)) - 1;
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    value = value & mask;
    if (value >>> (width - 1)) return value - (64'sd1 <<< width);
    return value;
  endfunction

  // prototype filter, first half
  function automatic int coefficient(int index);
    int half [32] = '{0, -1, -3, -7, -14, -25, -39, -55,
                      -73, -90, -104, -113, -113, -101, -74, -30,
                      35, 120, 227, 354, 501, 664, 840, 1022,
                      1207, 1387, 1556, 1709, 1838, 1941, 2011, 2047};
    if (index < 32) return half[index];
    return half[63 - index];
  endfunction

  function automatic int twiddle_cos(int q);
    int table_cos [10] = '{1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946};
    return table_cos[q];
  endfunction

  function automatic int twiddle_sin(int q);
    int table_sin [10] = '{0, 392, 724, 946, 1024, 946, 724, 392, 0, -392};
    return table_sin[q];
  endfunction

  function automatic int bit_reverse4(int value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // radix-2^2 decimation in frequency, bins returned in natural order
  function automatic void fft16(input longint u_re [16], input longint u_im [16],
                                output longint bin_re [16], output longint bin_im [16]);
    /*verilator no_inline_task*/
    longint a_re [16];
    longint a_im [16];
    longint b_re [16];
    longint b_im [16];
    longint c_re [16];
    longint c_im [16];
    longint d_re [16];
    longint d_im [16];
    longint e_re [16];
    longint e_im [16];
    longint t_re;
    longint t_im;
    int q;
    int index;

    for (int n = 0; n < 8; n++) begin
      a_re[n] = sat(u_re[n] + u_re[n + 8], 13);
      a_im[n] = sat(u_im[n] + u_im[n + 8], 13);
      a_re[n + 8] = sat(u_re[n] - u_re[n + 8], 13);
      a_im[n + 8] = sat(u_im[n] - u_im[n + 8], 13);
    end

    for (int half = 0; half < 16; half += 8) begin
      for (int n = 0; n < 4; n++) begin
        t_re = a_re[half + n + 4];
        t_im = a_im[half + n + 4];
        if (half == 8) begin
          t_re = a_im[half + n + 4];
          t_im = -a_re[half + n + 4];
        end
        b_re[half + n] = sat(a_re[half + n] + t_re, 14);
        b_im[half + n] = sat(a_im[half + n] + t_im, 14);
        b_re[half + n + 4] = sat(a_re[half + n] - t_re, 14);
        b_im[half + n + 4] = sat(a_im[half + n] - t_im, 14);
      end
    end

    for (int k1 = 0; k1 < 2; k1++) begin
      for (int k2 = 0; k2 < 2; k2++) begin
        for (int n3 = 0; n3 < 4; n3++) begin
          index = 8 * k1 + 4 * k2 + n3;
          q = n3 * (k1 + 2 * k2);
          c_re[index] = sat(rnd(b_re[index] * twiddle_cos(q) + b_im[index] * twiddle_sin(q), 10), 14);
          c_im[index] = sat(rnd(b_im[index] * twiddle_cos(q) - b_re[index] * twiddle_sin(q), 10), 14);
        end
      end
    end

    for (int g = 0; g < 16; g += 4) begin
      for (int n = 0; n < 2; n++) begin
        d_re[g + n] = sat(c_re[g + n] + c_re[g + n + 2], 15);
        d_im[g + n] = sat(c_im[g + n] + c_im[g + n + 2], 15);
        d_re[g + n + 2] = sat(c_re[g + n] - c_re[g + n + 2], 15);
        d_im[g + n + 2] = sat(c_im[g + n] - c_im[g + n + 2], 15);
      end
    end

    for (int g = 0; g < 16; g += 4) begin
      e_re[g] = sat(d_re[g] + d_re[g + 1], 16);
      e_im[g] = sat(d_im[g] + d_im[g + 1], 16);
      e_re[g + 1] = sat(d_re[g] - d_re[g + 1], 16);
      e_im[g + 1] = sat(d_im[g] - d_im[g + 1], 16);
      // -j turn of d[g+3]
      t_re = d_im[g + 3];
      t_im = -d_re[g + 3];
      e_re[g + 2] = sat(d_re[g + 2] + t_re, 16);
      e_im[g + 2] = sat(d_im[g + 2] + t_im, 16);
      e_re[g + 3] = sat(d_re[g + 2] - t_re, 16);
      e_im[g + 3] = sat(d_im[g + 2] - t_im, 16);
    end

    for (int p = 0; p < 16; p++) begin
      bin_re[bit_reverse4(p)] = e_re[p];
      bin_im[bit_reverse4(p)] = e_im[p];
    end
  endfunction

  // Polyphase filter and FFT, fed one valid sample at a time
  class channelizer_model;
    int history_i [64];
    int history_q [64];
    longint samples;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (history_i[n]) begin
        history_i[n] = 0;
        history_q[n] = 0;
      end
      samples = 0;
    endfunction

    // returns 1 at a block end with the 16 channel samples
    function bit push(int sample_i, int sample_q, output int out_i [16], output int out_q [16]);
      longint u_re [16];
      longint u_im [16];
      longint bin_re [16];
      longint bin_im [16];
      longint acc_i;
      longint acc_q;

      history_i[samples % 64] = sample_i;
      history_q[samples % 64] = sample_q;
      samples++;
      foreach (out_i[k]) begin
        out_i[k] = 0;
        out_q[k] = 0;
      end
      if (samples % 16 != 0) return 0;

      for (int n = 0; n < 16; n++) begin
        acc_i = 0;
        acc_q = 0;
        for (int t = 0; t < 4; t++) begin
          longint index;
          index = samples - 16 - 16 * t + n;
          if (index >= 0) begin
            acc_i += longint'(coefficient(16 * t + 15 - n)) * history_i[index % 64];
            acc_q += longint'(coefficient(16 * t + 15 - n)) * history_q[index % 64];
          end
        end
        u_re[n] = sat(rnd(acc_i, 11), 12);
        u_im[n] = sat(rnd(acc_q, 11), 12);
      end
      fft16(u_re, u_im, bin_re, bin_im);
      for (int k = 0; k < 16; k++) begin
        out_i[k] = int'(sat(rnd(bin_re[k], 3), 12));
        out_q[k] = int'(sat(rnd(bin_im[k], 3), 12));
      end
      return 1;
    endfunction
  endclass

  // table word
  typedef struct {
    longint frac;
    longint ontime;
    longint integ;
    longint metric;
    longint count;
  } lane_word_t;

  function automatic lane_word_t word_unpack(logic [63:0] word);
    /*verilator no_inline_task*/
    lane_word_t state;
    state.frac = longint'(word[15:0]);
    state.ontime = longint'(word[16]);
    state.integ = sign_extend(longint'(word[32:17]), 16);
    state.metric = sign_extend(longint'(word[48:33]), 16);
    state.count = longint'(word[52:49]);
    return state;
  endfunction

  function automatic logic [63:0] word_pack(lane_word_t state);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word = '0;
    word[15:0] = state.frac[15:0];
    word[16] = state.ontime[0];
    word[32:17] = state.integ[15:0];
    word[48:33] = state.metric[15:0];
    word[52:49] = state.count[3:0];
    return word;
  endfunction

  typedef struct {
    int tick;
    logic [63:0] hist;
    int phase;
  } lane_request_t;

  typedef struct {
    logic [63:0] final_word;
    int short_steps;
    int long_steps;
    int unit_steps;
    int first_correction;
    int integ_clamps_low;
    int integ_clamps_high;
  } lane_result_t;

  // One lane over one 128-sample window
  function automatic lane_result_t lane_pass(input int window_i [128], input int window_q [128],
                                             input logic [63:0] word, input longint rate,
                                             input longint lock_threshold,
                                             ref lane_request_t requests [$]);
    /*verilator no_inline_task*/
    lane_word_t state;
    lane_result_t result;
    longint pos;
    longint ontime;
    longint integ;
    longint metric;
    longint count;
    longint nominal;
    longint corr;
    longint pending_tick [$];
    longint pending_value [$];
    longint early_i;
    longint early_q;
    longint mid_i;
    longint mid_q;
    bit have_early;
    bit have_mid;
    logic [63:0] hist;
    int ndec;
    longint mu;
    longint phase;
    longint x0_i;
    longint x0_q;
    longint x1_i;
    longint x1_q;
    longint y_i;
    longint y_q;
    longint step;

    state = word_unpack(word);
    pos = state.frac;
    ontime = state.ontime;
    integ = state.integ;
    metric = state.metric;
    count = state.count;
    nominal = clamp(rate, RATE_MIN, RATE_MAX);
    corr = integ;
    have_early = 0;
    have_mid = 0;
    early_i = 0;
    early_q = 0;
    mid_i = 0;
    mid_q = 0;
    hist = '0;
    ndec = 0;
    result.short_steps = 0;
    result.long_steps = 0;
    result.unit_steps = 0;
    result.first_correction = 0;
    result.integ_clamps_low = 0;
    result.integ_clamps_high = 0;
    requests.delete();

    for (int tick = 1; tick < 128; tick++) begin
      while (pending_tick.size() > 0 && pending_tick[0] <= tick) begin
        corr = pending_value.pop_front();
        void'(pending_tick.pop_front());
      end

      if (pos >= ONE) begin
        pos -= ONE;
        continue;
      end

      // interpolant
      mu = (pos >>> 8) & 255;
      phase = pos & 16'hFFFF;
      x0_i = window_i[tick - 1];
      x0_q = window_q[tick - 1];
      x1_i = window_i[tick];
      x1_q = window_q[tick];
      y_i = sat(x0_i + rnd(mu * (x1_i - x0_i), 8), 12);
      y_q = sat(x0_q + rnd(mu * (x1_q - x0_q), 8), 12);
      step = nominal + corr;
      if (corr < 0) result.short_steps++;
      if (corr > 0) result.long_steps++;
      if (step == ONE) result.unit_steps++;
      if (step < ONE || step > RATE_MAX + CORRECTION)
        $error("lane model: step %0h outside 1.0 to 1.5625 samples", step);
      pos = pos + step - ONE;

      if (ontime == 0) begin
        mid_i = y_i;
        mid_q = y_q;
        have_mid = 1;
        ontime = 1;
        continue;
      end
      ontime = 0;

      // timing error and loop filter
      if (have_early && have_mid) begin
        longint error;
        longint scaled;
        error = mid_i * (early_i - y_i) + mid_q * (early_q - y_q);
        scaled = sat(rnd(error, 6), 16);
        integ = integ + rnd(scaled, 5);
        if (integ < -CORRECTION) result.integ_clamps_low++;
        if (integ > CORRECTION) result.integ_clamps_high++;
        integ = clamp(integ, -CORRECTION, CORRECTION);
        pending_tick.push_back(tick + 4);
        pending_value.push_back(clamp(scaled + integ, -CORRECTION, CORRECTION));
        if (result.first_correction == 0) result.first_correction = int'(pending_value[$]);
      end

      // lock metric
      if (have_mid) begin
        longint spread;
        spread = ((y_i < 0 ? -y_i : y_i) + (y_q < 0 ? -y_q : y_q))
               - ((mid_i < 0 ? -mid_i : mid_i) + (mid_q < 0 ? -mid_q : mid_q));
        metric = sat(metric + rnd(spread - metric, 4), 16);
        if (metric >= lock_threshold) count = (count + 1 > 15) ? 15 : count + 1;
        else count = 0;
      end

      // decision
      hist = {hist[61:0], (y_i < 0) ? 1'b1 : 1'b0, (y_q < 0) ? 1'b1 : 1'b0};
      if (ndec < 32) ndec++;
      early_i = y_i;
      early_q = y_q;
      have_early = 1;

      if (ndec == 32 && count >= 8) begin
        lane_request_t request;
        request.tick = tick;
        request.hist = hist;
        request.phase = int'(phase);
        requests.push_back(request);
      end
    end

    state.frac = pos & 16'hFFFF;
    state.ontime = ontime;
    state.integ = integ;
    state.metric = metric;
    state.count = count;
    result.final_word = word_pack(state);
    return result;
  endfunction

  function automatic logic [1:0] quarter_turn(logic [1:0] symbol);
    return {~symbol[0], symbol[1]};
  endfunction

  // best agreement with the unique word over the four rotations
  function automatic void correlate(input logic [63:0] hist, output int metric, output int rotation);
    /*verilator no_inline_task*/
    logic [1:0] word [32];
    int agree;
    metric = -1;
    rotation = 0;
    for (int i = 0; i < 32; i++) word[i] = UNIQUE_WORD[63 - 2 * i -: 2];
    for (int rot = 0; rot < 4; rot++) begin
      agree = 0;
      for (int i = 0; i < 32; i++) begin
        if (hist[63 - 2 * i -: 2] == word[i]) agree++;
      end
      if (agree > metric) begin
        metric = agree;
        rotation = rot;
      end
      for (int i = 0; i < 32; i++) word[i] = quarter_turn(word[i]);
    end
  endfunction

  function automatic logic [63:0] report_pack(int timestamp, int metric, int phase, int position,
                                              int rotation, int rate_index, int channel);
    /*verilator no_inline_task*/
    logic [63:0] report;
    report[63:40] = timestamp[23:0];
    report[39:33] = metric[6:0];
    report[32:17] = phase[15:0];
    report[16:10] = position[6:0];
    report[9:8] = rotation[1:0];
    report[7:4] = rate_index[3:0];
    report[3:0] = channel[3:0];
    return report;
  endfunction

  // Cross-check against the reference model's vectors
  function automatic int check_vectors(input string folder, output int compared);
    logic [63:0] stimulus [2048];
    logic [63:0] expected [2048];
    logic [63:0] cases [8192];
    channelizer_model model;
    int errors;
    int out_i [16];
    int out_q [16];
    int block;
    int position;

    errors = 0;
    compared = 0;
    foreach (stimulus[n]) stimulus[n] = '1;
    foreach (expected[n]) expected[n] = '1;
    foreach (cases[n]) cases[n] = '1;
    $readmemh({folder, "/channelizer_in.hex"}, stimulus);
    $readmemh({folder, "/channelizer_out.hex"}, expected);
    $readmemh({folder, "/lane_cases.hex"}, cases);

    // channelizer
    model = new();
    block = 0;
    for (int n = 0; n < 1024; n++) begin
      if (stimulus[2 * n] === '1) begin
        $error("vectors: channelizer stimulus ends at sample %0d", n);
        return errors + 1;
      end
      if (model.push(int'(sign_extend(longint'(stimulus[2 * n]), 10)),
                     int'(sign_extend(longint'(stimulus[2 * n + 1]), 10)), out_i, out_q)) begin
        for (int k = 0; k < 16; k++) begin
          int want_i;
          int want_q;
          want_i = int'(sign_extend(longint'(expected[2 * (16 * block + k)]), 12));
          want_q = int'(sign_extend(longint'(expected[2 * (16 * block + k) + 1]), 12));
          if (out_i[k] != want_i || out_q[k] != want_q) begin
            if (errors < 5)
              $error("vectors: channelizer block %0d bin %0d gives %0d,%0d, reference %0d,%0d",
                     block, k, out_i[k], out_q[k], want_i, want_q);
            errors++;
          end
          compared++;
        end
        block++;
      end
    end

    // lane passes and correlator
    position = 0;
    for (int index = 0; index < 24; index++) begin
      logic [63:0] word;
      longint rate;
      longint threshold;
      int count;
      int window_i [128];
      int window_q [128];
      lane_request_t requests [$];
      lane_result_t result;

      word = cases[position];
      rate = longint'(cases[position + 1]);
      threshold = sign_extend(longint'(cases[position + 2]), 16);
      // the request count is written in decimal
      count = 10 * int'(cases[position + 3][7:4]) + int'(cases[position + 3][3:0]);
      position += 4;
      for (int k = 0; k < 128; k++) begin
        window_i[k] = int'(sign_extend(longint'(cases[position + 2 * k]), 12));
        window_q[k] = int'(sign_extend(longint'(cases[position + 2 * k + 1]), 12));
      end
      position += 256;
      result = lane_pass(window_i, window_q, word, rate, threshold, requests);
      if (result.final_word !== cases[position]) begin
        $error("vectors: lane case %0d final word %016h, reference %016h",
               index, result.final_word, cases[position]);
        errors++;
      end
      compared++;
      position++;
      if (requests.size() != count) begin
        $error("vectors: lane case %0d makes %0d requests, reference %0d", index, requests.size(), count);
        errors++;
      end
      for (int r = 0; r < count; r++) begin
        int metric;
        int rotation;
        if (r < requests.size()) begin
          correlate(requests[r].hist, metric, rotation);
          if (requests[r].tick != int'(cases[position]) || requests[r].hist !== cases[position + 1]
              || requests[r].phase != int'(cases[position + 2]) || metric != int'(cases[position + 3])
              || rotation != int'(cases[position + 4])) begin
            if (errors < 5)
              $error("vectors: lane case %0d request %0d is tick %0d hist %016h phase %04h uw %0d/%0d, reference %0d %016h %04h %0d/%0d",
                     index, r, requests[r].tick, requests[r].hist, requests[r].phase, metric, rotation,
                     cases[position], cases[position + 1], cases[position + 2], cases[position + 3],
                     cases[position + 4]);
            errors++;
          end
          compared++;
        end
        position += 5;
      end
    end
    if (cases[position] !== '1) begin
      $error("vectors: lane cases continue after case 24");
      errors++;
    end
    return errors;
  endfunction

endpackage
