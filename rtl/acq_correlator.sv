// Unique-word correlator. The first stage counts the symbols of the granted
// history that agree with the unique word under rotations 0 to 2, and the
// second takes the count of rotation 3 from the rest, picks the best,
// compares it with the pass's threshold and registers the report. Each lane
// reports at most once per pass.
module acq_correlator #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              new_pass,
  input  logic              rec_valid,
  input  logic [LANES-1:0]  rec_lane,
  input  logic [63:0]       rec_hist,
  input  logic [15:0]       rec_phase,
  input  logic [6:0]        rec_position,
  input  logic [3:0]        rec_candidate,
  input  logic [3:0]        rec_channel,
  input  logic [23:0]       rec_timestamp,
  input  logic [6:0]        rec_uw_threshold,
  output logic              push,
  output logic [63:0]       push_data
);

  localparam logic [63:0] UniqueWord = 64'h1ACF_FC1D_2D3E_B94C;

  // Quarter turn of every symbol, {bI, bQ} to {~bQ, bI}
  function automatic logic [63:0] turn(input logic [63:0] word);
    logic [63:0] turned;
    for (int symbol = 0; symbol < 32; symbol++) begin
      turned[2*symbol + 1] = !word[2*symbol];
      turned[2*symbol] = word[2*symbol + 1];
    end
    return turned;
  endfunction

  localparam logic [63:0] Turned1 = turn(UniqueWord);
  localparam logic [63:0] Turned2 = turn(Turned1);

  function automatic logic [5:0] agreements(input logic [63:0] hist, input logic [63:0] word);
    logic [5:0] total;
    total = '0;
    for (int symbol = 0; symbol < 32; symbol++) begin
      total = total + 6'(hist[2*symbol +: 2] == word[2*symbol +: 2]);
    end
    return total;
  endfunction

  logic       stage_valid;
  logic [LANES-1:0] reported;

  // Root gate
  logic correlator_clk;
  logic root_enable;

  assign root_enable = rec_valid || stage_valid || push || new_pass;

  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (correlator_clk)
  );

  // Agreement counts
  logic             count_clk;
  logic [5:0]       count0;
  logic [5:0]       count1;
  logic [5:0]       count2;
  logic [LANES-1:0] stage_lane;
  logic [15:0]      stage_phase;
  logic [6:0]       stage_position;
  logic [3:0]       stage_candidate;
  logic [3:0]       stage_channel;
  logic [23:0]      stage_timestamp;
  logic [6:0]       stage_threshold;

  acq_clock_gate u_count_gate (
    .clk     (correlator_clk),
    .enable  (rec_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count0 <= agreements(rec_hist, UniqueWord);
    count1 <= agreements(rec_hist, Turned1);
    count2 <= agreements(rec_hist, Turned2);
    stage_lane <= rec_lane;
    stage_phase <= rec_phase;
    stage_position <= rec_position;
    stage_candidate <= rec_candidate;
    stage_channel <= rec_channel;
    stage_timestamp <= rec_timestamp;
    stage_threshold <= rec_uw_threshold;
  end

  // Best rotation
  // Each history symbol matches the word under exactly one rotation, so
  // the four counts add up to 32. Ties go to the lower rotation.
  logic [5:0] count3;
  logic [5:0] best_low;
  logic [5:0] best_high;
  logic [5:0] best;
  logic [1:0] rotation;
  logic       low_pick;
  logic       high_pick;
  logic       report;

  assign count3 = 6'd32 - count0 - count1 - count2;
  assign low_pick = (count1 > count0);
  assign high_pick = (count3 > count2);
  assign best_low = low_pick ? count1 : count0;
  assign best_high = high_pick ? count3 : count2;

  always_comb begin
    if (best_high > best_low) begin
      best = best_high;
      rotation = {1'b1, high_pick};
    end else begin
      best = best_low;
      rotation = {1'b0, low_pick};
    end
  end

  // Report flags
  // The flags clear when the next pass starts. The last record of a pass is
  // decided by its step 137, so it never meets the flags of the next one.
  assign report = stage_valid && ({1'b0, best} >= stage_threshold) && ((stage_lane & reported) == '0);

  always_ff @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      push <= 1'b0;
      reported <= '0;
    end else begin
      stage_valid <= rec_valid;
      push <= report;
      if (new_pass) begin
        reported <= '0;
      end else if (report) begin
        reported <= reported | stage_lane;
      end
    end
  end

  // Report
  logic report_clk;

  acq_clock_gate u_report_gate (
    .clk     (correlator_clk),
    .enable  (report),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    push_data <= {stage_timestamp, {1'b0, best}, stage_phase, stage_position, rotation,
                  stage_candidate, stage_channel};
  end

endmodule
