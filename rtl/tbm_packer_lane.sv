// Packer lane
module tbm_packer_lane
  import tbm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // block plan
  input  logic         plan_valid,
  output logic         plan_ready,
  input  plan_t        plan,

  // block close report
  output logic         close_valid,
  input  logic         close_ready,
  output close_t       close,

  // descriptor heads of this lane's rings
  input  logic  [CHANNELS-1:0] head_valid,
  input  logic  [CHANNELS-1:0] head_pending,
  input  desc_t [CHANNELS-1:0] head,
  output logic         pop_valid,
  output logic [2:0]   pop_channel,

  // segment store reads
  output logic         rd_req,
  output logic [9:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,

  input  ring_cfg_t [CHANNELS-1:0] ring_cfg,

  // words freed in this lane's rings
  output logic         free_valid,
  output logic [2:0]   free_channel,
  output logic [10:0]  free_words,

  // consumption status
  output logic         sts_valid,
  input  logic         sts_ready,
  output sts_rec_t     sts_rec,

  // words to the output buffer
  output logic         ob_valid,
  output logic [255:0] ob_data,
  output logic [31:0]  ob_keep,
  output logic         ob_last,
  output logic [15:0]  ob_user,
  input  logic         ob_space
);
endmodule
