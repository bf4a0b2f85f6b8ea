// Streaming 16-point radix-2^2 FFT, decimation in frequency, one element per step.
// Four delay-feedback butterflies of spans 8, 4, 2 and 1 with the twiddle rotation after
// the second, each followed by a register. The bins leave in bit-reversed order, and the
// element at input position p leaves the last butterfly 19 steps later.
module acq_fft (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [3:0]         position,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [15:0] bin_re,
  output logic signed [15:0] bin_im
);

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

  // Stage A, span 8
  acq_fft_stage #(
    .SPAN   (8),
    .WIDTH  (12),
    .ROTATE (1'b0)
  ) u_stage_a (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (position),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_re   (span8_re),
    .out_im   (span8_im)
  );

  always_ff @(posedge clk) begin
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
    .position (position + 4'd7),
    .in_re    (a_re),
    .in_im    (a_im),
    .out_re   (span4_re),
    .out_im   (span4_im)
  );

  // Twiddle, which holds the stage B output register
  acq_fft_twiddle u_twiddle (
    .clk      (clk),
    .scan_en  (scan_en),
    .position (position + 4'd3),
    .in_re    (span4_re),
    .in_im    (span4_im),
    .out_re   (turned_re),
    .out_im   (turned_im)
  );

  always_ff @(posedge clk) begin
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
    .position (position + 4'd1),
    .in_re    (c_re),
    .in_im    (c_im),
    .out_re   (span2_re),
    .out_im   (span2_im)
  );

  always_ff @(posedge clk) begin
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
    .position (position + 4'd14),
    .in_re    (d_re),
    .in_im    (d_im),
    .out_re   (bin_re),
    .out_im   (bin_im)
  );

endmodule
