// Burst acquisition engine, top level
module acq #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  output logic        chn_valid,
  output logic [3:0]  chn_index,
  output logic [11:0] chn_i,
  output logic [11:0] chn_q,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                rst_n;
  logic                rst_cfg_sync_n;

  logic                run;
  logic [15:0]         channel_enable;
  logic [LANES-1:0]    lane_enable;
  logic [15:0]         lock_threshold;
  logic [6:0]          uw_threshold;
  logic [16*18-1:0]    rates;

  logic                slot_valid;
  logic [3:0]          slot_index;
  logic [11:0]         slot_i;
  logic [11:0]         slot_q;
  logic [23:0]         slot_block;

  logic                hold;
  logic                window_wake;
  logic                window_start;
  logic [3:0]          window_channel;
  logic                window_first;
  logic                window_last;
  logic                bcast_valid;
  logic [6:0]          bcast_tick;
  logic [11:0]         bcast_i;
  logic [11:0]         bcast_q;

  logic                pass_start;
  logic [LANES-1:0]    lane_active;
  logic [LANES*4-1:0]  lane_candidate;
  logic [LANES*18-1:0] lane_rate;
  logic [15:0]         pass_lock_threshold;
  logic [3:0]          pass_channel;
  logic [23:0]         pass_timestamp;
  logic [6:0]          pass_uw_threshold;
  logic                pass_tag;
  logic                swap;
  logic [LANES-1:0]    stage_load;
  logic [63:0]         stage_word;
  logic [LANES*64-1:0] final_word;
  logic                sweep_busy;
  logic                visit_active;

  logic [LANES-1:0]    request;
  logic [LANES*64-1:0] req_hist;
  logic [LANES*16-1:0] req_phase;
  logic [LANES*7-1:0]  req_position;
  logic [LANES*4-1:0]  req_candidate;

  logic                new_pass;
  logic                rec_valid;
  logic [LANES-1:0]    rec_lane;
  logic [63:0]         rec_hist;
  logic [15:0]         rec_phase;
  logic [6:0]          rec_position;
  logic [3:0]          rec_candidate;
  logic [3:0]          rec_channel;
  logic [23:0]         rec_timestamp;
  logic [6:0]          rec_uw_threshold;

  logic                push;
  logic [63:0]         push_data;
  logic [2:0]          queue_level;
  logic                report_drop;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset synchronizers
  acq_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  acq_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // Register port
  acq_cfg_port #(
    .LANES (LANES)
  ) u_cfg_port (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_sync_n),
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .run            (run),
    .channel_enable (channel_enable),
    .lane_enable    (lane_enable),
    .lock_threshold (lock_threshold),
    .uw_threshold   (uw_threshold),
    .rates          (rates),
    .sweep_busy     (sweep_busy),
    .visit_active   (visit_active),
    .queue_level    (queue_level),
    .report_drop    (report_drop),
    .pass_start     (pass_start)
  );

  // Channelizer
  acq_channelizer u_channelizer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .channel_enable (channel_enable),
    .chn_valid      (chn_valid),
    .chn_index      (chn_index),
    .chn_i          (chn_i),
    .chn_q          (chn_q),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_i         (slot_i),
    .slot_q         (slot_q),
    .slot_block     (slot_block)
  );

  // Sample buffers and window read
  acq_buffers u_buffers (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_i         (slot_i),
    .slot_q         (slot_q),
    .window_wake    (window_wake),
    .window_start   (window_start),
    .window_channel (window_channel),
    .window_first   (window_first),
    .window_last    (window_last),
    .bcast_valid    (bcast_valid),
    .bcast_tick     (bcast_tick),
    .bcast_i        (bcast_i),
    .bcast_q        (bcast_q)
  );

  // Pass scheduling and hypothesis table
  acq_pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hold                (hold),
    .run                 (run),
    .channel_enable      (channel_enable),
    .lane_enable         (lane_enable),
    .lock_threshold      (lock_threshold),
    .uw_threshold        (uw_threshold),
    .rates               (rates),
    .chn_valid           (chn_valid),
    .chn_index           (chn_index),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .slot_block          (slot_block),
    .pass_start          (pass_start),
    .lane_active         (lane_active),
    .lane_candidate      (lane_candidate),
    .lane_rate           (lane_rate),
    .pass_lock_threshold (pass_lock_threshold),
    .pass_channel        (pass_channel),
    .pass_timestamp      (pass_timestamp),
    .pass_uw_threshold   (pass_uw_threshold),
    .pass_tag            (pass_tag),
    .swap                (swap),
    .stage_load          (stage_load),
    .stage_word          (stage_word),
    .final_word          (final_word),
    .sweep_busy          (sweep_busy),
    .visit_active        (visit_active),
    .window_wake         (window_wake),
    .window_start        (window_start),
    .window_channel      (window_channel),
    .window_first        (window_first),
    .window_last         (window_last)
  );

  // Hypothesis lanes
  // A lane that sits out the pass takes nothing from the broadcast, so its copy is held at 0
  // to keep the wires and input registers of idle lanes still. Active is fixed from the pass
  // start, when the lane samples it, to the next pass start.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [6:0]  lane_tick;
    logic [11:0] lane_i;
    logic [11:0] lane_q;

    assign lane_tick = bcast_tick & {7{lane_active[i]}};
    assign lane_i = bcast_i & {12{lane_active[i]}};
    assign lane_q = bcast_q & {12{lane_active[i]}};

    acq_lane u_lane (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .hold           (hold),
      .bcast_valid    (bcast_valid),
      .bcast_tick     (lane_tick),
      .bcast_i        (lane_i),
      .bcast_q        (lane_q),
      .pass_start     (pass_start),
      .active         (lane_active[i]),
      .candidate      (lane_candidate[4*i +: 4]),
      .rate           (lane_rate[18*i +: 18]),
      .lock_threshold (pass_lock_threshold),
      .swap           (swap),
      .stage_load     (stage_load[i]),
      .stage_word     (stage_word),
      .final_word     (final_word[64*i +: 64]),
      .request        (request[i]),
      .req_hist       (req_hist[64*i +: 64]),
      .req_phase      (req_phase[16*i +: 16]),
      .req_position   (req_position[7*i +: 7]),
      .req_candidate  (req_candidate[4*i +: 4])
    );
  end

  // Correlator arbitration
  acq_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .req_hist          (req_hist),
    .req_phase         (req_phase),
    .req_position      (req_position),
    .req_candidate     (req_candidate),
    .pass_channel      (pass_channel),
    .pass_timestamp    (pass_timestamp),
    .pass_uw_threshold (pass_uw_threshold),
    .pass_tag          (pass_tag),
    .hold              (hold),
    .new_pass          (new_pass),
    .rec_valid         (rec_valid),
    .rec_lane          (rec_lane),
    .rec_hist          (rec_hist),
    .rec_phase         (rec_phase),
    .rec_position      (rec_position),
    .rec_candidate     (rec_candidate),
    .rec_channel       (rec_channel),
    .rec_timestamp     (rec_timestamp),
    .rec_uw_threshold  (rec_uw_threshold)
  );

  // Unique-word correlator
  acq_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .new_pass         (new_pass),
    .rec_valid        (rec_valid),
    .rec_lane         (rec_lane),
    .rec_hist         (rec_hist),
    .rec_phase        (rec_phase),
    .rec_position     (rec_position),
    .rec_candidate    (rec_candidate),
    .rec_channel      (rec_channel),
    .rec_timestamp    (rec_timestamp),
    .rec_uw_threshold (rec_uw_threshold),
    .push             (push),
    .push_data        (push_data)
  );

  // Report queue at the east pins
  acq_report_queue u_report_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .rpt_ready (rpt_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .level     (queue_level),
    .drop      (report_drop)
  );

endmodule
