module sce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // no ASAP7 scan flop has an asynchronous reset, so the release and the
  // assertion both pass two stages
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
