module acq_buffer_sram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [23:0] read_data
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       ({8'h00, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        (32'h00FF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        (32'h0000_0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h000),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  assign read_data = dout_b[23:0];

endmodule
