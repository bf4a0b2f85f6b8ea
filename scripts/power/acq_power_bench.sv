// Gate-level bench top that records the activity of the block alone
`timescale 1ns / 1fs

module acq_power_bench;

  acq_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) $fatal(1, "no +activity=FILE given");
    $dumpfile(activity_file);
    // the block's ports and the pins of its cells
    $dumpvars(2, bench.dut);
  end

endmodule
