// Segment store with bank-to-lane read crossbar
module tbm_segment_store
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress write, always served first
  input  logic         wr_valid,
  input  logic [9:0]   wr_addr,
  input  logic [255:0] wr_data,

  // lane reads
  input  logic [LANES-1:0]        rd_req,
  input  logic [LANES-1:0][9:0]   rd_addr,
  output logic [LANES-1:0]        rd_gnt,
  output logic [LANES-1:0]        rd_valid,
  output logic [LANES-1:0][255:0] rd_data
);
endmodule
