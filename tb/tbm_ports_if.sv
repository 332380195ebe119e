// Orrisroot-TBM bench ports
`timescale 1ns/1ps
interface tbm_ports_if (
  input logic clk_core,
  input logic clk_reg
);

  logic         rst_core_n;
  logic         rst_reg_n;

  logic         grant_valid;
  logic         grant_ready;
  logic [95:0]  grant_data;

  logic [255:0] rlc_tdata;
  logic [31:0]  rlc_tkeep;
  logic [15:0]  rlc_tuser;
  logic         rlc_tlast;
  logic         rlc_tvalid;
  logic         rlc_tready;

  logic         rlc_sts_valid;
  logic         rlc_sts_ready;
  logic [63:0]  rlc_sts_data;

  logic [tbm_tb_pkg::LANES-1:0][255:0] enc_tdata;
  logic [tbm_tb_pkg::LANES-1:0][31:0]  enc_tkeep;
  logic [tbm_tb_pkg::LANES-1:0][15:0]  enc_tuser;
  logic [tbm_tb_pkg::LANES-1:0]        enc_tlast;
  logic [tbm_tb_pkg::LANES-1:0]        enc_tvalid;
  logic [tbm_tb_pkg::LANES-1:0]        enc_tready;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

endinterface
