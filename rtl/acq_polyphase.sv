// Polyphase filter: 16 branches of 4 taps over a 48-word delay line.
// The delay line is three rows of 16 words, one row per block modulo 3, and a sample is
// written over the word of its branch three blocks back after that word is read. The rows
// therefore rotate through the taps, and each row's multipliers take the coefficient of
// the tap that the row holds in this block.
module acq_polyphase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  row,
  input  logic [3:0]  next_position,
  input  logic [1:0]  next_row,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  output logic [11:0] filter_i,
  output logic [11:0] filter_q
);

  localparam int ROWS = 3;
  localparam int BRANCHES = 16;
  localparam int GROUPS = 8;
  localparam int GROUP_WORDS = BRANCHES / GROUPS;

  logic [19:0]         delay_word [ROWS][BRANCHES];
  logic [19:0]         older_word [ROWS];
  logic [BRANCHES-1:0] branch_select;
  logic [GROUPS-1:0]   group_select;
  logic signed [7:0]   coefficient_new;
  logic signed [11:0]  coefficient_row [ROWS];
  logic signed [21:0]  pair0_i;
  logic signed [21:0]  pair0_q;
  logic signed [21:0]  pair1_i;
  logic signed [21:0]  pair1_q;
  logic signed [22:0]  sum_i;
  logic signed [22:0]  sum_q;

  // Prototype filter, first half (c[63 - l] = c[l])
  function automatic logic signed [11:0] coefficient(input logic [5:0] index);
    logic [4:0] half_index;
    half_index = index[5] ? ~index[4:0] : index[4:0];
    case (half_index)
      5'd0:    coefficient = 12'sd0;
      5'd1:    coefficient = -12'sd1;
      5'd2:    coefficient = -12'sd3;
      5'd3:    coefficient = -12'sd7;
      5'd4:    coefficient = -12'sd14;
      5'd5:    coefficient = -12'sd25;
      5'd6:    coefficient = -12'sd39;
      5'd7:    coefficient = -12'sd55;
      5'd8:    coefficient = -12'sd73;
      5'd9:    coefficient = -12'sd90;
      5'd10:   coefficient = -12'sd104;
      5'd11:   coefficient = -12'sd113;
      5'd12:   coefficient = -12'sd113;
      5'd13:   coefficient = -12'sd101;
      5'd14:   coefficient = -12'sd74;
      5'd15:   coefficient = -12'sd30;
      5'd16:   coefficient = 12'sd35;
      5'd17:   coefficient = 12'sd120;
      5'd18:   coefficient = 12'sd227;
      5'd19:   coefficient = 12'sd354;
      5'd20:   coefficient = 12'sd501;
      5'd21:   coefficient = 12'sd664;
      5'd22:   coefficient = 12'sd840;
      5'd23:   coefficient = 12'sd1022;
      5'd24:   coefficient = 12'sd1207;
      5'd25:   coefficient = 12'sd1387;
      5'd26:   coefficient = 12'sd1556;
      5'd27:   coefficient = 12'sd1709;
      5'd28:   coefficient = 12'sd1838;
      5'd29:   coefficient = 12'sd1941;
      5'd30:   coefficient = 12'sd2011;
      default: coefficient = 12'sd2047;
    endcase
  endfunction

  // Tap held by a row: blocks m-1 and m-2 in the rows behind the current one, and
  // block m-3 in the current row until the new sample replaces it
  function automatic logic [1:0] tap_of_row(input logic [1:0] current, input logic [1:0] index);
    logic [2:0] distance;
    distance = {1'b0, current} + 3'd3 - {1'b0, index};
    tap_of_row = (distance >= 3'd4) ? 2'(distance - 3'd3) : distance[1:0];
  endfunction

  // Delay line, one gate per word
  // The write data reaches only the two words of the group being written and is held at 0
  // elsewhere. The clocks of the words are gated either way, but a scan flop draws power on
  // every change at its D pin, clocked or not.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_select
    assign group_select[g] = |branch_select[GROUP_WORDS*g +: GROUP_WORDS];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [19:0] row_data;
    logic [19:0] group_data [GROUPS];

    assign row_data = {sample_i, sample_q} & {20{row == 2'(r)}};

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_data[g] = row_data & {20{group_select[g]}};
    end

    for (genvar n = 0; n < BRANCHES; n++) begin : g_branch
      logic        word_clk;
      logic [19:0] sample;

      acq_clock_gate u_word_gate (
        .clk     (clk),
        .enable  ((row == 2'(r)) && branch_select[n]),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          sample <= 20'd0;
        end else begin
          sample <= group_data[n / GROUP_WORDS];
        end
      end

      assign delay_word[r][n] = sample;
    end

    // One-hot select, so that no decoder sits in front of the multipliers
    always_comb begin
      older_word[r] = 20'd0;
      for (int n = 0; n < BRANCHES; n++) begin
        older_word[r] = older_word[r] | (delay_word[r][n] & {20{branch_select[n]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_select <= 16'd1;
    end else begin
      branch_select <= 16'd1 << next_position;
    end
  end

  // Coefficients
  // They are looked up one step ahead to keep the table off the multiplier path, so the
  // reset loads those of position 0 in row 0. Tap t of branch n has c[16t + 15 - n]. Tap 0
  // only takes c[0] to c[15], which lie between -113 and 0, so its multipliers are 8 bits wide.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_new <= 8'(coefficient(6'd15));
    end else begin
      coefficient_new <= 8'(coefficient({2'd0, ~next_position}));
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_coefficient
    logic signed [11:0] value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= coefficient({tap_of_row(2'd0, 2'(r)), 4'hF});
      end else begin
        value <= coefficient({tap_of_row(next_row, 2'(r)), ~next_position});
      end
    end

    assign coefficient_row[r] = value;
  end

  // Products, summed in pairs
  always_ff @(posedge clk) begin
    pair0_i <= signed'(sample_i) * coefficient_new
             + signed'(older_word[0][19:10]) * coefficient_row[0];
    pair0_q <= signed'(sample_q) * coefficient_new
             + signed'(older_word[0][9:0]) * coefficient_row[0];
    pair1_i <= signed'(older_word[1][19:10]) * coefficient_row[1]
             + signed'(older_word[2][19:10]) * coefficient_row[2];
    pair1_q <= signed'(older_word[1][9:0]) * coefficient_row[1]
             + signed'(older_word[2][9:0]) * coefficient_row[2];
  end

  // Round to 12 bits
  // No branch has more than 2357 in absolute coefficients, so the result stays within
  // +-590 and the clamp to 12 bits is never reached.
  assign sum_i = pair0_i + pair1_i + 23'sd1024;
  assign sum_q = pair0_q + pair1_q + 23'sd1024;
  assign filter_i = sum_i[22:11];
  assign filter_q = sum_q[22:11];

endmodule
