// Scan shift through the eight chains of the stitched netlist
module acq_scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;

  logic                clock;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  int                  length [CHAINS];
  logic [31:0]         pattern [CHAINS];
  bit                  sent [CHAINS][$];
  int                  compared [CHAINS];
  int                  mismatches [CHAINS];
  int                  longest;
  int                  failures;

  // Both clocks in phase, as the tester drives them in shift
  initial begin
    clock = 1'b0;
    forever #20ns clock = ~clock;
  end

  acq dut (
    .clk_core   (clock),
    .clk_cfg    (clock),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_i      (10'd0),
    .smp_q      (10'd0),
    .chn_valid  (),
    .chn_index  (),
    .chn_i      (),
    .chn_q      (),
    .rpt_valid  (),
    .rpt_data   (),
    .rpt_ready  (1'b0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One pseudo-random stream for each chain, from its own seed
  function automatic bit next_bit(int chain);
    bit value;
    value = pattern[chain][0];
    pattern[chain] = (pattern[chain] >> 1) ^ (value ? 32'hA300_0000 : 32'd0);
    return value;
  endfunction

  initial begin
    scan_in = '0;
    failures = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL scan_flush: no length for chain %0d (+length%0d=N)", c, c);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      pattern[c] = 32'h1357_9BDF + 32'h9E37_79B9 * c;
      compared[c] = 0;
      mismatches[c] = 0;
    end

    // Shift
    // Inputs change on the falling edge, and each output is compared just
    // before that, so a bit driven at falling edge n must appear at falling
    // edge n + length.
    for (int n = 0; n < longest + COMPARED_BITS; n++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== sent[c][n - length[c]]) begin
            if (mismatches[c] == 0) begin
              $display("scan_flush: chain %0d, shift %0d: scan_out is %b, the bit sent %0d shifts before is %b",
                       c, n, scan_out[c], length[c], sent[c][n - length[c]]);
            end
            mismatches[c]++;
          end
        end
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][n];
      end
    end

    // Verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0 || compared[c] < COMPARED_BITS) begin
        $display("FAIL scan_flush: chain %0d of length %0d, %0d of %0d bits differ", c, length[c], mismatches[c], compared[c]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, %0d bits through", c, length[c], compared[c]);
      end
    end
    if (failures == 0) begin
      $display("PASS scan_flush: %0d chains shift exactly their lengths", CHAINS);
    end else begin
      $display("FAIL scan_flush: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
