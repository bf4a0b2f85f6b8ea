// Hypothesis table port. One word moves per cycle: write-back of the final
// states just swapped out first, then the prefetch of the next pass's words
// into lane staging, then clearing (the sweep after reset and the 16 words of
// a newly enabled channel). The sequencer stands still while the arbiter holds.
module acq_table #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 awake,
  input  logic [15:0]          channel_enable,

  input  logic                 writeback_arm,
  input  logic [LANES-1:0]     writeback_lanes,
  input  logic [3:0]           writeback_channel,
  input  logic [3:0]           writeback_base,

  input  logic                 prefetch_arm,
  input  logic [LANES-1:0]     prefetch_lanes,
  input  logic [3:0]           prefetch_base,
  input  logic [3:0]           prefetch_channel,

  input  logic                 visit_pending,
  input  logic [3:0]           visit_channel,
  input  logic                 pass_running,
  input  logic [3:0]           pass_channel,

  input  logic [LANES*64-1:0]  final_word,
  output logic [LANES-1:0]     stage_load,
  output logic [63:0]          stage_word,

  output logic [15:0]          cleared,
  output logic                 sweep_busy,
  output logic                 clear_busy,
  output logic                 writeback_busy
);

  logic             table_clk;
  logic             issue_clk;
  logic             data_clk;
  logic             sram_clk;
  logic             capture_clk;
  logic             cleared_clk;
  logic             clear_clk;

  logic [LANES-1:0] writeback_mask;
  logic [3:0]       writeback_candidate;
  logic [3:0]       writeback_target;
  logic [LANES-1:0] writeback_pick;
  logic [LANES-1:0] prefetch_mask;
  logic [3:0]       prefetch_candidate;
  logic [LANES-1:0] prefetch_mask_now;
  logic [3:0]       prefetch_candidate_now;
  logic [LANES-1:0] prefetch_pick;
  logic [7:0]       clear_addr;
  logic [3:0]       scan_channel;
  logic [15:0]      clear_need;
  logic             scan_blocked;

  logic             writeback_go;
  logic             prefetch_go;
  logic             clear_go;
  logic             clear_finish;
  logic [63:0]      writeback_word;

  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [63:0]      table_data;
  logic [63:0]      read_data;
  logic [LANES-1:0] fetch_issued;
  logic [LANES-1:0] fetch_returned;

  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (awake),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  // Next word
  assign prefetch_mask_now = prefetch_arm ? prefetch_lanes : prefetch_mask;
  assign prefetch_candidate_now = prefetch_arm ? prefetch_base : prefetch_candidate;

  assign writeback_pick = writeback_mask & (~writeback_mask + 1'b1);
  assign prefetch_pick = prefetch_mask_now & (~prefetch_mask_now + 1'b1);

  assign writeback_busy = |writeback_mask;
  assign writeback_go = ~hold & writeback_busy;
  assign prefetch_go = ~hold & ~writeback_busy & (|prefetch_mask_now);
  assign clear_go = ~hold & ~writeback_busy & ~(|prefetch_mask_now) & (sweep_busy | clear_busy);
  assign clear_finish = clear_go & clear_busy & (clear_addr[3:0] == 4'd15);

  // Write-back of the lanes active in the pass just ended, in rank order
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_mask <= '0;
      writeback_candidate <= '0;
      writeback_target <= '0;
    end else if (writeback_arm) begin
      writeback_mask <= writeback_lanes;
      writeback_candidate <= writeback_base;
      writeback_target <= writeback_channel;
    end else if (writeback_go) begin
      writeback_mask <= writeback_mask & ~writeback_pick;
      writeback_candidate <= writeback_candidate + 4'd1;
    end
  end

  // Prefetch. Candidates run up from the pass base over the visit's lanes.
  // A lane whose candidate passes 15 is idle in that pass, so the word it
  // gets is never used.
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_mask <= '0;
      prefetch_candidate <= '0;
    end else if (prefetch_go) begin
      prefetch_mask <= prefetch_mask_now & ~prefetch_pick;
      prefetch_candidate <= prefetch_candidate_now + 4'd1;
    end else begin
      prefetch_mask <= prefetch_mask_now;
      prefetch_candidate <= prefetch_candidate_now;
    end
  end

  // Clearing. Between clears the channel field of the address scans for an
  // enabled channel whose words are not cleared and that no visit still uses.
  // Write-back words go first, so a clear that starts during the write-back
  // of its channel still lands after it.
  assign scan_channel = clear_addr[7:4];
  assign clear_need = channel_enable & ~cleared;
  assign scan_blocked = (visit_pending & (visit_channel == scan_channel))
                      | (pass_running & (pass_channel == scan_channel));

  // The clear state holds whenever no clear is running or due, so its clock stops then
  acq_clock_gate u_clear_gate (
    .clk     (table_clk),
    .enable  (sweep_busy | clear_busy | (|clear_need)),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      clear_busy <= 1'b0;
      clear_addr <= '0;
    end else if (sweep_busy) begin
      if (clear_go) begin
        clear_addr <= clear_addr + 8'd1;
        sweep_busy <= (clear_addr != 8'd255);
      end
    end else if (clear_busy) begin
      if (clear_go) begin
        clear_addr[3:0] <= clear_addr[3:0] + 4'd1;
        clear_busy <= ~clear_finish;
      end
    end else begin
      // the gate opens here only with a clear due
      if (clear_need[scan_channel] & ~scan_blocked) begin
        clear_busy <= 1'b1;
      end else begin
        clear_addr[7:4] <= scan_channel + 4'd1;
      end
    end
  end

  // Cleared flags drop as soon as a channel is disabled
  acq_clock_gate u_cleared_gate (
    .clk     (table_clk),
    .enable  (clear_finish | (|(cleared & ~channel_enable))),
    .scan_en (scan_en),
    .gclk    (cleared_clk)
  );

  always_ff @(posedge cleared_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        cleared[c] <= channel_enable[c] & (cleared[c] | (clear_finish & (scan_channel == 4'(c))));
      end
    end
  end

  // Port registers
  always_comb begin
    writeback_word = '0;
    for (int i = 0; i < LANES; i++) begin
      writeback_word = writeback_word | (final_word[i*64 +: 64] & {64{writeback_pick[i]}});
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      fetch_issued <= '0;
      fetch_returned <= '0;
      stage_load <= '0;
    end else begin
      table_enable <= writeback_go | prefetch_go | clear_go;
      table_write <= writeback_go | clear_go;
      fetch_issued <= prefetch_go ? prefetch_pick : '0;
      fetch_returned <= fetch_issued;
      stage_load <= fetch_returned;
    end
  end

  acq_clock_gate u_issue_gate (
    .clk     (table_clk),
    .enable  (writeback_go | prefetch_go | clear_go),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (writeback_go) begin
      table_addr <= {writeback_target, writeback_candidate};
    end else if (prefetch_go) begin
      table_addr <= {prefetch_channel, prefetch_candidate_now};
    end else begin
      table_addr <= clear_addr;
    end
  end

  acq_clock_gate u_data_gate (
    .clk     (table_clk),
    .enable  (writeback_go | clear_go),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    table_data <= writeback_word;
  end

  // Macro and its capture register
  acq_clock_gate u_sram_gate (
    .clk     (table_clk),
    .enable  (table_enable),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  acq_table_sram u_sram (
    .clk        (sram_clk),
    .enable     (table_enable),
    .write      (table_write),
    .addr       (table_addr),
    .write_data (table_data),
    .read_data  (read_data)
  );

  acq_clock_gate u_capture_gate (
    .clk     (table_clk),
    .enable  (|fetch_returned),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    stage_word <= read_data;
  end

endmodule
