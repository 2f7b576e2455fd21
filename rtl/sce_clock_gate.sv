module sce_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // reset opens the gate so that gated registers see their synchronous reset
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
