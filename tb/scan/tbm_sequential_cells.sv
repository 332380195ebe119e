// Sequential cell models for netlist simulation

// Every model updates its output with a nonblocking assignment, so that a flop
// behind a clock gate or buffer still samples the value from before the edge
// in a simulation without delays.

// scan flops of every drive strength
`define TBM_SCAN_FLOP(name) \
  module name (output logic QN, input logic D, SE, SI, CLK); \
    always_ff @(posedge CLK) QN <= !(SE ? SI : D); \
  endmodule

`TBM_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`TBM_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`TBM_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`TBM_SCAN_FLOP(SDFHx4_ASAP7_75t_L)

`undef TBM_SCAN_FLOP

// transparent while the clock is low
module DLLx1_ASAP7_75t_L (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule

// RESETN clears the stored bit and SETN sets it
module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= !D;
    end
  end
endmodule
