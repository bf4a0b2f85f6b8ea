// Register port between clk_cfg and the core, a four-phase handshake on two
// levels that both reset to 0. The cfg side freezes the access in its holding
// registers and raises the request, and the core synchronizes it, captures the
// access for the register file and raises the acknowledge, which crosses back
// the same way. Address, data and read data cross as held data.
module acq_cfg_port #(
  parameter int LANES = 4
) (
  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 run,
  output logic [15:0]          channel_enable,
  output logic [LANES-1:0]     lane_enable,
  output logic [15:0]          lock_threshold,
  output logic [6:0]           uw_threshold,
  output logic [16*18-1:0]     rates,
  input  logic                 sweep_busy,
  input  logic                 visit_active,
  input  logic [2:0]           queue_level,
  input  logic                 report_drop,
  input  logic                 pass_start
);

  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [15:0] cfg_addr_q;
  logic [17:0] cfg_wdata_q;
  logic [31:0] cfg_rdata_q;
  logic        request_level;
  logic [1:0]  release_count;
  logic        start;
  logic        answer;
  logic        ack_sync;
  logic        hold_clk;
  logic        rdata_clk;
  logic        cfg_tick;

  logic        request_sync;
  logic        ack_level;
  logic        settle_clk;
  logic [3:0]  settle_count;
  logic        core_ready;
  logic        settle_step;
  logic        tick_sync;
  logic        tick_seen;
  logic        access;
  logic        capture;
  logic        capture_clk;
  logic        access_write;
  logic        access_base;
  logic        access_rate;
  logic [3:0]  access_word;
  logic [17:0] access_wdata;
  logic [31:0] read_data;

  // Request and acknowledge levels
  // The request level falls as soon as the synchronized acknowledge is seen,
  // so the core makes each access once, and cfg_ack then follows cfg_req
  // alone, whatever the core does. A request withdrawn early (cfg_req falling
  // or a cfg reset) can still be captured by the core a few cycles later, so
  // a new request waits until the acknowledge has fallen and the level has
  // been low for four cycles.
  assign start = cfg_req_q & ~request_level & ~cfg_ack & ~ack_sync & (&release_count);
  assign answer = request_level & cfg_req_q & ack_sync;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_req_q     <= 1'b0;
      request_level <= 1'b0;
      release_count <= 2'd0;
      cfg_ack       <= 1'b0;
    end else begin
      cfg_req_q     <= cfg_req;
      request_level <= start | (request_level & cfg_req_q & ~ack_sync);
      cfg_ack       <= answer | (cfg_ack & cfg_req_q);
      if (request_level) begin
        release_count <= 2'd0;
      end else if (!(&release_count)) begin
        release_count <= release_count + 2'd1;
      end
    end
  end

  // Holding registers
  // Loaded only when a request is taken and held until the next one. They have
  // no reset, so a cfg reset in mid-access cannot change what the core is
  // capturing. No register takes write data above bit 17.
  acq_clock_gate u_hold_gate (
    .clk     (clk_cfg),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[17:0];
  end

  // Read data, taken as the acknowledge arrives
  acq_clock_gate u_rdata_gate (
    .clk     (clk_cfg),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata_q <= read_data;
  end

  assign cfg_rdata = cfg_rdata_q;

  acq_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // clk_cfg edges for the core's start-up wait: a level that changes at every
  // clk_cfg edge
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_tick <= 1'b0;
    end else begin
      cfg_tick <= ~cfg_tick;
    end
  end

  // Core side of the handshake
  // The register file is accessed in the cycle after the capture, and the
  // acknowledge rises at its end.
  acq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // Start-up wait
  // After a core reset we take no request for eight cycles and then for four
  // clk_cfg edges, counted as changes of cfg_tick. An acknowledge that was on
  // its way when the reset began has by then either been taken on the clk_cfg
  // side, which drops the request level before we can see it again, or been
  // lost, so a request level that is still 1 is an access that was never
  // acknowledged, and making it on the reset values repeats nothing that the
  // host has seen. The wait counts clk_cfg edges, so it holds at any clk_cfg
  // up to half of clk_core, where each level of cfg_tick lasts two core
  // cycles or more. Its synchronizer runs on the gated clock of the count,
  // which refills it in the first eight cycles; the gate closes at 12, so the
  // count stops there.
  assign core_ready = settle_count[3] & settle_count[2];

  acq_clock_gate u_settle_gate (
    .clk     (clk),
    .enable  (~core_ready),
    .scan_en (scan_en),
    .gclk    (settle_clk)
  );

  acq_sync u_tick_sync (
    .clk   (settle_clk),
    .rst_n (rst_n),
    .d     (cfg_tick),
    .q     (tick_sync)
  );

  // The step is added rather than used as an enable, so that the count's
  // registers keep the form and names that they have in the routed block.
  assign settle_step = ~settle_count[3] | (tick_sync ^ tick_seen);

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      tick_seen    <= 1'b0;
    end else begin
      settle_count <= settle_count + {3'd0, settle_step};
      tick_seen    <= tick_sync;
    end
  end

  assign capture = request_sync & ~ack_level & ~access & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access    <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access    <= capture;
      ack_level <= access | (ack_level & request_sync);
    end
  end

  // Access capture
  // The address is decoded on the way in, into the base block (0x00 to 0x3C)
  // and the rate block (0x40 to 0x7C).
  acq_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= cfg_write_q;
    access_base  <= (cfg_addr_q[15:6] == 10'd0) & (cfg_addr_q[1:0] == 2'd0);
    access_rate  <= (cfg_addr_q[15:7] == 9'd0) & cfg_addr_q[6] & (cfg_addr_q[1:0] == 2'd0);
    access_word  <= cfg_addr_q[5:2];
    access_wdata <= cfg_wdata_q;
  end

  acq_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_base    (access_base),
    .access_rate    (access_rate),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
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

endmodule
