// RLC ingress
module tbm_ingress
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RLC PDU stream
  input  logic [255:0] rlc_tdata,
  input  logic [31:0]  rlc_tkeep,
  input  logic [15:0]  rlc_tuser,
  input  logic         rlc_tlast,
  input  logic         rlc_tvalid,
  output logic         rlc_tready,

  input  ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,
  input  logic [LANES-1:0] lane_enable,

  // segment store write
  output logic         st_wr_valid,
  output logic [9:0]   st_wr_addr,
  output logic [255:0] st_wr_data,

  // descriptor push
  output logic         dq_push_valid,
  output logic [4:0]   dq_push_ring,
  output desc_t        dq_push_desc,
  input  logic [LANES*CHANNELS-1:0] dq_ring_full,

  // words freed by the lanes
  input  logic [LANES-1:0]       free_valid,
  input  logic [LANES-1:0][2:0]  free_channel,
  input  logic [LANES-1:0][10:0] free_words,

  // drop reports
  output logic         drop_valid,
  input  logic         drop_ready,
  output sts_rec_t     drop_rec
);
endmodule
