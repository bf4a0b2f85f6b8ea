// Round-robin arbiter of the lanes' correlator requests. The request flags
// live here, on a clock that the hold never stops. A flag is set only in a
// cycle without hold and cleared by its grant, and two or more set flags
// assert the hold. The grant loads the winner's record into the
// correlator's input register in the same cycle.
module acq_arbiter #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     request,
  input  logic [LANES*64-1:0]  req_hist,
  input  logic [LANES*16-1:0]  req_phase,
  input  logic [LANES*7-1:0]   req_position,
  input  logic [LANES*4-1:0]   req_candidate,
  input  logic [3:0]           pass_channel,
  input  logic [23:0]          pass_timestamp,
  input  logic [6:0]           pass_uw_threshold,
  input  logic                 pass_tag,
  output logic                 hold,
  output logic                 new_pass,
  output logic                 rec_valid,
  output logic [LANES-1:0]     rec_lane,
  output logic [63:0]          rec_hist,
  output logic [15:0]          rec_phase,
  output logic [6:0]           rec_position,
  output logic [3:0]           rec_candidate,
  output logic [3:0]           rec_channel,
  output logic [23:0]          rec_timestamp,
  output logic [6:0]           rec_uw_threshold
);

  logic [LANES-1:0] flags;
  logic [LANES-1:0] last_grant;
  logic [LANES-1:0] grant;
  logic             tag_seen;

  // Root gate
  // The pass tag toggles at every pass start, which new_pass tells the
  // correlator in that cycle.
  logic arbiter_clk;
  logic root_enable;

  assign new_pass = (pass_tag != tag_seen);
  assign root_enable = (request != '0) || (flags != '0) || rec_valid || new_pass;

  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (arbiter_clk)
  );

  // Grant and hold
  // The lanes after the last one granted come first, then the others, and
  // the lowest set flag of the chosen group wins.
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] late_flags;
  logic [LANES-1:0] candidates;

  always_comb begin
    after_last[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      after_last[lane] = after_last[lane - 1] || last_grant[lane - 1];
    end
  end

  assign late_flags = flags & after_last;
  assign candidates = (late_flags != '0) ? late_flags : flags;
  assign grant = candidates & (~candidates + 1'b1);
  assign hold = ((flags & (flags - 1'b1)) != '0);

  always_ff @(posedge arbiter_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      last_grant <= {1'b1, {(LANES - 1){1'b0}}};
      rec_valid <= 1'b0;
      tag_seen <= 1'b0;
    end else begin
      flags <= (flags & ~grant) | (hold ? '0 : request);
      if (flags != '0) begin
        last_grant <= grant;
      end
      rec_valid <= (flags != '0);
      tag_seen <= pass_tag;
    end
  end

  // Record of the winner
  logic        record_clk;
  logic [63:0] hist_pick;
  logic [15:0] phase_pick;
  logic [6:0]  position_pick;
  logic [3:0]  candidate_pick;

  always_comb begin
    hist_pick = '0;
    phase_pick = '0;
    position_pick = '0;
    candidate_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hist_pick = hist_pick | (req_hist[lane*64 +: 64] & {64{grant[lane]}});
      phase_pick = phase_pick | (req_phase[lane*16 +: 16] & {16{grant[lane]}});
      position_pick = position_pick | (req_position[lane*7 +: 7] & {7{grant[lane]}});
      candidate_pick = candidate_pick | (req_candidate[lane*4 +: 4] & {4{grant[lane]}});
    end
  end

  acq_clock_gate u_record_gate (
    .clk     (arbiter_clk),
    .enable  (flags != '0),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_lane <= grant;
    rec_hist <= hist_pick;
    rec_phase <= phase_pick;
    rec_position <= position_pick;
    rec_candidate <= candidate_pick;
    rec_channel <= pass_channel;
    rec_timestamp <= pass_timestamp;
    rec_uw_threshold <= pass_uw_threshold;
  end

endmodule
