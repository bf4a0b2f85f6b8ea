// Streaming 16-point radix-2^2 FFT, decimation in frequency, one element per step.
// Four delay-feedback butterflies of spans 8, 4, 2 and 1 with the twiddle rotation after
// the second, each followed by a register. The bins leave in bit-reversed order, and the
// element at input position p leaves the last butterfly 19 steps later. The channel set
// of a block is taken when its last element comes in and travels with it, and from then
// on only the words, products and outputs that feed a channel of that set are computed.
module acq_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         position,
  input  logic [15:0]        channel_enable,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [15:0] bin_re,
  output logic signed [15:0] bin_im,
  output logic               bin_computed
);

  logic               set_clk;
  logic [15:0]        set_previous;
  logic [15:0]        set_earlier;
  logic               a_pass;
  logic [3:0]         b_element;
  logic [3:0]         b_output;
  logic               b_store;
  logic               b_pass;
  logic               c_load;
  logic [3:0]         c_element;
  logic               c_store;
  logic               c_pass;
  logic [3:0]         d_element;
  logic [15:0]        d_set;
  logic               d_store;
  logic [15:0]        bin_set;
  logic               a_clk;
  logic               c_clk;
  logic               d_clk;
  logic signed [12:0] span8_re;
  logic signed [12:0] span8_im;
  logic signed [12:0] a_re;
  logic signed [12:0] a_im;
  logic signed [13:0] span4_re;
  logic signed [13:0] span4_im;
  logic signed [13:0] turned_re;
  logic signed [13:0] turned_im;
  logic signed [13:0] c_re;
  logic signed [13:0] c_im;
  logic signed [14:0] span2_re;
  logic signed [14:0] span2_im;
  logic signed [14:0] d_re;
  logic signed [14:0] d_im;

  // Whether an element feeds a channel of the set, judged on its top bits
  // Element e of a stage's output feeds the bins whose low bits are e's top bits reversed:
  // e[3] gives bit 0 of the bin after stage A, e[3:2] bits 0 and 1 after stage B, and so on.
  function automatic logic feeds(input logic [15:0] set, input logic [3:0] element, input int depth);
    logic [3:0] channel;
    logic       match;
    feeds = 1'b0;
    for (int k = 0; k < 16; k++) begin
      channel = 4'(k);
      match = 1'b1;
      for (int i = 0; i < depth; i++) begin
        match = match & (channel[i] == element[3 - i]);
      end
      feeds = feeds | (match & set[k]);
    end
  endfunction

  // Channel sets
  // The set of a block is taken in the step of its last element, so it is known for every
  // step from the next one on. Earlier steps of that block compute everything. The last
  // elements of a block reach stage C's output and stage D in the first steps of the block
  // after next, hence a second set.
  acq_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (position == 4'd15),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_previous <= 16'd0;
      set_earlier <= 16'd0;
    end else begin
      set_previous <= channel_enable;
      set_earlier <= set_previous;
    end
  end

  // Work of each stage in this step
  // Stage A and the first elements of stages B and C belong to the block still coming in,
  // whose set is not known yet.
  assign a_pass = position[3] | feeds(set_previous, 4'd8, 1);

  assign b_element = position + 4'd7;
  assign b_output = position + 4'd3;
  assign b_store = (position > 4'd8)
                 | (b_element[2] ? feeds(set_previous, b_element, 2) : feeds(set_previous, b_element, 1));
  assign b_pass = (position > 4'd12) | feeds(set_previous, b_output, 2);

  assign c_load = (position > 4'd13) | feeds(set_previous, position + 4'd2, 2);
  assign c_element = position + 4'd1;
  assign c_store = (position == 4'd15)
                 | (c_element[1] ? feeds(set_previous, c_element, 3) : feeds(set_previous, c_element, 2));
  assign c_pass = (position == 4'd0) ? feeds(set_earlier, 4'd15, 3) : feeds(set_previous, position - 4'd1, 3);

  assign d_element = position - 4'd2;
  assign d_set = (position > 4'd1) ? set_previous : set_earlier;
  assign d_store = d_element[0] ? feeds(d_set, d_element, 4) : feeds(d_set, d_element, 3);
  assign bin_set = (position > 4'd2) ? set_previous : set_earlier;
  assign bin_computed = feeds(bin_set, position - 4'd3, 4);

  // Stage A, span 8
  acq_fft_stage #(
    .SPAN   (8),
    .WIDTH  (12),
    .ROTATE (1'b0)
  ) u_stage_a (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (position),
    .store    (1'b1),
    .pass     (a_pass),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_re   (span8_re),
    .out_im   (span8_im)
  );

  acq_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_pass),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_re <= span8_re;
    a_im <= span8_im;
  end

  // Stage B, span 4
  acq_fft_stage #(
    .SPAN   (4),
    .WIDTH  (13),
    .ROTATE (1'b1)
  ) u_stage_b (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (b_element),
    .store    (b_store),
    .pass     (b_pass),
    .in_re    (a_re),
    .in_im    (a_im),
    .out_re   (span4_re),
    .out_im   (span4_im)
  );

  // Twiddle, which holds the stage B output register
  acq_fft_twiddle u_twiddle (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (b_output),
    .load     (b_pass),
    .in_re    (span4_re),
    .in_im    (span4_im),
    .out_re   (turned_re),
    .out_im   (turned_im)
  );

  acq_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (c_load),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_re <= turned_re;
    c_im <= turned_im;
  end

  // Stage C, span 2
  acq_fft_stage #(
    .SPAN   (2),
    .WIDTH  (14),
    .ROTATE (1'b0)
  ) u_stage_c (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (c_element),
    .store    (c_store),
    .pass     (c_pass),
    .in_re    (c_re),
    .in_im    (c_im),
    .out_re   (span2_re),
    .out_im   (span2_im)
  );

  acq_clock_gate u_d_gate (
    .clk     (clk),
    .enable  (c_pass),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_re <= span2_re;
    d_im <= span2_im;
  end

  // Stage D, span 1
  acq_fft_stage #(
    .SPAN   (1),
    .WIDTH  (15),
    .ROTATE (1'b1)
  ) u_stage_d (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (d_element),
    .store    (d_store),
    .pass     (bin_computed),
    .in_re    (d_re),
    .in_im    (d_im),
    .out_re   (bin_re),
    .out_im   (bin_im)
  );

endmodule
