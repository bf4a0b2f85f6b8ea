// Register file in clk_core. The port hands us one captured access at a time;
// in its access cycle we write the addressed register and load the held read
// data, which the port returns to clk_cfg. The root gate opens only in access
// cycles, and the two counters have gates of their own.
module acq_regfile #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 access,
  input  logic                 access_write,
  input  logic                 access_base,
  input  logic                 access_rate,
  input  logic [3:0]           access_word,
  input  logic [17:0]          access_wdata,
  output logic [31:0]          read_data,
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

  localparam logic [31:0] BLOCK_ID = 32'h4143_5101;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CONTROL = 4'd1;
  localparam logic [3:0] WORD_CHANNEL_ENABLE = 4'd2;
  localparam logic [3:0] WORD_LANE_ENABLE = 4'd3;
  localparam logic [3:0] WORD_LOCK_THRESHOLD = 4'd4;
  localparam logic [3:0] WORD_UW_THRESHOLD = 4'd5;
  localparam logic [3:0] WORD_STATUS = 4'd6;
  localparam logic [3:0] WORD_REPORT_DROPS = 4'd7;
  localparam logic [3:0] WORD_PASS_COUNT = 4'd8;

  logic              file_clk;
  logic              base_write;
  logic              channel_clk;
  logic              lane_clk;
  logic              lock_clk;
  logic              uw_clk;
  logic [15:0]       report_drops;
  logic              drops_clear;
  logic              drops_enable;
  logic              drops_clk;
  logic [31:0]       pass_count;
  logic              pass_clk;
  logic [31:0]       read_value;

  // Root gate, open in access cycles only
  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (file_clk)
  );

  assign base_write = access_write & access_base;

  // CONTROL
  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (base_write && access_word == WORD_CONTROL) begin
      run <= access_wdata[0];
    end
  end

  // CHANNEL_ENABLE
  acq_clock_gate u_channel_gate (
    .clk     (file_clk),
    .enable  (base_write && access_word == WORD_CHANNEL_ENABLE),
    .scan_en (scan_en),
    .gclk    (channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
    end else begin
      channel_enable <= access_wdata[15:0];
    end
  end

  // LANE_ENABLE
  acq_clock_gate u_lane_gate (
    .clk     (file_clk),
    .enable  (base_write && access_word == WORD_LANE_ENABLE),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= access_wdata[LANES-1:0];
    end
  end

  // LOCK_THRESHOLD
  acq_clock_gate u_lock_gate (
    .clk     (file_clk),
    .enable  (base_write && access_word == WORD_LOCK_THRESHOLD),
    .scan_en (scan_en),
    .gclk    (lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= 16'h0040;
    end else begin
      lock_threshold <= access_wdata[15:0];
    end
  end

  // UW_THRESHOLD
  acq_clock_gate u_uw_gate (
    .clk     (file_clk),
    .enable  (base_write && access_word == WORD_UW_THRESHOLD),
    .scan_en (scan_en),
    .gclk    (uw_clk)
  );

  always_ff @(posedge uw_clk or negedge rst_n) begin
    if (!rst_n) begin
      uw_threshold <= 7'd28;
    end else begin
      uw_threshold <= access_wdata[6:0];
    end
  end

  // RATE[0..15]
  for (genvar r = 0; r < 16; r++) begin : g_rate
    localparam logic [17:0] RESET_VALUE = 18'h11000 + 18'(r) * 18'h00700;

    logic        rate_clk;
    logic [17:0] rate;

    acq_clock_gate u_rate_gate (
      .clk     (file_clk),
      .enable  (access_write && access_rate && access_word == 4'(r)),
      .scan_en (scan_en),
      .gclk    (rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate <= RESET_VALUE;
      end else begin
        rate <= access_wdata;
      end
    end

    assign rates[18*r +: 18] = rate;
  end

  // REPORT_DROPS
  // A drop in the cycle of a clearing write is counted after the clear.
  assign drops_clear = access & base_write & (access_word == WORD_REPORT_DROPS);
  assign drops_enable = report_drop | drops_clear;

  acq_clock_gate u_drops_gate (
    .clk     (clk),
    .enable  (drops_enable),
    .scan_en (scan_en),
    .gclk    (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drops <= '0;
    end else if (drops_clear) begin
      report_drops <= {15'd0, report_drop};
    end else if (report_drops != 16'hFFFF) begin
      report_drops <= report_drops + 16'd1;
    end
  end

  // PASS_COUNT
  acq_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 32'd1;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (access_rate) begin
      read_value[17:0] = rates[18*access_word +: 18];
    end else if (access_base) begin
      case (access_word)
        WORD_ID: read_value = BLOCK_ID;
        WORD_CONTROL: read_value[0] = run;
        WORD_CHANNEL_ENABLE: read_value[15:0] = channel_enable;
        WORD_LANE_ENABLE: read_value[LANES-1:0] = lane_enable;
        WORD_LOCK_THRESHOLD: read_value[15:0] = lock_threshold;
        WORD_UW_THRESHOLD: read_value[6:0] = uw_threshold;
        WORD_STATUS: read_value[4:0] = {queue_level, visit_active, sweep_busy};
        WORD_REPORT_DROPS: read_value[15:0] = report_drops;
        WORD_PASS_COUNT: read_value = pass_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Held read data
  // It has no reset, so the read data of an access outlives a core reset that
  // begins before the acknowledge reaches clk_cfg.
  always_ff @(posedge file_clk) begin
    read_data <= read_value;
  end

endmodule
