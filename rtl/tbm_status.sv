// Consumption status merge
module tbm_status
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drop_valid,
  output logic        drop_ready,
  input  sts_rec_t    drop_rec,

  input  logic     [LANES-1:0] lane_valid,
  output logic     [LANES-1:0] lane_ready,
  input  sts_rec_t [LANES-1:0] lane_rec,

  output logic        rlc_sts_valid,
  input  logic        rlc_sts_ready,
  output logic [63:0] rlc_sts_data
);
endmodule
