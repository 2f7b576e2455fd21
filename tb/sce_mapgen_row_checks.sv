module sce_mapgen_row_checks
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
  bit reset_seen = 1'b0;
  bit last_valid = 1'b0;
  logic last_passed;
  logic last_forced;
  logic last_freeze;
  logic [SEQ_BITS-1:0] last_release;

  // behind is computed a cycle ahead and counts on the release passing a row
  // only at an overflow release while the rows stand still, and otherwise
  // staying at or below the row's pointer
  always @(posedge clk) begin
    if (last_valid) begin
      a_behind_passes: assert (!pointer_passed || last_passed || (last_forced && last_freeze))
        else pekan_sce_tb.fail($sformatf("%m: release %0d passed pointer %0d outside an overflow release",
                                         seq_release, pointer));
      a_behind_moves: assert (last_forced || seq_release == last_release || !pointer_passed)
        else pekan_sce_tb.fail($sformatf("%m: release moved from %0d to %0d, above pointer %0d", last_release,
                                         seq_release, pointer));
      a_behind_flag: assert (behind == scan_passed)
        else pekan_sce_tb.fail($sformatf("%m: behind is %b with release %0d and scan %0d", behind,
                                         seq_release, scan_index));
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    last_valid = reset_seen;
    last_passed = pointer_passed;
    last_forced = forced_apply;
    last_freeze = freeze;
    last_release = seq_release;
  end

  // three faults in the row and release logic cannot fail any run. With
  // early_here left out of compare_now, only behind_next and seek_ready change,
  // in the cycle of an early finish; the row is done in the next cycle,
  // nothing reads behind while it is done, and the seek, which takes a row a
  // cycle after its seek_ready, takes no row that is done. The map generator's
  // unit bench gave the cycle model's cycles on all its 28 cases with the fault
  // written into row 8. With record_victim held high, a row also records
  // the voxels that an overflow release takes below its hold; these lie below
  // the row's range for this center and every later one, so record_flag does
  // not rise for them. The group minimum of rows 4 to 7 loads gap_stage[5]
  // only when row 5's hold is below row 4's, which no run reaches: row 5's
  // range (x, y + 1) starts after row 4's in key order.
  //
  // a row that takes its slot from target while it waits (move_ok low) moves
  // its read priority (ask_first) by a cycle when it starts the next center.
  // Results keep their values and only their timing moves. The core_reset
  // run's timed list, a dense block at full rate, shows it for row 8, which
  // then finishes a center three cycles sooner. Later packets are taken, and
  // the last centers' results leave, a cycle after the cycle model's edges.

endmodule

bind sce_mapgen_row sce_mapgen_row_checks u_behind_checks (
  .clk(clk),
  .rst_n(rst_n),
  .seq_release(seq_release),
  .scan_index(scan_index),
  .pointer(pointer),
  .behind(behind),
  .forced_apply(forced_apply),
  .freeze(freeze)
);
