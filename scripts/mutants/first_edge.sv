// First clock edge of a lane after reset, attached to the registers of the
// core for the proof of the lane's loop-filter valid flag
module acq_first_edge (
  input logic clk,
  input logic rst_n,
  input logic hold,
  input logic running,
  input logic pass_start,
  input logic swap
);

  logic lane_edge;
  logic edge_seen;

  // The lane's root gate
  assign lane_edge = !hold && (running || pass_start || swap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_seen <= 1'b0;
    end else if (lane_edge) begin
      edge_seen <= 1'b1;
    end
  end

  // The first edge after reset is a swap
  always_comb begin
    assert (edge_seen || !lane_edge || swap);
  end

endmodule
