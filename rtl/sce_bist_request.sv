module sce_bist_request (
  input  logic clk,
  input  logic rst_n,
  input  logic tap_rst_n,
  input  logic run,
  input  logic idle,
  output logic accept
);

  logic run_sync;
  logic request;
  logic armed;

  sce_sync u_run_sync (
    .clk(clk),
    .async_in(run),
    .sync_out(run_sync)
  );

  // tap reset holds the request low
  assign request = run_sync & tap_rst_n;

  // an edge that arrives during a run waits until the run has ended
  assign accept = armed & request & idle;

  // arm only on a low request seen outside tap reset, so a run bit left high
  // across either reset starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (tap_rst_n & ~run_sync) begin
      armed <= 1'b1;
    end
  end

endmodule
