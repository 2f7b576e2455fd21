module sce_mapgen_row_behind
  import sce_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [SEQ_BITS-1:0] seq_release,
  input logic [SEQ_BITS-1:0] scan_index,
  input logic [SEQ_BITS-1:0] pointer,
  input logic behind,
  input logic forced_apply,
  input logic freeze
);

  // release against this row's scan and pointer
  logic [SEQ_BITS-1:0] scan_gap;
  logic [SEQ_BITS-1:0] pointer_gap;
  logic scan_passed;
  logic pointer_passed;

  assign scan_gap = seq_release - scan_index;
  assign pointer_gap = seq_release - pointer;
  assign scan_passed = (scan_gap != '0) && !scan_gap[SEQ_BITS-1];
  assign pointer_passed = (pointer_gap != '0) && !pointer_gap[SEQ_BITS-1];

  // the cycle before
  logic reset_seen = 1'b0;
  logic last_valid = 1'b0;
  logic last_passed;
  logic last_forced;
  logic last_freeze;
  logic [SEQ_BITS-1:0] last_release;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    last_valid <= reset_seen || !rst_n;
    last_passed <= pointer_passed;
    last_forced <= forced_apply;
    last_freeze <= freeze;
    last_release <= seq_release;
  end

  // the bench's row checks
  always_ff @(posedge clk) begin
    if (last_valid) begin
      behind_passes: assert (!pointer_passed || last_passed || (last_forced && last_freeze));
      behind_moves: assert (last_forced || seq_release == last_release || !pointer_passed);
      behind_flag: assert (behind == scan_passed);
    end
  end

endmodule

bind sce_mapgen_row sce_mapgen_row_behind u_behind (
  .clk(clk),
  .rst_n(rst_n),
  .seq_release(seq_release),
  .scan_index(scan_index),
  .pointer(pointer),
  .behind(behind),
  .forced_apply(forced_apply),
  .freeze(freeze)
);
