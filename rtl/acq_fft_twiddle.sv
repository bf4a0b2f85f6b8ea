// Twiddle rotation between the two radix-2^2 halves of the FFT, with the register in front of
// it. Seven of the sixteen elements of a block turn by W^0 and pass unchanged, so they load a
// register of their own. The multiplier operands and the exponent keep the last element that
// turned, and the multipliers only move for the other nine, and only when the element is used.
module acq_fft_twiddle (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [3:0]         position,
  input  logic               load,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  logic [3:0]         exponent_next;
  logic               turn_next;
  logic               pass_clk;
  logic               turn_clk;
  logic               turning;
  logic signed [13:0] pass_re;
  logic signed [13:0] pass_im;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic [3:0]         exponent;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [25:0] product_re;
  logic signed [25:0] product_im;

  // Element 8 k1 + 4 k2 + n3 turns by W^(n3 (k1 + 2 k2))
  // The position is that of the element being loaded.
  assign exponent_next = position[1:0] * {position[2], position[3]};
  assign turn_next = exponent_next != 4'd0;

  // Held with the registers, so that the output stays still between loads
  always_ff @(posedge clk) begin
    if (load) begin
      turning <= turn_next;
    end
  end

  // Input registers
  // Each also holds its own value at D while the other one loads, to keep its D pins still.
  acq_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (load && !turn_next),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (load && !turn_next) begin
      pass_re <= in_re;
      pass_im <= in_im;
    end
  end

  acq_clock_gate u_turn_gate (
    .clk     (clk),
    .enable  (load && turn_next),
    .scan_en (scan_en),
    .gclk    (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (load && turn_next) begin
      operand_re <= in_re;
      operand_im <= in_im;
      exponent <= exponent_next;
    end
  end

  // 1024 cos and 1024 sin of 2 pi q / 16
  // Only q = 1, 2, 3, 4, 6 and 9 turn, and the default is q = 9.
  always_comb begin
    case (exponent)
      4'd1:    cosine = 12'sd946;
      4'd2:    cosine = 12'sd724;
      4'd3:    cosine = 12'sd392;
      4'd4:    cosine = 12'sd0;
      4'd6:    cosine = -12'sd724;
      default: cosine = -12'sd946;
    endcase
  end

  always_comb begin
    case (exponent)
      4'd1:    sine = 12'sd392;
      4'd2:    sine = 12'sd724;
      4'd3:    sine = 12'sd946;
      4'd4:    sine = 12'sd1024;
      4'd6:    sine = 12'sd724;
      default: sine = -12'sd392;
    endcase
  end

  // (re + j im) (cos - j sin), rounded
  // The filter keeps its outputs within +-590, so the inputs here stay below 2,400 and the
  // results below 3,400. The clamp to 14 bits is never reached and is not built.
  assign product_re = operand_re * cosine + operand_im * sine + 26'sd512;
  assign product_im = operand_im * cosine - operand_re * sine + 26'sd512;
  assign out_re = turning ? product_re[23:10] : pass_re;
  assign out_im = turning ? product_im[23:10] : pass_im;

endmodule
