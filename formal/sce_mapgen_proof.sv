module sce_mapgen_proof
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clear,
  input  logic [SEQ_BITS-1:0] seq_written,
  input  logic eol_valid,
  input  logic [SEQ_BITS-1:0] eol_seq,
  input  logic plane_valid,
  input  logic [SEQ_BITS-1:0] plane_seq,
  input  logic [10:0] plane_x,
  input  logic plane_first,
  input  logic key_rd_valid,
  input  logic [LINE_BITS-1:0] key_rd_line_q,
  input  logic [4*KEY_BITS-1:0] key_rd_data,
  input  logic slot_free,
  input  logic result_empty,
  input  logic swap_pending,
  input  logic [SEQ_BITS-1:0] swap_seq
);

  logic [SEQ_BITS-1:0] seq_release;
  logic eol_ready;
  logic key_rd_req;
  logic [LINE_BITS-1:0] key_rd_line;
  logic match_valid;
  logic [INDEX_BITS-1:0] match_index;
  logic [4:0] match_offset;
  logic match_first;
  logic match_last;
  logic [SEQ_BITS-1:0] issued_seq;
  logic slot_alloc;
  logic [KEY_BITS-1:0] slot_key;
  logic mapgen_idle;

  // the map generator in the func mode
  sce_mapgen u_mapgen (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // inputs of the cycle before
  logic started = 1'b0;
  logic last_clear;
  logic last_request;
  logic [SEQ_BITS-1:0] last_written;
  logic last_eol_waiting;
  logic [SEQ_BITS-1:0] last_eol_seq;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_clear <= !rst_n || ring_clear;
    last_request <= key_rd_req;
    last_written <= seq_written;
    last_eol_waiting <= rst_n && !ring_clear && eol_valid && !eol_ready;
    last_eol_seq <= eol_seq;
  end

  // lists and plane starts as the ingress reports them
  logic list_open;
  logic [SEQ_BITS-1:0] list_end;
  logic [SEQ_BITS-1:0] last_plane_seq;
  logic [10:0] last_plane_x;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_clear) begin
      list_open <= 1'b0;
      list_end <= '0;
    end else begin
      if (eol_valid && eol_ready) begin
        list_open <= 1'b0;
        list_end <= eol_seq;
      end else if (plane_valid && plane_first) begin
        list_open <= 1'b1;
      end
      if (plane_valid) begin
        last_plane_seq <= plane_seq;
        last_plane_x <= plane_x;
      end
    end
  end

  logic [SEQ_BITS-1:0] written_step;
  logic [SEQ_BITS-1:0] written_room;
  logic [SEQ_BITS-1:0] written_fill;
  logic [SEQ_BITS-1:0] plane_step;
  logic [SEQ_BITS-1:0] plane_fill;
  logic [SEQ_BITS-1:0] end_step;
  logic [SEQ_BITS-1:0] end_fill;

  assign written_step = seq_written - last_written;
  assign written_room = seq_release + SEQ_BITS'(RING_DEPTH) - last_written;
  assign written_fill = seq_written - seq_release;
  // a plane start and an end of list can come in the same cycle, the end after the start
  logic open_now;
  logic [SEQ_BITS-1:0] last_start;

  assign open_now = list_open || (plane_valid && plane_first);
  assign last_start = plane_valid ? plane_seq : last_plane_seq;
  assign plane_step = plane_seq - last_plane_seq;
  assign plane_fill = plane_seq - seq_release;
  assign end_step = eol_seq - last_start;
  assign end_fill = eol_seq - seq_release;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // the ingress's written pointer is cleared with the map generator. It moves
    // forward and never more than a ring past the release, since a voxel is
    // accepted only into a released slot.
    if (started && last_clear) begin
      assume (seq_written == '0);
    end
    if (started && !last_clear) begin
      assume (written_step <= written_room);
    end
    assume (written_fill <= SEQ_BITS'(RING_DEPTH));

    // plane starts of accepted voxels, in key order within a list
    if (plane_valid) begin
      assume (plane_fill < SEQ_BITS'(RING_DEPTH));
      if (plane_first) begin
        assume (!list_open && plane_seq == list_end);
      end else begin
        assume (list_open && plane_x > last_plane_x);
        assume (plane_step != '0 && plane_step <= SEQ_BITS'(RING_DEPTH));
      end
    end

    // end of list, after every voxel of its list and held until taken
    if (started && last_eol_waiting) begin
      assume (eol_valid && eol_seq == last_eol_seq);
    end
    if (eol_valid) begin
      assume (end_fill <= SEQ_BITS'(RING_DEPTH) && written_fill <= end_fill);
      if (open_now) begin
        assume (end_step != '0 && end_step <= SEQ_BITS'(RING_DEPTH));
      end else begin
        assume (eol_seq == list_end);
      end
    end

    // coordinate reads
    if (key_rd_valid) begin
      assume (started && last_request);
    end
  end

endmodule
