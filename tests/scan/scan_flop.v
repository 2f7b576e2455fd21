`timescale 1ns/10ps
module scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire state;

  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  // the netlist has no clock tree yet, so gated clocks arrive a few zero-delay
  // steps after clk; the output is held back 50 ps so that every flop samples
  // its neighbour's old value, as it would with a balanced tree
  assign #0.05 QN = state;
endmodule

module scan_flop_falling (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire state;

  SDFLx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = state;
endmodule
