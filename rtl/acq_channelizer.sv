// Channelizer: polyphase filter, streaming 16-point FFT and reorder into channel order.
// Everything below the root gate moves one step per valid input sample, so a gap in
// smp_valid only stops the pipeline. The FFT computes a block only for the channels
// enabled as its last element comes in, and a bin enters the output stage 20 steps after
// its sample. The channel enable is sampled there again, so a channel disabled in flight
// is never rounded, stored or shown.
module acq_channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [15:0] channel_enable,
  output logic        chn_valid,
  output logic [3:0]  chn_index,
  output logic [11:0] chn_i,
  output logic [11:0] chn_q,
  output logic        slot_valid,
  output logic [3:0]  slot_index,
  output logic [11:0] slot_i,
  output logic [11:0] slot_q,
  output logic [23:0] slot_block
);

  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        sample_clk;
  logic        step_clk;
  logic        block_clk;
  logic        output_clk;
  logic [3:0]  position;
  logic [1:0]  row;
  logic [3:0]  next_position;
  logic [1:0]  next_row;
  logic        fill_started;
  logic        filled;
  logic        filled_next;
  logic [3:0]  bin_position;
  logic [3:0]  bin_channel;
  logic        bin_computed;
  logic        bin_load;
  logic [11:0] filter_i;
  logic [11:0] filter_q;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic        read_valid;
  logic [11:0] read_i;
  logic [11:0] read_q;

  // Sample pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // The sample word loads only with a valid sample, so that the multipliers behind it stay
  // still in gaps and in idle. The enable comes straight from the pin.
  acq_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (smp_valid),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Root gate, one tick per valid sample
  acq_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (sample_valid),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  // Sample position in its block and block number modulo 3
  assign next_position = position + 4'd1;
  assign next_row = (position != 4'd15) ? row : (row == 2'd2) ? 2'd0 : row + 2'd1;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
      row <= 2'd0;
    end else begin
      position <= next_position;
      row <= next_row;
    end
  end

  // Pipeline fill
  // Block 0 reaches the output stage in step 21, once position 4 has gone by twice.
  assign filled_next = filled | (fill_started & (position == 4'd4));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_started <= 1'b0;
      filled <= 1'b0;
    end else begin
      fill_started <= fill_started | (position == 4'd4);
      filled <= filled_next;
    end
  end

  // Polyphase filter and FFT
  acq_polyphase u_polyphase (
    .clk           (step_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row           (row),
    .next_position (next_position),
    .next_row      (next_row),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .filter_i      (filter_i),
    .filter_q      (filter_q)
  );

  acq_fft u_fft (
    .clk            (step_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .position       (position - 4'd1),
    .channel_enable (channel_enable),
    .in_re          (filter_i),
    .in_im          (filter_q),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_computed   (bin_computed)
  );

  // Output stage entry
  // The FFT leaves its bins in bit-reversed order, so the element at position p is channel
  // bitrev(p). The reorder bank reads the slots one step behind. The FFT also marks the bins
  // of the block before block 0 as computed, from words that no reset clears, so the fill
  // flag stays in the load.
  assign bin_position = position - 4'd4;
  assign slot_index = position - 4'd5;
  assign bin_channel = {bin_position[0], bin_position[1], bin_position[2], bin_position[3]};
  assign bin_load = filled_next & channel_enable[bin_channel] & bin_computed;

  acq_reorder u_reorder (
    .clk        (step_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .position   (slot_index),
    .load       (bin_load),
    .bin_re     (bin_re),
    .bin_im     (bin_im),
    .read_valid (read_valid),
    .read_i     (read_i),
    .read_q     (read_q)
  );

  // The slot leaves at 0 while it is invalid, so that the read words of disabled channels
  // do not reach the D pins of the channel and buffer write registers
  assign slot_valid = sample_valid & read_valid;
  assign slot_i = read_i & {12{slot_valid}};
  assign slot_q = read_q & {12{slot_valid}};

  // Block number of the slot being read
  // It steps at the last slot of each block, three times before block 0 is read, so it
  // leaves reset at -3.
  acq_clock_gate u_block_gate (
    .clk     (step_clk),
    .enable  (position == 4'd4),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_block <= 24'hFF_FFFD;
    end else begin
      slot_block <= slot_block + 24'd1;
    end
  end

  // Channel pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_valid <= 1'b0;
    end else begin
      chn_valid <= slot_valid;
    end
  end

  acq_clock_gate u_output_gate (
    .clk     (step_clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_index <= 4'd0;
      chn_i <= 12'd0;
      chn_q <= 12'd0;
    end else begin
      chn_index <= slot_index;
      chn_i <= slot_i;
      chn_q <= slot_q;
    end
  end

endmodule
