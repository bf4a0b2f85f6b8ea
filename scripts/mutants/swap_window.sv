// Pass steps against the broadcast window, attached to the registers of the
// core for the proof of the lanes' operand-load enable
module acq_swap_window (
  input logic       swap,
  input logic       in_pass,
  input logic [7:0] step,
  input logic       awake,
  input logic       read_awake,
  input logic       bcast_valid,
  input logic [6:0] bcast_tick
);

  always_comb begin
    // A swap comes at step 137 or between passes
    assert (!swap || !in_pass || step == 8'd137);

    // The window holds ticks 0 to 127 in steps 3 to 130
    assert (!bcast_valid || (in_pass && step == {1'b0, bcast_tick} + 8'd3));

    // The step and the tick advance in the same unheld cycles
    assert (!bcast_valid || (awake && read_awake));
    assert (!in_pass || step == 8'd0 || (awake && read_awake));

    // So no swap meets a broadcast sample
    assert (!(swap && bcast_valid));
  end

endmodule
