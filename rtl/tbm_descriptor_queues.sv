// Segment descriptor queues
module tbm_descriptor_queues
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,

  // push from ingress
  input  logic        push_valid,
  input  logic [4:0]  push_ring,
  input  desc_t       push_desc,
  output logic [LANES*CHANNELS-1:0] ring_full,

  // prefetched heads and pops, one set per lane
  output logic  [LANES-1:0][CHANNELS-1:0] head_valid,
  output logic  [LANES-1:0][CHANNELS-1:0] head_pending,
  output desc_t [LANES-1:0][CHANNELS-1:0] head,
  input  logic  [LANES-1:0]               pop_valid,
  input  logic  [LANES-1:0][2:0]          pop_channel
);
endmodule
