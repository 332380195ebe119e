// Logical-channel prioritization
module tbm_prioritization
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // grant input
  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [95:0] grant_data,

  // block plans to the lanes
  output logic  [LANES-1:0] plan_valid,
  input  logic  [LANES-1:0] plan_ready,
  output plan_t [LANES-1:0] plan,

  // block close reports from the lanes
  input  logic   [LANES-1:0] close_valid,
  output logic   [LANES-1:0] close_ready,
  input  close_t [LANES-1:0] close,

  // indirect access from the register port
  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic        mem_req_we,
  input  logic        mem_req_bucket,
  input  logic [7:0]  mem_req_ue,
  input  logic [2:0]  mem_req_channel,
  input  logic [31:0] mem_req_wdata,
  output logic        mem_rsp_valid,
  output logic [31:0] mem_rsp_rdata,

  // control and status
  input  logic [19:0] slot_period,
  input  logic [LANES-1:0] lane_enable,
  output logic        clear_done,
  output logic        grant_error_event
);
endmodule
