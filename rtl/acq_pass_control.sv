// Visit and pass scheduler. It counts the samples of every channel, selects
// eligible channels in round-robin order, and runs each pass through steps 0
// to 137, freezing the step while the arbiter holds. The table sequencer
// below it writes the final lane states back after each swap and prefetches
// the next pass's words into lane staging while the window runs.
module acq_pass_control #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  input  logic                 run,
  input  logic [15:0]          channel_enable,
  input  logic [LANES-1:0]     lane_enable,
  input  logic [15:0]          lock_threshold,
  input  logic [6:0]           uw_threshold,
  input  logic [16*18-1:0]     rates,

  input  logic                 chn_valid,
  input  logic [3:0]           chn_index,
  input  logic                 slot_valid,
  input  logic [3:0]           slot_index,
  input  logic [23:0]          slot_block,

  output logic                 pass_start,
  output logic [LANES-1:0]     lane_active,
  output logic [LANES*4-1:0]   lane_candidate,
  output logic [LANES*18-1:0]  lane_rate,
  output logic [15:0]          pass_lock_threshold,
  output logic [3:0]           pass_channel,
  output logic [23:0]          pass_timestamp,
  output logic [6:0]           pass_uw_threshold,
  output logic                 pass_tag,
  output logic                 swap,
  output logic [LANES-1:0]     stage_load,
  output logic [63:0]          stage_word,
  input  logic [LANES*64-1:0]  final_word,
  output logic                 sweep_busy,
  output logic                 visit_active,

  output logic                 window_wake,
  output logic                 window_start,
  output logic [3:0]           window_channel,
  output logic                 window_first,
  output logic                 window_last
);

  logic             awake;
  logic             control_clk;
  logic             step_clk;
  logic             visit_clk;
  logic             pass_clk;
  logic             threshold_clk;
  logic             recent_clk;
  logic             newest_clk;

  logic [7:0]       sample_count [16];
  logic [7:0]       counted;
  logic             visit_begins;
  logic [15:0]      cleared;
  logic [15:0]      eligible;

  logic [3:0]       previous_channel;
  logic [15:0]      upper_channels;
  logic [3:0]       selected;
  logic             idle;
  logic             select;

  logic             more_passes;
  logic [3:0]       visit_channel;
  logic [LANES-1:0] visit_lanes;
  logic [4:0]       visit_base;
  logic [5:0]       next_base;
  logic             start_last;
  logic [2:0]       start_countdown;
  logic [2:0]       countdown;
  logic             due;
  logic             start_next;

  logic             in_pass;
  logic [7:0]       step;
  logic             advance;
  logic             at_step16;
  logic             pass_ending;
  logic [3:0]       pass_base;
  logic [LANES-1:0] pass_lanes;
  logic             pass_last;

  logic [23:0]      recent_block;
  logic [3:0]       recent_index;
  logic [23:0]      newest_block;
  logic             newest_behind;

  logic             clear_busy;
  logic             writeback_busy;

  logic [17:0]      rate_table [16];
  logic [2:0]       rank;
  logic [4:0]       candidate_sum;

  function automatic logic [3:0] lowest_index(input logic [15:0] vector);
    lowest_index = '0;
    for (int c = 15; c >= 0; c--) begin
      if (vector[c]) begin
        lowest_index = 4'(c);
      end
    end
  endfunction

  function automatic logic [2:0] lane_total(input logic [LANES-1:0] lanes);
    lane_total = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_total = lane_total + 3'(lanes[i]);
    end
  endfunction

  // Root gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
    end else begin
      awake <= (|channel_enable) | more_passes | in_pass | sweep_busy | clear_busy | writeback_busy | (countdown != 3'd0);
    end
  end

  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (awake),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // Sample counts since the enable or the start of the last visit
  assign counted = sample_count[chn_index] + 8'd1;
  assign visit_begins = pass_start & (pass_base == 4'd0);

  for (genvar c = 0; c < 16; c++) begin : g_count
    logic       gclk;
    logic       count_event;
    logic       restart;
    logic [7:0] count;

    assign count_event = chn_valid & (chn_index == 4'(c)) & channel_enable[c] & ~count[7];
    assign restart = (visit_begins & (pass_channel == 4'(c))) | (~channel_enable[c] & (|count));

    acq_clock_gate u_gate (
      .clk     (control_clk),
      .enable  (count_event | restart),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= restart ? 8'd0 : counted;
      end
    end

    assign sample_count[c] = count;
    assign eligible[c] = channel_enable[c] & cleared[c] & count[7];
  end

  // Selection. During the sweep after reset no channel has been cleared,
  // so nothing is eligible before the sweep ends.
  assign advance = in_pass & ~hold;
  assign at_step16 = advance & (step == 8'd16);
  assign pass_ending = advance & (step == 8'd137);
  assign idle = ~more_passes & ~in_pass & (countdown == 3'd0);
  assign select = (idle | (at_step16 & pass_last)) & run & (|lane_enable) & (|eligible);

  assign upper_channels = 16'hFFFE << previous_channel;
  assign selected = (|(eligible & upper_channels)) ? lowest_index(eligible & upper_channels) : lowest_index(eligible);

  // Pass start
  assign next_base = 6'(visit_base) + 6'(lane_total(visit_lanes));
  assign start_last = next_base >= 6'd16;
  assign due = more_passes & (in_pass ? pass_ending : (countdown == 3'd0));
  assign start_next = due & ~(slot_valid & (slot_index == visit_channel));

  // The countdown runs from the end of a visit to idle, and from a selection
  // made while idle to the earliest pass start. A prefetched word reaches
  // staging three cycles after its issue, so with five lanes the swap of a
  // visit selected while idle, and its first pass, come a cycle later.
  if (LANES > 4) begin : g_five_lanes
    assign start_countdown = (lane_total(lane_enable) > 3'd4) ? 3'd7 : 3'd6;
  end else begin : g_four_lanes
    assign start_countdown = 3'd6;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      more_passes <= 1'b0;
      in_pass <= 1'b0;
      pass_start <= 1'b0;
      swap <= 1'b0;
      countdown <= '0;
    end else begin
      pass_start <= start_next;

      // Swap at step 137, and once at the end of the countdown of a visit
      // selected while idle, when its prefetched words are all in staging.
      swap <= (advance & (step == 8'd136)) | (more_passes & ~in_pass & (countdown == 3'd1));

      if (select) begin
        more_passes <= 1'b1;
      end else if (start_next) begin
        more_passes <= ~start_last;
      end

      if (start_next) begin
        in_pass <= 1'b1;
      end else if (pass_ending) begin
        in_pass <= 1'b0;
      end

      if (select & ~in_pass) begin
        countdown <= start_countdown;
      end else if (pass_ending & ~more_passes) begin
        countdown <= 3'd7;
      end else if (countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end
    end
  end

  // Steps
  acq_clock_gate u_step_gate (
    .clk     (control_clk),
    .enable  (start_next | advance),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start_next) begin
      step <= '0;
    end else begin
      step <= step + 8'd1;
    end
  end

  // Visit
  acq_clock_gate u_visit_gate (
    .clk     (control_clk),
    .enable  (select | start_next),
    .scan_en (scan_en),
    .gclk    (visit_clk)
  );

  always_ff @(posedge visit_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_channel <= 4'd15;
      visit_channel <= '0;
      visit_lanes <= '0;
      visit_base <= '0;
    end else if (select) begin
      previous_channel <= selected;
      visit_channel <= selected;
      visit_lanes <= lane_enable;
      visit_base <= '0;
    end else begin
      visit_base <= next_base[4:0];
    end
  end

  // Pass
  acq_clock_gate u_pass_gate (
    .clk     (control_clk),
    .enable  (start_next),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_channel <= '0;
      pass_base <= '0;
      pass_lanes <= '0;
      pass_last <= 1'b0;
      pass_tag <= 1'b0;
      pass_timestamp <= '0;
    end else begin
      pass_channel <= visit_channel;
      pass_base <= visit_base[3:0];
      pass_lanes <= visit_lanes;
      pass_last <= start_last;
      pass_tag <= ~pass_tag;
      pass_timestamp <= newest_block + {17'h1FFFF, 6'd0, ~newest_behind};
    end
  end

  acq_clock_gate u_threshold_gate (
    .clk     (control_clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_uw_threshold <= '0;
    end else begin
      pass_uw_threshold <= uw_threshold;
    end
  end

  // Lanes of the pass. Lanes take the candidate, rate and lock threshold at
  // pass start, so those are passed straight through.
  for (genvar r = 0; r < 16; r++) begin : g_rate
    assign rate_table[r] = rates[r*18 +: 18];
  end

  always_comb begin
    rank = '0;
    candidate_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      candidate_sum = {1'b0, pass_base} + 5'(rank);
      lane_candidate[i*4 +: 4] = candidate_sum[3:0];
      lane_active[i] = pass_lanes[i] & ~candidate_sum[4];
      lane_rate[i*18 +: 18] = rate_table[candidate_sum[3:0]];
      rank = rank + 3'(pass_lanes[i]);
    end
  end

  assign pass_lock_threshold = lock_threshold;

  // Block of the newest sample of the visit's channel. At selection the
  // channel is known to be in every recent block, so the last slot seen
  // tells whether its newest sample is in that block or the one before.
  acq_clock_gate u_recent_gate (
    .clk     (control_clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (recent_clk)
  );

  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_block <= '0;
      recent_index <= '0;
    end else begin
      recent_block <= slot_block;
      recent_index <= slot_index;
    end
  end

  acq_clock_gate u_newest_gate (
    .clk     (control_clk),
    .enable  (select | (slot_valid & (slot_index == visit_channel))),
    .scan_en (scan_en),
    .gclk    (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_block <= '0;
      newest_behind <= 1'b0;
    end else if (select) begin
      newest_block <= slot_valid ? slot_block : recent_block;
      newest_behind <= selected > (slot_valid ? slot_index : recent_index);
    end else begin
      newest_block <= slot_block;
      newest_behind <= 1'b0;
    end
  end

  // Table
  acq_table #(
    .LANES (LANES)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .awake             (awake),
    .channel_enable    (channel_enable),
    .writeback_arm     (pass_ending),
    .writeback_lanes   (lane_active),
    .writeback_channel (pass_channel),
    .writeback_base    (pass_base),
    .prefetch_arm      (select | (at_step16 & ~pass_last)),
    .prefetch_lanes    (select ? lane_enable : visit_lanes),
    .prefetch_base     (select ? 4'd0 : visit_base[3:0]),
    .prefetch_channel  (select ? selected : visit_channel),
    .visit_pending     (more_passes),
    .visit_channel     (visit_channel),
    .pass_running      (in_pass),
    .pass_channel      (pass_channel),
    .final_word        (final_word),
    .stage_load        (stage_load),
    .stage_word        (stage_word),
    .cleared           (cleared),
    .sweep_busy        (sweep_busy),
    .clear_busy        (clear_busy),
    .writeback_busy    (writeback_busy)
  );

  // Status and window
  assign visit_active = more_passes | in_pass | writeback_busy;
  assign window_wake = more_passes | in_pass;
  assign window_start = start_next;
  assign window_channel = visit_channel;
  assign window_first = in_pass & (step == 8'd2);
  assign window_last = in_pass & (step == 8'd127);

endmodule
