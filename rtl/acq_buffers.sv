// Sample buffers and the window read side. Every channel sample is written
// into its ring of 128 words, and a pass streams the 128 words of one channel
// to the lanes through the broadcast register. The capture registers at the
// read pins take every read, held or not, and a two-word skid buffer keeps
// the words that the frozen broadcast register has not taken yet.
module acq_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        slot_valid,
  input  logic [3:0]  slot_index,
  input  logic [11:0] slot_i,
  input  logic [11:0] slot_q,

  input  logic        window_wake,
  input  logic        window_start,
  input  logic [3:0]  window_channel,
  input  logic        window_first,
  input  logic        window_last,

  output logic        bcast_valid,
  output logic [6:0]  bcast_tick,
  output logic [11:0] bcast_i,
  output logic [11:0] bcast_q
);

  logic        write_clk;
  logic        write_word_clk;
  logic [3:0]  write_enable;
  logic [8:0]  write_addr;
  logic [23:0] write_data;
  logic [6:0]  write_pointer [16];
  logic [6:0]  slot_pointer;
  logic [15:0] pointer_select;

  logic        read_awake;
  logic        read_clk;
  logic        read_addr_clk;
  logic [8:0]  read_addr;
  logic [1:0]  read_select;
  logic [3:0]  read_enable;
  logic        reading;
  logic [3:0]  capture_enable;
  logic [23:0] read_data [4];
  logic [23:0] capture [4];
  logic [23:0] captured;

  logic        held_last;
  logic        held_before;
  logic        skid_low_clk;
  logic        skid_high_clk;
  logic [23:0] skid_low;
  logic [23:0] skid_high;
  logic        bcast_clk;
  logic [23:0] bcast_word;

  // Write side root. The slot stream can run on after its channel is
  // disabled, so the gate follows the slot itself.
  acq_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (slot_valid | (|write_enable)),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= slot_valid & (slot_index[1:0] == 2'(b));
      end
    end
  end

  // Write address and data
  // The pointer is picked with the slot's own select, so that the address stays still
  // through the slots of disabled channels.
  always_comb begin
    slot_pointer = '0;
    for (int c = 0; c < 16; c++) begin
      slot_pointer = slot_pointer | (write_pointer[c] & {7{pointer_select[c]}});
    end
  end

  acq_clock_gate u_write_word_gate (
    .clk     (write_clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (write_word_clk)
  );

  always_ff @(posedge write_word_clk) begin
    write_addr <= {slot_index[3:2], slot_pointer};
    write_data <= {slot_i, slot_q};
  end

  // Write pointers, one gated word per channel
  // Each pointer counts on its own, so that its D pins only move when it does.
  for (genvar c = 0; c < 16; c++) begin : g_pointer
    logic       gclk;
    logic [6:0] pointer;

    assign pointer_select[c] = slot_valid & (slot_index == 4'(c));

    acq_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (pointer_select[c]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 7'd1;
      end
    end

    assign write_pointer[c] = pointer;
  end

  // Read side root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_awake <= 1'b0;
    end else begin
      read_awake <= window_wake;
    end
  end

  acq_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_awake),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Window address. The pointer of the channel is the oldest sample, and no
  // write of that channel lands in the start cycle. Reading stops after the
  // first cycle of step 127, since the macro keeps the last word it read.
  assign reading = |read_enable;

  acq_clock_gate u_read_addr_gate (
    .clk     (read_clk),
    .enable  (window_start | (reading & ~hold)),
    .scan_en (scan_en),
    .gclk    (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    if (window_start) begin
      read_addr <= {window_channel[3:2], write_pointer[window_channel]};
      read_select <= window_channel[1:0];
    end else begin
      read_addr[6:0] <= read_addr[6:0] + 7'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      capture_enable <= '0;
    end else begin
      if (window_start) begin
        read_enable <= 4'b0001 << window_channel[1:0];
      end else if (window_last) begin
        read_enable <= '0;
      end
      capture_enable <= read_enable;
    end
  end

  // Macros with their capture registers
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic        sram_write_clk;
    logic        sram_read_clk;
    logic        capture_clk;
    logic [23:0] word;

    acq_clock_gate u_write_port_gate (
      .clk     (write_clk),
      .enable  (write_enable[b]),
      .scan_en (scan_en),
      .gclk    (sram_write_clk)
    );

    // The read port's gate takes the core clock above the read side's root
    // gate, with the root's enable in its own, which gives the same pulses
    // since (a | s) & (e | s) = (a & e) | s for s = scan_en. The layout hangs
    // it early in the tree (the SRAM clock leads of the flow settings), so
    // that the two-port macro's read fits a 140 MHz cycle.
    acq_clock_gate u_read_port_gate (
      .clk     (clk),
      .enable  (read_awake & read_enable[b]),
      .scan_en (scan_en),
      .gclk    (sram_read_clk)
    );

    acq_buffer_sram u_sram (
      .write_clk    (sram_write_clk),
      .write_enable (write_enable[b]),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_clk     (sram_read_clk),
      .read_enable  (read_enable[b]),
      .read_addr    (read_addr),
      .read_data    (read_data[b])
    );

    acq_clock_gate u_capture_gate (
      .clk     (read_clk),
      .enable  (capture_enable[b]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= read_data[b];
    end

    assign capture[b] = word;
  end

  assign captured = capture[read_select];

  // Skid buffer. The macro reads again in every held cycle, so a word read
  // two cycles ago is new only if that cycle was not held. One word is kept
  // for each held cycle among the last two.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_last <= 1'b0;
      held_before <= 1'b0;
    end else begin
      held_last <= hold;
      held_before <= held_last;
    end
  end

  acq_clock_gate u_skid_low_gate (
    .clk     (read_clk),
    .enable  (hold ? ~(held_last | held_before) : held_last),
    .scan_en (scan_en),
    .gclk    (skid_low_clk)
  );

  // The captured word reaches it only in a held cycle or the one after, when it may load
  always_ff @(posedge skid_low_clk) begin
    skid_low <= held_before ? skid_high : captured & {24{hold | held_last}};
  end

  acq_clock_gate u_skid_high_gate (
    .clk     (read_clk),
    .enable  (hold & held_last & ~held_before),
    .scan_en (scan_en),
    .gclk    (skid_high_clk)
  );

  // The high word loads only in a cycle after a held one, so its data is kept at 0 in the
  // others to hold its D pins still.
  always_ff @(posedge skid_high_clk) begin
    skid_high <= captured & {24{held_last}};
  end

  // Broadcast register
  acq_clock_gate u_bcast_gate (
    .clk     (read_clk),
    .enable  (~hold & (window_first | bcast_valid)),
    .scan_en (scan_en),
    .gclk    (bcast_clk)
  );

  always_ff @(posedge bcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_tick <= '0;
    end else begin
      bcast_valid <= window_first | (bcast_valid & (bcast_tick != 7'd127));
      bcast_tick <= bcast_valid ? bcast_tick + 7'd1 : 7'd0;
    end
  end

  always_ff @(posedge bcast_clk) begin
    bcast_word <= (held_last | held_before) ? skid_low : captured;
  end

  assign bcast_i = bcast_word[23:12];
  assign bcast_q = bcast_word[11:0];

endmodule
