// Radix-2 single-path delay-feedback butterfly of the FFT, with an optional -j turn.
// In the first half of each group of 2*SPAN elements the input is stored and the
// difference kept from the previous group leaves. In the second half the sum leaves and
// the difference goes into the same word, so one word is written per step. The caller
// says in each step whether the word is written and whether the output is used, and the
// adders and the output are held at 0 when nothing needs them.
module acq_fft_stage #(
  parameter int SPAN = 8,
  parameter int WIDTH = 12,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [3:0]              position,
  input  logic                    store,
  input  logic                    pass,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int ADDRESS_BITS = $clog2(SPAN);

  logic                  compute;
  logic                  rotate;
  logic                  active;
  logic signed [WIDTH:0] stored_re;
  logic signed [WIDTH:0] stored_im;
  logic signed [WIDTH:0] turned_re;
  logic signed [WIDTH:0] turned_im;
  logic signed [WIDTH:0] left_re;
  logic signed [WIDTH:0] left_im;
  logic signed [WIDTH:0] right_re;
  logic signed [WIDTH:0] right_im;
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
  assign turned_re = rotate ? (WIDTH + 1)'(in_im) : (WIDTH + 1)'(in_re);
  assign turned_im = rotate ? -(WIDTH + 1)'(in_re) : (WIDTH + 1)'(in_im);

  // Operand isolation
  // The adders only serve the second half, and only when the sum leaves or the difference
  // is stored.
  assign active = compute & (pass | store);
  assign left_re = stored_re & {(WIDTH + 1){active}};
  assign left_im = stored_im & {(WIDTH + 1){active}};
  assign right_re = turned_re & {(WIDTH + 1){active}};
  assign right_im = turned_im & {(WIDTH + 1){active}};

  // Butterfly
  // The stored word holds an input of WIDTH bits whenever a sum is formed, so one more bit
  // always holds the result and no clamp is needed.
  assign sum_re = left_re + right_re;
  assign sum_im = left_im + right_im;
  assign difference_re = left_re - right_re;
  assign difference_im = left_im - right_im;

  assign out_re = (compute ? sum_re : stored_re) & {(WIDTH + 1){pass}};
  assign out_im = (compute ? sum_im : stored_im) & {(WIDTH + 1){pass}};
  assign next_re = compute ? difference_re : (WIDTH + 1)'(in_re);
  assign next_im = compute ? difference_im : (WIDTH + 1)'(in_im);

  // Feedback words
  if (SPAN == 1) begin : g_single
    logic                  word_clk;
    logic signed [WIDTH:0] word_re;
    logic signed [WIDTH:0] word_im;

    acq_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    // No hold at D, since in most steps without a write the input register holds and the
    // adders are at 0
    always_ff @(posedge word_clk) begin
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

      assign word_select = store && (address == ADDRESS_BITS'(w));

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
