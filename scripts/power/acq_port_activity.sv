// RTL bench top that records the activity at the block's ports
`timescale 1ns / 1fs

module acq_port_activity;

  acq_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) $fatal(1, "no +activity=FILE given");
    $dumpfile(activity_file);
    $dumpvars(1, bench.dut);
  end

endmodule
