// Sequential cell models for the open proof

// Each step of the proof is one tick, and a clock pin that is high in a step
// takes a rising edge in it. The flops follow the kit's Liberty functions, with
// the state held in true polarity. The script copies this flop to the larger
// drive strengths.
module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @($global_clock) if (CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// SETN wins when both controls are low, as clear_preset_var1 says, and both
// act within the step.
module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output QN);
  reg state;
  always @($global_clock)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else if (CLK) state <= D;
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : ~state;
endmodule

// The scan lockup latch feeds only scan inputs, so it is read as a register
// of its clock.
module DLLx1_ASAP7_75t_L (input CLK, input D, output Q);
  reg state;
  always @($global_clock) if (CLK) state <= D;
  assign Q = state;
endmodule

// The gate's latch holds the enable of the low phase before the edge, so on a
// tick the gate passes the clock exactly when the enable is high. The script
// copies this gate to the other drive strengths and Vt flavours.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
