// Simulation model of the kit's latch-based clock gate, for our own runs only
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  always @(*) begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
