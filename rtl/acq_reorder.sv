// Output stage: bin register, rounding to 12 bits and a 16-word reorder bank.
// In every step the word of the channel due at the output is read and the new bin is
// written into that same word, so the bank alternates between natural and bit-reversed
// addressing from block to block. A bin that is not shown is never loaded, rounded or
// written, and its word is marked invalid.
module acq_reorder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         position,
  input  logic               load,
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  output logic               read_valid,
  output logic [11:0]        read_i,
  output logic [11:0]        read_q
);

  localparam int WORDS = 16;
  localparam int GROUPS = WORDS / 2;

  logic               bin_clk;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic               held_valid;
  logic signed [15:0] biased_re;
  logic signed [15:0] biased_im;
  logic [11:0]        rounded_i;
  logic [11:0]        rounded_q;
  logic               reversed;
  logic [3:0]         address;
  logic [23:0]        word [WORDS];
  logic [WORDS-1:0]   word_valid;
  logic [23:0]        group_data [GROUPS];
  logic               valid_clk;

  // Bin register
  acq_clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (bin_clk)
  );

  // Bins that are not shown are held at 0 in front of it, to keep its D pins still
  always_ff @(posedge bin_clk) begin
    held_re <= bin_re & {16{load}};
    held_im <= bin_im & {16{load}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= load;
    end
  end

  // Round half up
  // No bin exceeds 11,500 for any input, so the clamp to 12 bits is never reached and is
  // not built.
  assign biased_re = held_re + 16'sd4;
  assign biased_im = held_im + 16'sd4;
  assign rounded_i = biased_re[14:3];
  assign rounded_q = biased_im[14:3];

  // Addressing flips at every block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reversed <= 1'b0;
    end else if (position == 4'd15) begin
      reversed <= ~reversed;
    end
  end

  assign address = reversed ? {position[0], position[1], position[2], position[3]} : position;

  // Reorder words, one gate per word
  // The write data reaches only the two words of the group being written and is held at 0
  // elsewhere, since a scan flop draws power on every change at its D pin, clocked or not.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_data[g] = {rounded_i, rounded_q} & {24{held_valid && (address[3:1] == 3'(g))}};
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [23:0] value;

    acq_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (held_valid && (address == 4'(w))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= group_data[w / 2];
    end

    assign word[w] = value;
  end

  // Valid flags
  // A flag only changes when a channel is enabled or disabled, so the flags are clocked
  // only when the one being written would change.
  acq_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (held_valid != word_valid[address]),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid[address] <= held_valid;
    end
  end

  // Read before the write of the same step
  assign read_valid = word_valid[address];
  assign read_i = word[address][23:12];
  assign read_q = word[address][11:0];

endmodule
