// Output buffer of one lane
module tbm_output_buffer
  import tbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words from the lane
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [15:0]  in_user,
  output logic         in_space,

  // encoder stream
  output logic [255:0] enc_tdata,
  output logic [31:0]  enc_tkeep,
  output logic [15:0]  enc_tuser,
  output logic         enc_tlast,
  output logic         enc_tvalid,
  input  logic         enc_tready
);
endmodule
