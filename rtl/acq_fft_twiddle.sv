// Twiddle rotation between the two radix-2^2 halves of the FFT
module acq_fft_twiddle (
  input  logic [3:0]         position,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  logic [3:0]         exponent;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [25:0] product_re;
  logic signed [25:0] product_im;

  // Element 8 k1 + 4 k2 + n3 turns by W^(n3 (k1 + 2 k2))
  assign exponent = position[1:0] * {position[2], position[3]};

  // 1024 cos and 1024 sin of 2 pi q / 16
  // Only q = 0, 1, 2, 3, 4, 6 and 9 occur, and the default is q = 9.
  always_comb begin
    case (exponent)
      4'd0:    cosine = 12'sd1024;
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
      4'd0:    sine = 12'sd0;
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
  assign product_re = in_re * cosine + in_im * sine + 26'sd512;
  assign product_im = in_im * cosine - in_re * sine + 26'sd512;
  assign out_re = product_re[23:10];
  assign out_im = product_im[23:10];

endmodule
