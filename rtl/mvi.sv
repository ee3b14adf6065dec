// Beavertail-MVI stereo-to-multiview interpolator, top level.
module mvi (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // ESTIMATION STREAMS
  input  logic         est_l_tvalid,
  output logic         est_l_tready,
  input  logic [63:0]  est_l_tdata,
  input  logic         est_l_tlast,
  input  logic         est_l_tuser,
  input  logic         est_r_tvalid,
  output logic         est_r_tready,
  input  logic [63:0]  est_r_tdata,
  input  logic         est_r_tlast,
  input  logic         est_r_tuser,

  // RENDER STREAMS
  input  logic         ren_l_tvalid,
  output logic         ren_l_tready,
  input  logic [63:0]  ren_l_tdata,
  input  logic         ren_l_tlast,
  input  logic         ren_l_tuser,
  input  logic         ren_r_tvalid,
  output logic         ren_r_tready,
  input  logic [63:0]  ren_r_tdata,
  input  logic         ren_r_tlast,
  input  logic         ren_r_tuser,

  // PANEL STREAM
  output logic         pnl_tvalid,
  input  logic         pnl_tready,
  output logic [127:0] pnl_tdata,
  output logic         pnl_tlast,
  output logic         pnl_tuser,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
