// One acquisition engine with ports on its three pin edges, for routing to the abstract's pins
module acq_pin_access (
  input         clk_cfg,
  input         rst_core_n,
  input         rst_cfg_n,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  input         smp_valid,
  output [7:2]  scan_out,
  output        chn_valid,
  output [3:0]  chn_index,
  output [11:0] chn_i,
  output        rpt_valid,
  input         cfg_req,
  input         cfg_write,
  input  [15:2] cfg_addr,
  output [3:0]  cfg_rdata
);

  // Nets between neighbouring block pins: scan_out[1] and clk_core on the
  // west edge, rpt_data[14] and rpt_ready on the east edge, cfg_ack and
  // cfg_addr[1], and cfg_rdata[22] and cfg_wdata[3], on the south edge
  wire        clk_core;
  wire [63:0] rpt_data;
  wire        cfg_ack;
  wire [31:4] cfg_rdata_high;
  wire [31:0] cfg_wdata;
  wire        scan_out_open;
  wire        cfg_addr_open;

  acq u_acq (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_valid(smp_valid),
    .smp_i(),
    .smp_q(),
    .chn_valid(chn_valid),
    .chn_index(chn_index),
    .chn_i(chn_i),
    .chn_q(),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_data[14]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr({cfg_addr, cfg_ack, cfg_addr_open}),
    .cfg_wdata({cfg_wdata[31:4], cfg_rdata_high[22], cfg_wdata[2:0]}),
    .cfg_ack(cfg_ack),
    .cfg_rdata({cfg_rdata_high, cfg_rdata}),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out({scan_out, clk_core, scan_out_open})
  );

endmodule
