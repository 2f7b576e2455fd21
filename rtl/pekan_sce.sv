module pekan_sce
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic vox_in_valid,
  input  logic [159:0] vox_in_data,
  output logic vox_in_ready,
  output logic res_out_valid,
  output logic [159:0] res_out_data,
  input  logic res_out_ready,
  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  input  logic tap_trst_n,
  output logic tap_tdo,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic tap_rst_n;
  logic tap_rst_clk_n;
  logic [3:0] partition_rst_n;

  sce_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  sce_reset_sync u_tap_reset_sync (
    .clk(tap_tck),
    .async_rst_n(tap_trst_n),
    .rst_n(tap_rst_n)
  );

  sce_reset_sync u_tap_reset_clk_sync (
    .clk(clk),
    .async_rst_n(tap_trst_n),
    .rst_n(tap_rst_clk_n)
  );

  // one flop per partition so that each can be placed beside it; keep stops
  // synthesis from merging the four copies into one
  for (genvar p = 0; p < 4; p++) begin : g_partition_reset
    (* keep *) always_ff @(posedge clk) begin
      partition_rst_n[p] <= core_rst_n;
    end
  end

  // ingress to ring
  logic [3:0] key_wr_en;
  logic [LINE_BITS-1:0] key_wr_line;
  logic [127:0] key_wr_data;
  logic key_wr_ready;
  logic feat_wr_en;
  logic [INDEX_BITS-1:0] feat_wr_index;
  logic [127:0] feat_wr_data;
  logic feat_wr_ready;

  // ingress to map generator
  logic [SEQ_BITS-1:0] seq_written;
  logic [SEQ_BITS-1:0] seq_release;
  logic eol_valid;
  logic [SEQ_BITS-1:0] eol_seq;
  logic eol_ready;
  logic plane_valid;
  logic [SEQ_BITS-1:0] plane_seq;
  logic [10:0] plane_x;
  logic plane_first;

  // map generator to ring
  logic key_rd_req;
  logic [LINE_BITS-1:0] key_rd_line;
  logic key_rd_valid;
  logic [LINE_BITS-1:0] key_rd_line_q;
  logic [127:0] key_rd_data;

  // map generator to gather
  logic match_valid;
  logic [INDEX_BITS-1:0] match_index;
  logic [4:0] match_offset;
  logic match_first;
  logic match_last;
  logic [SEQ_BITS-1:0] issued_seq;

  // map generator to result
  logic slot_alloc;
  logic [KEY_BITS-1:0] slot_key;
  logic slot_free;
  logic result_empty;

  // gather to ring
  logic feat_rd_en;
  logic [INDEX_BITS-1:0] feat_rd_index;
  logic [127:0] feat_rd_data;

  // configuration queue
  logic cfg_valid;
  logic cfg_ready;
  logic [KEY_BITS-1:0] cfg_key;
  logic [127:0] cfg_data;
  logic [SEQ_BITS-1:0] cfg_seq;
  logic swap_done;

  // status events
  logic err_order;
  logic err_half;
  logic err_format;

  // broadcast, one copy per partition
  logic bcast0_match_valid;
  logic [4:0] bcast0_match_offset;
  logic bcast0_match_first;
  logic bcast0_match_last;
  logic [127:0] bcast0_data;
  logic bcast0_cfg_valid;
  logic [1:0] bcast0_cfg_type;
  logic [6:0] bcast0_cfg_addr;
  logic bcast1_match_valid;
  logic [4:0] bcast1_match_offset;
  logic bcast1_match_first;
  logic bcast1_match_last;
  logic [127:0] bcast1_data;
  logic bcast1_cfg_valid;
  logic [1:0] bcast1_cfg_type;
  logic [6:0] bcast1_cfg_addr;
  logic bcast2_match_valid;
  logic [4:0] bcast2_match_offset;
  logic bcast2_match_first;
  logic bcast2_match_last;
  logic [127:0] bcast2_data;
  logic bcast2_cfg_valid;
  logic [1:0] bcast2_cfg_type;
  logic [6:0] bcast2_cfg_addr;
  logic bcast3_match_valid;
  logic [4:0] bcast3_match_offset;
  logic bcast3_match_first;
  logic bcast3_match_last;
  logic [127:0] bcast3_data;
  logic bcast3_cfg_valid;
  logic [1:0] bcast3_cfg_type;
  logic [6:0] bcast3_cfg_addr;

  // partition results
  logic [3:0] part_res_valid;
  logic [127:0] part_res_data;
  logic [3:0] part_res_swap_done;

  // drain and clear
  logic ingress_closed;
  logic ring_empty;
  logic mapgen_idle;
  logic swap_pending;
  logic [SEQ_BITS-1:0] swap_seq;
  logic gather_idle;
  logic ring_clear;

  // test port and memory test
  logic bist_run;
  logic [SRAM_COUNT-1:0] bist_sel;
  logic bist_done;
  logic [SRAM_COUNT-1:0] bist_fail;
  logic bist_request;
  logic bist_busy;
  logic bist_en;
  logic [7:0] bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic [127:0] bist_rdata_key;
  logic [511:0] bist_rdata_feature;
  logic [3:0] part_bist_start;
  logic [7:0] part_bist_sel;
  logic [3:0] part_bist_done;
  logic [7:0] part_bist_fail;

  sce_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .vox_in_valid(vox_in_valid),
    .vox_in_data(vox_in_data),
    .vox_in_ready(vox_in_ready),
    .key_wr_en(key_wr_en),
    .key_wr_line(key_wr_line),
    .key_wr_data(key_wr_data),
    .key_wr_ready(key_wr_ready),
    .feat_wr_en(feat_wr_en),
    .feat_wr_index(feat_wr_index),
    .feat_wr_data(feat_wr_data),
    .feat_wr_ready(feat_wr_ready),
    .seq_written(seq_written),
    .seq_release(seq_release),
    .eol_valid(eol_valid),
    .eol_seq(eol_seq),
    .eol_ready(eol_ready),
    .plane_valid(plane_valid),
    .plane_seq(plane_seq),
    .plane_x(plane_x),
    .plane_first(plane_first),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_key(cfg_key),
    .cfg_data(cfg_data),
    .cfg_seq(cfg_seq),
    .swap_done(swap_done),
    .err_order(err_order),
    .err_half(err_half),
    .err_format(err_format),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .ingress_closed(ingress_closed),
    .ring_empty(ring_empty),
    .ring_clear(ring_clear)
  );

  sce_voxel_ring u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .key_wr_en(key_wr_en),
    .key_wr_line(key_wr_line),
    .key_wr_data(key_wr_data),
    .key_wr_ready(key_wr_ready),
    .feat_wr_en(feat_wr_en),
    .feat_wr_index(feat_wr_index),
    .feat_wr_data(feat_wr_data),
    .feat_wr_ready(feat_wr_ready),
    .key_rd_req(key_rd_req),
    .key_rd_line(key_rd_line),
    .key_rd_valid(key_rd_valid),
    .key_rd_line_q(key_rd_line_q),
    .key_rd_data(key_rd_data),
    .feat_rd_en(feat_rd_en),
    .feat_rd_index(feat_rd_index),
    .feat_rd_data(feat_rd_data),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_rdata_key(bist_rdata_key),
    .bist_rdata_feature(bist_rdata_feature)
  );

  sce_mapgen u_mapgen (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_written(seq_written),
    .seq_release(seq_release),
    .eol_valid(eol_valid),
    .eol_seq(eol_seq),
    .eol_ready(eol_ready),
    .plane_valid(plane_valid),
    .plane_seq(plane_seq),
    .plane_x(plane_x),
    .plane_first(plane_first),
    .ring_clear(ring_clear),
    .key_rd_req(key_rd_req),
    .key_rd_line(key_rd_line),
    .key_rd_valid(key_rd_valid),
    .key_rd_line_q(key_rd_line_q),
    .key_rd_data(key_rd_data),
    .match_valid(match_valid),
    .match_index(match_index),
    .match_offset(match_offset),
    .match_first(match_first),
    .match_last(match_last),
    .issued_seq(issued_seq),
    .slot_alloc(slot_alloc),
    .slot_key(slot_key),
    .slot_free(slot_free),
    .result_empty(result_empty),
    .swap_pending(swap_pending),
    .swap_seq(swap_seq),
    .mapgen_idle(mapgen_idle)
  );

  sce_gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .match_valid(match_valid),
    .match_index(match_index),
    .match_offset(match_offset),
    .match_first(match_first),
    .match_last(match_last),
    .issued_seq(issued_seq),
    .feat_rd_en(feat_rd_en),
    .feat_rd_index(feat_rd_index),
    .feat_rd_data(feat_rd_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_key(cfg_key),
    .cfg_data(cfg_data),
    .cfg_seq(cfg_seq),
    .swap_done(swap_done),
    .part_res_swap_done(part_res_swap_done),
    .swap_pending(swap_pending),
    .swap_seq(swap_seq),
    .gather_idle(gather_idle),
    .bcast0_match_valid(bcast0_match_valid),
    .bcast0_match_offset(bcast0_match_offset),
    .bcast0_match_first(bcast0_match_first),
    .bcast0_match_last(bcast0_match_last),
    .bcast0_data(bcast0_data),
    .bcast0_cfg_valid(bcast0_cfg_valid),
    .bcast0_cfg_type(bcast0_cfg_type),
    .bcast0_cfg_addr(bcast0_cfg_addr),
    .bcast1_match_valid(bcast1_match_valid),
    .bcast1_match_offset(bcast1_match_offset),
    .bcast1_match_first(bcast1_match_first),
    .bcast1_match_last(bcast1_match_last),
    .bcast1_data(bcast1_data),
    .bcast1_cfg_valid(bcast1_cfg_valid),
    .bcast1_cfg_type(bcast1_cfg_type),
    .bcast1_cfg_addr(bcast1_cfg_addr),
    .bcast2_match_valid(bcast2_match_valid),
    .bcast2_match_offset(bcast2_match_offset),
    .bcast2_match_first(bcast2_match_first),
    .bcast2_match_last(bcast2_match_last),
    .bcast2_data(bcast2_data),
    .bcast2_cfg_valid(bcast2_cfg_valid),
    .bcast2_cfg_type(bcast2_cfg_type),
    .bcast2_cfg_addr(bcast2_cfg_addr),
    .bcast3_match_valid(bcast3_match_valid),
    .bcast3_match_offset(bcast3_match_offset),
    .bcast3_match_first(bcast3_match_first),
    .bcast3_match_last(bcast3_match_last),
    .bcast3_data(bcast3_data),
    .bcast3_cfg_valid(bcast3_cfg_valid),
    .bcast3_cfg_type(bcast3_cfg_type),
    .bcast3_cfg_addr(bcast3_cfg_addr)
  );

  sce_result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_alloc(slot_alloc),
    .slot_key(slot_key),
    .slot_free(slot_free),
    .result_empty(result_empty),
    .part_res_valid(part_res_valid),
    .part_res_data(part_res_data),
    .err_order(err_order),
    .err_half(err_half),
    .err_format(err_format),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready)
  );

  sce_tap u_tap (
    .tck(tap_tck),
    .rst_n(tap_rst_n),
    .scan_en(scan_en),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_run(bist_run),
    .bist_sel(bist_sel),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  sce_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tap_rst_n(tap_rst_clk_n),
    .run(bist_run),
    .sel(bist_sel),
    .done(bist_done),
    .fail(bist_fail),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .ingress_closed(ingress_closed),
    .ring_empty(ring_empty),
    .mapgen_idle(mapgen_idle),
    .gather_idle(gather_idle),
    .result_empty(result_empty),
    .ring_clear(ring_clear),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_rdata_key(bist_rdata_key),
    .bist_rdata_feature(bist_rdata_feature),
    .part_start(part_bist_start),
    .part_sel(part_bist_sel),
    .part_done(part_bist_done),
    .part_fail(part_bist_fail)
  );

  // partitions
  sce_partition u_partition0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .bcast_match_valid(bcast0_match_valid),
    .bcast_match_offset(bcast0_match_offset),
    .bcast_match_first(bcast0_match_first),
    .bcast_match_last(bcast0_match_last),
    .bcast_data(bcast0_data),
    .bcast_cfg_valid(bcast0_cfg_valid),
    .bcast_cfg_type(bcast0_cfg_type),
    .bcast_cfg_addr(bcast0_cfg_addr),
    .part_res_valid(part_res_valid[0]),
    .part_res_data(part_res_data[31:0]),
    .part_res_swap_done(part_res_swap_done[0]),
    .bist_start(part_bist_start[0]),
    .bist_sel(part_bist_sel[1:0]),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[1:0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  sce_partition u_partition1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .bcast_match_valid(bcast1_match_valid),
    .bcast_match_offset(bcast1_match_offset),
    .bcast_match_first(bcast1_match_first),
    .bcast_match_last(bcast1_match_last),
    .bcast_data(bcast1_data),
    .bcast_cfg_valid(bcast1_cfg_valid),
    .bcast_cfg_type(bcast1_cfg_type),
    .bcast_cfg_addr(bcast1_cfg_addr),
    .part_res_valid(part_res_valid[1]),
    .part_res_data(part_res_data[63:32]),
    .part_res_swap_done(part_res_swap_done[1]),
    .bist_start(part_bist_start[1]),
    .bist_sel(part_bist_sel[3:2]),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[3:2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  sce_partition u_partition2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .bcast_match_valid(bcast2_match_valid),
    .bcast_match_offset(bcast2_match_offset),
    .bcast_match_first(bcast2_match_first),
    .bcast_match_last(bcast2_match_last),
    .bcast_data(bcast2_data),
    .bcast_cfg_valid(bcast2_cfg_valid),
    .bcast_cfg_type(bcast2_cfg_type),
    .bcast_cfg_addr(bcast2_cfg_addr),
    .part_res_valid(part_res_valid[2]),
    .part_res_data(part_res_data[95:64]),
    .part_res_swap_done(part_res_swap_done[2]),
    .bist_start(part_bist_start[2]),
    .bist_sel(part_bist_sel[5:4]),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[5:4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  sce_partition u_partition3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .bcast_match_valid(bcast3_match_valid),
    .bcast_match_offset(bcast3_match_offset),
    .bcast_match_first(bcast3_match_first),
    .bcast_match_last(bcast3_match_last),
    .bcast_data(bcast3_data),
    .bcast_cfg_valid(bcast3_cfg_valid),
    .bcast_cfg_type(bcast3_cfg_type),
    .bcast_cfg_addr(bcast3_cfg_addr),
    .part_res_valid(part_res_valid[3]),
    .part_res_data(part_res_data[127:96]),
    .part_res_swap_done(part_res_swap_done[3]),
    .bist_start(part_bist_start[3]),
    .bist_sel(part_bist_sel[7:6]),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[7:6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // chains 8 to 11 are stitched in layout
  assign scan_out[11:8] = 4'b0000;

endmodule
