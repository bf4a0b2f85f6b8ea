// Radix-2 single-path delay-feedback butterfly of the FFT, with an optional -j turn.
// In the first half of each group of 2*SPAN elements the input is stored and the
// difference kept from the previous group leaves. In the second half the sum leaves and
// the difference goes into the same word, so one word is written per step.
module acq_fft_stage #(
  parameter int SPAN = 8,
  parameter int WIDTH = 12,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [3:0]              position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int ADDRESS_BITS = $clog2(SPAN);

  logic                  compute;
  logic                  rotate;
  logic signed [WIDTH:0] stored_re;
  logic signed [WIDTH:0] stored_im;
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  logic signed [WIDTH:0] next_re;
  logic signed [WIDTH:0] next_im;

  assign compute = position[ADDRESS_BITS];

  // The -j turn applies in every second group of 2*SPAN elements
  if (ROTATE) begin : g_rotate
    assign rotate = position[ADDRESS_BITS + 1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // -j (a + jb) = b - ja
  assign operand_re = rotate ? (WIDTH + 1)'(in_im) : (WIDTH + 1)'(in_re);
  assign operand_im = rotate ? -(WIDTH + 1)'(in_re) : (WIDTH + 1)'(in_im);

  // Butterfly
  // The stored word holds an input of WIDTH bits whenever a sum is formed, so one more bit
  // always holds the result and no clamp is needed.
  assign sum_re = stored_re + operand_re;
  assign sum_im = stored_im + operand_im;
  assign difference_re = stored_re - operand_re;
  assign difference_im = stored_im - operand_im;

  assign out_re = compute ? sum_re : stored_re;
  assign out_im = compute ? sum_im : stored_im;
  assign next_re = compute ? difference_re : (WIDTH + 1)'(in_re);
  assign next_im = compute ? difference_im : (WIDTH + 1)'(in_im);

  // Feedback words
  if (SPAN == 1) begin : g_single
    logic signed [WIDTH:0] word_re;
    logic signed [WIDTH:0] word_im;

    always_ff @(posedge clk) begin
      word_re <= next_re;
      word_im <= next_im;
    end

    assign stored_re = word_re;
    assign stored_im = word_im;
  end else begin : g_bank
    logic signed [WIDTH:0]   word_re [SPAN];
    logic signed [WIDTH:0]   word_im [SPAN];
    logic [ADDRESS_BITS-1:0] address;

    assign address = position[ADDRESS_BITS-1:0];

    // A word takes the new value only in its own step and holds its own value at D otherwise,
    // so that its D pins stay still while the other words are written.
    for (genvar w = 0; w < SPAN; w++) begin : g_word
      logic                  word_clk;
      logic                  word_select;
      logic signed [WIDTH:0] value_re;
      logic signed [WIDTH:0] value_im;

      assign word_select = address == ADDRESS_BITS'(w);

      acq_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (word_select),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (word_select) begin
          value_re <= next_re;
          value_im <= next_im;
        end
      end

      assign word_re[w] = value_re;
      assign word_im[w] = value_im;
    end

    assign stored_re = word_re[address];
    assign stored_im = word_im[address];
  end

endmodule
