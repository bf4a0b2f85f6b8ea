// Report queue of four entries. The oldest report sits in the rpt_ output
// registers and the other three in a small circular store behind them. Both
// next values of the head, the pointer and the level are prepared ahead, so
// rpt_ready, which arrives late from the east pins, only selects between them.
// A report that finds four entries is dropped and flagged on the next cycle.
module acq_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic [2:0]  level,
  output logic        drop
);

  logic        queue_clk;
  logic        full;
  logic        stored;
  logic        accept;
  logic        store;
  logic [63:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  read_next;
  logic [63:0] stored_head;
  logic        advance_valid;
  logic [63:0] advance_data;
  logic        keep_valid;
  logic [63:0] keep_data;
  logic [1:0]  advance_pointer;
  logic [2:0]  level_kept;
  logic [2:0]  level_taken;

  // Root gate, open while a report is held or arrives
  acq_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (push | rpt_valid),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // Occupancy
  // The head is valid whenever the level is not 0, so a level of 2 or more
  // means the store holds the next report.
  assign full = level[2];
  assign stored = level[2] | level[1];
  assign accept = push & ~full;
  assign store = accept & rpt_valid;

  // Store behind the head
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] report;

    acq_clock_gate u_entry_gate (
      .clk     (queue_clk),
      .enable  (store && write_pointer == 2'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      report <= push_data;
    end

    assign entry[i] = report;
  end

  always_comb begin
    case (read_pointer)
      2'd1: stored_head = entry[1];
      2'd2: stored_head = entry[2];
      default: stored_head = entry[0];
    endcase
  end

  // Head values for both answers of rpt_ready
  // With an empty store the arriving report moves straight to the head. It is
  // still written to the store, and the read pointer steps over it.
  assign advance_valid = stored | push;
  assign advance_data = stored ? stored_head : push_data;
  assign keep_valid = rpt_valid | push;
  assign keep_data = rpt_valid ? rpt_data : push_data;

  assign read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  assign advance_pointer = (rpt_valid & advance_valid) ? read_next : read_pointer;

  assign level_kept = level + {2'd0, accept};
  assign level_taken = level_kept - {2'd0, rpt_valid};

  // Head and pointers
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid     <= 1'b0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      level         <= 3'd0;
      drop          <= 1'b0;
    end else begin
      rpt_valid     <= rpt_ready ? advance_valid : keep_valid;
      read_pointer  <= rpt_ready ? advance_pointer : read_pointer;
      level         <= rpt_ready ? level_taken : level_kept;
      drop          <= push & full;
      if (store) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    rpt_data <= rpt_ready ? advance_data : keep_data;
  end

endmodule
