// Register port
module tbm_register_port
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port, clk_reg domain
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // control registers, core domain
  output ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,
  output logic [19:0] slot_period,
  output logic [LANES-1:0] lane_enable,

  // indirect memory access through prioritization
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_we,
  output logic        mem_req_bucket,
  output logic [7:0]  mem_req_ue,
  output logic [2:0]  mem_req_channel,
  output logic [31:0] mem_req_wdata,
  input  logic        mem_rsp_valid,
  input  logic [31:0] mem_rsp_rdata,

  // status and counters
  input  logic        clear_done,
  input  logic        drop_event,
  input  logic        grant_error_event
);
endmodule
