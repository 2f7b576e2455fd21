module sce_mapgen
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sce_ingress
  input  logic [SEQ_BITS-1:0] seq_written,
  output logic [SEQ_BITS-1:0] seq_release,
  input  logic eol_valid,
  input  logic [SEQ_BITS-1:0] eol_seq,
  output logic eol_ready,
  input  logic plane_valid,
  input  logic [SEQ_BITS-1:0] plane_seq,
  input  logic [10:0] plane_x,
  input  logic plane_first,
  input  logic ring_clear,

  // sce_voxel_ring coordinate reads
  output logic key_rd_req,
  output logic [LINE_BITS-1:0] key_rd_line,
  input  logic key_rd_valid,
  input  logic [LINE_BITS-1:0] key_rd_line_q,
  input  logic [4*KEY_BITS-1:0] key_rd_data,

  // sce_gather
  output logic match_valid,
  output logic [INDEX_BITS-1:0] match_index,
  output logic [4:0] match_offset,
  output logic match_first,
  output logic match_last,
  output logic [SEQ_BITS-1:0] issued_seq,

  // sce_result
  output logic slot_alloc,
  output logic [KEY_BITS-1:0] slot_key,
  input  logic slot_free,
  input  logic result_empty,

  // sce_gather layer swap
  input  logic swap_pending,
  input  logic [SEQ_BITS-1:0] swap_seq,

  output logic mapgen_idle
);

  localparam int ROWS = 9;
  localparam int SLOTS = 4;
  localparam int WALKED_ROW = 5;

  // window pointers are {wrap, index}, index 0 to SLOTS - 1
  function automatic logic [2:0] slot_after(input logic [2:0] pointer);
    if (pointer[1:0] == 2'(SLOTS - 1)) begin
      return {~pointer[2], 2'd0};
    end
    return {pointer[2], pointer[1:0] + 2'd1};
  endfunction

  function automatic logic [2:0] slot_distance(input logic [2:0] later, input logic [2:0] earlier);
    logic [2:0] later_count;
    logic [2:0] earlier_count;
    logic [2:0] difference;
    later_count = later[2] ? {1'b0, later[1:0]} + 3'(SLOTS) : {1'b0, later[1:0]};
    earlier_count = earlier[2] ? {1'b0, earlier[1:0]} + 3'(SLOTS) : {1'b0, earlier[1:0]};
    difference = later_count - earlier_count;
    if (later_count < earlier_count) begin
      difference = difference + 3'(2 * SLOTS);
    end
    return difference;
  endfunction

  logic clear;

  assign clear = ring_clear;

  // line read arriving this cycle
  logic request_valid;
  logic [8:0] request_line;
  logic pending_valid;
  logic [8:0] pending_line;
  logic [2:0] pending_fill;
  logic bus_valid;
  logic [8:0] bus_line;
  logic [4*COORD_BITS-1:0] bus_keys;
  logic [2:0] bus_fill;

  assign bus_valid = key_rd_valid;
  assign bus_line = pending_line;
  assign bus_fill = pending_fill;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bus_keys[COORD_BITS*s +: COORD_BITS] = key_rd_data[KEY_BITS*s +: COORD_BITS];
    end
  end

  // list ends
  logic [SEQ_BITS-1:0] eol_queue_seq [4];
  logic [10:0] eol_queue_plane [4];
  logic [1:0] eol_head;
  logic [2:0] eol_count;
  logic eol_known;
  logic [SEQ_BITS-1:0] eol_first;
  logic [10:0] eol_first_plane;
  logic eol_push;
  logic eol_pop;
  logic [10:0] last_x;

  assign eol_known = eol_count != 3'd0;
  assign eol_ready = eol_count != 3'd4;
  assign eol_push = eol_valid && eol_ready;

  for (genvar i = 0; i < 4; i++) begin : g_eol
    logic eol_clock;

    sce_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(eol_push && (2'(eol_head + eol_count[1:0]) == 2'(i))),
      .test_enable(scan_en),
      .gclk(eol_clock)
    );

    logic [SEQ_BITS-1:0] seq_q;
    logic [10:0] plane_q;

    always_ff @(posedge eol_clock) begin
      seq_q <= eol_seq;
      plane_q <= last_x;
    end

    assign eol_queue_seq[i] = seq_q;
    assign eol_queue_plane[i] = plane_q;
  end

  // window of centers
  logic [2:0] tail;
  logic [2:0] finish;
  logic [2:0] issue;
  logic [2:0] hold;
  logic entry_status [SLOTS];
  logic entry_first [SLOTS];
  logic entry_same [SLOTS];
  logic entry_below_empty [SLOTS];
  logic entry_same_x [SLOTS];
  logic [SEQ_BITS-1:0] entry_seq [SLOTS];
  logic [COORD_BITS-1:0] entry_key [SLOTS];
  logic [ROWS-1:0] entry_done [SLOTS];
  logic [ROWS-1:0] arriving [SLOTS];
  logic entry_flag [SLOTS];
  logic [SEQ_BITS-1:0] record_pointer [SLOTS][ROWS];
  logic [2:0] record_present [SLOTS][ROWS];
  logic [ROWS-1:0] record_empty [SLOTS];

  logic pick_valid;
  logic [2:0] pick_slot;
  logic index_valid;
  logic [2:0] occupancy;
  logic window_full;
  logic [1:0] finish_index;
  logic [1:0] hold_index;
  logic finish_occupied;
  logic hold_occupied;
  logic finished;
  logic finished_last;
  logic [ROWS-1:0] row_arrive_finish;
  logic [ROWS-1:0] row_arrive_after;
  logic [ROWS-1:0] arriving_finish;

  assign hold = pick_valid ? pick_slot : issue;
  assign occupancy = slot_distance(tail, hold);
  assign window_full = occupancy == 3'(SLOTS);
  assign finish_index = finish[1:0];
  assign hold_index = hold[1:0];
  assign finish_occupied = finish != tail;
  assign hold_occupied = hold != tail;
  // the records and statuses that reach the oldest center's entry this cycle,
  // as the rows registered them against the oldest center of the cycle before
  assign arriving_finish = finished_last ? row_arrive_after : row_arrive_finish;
  assign finished = finish_occupied && ((entry_done[finish_index] | arriving_finish) == '1);

`ifndef SYNTHESIS
  // checked once a reset has been seen, since the registers start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !clear && arriving_finish != arriving[finish_index]) begin
      $error("sce_mapgen: registered arrivals at the oldest center differ from the records");
    end
  end
`endif

  // rows
  logic [2:0] row_slot [ROWS];
  logic [2:0] row_target [ROWS];
  logic [SLOTS-1:0] row_target_hot [ROWS];
  logic [2:0] row_finish_n;
  logic [ROWS-1:0] row_done;
  logic [ROWS-1:0] row_found;
  logic [SEQ_BITS-1:0] row_pointer [ROWS];
  logic [28:0] row_lower [ROWS];
  logic [9*12-1:0] row_plane;
  logic [ROWS-1:0] row_waiting;
  logic [ROWS-1:0] row_behind;
  logic [ROWS-1:0] row_request;
  logic [8:0] row_request_line [ROWS];
  logic [ROWS-1:0] row_seek_ready;
  logic [ROWS-1:0] row_record_memo;
  logic [ROWS-1:0] row_record;
  logic [SEQ_BITS-1:0] row_record_pointer [ROWS];
  logic [2:0] row_record_present [ROWS];
  logic [ROWS-1:0] row_record_empty;
  logic [ROWS-1:0] row_record_flag;
  logic [2:0] row_record_slot [ROWS];
  logic [ROWS-1:0] row_status;
  logic [2:0] row_status_slot [ROWS];

  logic [SEQ_BITS-1:0] release_point;
  logic [SEQ_BITS-1:0] row_release_n;
  logic early_now;
  logic freeze;
  logic forced_apply;
  logic early;
  logic [ROWS-1:0] record_victim;
  logic [COORD_BITS-1:0] victim_key;
  logic jump_valid;
  logic [3:0] jump_row;
  logic [2:0] jump_slot;
  logic [1:0] jump_group;
  logic [9*3-1:0] row_slot_flat;
  logic [SEQ_BITS-1:0] jump_seq_next;
  logic [9*11-1:0] row_y_flat;

  // the probe of the plane table, on the oldest center's plane
  logic [10:0] probe_x;
  logic [10:0] probe_x_now;
  logic probe_known;
  logic probe_far;
  logic [10:0] probe_first_y;
  logic probe_below_clear;

  // the seek: one row's scan, a line a cycle, and its find of the cycle before;
  // the rows are selected one-hot, and only rows with dy = -1 or +1 seek
  logic seek_valid;
  logic [ROWS-1:0] seek_sel;
  logic [2:0] seek_slot;
  logic seek_found;
  logic seek_on;
  logic seek_arrive;
  logic hit_valid;
  logic [ROWS-1:0] hit_sel;
  logic [2:0] hit_slot;

  // memo: the record of the row with dx = -1 and dy = +1 at the first center
  // of an (x, y), for the row with dx = -1 and dy = -1
  logic memo_valid;
  logic [SEQ_BITS-1:0] memo_pointer;
  logic [28:0] memo_lower;

  logic [8:0] walk_line;
  logic walk_offer;

  assign seq_release = release_point;

  // a table hit or a seek's find also serves the rows of the same dx above the
  // row at the same center, whose ranges lie at or above its range
  logic [SEQ_BITS-1:0] merged_jump_seq;

  // the rows of the same dx below row r
  function automatic logic [8:0] below_in_group(input int r);
    logic [8:0] mask;
    mask = '0;
    for (int s = 3 * (r / 3); s < r; s++) begin
      mask[s] = 1'b1;
    end
    return mask;
  endfunction

  assign jump_group = (jump_row < 4'd3) ? 2'd0 : ((jump_row < 4'd6) ? 2'd1 : 2'd2);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_slot_flat[3*r +: 3] = row_slot[r];
      row_y_flat[11*r +: 11] = row_lower[r][16:6];
    end
  end

  // each entry's sequence number and the jump's start against the rows' copy
  // of the release, as a row's behind takes them when the row loads them
  logic [SLOTS-1:0] entry_behind;
  logic [SLOTS-1:0] entry_at_release;
  logic jump_behind;
  logic jump_at_release;
  logic [SEQ_BITS-1:0] jump_gap;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SEQ_BITS-1:0] gap;
      gap = ~row_release_n - entry_seq[s];
      entry_behind[s] = (gap != '0) && !gap[10];
      entry_at_release[s] = gap == '0;
    end
  end

  assign jump_gap = ~row_release_n - merged_jump_seq;
  assign jump_behind = (jump_gap != '0) && !jump_gap[10];
  assign jump_at_release = jump_gap == '0;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [2:0] room;
    logic [1:0] target_index;
    logic [SEQ_BITS-1:0] target_seq;
    logic [COORD_BITS-1:0] target_key;
    logic target_behind;
    logic target_at_release;

    assign target_index = row_target[r][1:0];
    assign room = slot_distance(tail, row_target[r]);

    // the seek serves its row and the rows of the same dx above it at the same
    // center: each line that it compares goes into their line registers in its
    // cycle (line_offer), found or not, and a find moves them to its start in
    // the next cycle. A table hit, in a cycle without a find, serves the same
    // way.
    logic line_offer;
    logic hit_serves;
    logic table_serves;

    assign line_offer = seek_on && seek_arrive
                        && (seek_sel[r] || (((seek_sel & below_in_group(r)) != '0) && (row_slot[r] == seek_slot)));
    assign hit_serves = hit_sel[r] || (((hit_sel & below_in_group(r)) != '0) && (row_slot[r] == hit_slot));
    assign table_serves = jump_valid && ((jump_row == 4'(r))
                                         || ((jump_group == 2'(r / 3)) && (4'(r) > jump_row) && (row_slot[r] == jump_slot)));

    // the wide entry fields are selected by a one-hot copy of the target, which
    // keeps the row's bounds load off the fanout of the binary target
    always_comb begin
      target_seq = '0;
      target_key = '0;
      target_behind = 1'b0;
      target_at_release = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (row_target_hot[r][s]) begin
          target_seq = target_seq | entry_seq[s];
          target_key = target_key | entry_key[s];
          target_behind = target_behind | entry_behind[s];
          target_at_release = target_at_release | entry_at_release[s];
        end
      end
    end

    sce_mapgen_row #(
      .DX(r / 3 - 1),
      .DY(r % 3 - 1),
      .SLOTS(SLOTS)
    ) u_row (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .scan_en(scan_en),
      .seq_written(seq_written),
      .seq_release(~row_release_n),
      .eol_known(eol_known),
      .eol_seq(eol_first),
      .bus_valid(bus_valid),
      .bus_line(bus_line),
      .bus_keys(bus_keys),
      .bus_fill(bus_fill),
      .next_valid((room != 3'd0) && (room <= 3'(SLOTS))),
      .next_status(entry_status[target_index]),
      .next_first(entry_first[target_index]),
      .next_same(entry_same[target_index]),
      .next_below_empty(entry_below_empty[target_index]),
      .next_same_x(entry_same_x[target_index]),
      .next_at_finish(~row_finish_n == row_target[r]),
      .next_seq(target_seq),
      .next_key(target_key),
      .next_behind(target_behind),
      .next_at_release(target_at_release),
      .finish(~row_finish_n),
      .target_after(slot_after(row_target[r])),
      .freeze(freeze),
      .forced_apply(forced_apply),
      .record_victim(record_victim[r]),
      .victim_key(victim_key),
      .early(early),
      .donor_enable((r == WALKED_ROW) ? walk_offer : ((r % 3) != 2)),
      .donor_pointer((r == WALKED_ROW) ? {walk_line, 2'b00} : row_pointer[(r % 3) != 2 ? r + 1 : r]),
      .donor_lower((r == WALKED_ROW) ? '0 : row_lower[(r % 3) != 2 ? r + 1 : r]),
      .memo_valid((r == 0) && memo_valid),
      .memo_pointer(memo_pointer),
      .memo_lower(memo_lower),
      .jump_hit(hit_valid ? hit_serves : table_serves),
      .line_offer(line_offer),
      .jump_seq(merged_jump_seq),
      .jump_behind(jump_behind),
      .jump_at_release(jump_at_release),
      .probe_x(probe_x),
      .probe_known(probe_known),
      .probe_far(probe_far),
      .probe_first_y(probe_first_y),
      .probe_below_clear(probe_below_clear),
      .slot(row_slot[r]),
      .target(row_target[r]),
      .target_hot(row_target_hot[r]),
      .done(row_done[r]),
      .found(row_found[r]),
      .pointer(row_pointer[r]),
      .lower(row_lower[r]),
      .plane(row_plane[12*r +: 12]),
      .waiting(row_waiting[r]),
      .behind(row_behind[r]),
      .request_valid(row_request[r]),
      .request_line(row_request_line[r]),
      .seek_ready(row_seek_ready[r]),
      .record_valid(row_record[r]),
      .record_slot(row_record_slot[r]),
      .record_pointer(row_record_pointer[r]),
      .record_present(row_record_present[r]),
      .record_empty(row_record_empty[r]),
      .record_flag(row_record_flag[r]),
      .record_memo(row_record_memo[r]),
      .status_valid(row_status[r]),
      .status_slot(row_status_slot[r]),
      .arrive_finish(row_arrive_finish[r]),
      .arrive_after(row_arrive_after[r])
    );
  end

  // center fetch
  logic [SEQ_BITS-1:0] fetch_seq;
  logic fetch_first;
  logic [2:0] fetch_list;
  logic [8:0] center_line;
  logic [4*COORD_BITS-1:0] center_keys;
  logic [2:0] center_fill;
  logic [8:0] fetch_line;
  logic [1:0] fetch_slot;
  logic [SEQ_BITS-1:0] fetch_gap;
  logic capture;
  logic insert_status;
  logic insert_center;
  logic fetch_request;
  logic center_ready;
  logic bus_center_ready;
  logic [COORD_BITS-1:0] fetch_key;
  logic [1:0] last_index;
  logic fetch_same;

  assign fetch_line = fetch_seq[10:2];
  assign fetch_slot = fetch_seq[1:0];
  assign fetch_gap = seq_written - fetch_seq;
  assign capture = bus_valid && (bus_line == fetch_line)
                   && ((center_line != fetch_line) || (bus_fill > center_fill));
  assign insert_status = !window_full && (fetch_list < eol_count)
                         && (fetch_seq == eol_queue_seq[2'(eol_head + fetch_list[1:0])]);
  assign center_ready = (center_line == fetch_line) && ({1'b0, fetch_slot} < center_fill);
  assign bus_center_ready = capture && ({1'b0, fetch_slot} < bus_fill);
  assign insert_center = !window_full && !insert_status && (fetch_gap != '0)
                         && (fetch_gap <= SEQ_BITS'(RING_DEPTH)) && (center_ready || bus_center_ready);
  assign fetch_request = !window_full && !insert_status && (fetch_gap != '0)
                         && (fetch_gap <= SEQ_BITS'(RING_DEPTH)) && !center_ready && !bus_center_ready;
  assign fetch_key = center_ready ? center_keys[COORD_BITS*fetch_slot +: COORD_BITS]
                                  : bus_keys[COORD_BITS*fetch_slot +: COORD_BITS];

  // same (x, y) as the center inserted before, unused by a list's first center
  assign last_index = (tail[1:0] == 2'd0) ? 2'(SLOTS - 1) : tail[1:0] - 2'd1;
  assign fetch_same = fetch_key[X_MSB:Y_LSB] == entry_key[last_index][X_MSB:Y_LSB];

  // row y - 1 of the center's plane holds no center of the list, and the
  // center lies in the plane of the center before
  logic fetch_below_empty;
  logic [10:0] fetch_x;
  logic [10:0] before_x;

  assign fetch_x = fetch_key[X_MSB:X_LSB];
  assign before_x = entry_key[last_index][X_MSB:X_LSB];


  assign fetch_below_empty = fetch_first
                             || (fetch_key[X_MSB:Y_LSB] - 22'd1 != entry_key[last_index][X_MSB:Y_LSB]);

  logic center_clock;

  sce_clock_gate u_center_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(center_clock)
  );

  always_ff @(posedge center_clock) begin
    center_line <= bus_line;
    center_keys <= bus_keys;
  end

  // read arbitration: overflow read, rows at the oldest center, other rows, the seek, center fetch, row walker,
  // plane scout
  logic forced_ready;
  logic forced_read;
  logic read_valid;
  logic [8:0] read_line;
  logic scout_request;
  logic [8:0] scout_line;

  logic walk_request;

  // the seek takes a row whose compare passed a whole line below its range, in
  // the next cycle, and reads the lines after it, one a cycle while the port is
  // free, comparing the last key of each against the range. At the first line
  // that reaches it, the row and the rows of its dx above it at its center take
  // that line, and jump to its start in the next cycle. It stops when its row
  // finishes, finds its head, moves to another center or falls behind, and at
  // a line that is not yet written in full or holds the list end.
  logic [28:0] seek_target;
  logic [8:0] seek_check;
  logic seek_stop;
  logic [8:0] seek_pointer_line;
  logic [8:0] seek_follow_gap;
  logic follow_line;
  logic follow_after;
  logic [8:0] check_line;
  logic [8:0] check_after;
  logic [8:0] check_stay;
  logic [8:0] check_move;
  logic check_full;
  logic after_full;
  logic seek_below;
  logic seek_advance;
  logic seek_request;
  logic [8:0] seek_request_line;
  logic check_on_way;
  logic after_on_way;

  function automatic logic line_full(input logic [8:0] line, input logic [SEQ_BITS-1:0] written,
                                     input logic end_known, input logic [SEQ_BITS-1:0] end_seq);
    logic [SEQ_BITS-1:0] gap;
    gap = written - {line, 2'b00};
    return (gap >= SEQ_BITS'(4)) && (gap <= SEQ_BITS'(RING_DEPTH)) && !(end_known && (end_seq[10:2] == line));
  endfunction

  logic [2:0] sel_slot;

  // the row's bounds stay while the seek serves it
  always_comb begin
    sel_slot = '0;
    seek_pointer_line = '0;
    seek_target = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (seek_sel[r]) begin
        sel_slot = sel_slot | row_slot[r];
        seek_pointer_line = seek_pointer_line | row_pointer[r][10:2];
        seek_target = seek_target | row_lower[r];
      end
    end
  end

  assign seek_stop = ((seek_sel & (row_done | row_found | row_behind)) != '0) || (sel_slot != seek_slot);
  assign seek_on = seek_valid && !seek_stop;
  // the seek's line is a register: a row that another source moved past the
  // seek's next line takes the seek with it from the next cycle
  assign check_line = seek_check;
  assign check_after = check_line + 9'd1;
  // the row's lead is taken on the registered line, ahead of the bank's
  // compare; its lead on the line after is one less
  assign seek_follow_gap = seek_pointer_line - check_line;
  assign follow_line = (seek_follow_gap != '0) && !seek_follow_gap[8];
  assign follow_after = (follow_line && (seek_follow_gap != 9'd1)) || (seek_follow_gap == 9'h100);
  assign check_stay = follow_line ? seek_pointer_line : check_line;
  assign check_move = follow_after ? seek_pointer_line : check_after;
  assign check_full = line_full(check_line, seq_written, eol_known, eol_first);
  // with the seek's line written in full, the next line is too unless the
  // written pointer lies in it
  assign after_full = check_full && (seq_written[10:2] != check_after)
                      && !(eol_known && (eol_first[10:2] == check_after));
  assign seek_arrive = bus_valid && (bus_line == check_line) && (bus_fill == 3'd4) && check_full;

  assign seek_below = {1'b0, bus_keys[COORD_BITS*3 +: COORD_BITS]} < seek_target;
  assign seek_advance = seek_on && seek_arrive && seek_below;
  assign seek_found = seek_on && (seek_arrive ? !seek_below : !check_full);

  // the lower of the next two lines that is not already on its way
  assign check_on_way = (pending_valid && (pending_line == check_line)) || (request_valid && (request_line == check_line));
  assign after_on_way = (pending_valid && (pending_line == check_after)) || (request_valid && (request_line == check_after));
  assign seek_request = seek_on && !seek_arrive && check_full && (!check_on_way || (after_full && !after_on_way));
  assign seek_request_line = check_on_way ? check_after : check_line;

  // a new seek takes the first row that handed its scan over in the cycle
  // before and still searches, with its slot, bounds and line as they stand,
  // unless the rows stand still
  logic [ROWS-1:0] ready_q;
  logic [ROWS-1:0] ready_now;
  logic [ROWS-1:0] start_sel;
  logic seek_start;
  logic [2:0] start_slot;
  logic [8:0] start_line;

  assign ready_now = ready_q & ~row_done & ~row_found;
  assign start_sel = ready_now & (~ready_now + 9'd1);

  always_comb begin
    start_slot = '0;
    start_line = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (start_sel[r]) begin
        start_slot = start_slot | row_slot[r];
        start_line = start_line | row_pointer[r][10:2];
      end
    end
  end

  // a seek that finds its line is free from the next cycle
  assign seek_start = !(seek_valid && !seek_stop) && !freeze && (ready_now != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seek_valid <= 1'b0;
      ready_q <= '0;
      hit_valid <= 1'b0;
      seek_sel <= '0;
    end else begin
      seek_valid <= (seek_on && !seek_found) || seek_start;
      ready_q <= row_seek_ready;
      hit_valid <= seek_found;
      if (seek_start) begin
        seek_sel <= start_sel;
      end
    end
    if (seek_start) begin
      seek_slot <= start_slot;
    end
    // an advance needs the seek on, which rules out a start, so the compare
    // takes the last select
    if (seek_advance) begin
      seek_check <= check_move;
    end else if (seek_start) begin
      seek_check <= start_line;
    end else begin
      seek_check <= check_stay;
    end
    hit_sel <= seek_sel;
    hit_slot <= seek_slot;
  end

  // merged a cycle ahead, on the find and the table's next start, so that the
  // find's select stays off the rows' jump compares
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !seek_found) begin
      merged_jump_seq <= jump_seq_next;
    end else begin
      merged_jump_seq <= {check_line, 2'b00};
    end
  end

  localparam int ASKERS = 2 * ROWS + 5;

  logic [ASKERS-1:0] asking;
  logic [8:0] asked_line [ASKERS];
  logic [ASKERS-1:0] grant;
  logic [ROWS-1:0] ask_first;

  // the rows at the oldest center, as they stood a cycle earlier
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ask_first <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        ask_first[r] <= row_slot[r] == ~row_finish_n;
      end
    end
  end

  // requests in priority order, each dropped if its line is already on the way
  always_comb begin
    asked_line[0] = release_point[10:2];
    asking[0] = forced_ready && forced_read;
    for (int r = 0; r < ROWS; r++) begin
      // the row that the seek serves asks for no line of its own
      logic asks;
      asks = !freeze && row_request[r] && !(seek_valid && seek_sel[r]);
      asked_line[1 + r] = row_request_line[r];
      asking[1 + r] = asks && ask_first[r];
      asked_line[1 + ROWS + r] = row_request_line[r];
      asking[1 + ROWS + r] = asks && !ask_first[r];
    end
    asked_line[2 * ROWS + 1] = seek_request_line;
    asking[2 * ROWS + 1] = seek_request;
    asked_line[ASKERS - 3] = fetch_line;
    asking[ASKERS - 3] = fetch_request;
    asked_line[ASKERS - 2] = walk_line;
    asking[ASKERS - 2] = walk_request;
    asked_line[ASKERS - 1] = scout_line;
    asking[ASKERS - 1] = scout_request;
    for (int i = 0; i < ASKERS; i++) begin
      if ((pending_valid && pending_line == asked_line[i]) || (request_valid && request_line == asked_line[i])) begin
        asking[i] = 1'b0;
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ASKERS; i++) begin
      grant[i] = asking[i] && !seen;
      seen = seen || asking[i];
    end
    read_valid = seen;
    read_line = '0;
    for (int i = 0; i < ASKERS; i++) begin
      read_line = read_line | (grant[i] ? asked_line[i] : '0);
    end
  end

  // the line address is registered in front of the banks; the fill is taken
  // from seq_written in the cycle of the bank access
  logic [SEQ_BITS-1:0] request_gap;

  assign key_rd_req = request_valid;
  assign key_rd_line = request_line[LINE_BITS-1:0];
  assign request_gap = seq_written - {request_line, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      pending_valid <= request_valid;
    end
    request_line <= read_line;
    pending_line <= request_line;
    if (request_gap == '0 || request_gap > SEQ_BITS'(RING_DEPTH + 3)) begin
      pending_fill <= 3'd0;
    end else if (request_gap >= SEQ_BITS'(4)) begin
      pending_fill <= 3'd4;
    end else begin
      pending_fill <= request_gap[2:0];
    end
  end

  // overflow: release the oldest voxel, or finish the center early
  logic out_any;
  logic out_hold_valid;
  logic [ROWS-1:0] row_clear_to_force;
  logic rows_clear;
  logic [SEQ_BITS-1:0] written_last;
  logic forced_armed;
  logic ring_full;
  logic [SEQ_BITS-1:0] hold_value [ROWS];
  logic [SEQ_BITS-1:0] hold_stage [ROWS + 4];

  // seq_written a ring ahead of the release is the release with its top bit
  // flipped, which spares the overflow test a subtractor
  assign ring_full = seq_written == {~release_point[SEQ_BITS-1], release_point[SEQ_BITS-2:0]};

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [2:0] lag;
      lag = slot_distance(finish, row_slot[r]);
      row_clear_to_force[r] = !((lag != 3'd0) && (lag <= 3'(SLOTS)))
                              && !(row_slot[r] == finish && !row_done[r] && !row_waiting[r]);
    end
  end

  // rows stand still while the oldest key is read, so the registered holds are current;
  // the registered row check is trusted only while the oldest center and seq_written stay
  assign forced_ready = finish_occupied && !entry_status[finish_index] && !eol_known
                        && (issue == finish) && !pick_valid && !index_valid && !out_any
                        && !out_hold_valid && ring_full && rows_clear
                        && (seq_written == written_last) && !finished && !finished_last && !early;
  assign early_now = forced_ready && (release_point == entry_seq[finish_index]);
  assign freeze = forced_read;
  assign forced_apply = forced_ready && forced_armed && !early_now && bus_valid
                        && (bus_line == release_point[10:2])
                        && ({1'b0, release_point[1:0]} < bus_fill);
  assign victim_key = bus_keys[COORD_BITS*release_point[1:0] +: COORD_BITS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [SEQ_BITS-1:0] gap;
      hold_value[r] = (hold_occupied && entry_done[hold_index][r]) ? record_pointer[hold_index][r]
                                                                   : row_pointer[r];
      gap = hold_stage[r] - release_point;
      record_victim[r] = (gap == '0) || (gap > SEQ_BITS'(RING_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      forced_read <= 1'b0;
      forced_armed <= 1'b0;
      rows_clear <= 1'b0;
      written_last <= '0;
      finished_last <= 1'b0;
      early <= 1'b0;
    end else begin
      finished_last <= finished;
      written_last <= seq_written;
      forced_read <= forced_ready && !forced_apply && !early_now;
      forced_armed <= forced_read && forced_ready && !forced_apply && !early_now;
      rows_clear <= row_clear_to_force == '1;
      early <= early_now;
    end
  end

  // window entries
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic insert_here;
    logic entry_clock;

    assign insert_here = (insert_status || insert_center) && (tail[1:0] == 2'(s));

    sce_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(insert_here),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    logic status_q;
    logic first_q;
    logic same_q;
    logic below_empty_q;
    logic same_x_q;
    logic [SEQ_BITS-1:0] seq_q;
    logic [COORD_BITS-1:0] key_q;

    always_ff @(posedge entry_clock) begin
      status_q <= insert_status;
      first_q <= insert_center && fetch_first;
      same_q <= fetch_same;
      below_empty_q <= fetch_below_empty;
      same_x_q <= !fetch_first && (fetch_x == before_x);
      seq_q <= fetch_seq;
      key_q <= fetch_key;
    end

    assign entry_status[s] = status_q;
    assign entry_first[s] = first_q;
    assign entry_same[s] = same_q;
    assign entry_below_empty[s] = below_empty_q;
    assign entry_same_x[s] = same_x_q;
    assign entry_seq[s] = seq_q;
    assign entry_key[s] = key_q;

    // done marks, records and the result flag
    logic [ROWS-1:0] write_record;
    logic [ROWS-1:0] write_status;
    logic [ROWS-1:0] lost;

    assign arriving[s] = write_record | write_status;

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        write_record[r] = row_record[r] && (row_record_slot[r][1:0] == 2'(s));
        write_status[r] = row_status[r] && (row_status_slot[r][1:0] == 2'(s));
        lost[r] = entry_done[s][r] && !record_empty[s][r]
                  && (record_pointer[s][r] == release_point);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        entry_done[s] <= '0;
        entry_flag[s] <= 1'b0;
      end else if (insert_here) begin
        entry_done[s] <= '0;
        entry_flag[s] <= 1'b0;
      end else begin
        entry_done[s] <= entry_done[s] | write_record | write_status;
        if ((write_record & row_record_flag) != '0) begin
          entry_flag[s] <= 1'b1;
        end
        if (forced_apply && lost != '0) begin
          entry_flag[s] <= 1'b1;
        end
        if (early && finish_index == 2'(s)) begin
          entry_flag[s] <= 1'b1;
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_record
      logic record_clock;

      sce_clock_gate u_record_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(write_record[r] || write_status[r]),
        .test_enable(scan_en),
        .gclk(record_clock)
      );

      logic [SEQ_BITS-1:0] pointer_q;
      logic [2:0] present_q;
      logic empty_q;

      always_ff @(posedge record_clock) begin
        if (write_status[r]) begin
          pointer_q <= seq_q;
          present_q <= '0;
          empty_q <= 1'b1;
        end else begin
          pointer_q <= row_record_pointer[r];
          present_q <= row_record_present[r];
          empty_q <= row_record_empty[r];
        end
      end

      assign record_pointer[s][r] = pointer_q;
      assign record_present[s][r] = present_q;
      assign record_empty[s][r] = empty_q;
    end
  end

  // the memo is written when the record reaches the window, so the row's
  // bounds are still those of the center that it finished; a memo that the
  // release has passed is dropped
  logic memo_write;
  logic [SEQ_BITS-1:0] memo_age;

  assign memo_write = row_record[2] && row_record_memo[2];
  assign memo_age = release_point - memo_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      memo_valid <= 1'b0;
    end else if (memo_write) begin
      memo_valid <= 1'b1;
    end else if ((memo_age != '0) && !memo_age[10]) begin
      memo_valid <= 1'b0;
    end
  end

  logic memo_clock;

  sce_clock_gate u_memo_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memo_write),
    .test_enable(scan_en),
    .gclk(memo_clock)
  );

  always_ff @(posedge memo_clock) begin
    memo_pointer <= row_record_pointer[2];
    memo_lower <= row_lower[2];
  end

  // list state
  logic [SEQ_BITS-1:0] list_start;
  logic start_ahead;
  logic [SEQ_BITS-1:0] start_gap;

  assign eol_pop = finished && entry_status[finish_index];
  assign start_gap = list_start - release_point;

  // the current list's end, kept in a register for the rows' compares
  logic [1:0] eol_next;
  logic eol_first_clock;

  assign eol_next = eol_head + 2'd1;

  sce_clock_gate u_eol_first_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(eol_pop || eol_count == 3'd0),
    .test_enable(scan_en),
    .gclk(eol_first_clock)
  );

  always_ff @(posedge eol_first_clock) begin
    if (eol_pop && eol_count != 3'd1) begin
      eol_first <= eol_queue_seq[eol_next];
      eol_first_plane <= eol_queue_plane[eol_next];
    end else begin
      eol_first <= eol_seq;
      eol_first_plane <= last_x;
    end
  end

  // the rows take a second copy of the oldest center's slot, held inverted so
  // that synthesis keeps both registers
  logic [2:0] finish_next;

  assign finish_next = finished ? slot_after(finish) : finish;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finish <= '0;
      row_finish_n <= '1;
    end else begin
      finish <= finish_next;
      row_finish_n <= ~finish_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail <= '0;
      fetch_seq <= '0;
      fetch_first <= 1'b1;
      fetch_list <= '0;
      center_fill <= '0;
      eol_head <= '0;
      eol_count <= '0;
      list_start <= '0;
      start_ahead <= 1'b0;
    end else begin
      if (capture) begin
        center_fill <= bus_fill;
      end
      if (insert_status || insert_center) begin
        tail <= slot_after(tail);
      end
      if (insert_status) begin
        fetch_first <= 1'b1;
      end else if (insert_center) begin
        fetch_first <= 1'b0;
        fetch_seq <= fetch_seq + SEQ_BITS'(1);
      end
      fetch_list <= fetch_list + 3'(insert_status) - 3'(eol_pop);
      eol_count <= eol_count + 3'(eol_push) - 3'(eol_pop);
      if (eol_pop) begin
        eol_head <= eol_head + 2'd1;
      end
      start_ahead <= start_ahead && (start_gap != '0) && !start_gap[10];
      if (finished) begin
        if (entry_status[finish_index]) begin
          list_start <= entry_seq[finish_index];
          start_ahead <= 1'b1;
        end
      end
    end
  end

  // the probe stays on its plane while the oldest entry holds no center
  assign probe_x_now = (finish_occupied && !entry_status[finish_index]) ? entry_key[finish_index][X_MSB:X_LSB]
                                                                          : probe_x;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      probe_x <= '0;
    end else begin
      probe_x <= probe_x_now;
    end
  end

  // plane starts
  sce_mapgen_planes u_planes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .plane_valid(plane_valid),
    .plane_x(plane_x),
    .plane_first(plane_first),
    .bus_valid(bus_valid),
    .bus_line(bus_line),
    .bus_keys(bus_keys),
    .bus_fill(bus_fill),
    .seq_written(seq_written),
    .seq_release(release_point),
    .list_start(list_start),
    .start_ahead(start_ahead),
    .eol_known(eol_known),
    .eol_seq(eol_first),
    .eol_plane(eol_first_plane),
    .row_plane(row_plane),
    .row_y(row_y_flat),
    .probe_x(probe_x_now),
    .row_done(row_done),
    .row_found(row_found),
    .row_slot(row_slot_flat),
    .scout_request(scout_request),
    .scout_line(scout_line),
    .last_x(last_x),
    .probe_known(probe_known),
    .probe_far(probe_far),
    .probe_first_y(probe_first_y),
    .probe_below_clear(probe_below_clear),
    .jump_valid(jump_valid),
    .jump_row(jump_row),
    .jump_slot(jump_slot),
    .jump_seq_next(jump_seq_next)
  );

  // row walker: it follows the lines whose slot 3 holds one (x, y) and keeps the
  // line where that row ends, so the row with dx = 0, dy = +1 can start there
  // at the row's first center instead of scanning the row
  logic [21:0] walk_xy;
  logic walk_fresh;
  logic walk_found;
  logic [8:0] walk_ahead;
  logic walk_behind;
  logic walk_here;
  logic walk_consume;
  logic walk_at_end;
  logic walk_arrive;
  logic [21:0] arrive_xy;
  logic walk_same;

  assign walk_ahead = walk_line - release_point[10:2];
  assign walk_behind = walk_ahead[8];
  assign walk_here = row_lower[WALKED_ROW][28:6] == {1'b0, walk_xy} + 23'd1;
  assign walk_offer = !walk_behind && walk_found && walk_here && !row_done[WALKED_ROW]
                      && !row_found[WALKED_ROW];
  assign walk_consume = !walk_behind && walk_found && walk_here && row_done[WALKED_ROW];
  assign walk_at_end = eol_known && (eol_first[10:2] == walk_line);
  assign walk_arrive = !walk_behind && !walk_found && !walk_at_end && bus_valid && (bus_line == walk_line)
                       && (bus_fill == 3'd4);
  assign arrive_xy = bus_keys[COORD_BITS*3 + Y_LSB +: 22];
  assign walk_same = arrive_xy == walk_xy;

  // it reads only lines well ahead of the release, which keeps it off the
  // lines that the rows are about to read
  assign walk_request = !walk_behind && !walk_found && !walk_at_end && !walk_arrive
                        && (seq_written[10:2] != walk_line) && (walk_ahead >= 9'd8);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      walk_line <= '0;
      walk_fresh <= 1'b1;
      walk_found <= 1'b0;
    end else if (walk_behind) begin
      walk_line <= release_point[10:2];
      walk_fresh <= 1'b1;
      walk_found <= 1'b0;
    end else if (walk_consume) begin
      walk_fresh <= 1'b1;
      walk_found <= 1'b0;
    end else if (walk_at_end) begin
      // the list's end closes the walked row, and a fresh walker waits there
      if (!walk_fresh) begin
        walk_found <= 1'b1;
      end
    end else if (walk_arrive) begin
      if (walk_fresh || walk_same) begin
        walk_line <= walk_line + 9'd1;
        walk_fresh <= 1'b0;
      end else begin
        walk_found <= 1'b1;
      end
    end
  end

  logic walk_clock;

  sce_clock_gate u_walk_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(walk_arrive && walk_fresh),
    .test_enable(scan_en),
    .gclk(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_xy <= arrive_xy;
  end

  // issue: pick the next offset, form its index, then send it
  logic pick_status;
  logic [4:0] pick_offset;
  logic [1:0] pick_rank;
  logic pick_last;
  logic [26:0] issued;
  logic [1:0] pace;
  logic started;
  logic [3:0] pick_row;
  logic index_status;
  logic index_flag;
  logic [COORD_BITS-1:0] index_key;
  logic [4:0] index_offset;
  logic [SEQ_BITS-1:0] index_value;
  logic index_last;
  logic [SEQ_BITS-1:0] index_gap;
  logic index_skip;
  logic [SEQ_BITS-1:0] index_seq;
  logic [SEQ_BITS-1:0] swap_gap;
  logic swap_block;
  logic consume;
  logic advance;
  logic emit_match;
  logic emit_alloc;
  logic emit_first;
  logic [SEQ_BITS-1:0] out_index;
  logic [SEQ_BITS-1:0] out_hold;

  assign pick_row = 4'(pick_offset / 5'd3);
  assign index_gap = release_point - index_value;
  assign index_skip = (index_gap != '0) && !index_gap[10];

  // a center at or after a queued swap starts only once the swap has been broadcast
  assign swap_gap = index_seq - swap_seq;
  assign swap_block = swap_pending && !swap_gap[10];

  always_comb begin
    consume = 1'b0;
    emit_match = 1'b0;
    emit_alloc = 1'b0;
    emit_first = 1'b0;
    if (index_valid && pace == 2'd0) begin
      if (index_status) begin
        consume = slot_free;
        emit_alloc = slot_free;
      end else if (index_skip) begin
        consume = 1'b1;
      end else if (!started) begin
        consume = slot_free && !swap_block;
        emit_match = slot_free && !swap_block;
        emit_alloc = slot_free && !swap_block;
        emit_first = slot_free && !swap_block;
      end else begin
        consume = 1'b1;
        emit_match = 1'b1;
      end
    end
  end

  assign advance = pick_valid && (!index_valid || consume);

  logic index_clock;

  sce_clock_gate u_index_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(advance),
    .test_enable(scan_en),
    .gclk(index_clock)
  );

  // the index stage keeps the center's key and flag, so its slot is free for the next center
  always_ff @(posedge index_clock) begin
    index_seq <= entry_seq[pick_slot[1:0]];
    index_key <= entry_key[pick_slot[1:0]];
    index_flag <= entry_flag[pick_slot[1:0]];
    index_status <= pick_status;
    index_offset <= pick_offset;
    index_value <= record_pointer[pick_slot[1:0]][pick_row] + SEQ_BITS'(pick_rank);
    index_last <= pick_last;
  end

  logic [26:0] offered;
  logic [26:0] remaining;
  logic [4:0] next_offset;
  logic [26:0] next_bit;
  logic [1:0] next_rank;
  logic next_last;
  logic next_status;
  logic pick_ready;
  logic pick_now;

  // an entry's record registers take a record or a status at the end of the
  // cycle in which it arrives, and the finish counts it in that cycle, so the
  // offered bits of a row whose record or status arrives for the entry come
  // from the arrival: a record's present bits, or none for a status
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (row_status[r] && row_status_slot[r][1:0] == issue[1:0]) begin
        offered[3*r +: 3] = '0;
      end else if (row_record[r] && row_record_slot[r][1:0] == issue[1:0]) begin
        offered[3*r +: 3] = row_record_present[r];
      end else begin
        offered[3*r +: 3] = record_present[issue[1:0]][r];
      end
    end
    remaining = offered & ~issued;

    next_offset = '0;
    for (int k = 26; k >= 0; k--) begin
      if (remaining[k]) begin
        next_offset = 5'(k);
      end
    end

    // the lowest remaining bit one-hot, and the rank from it; with none left
    // the pick is the last, and issued clears whatever next_bit holds
    next_bit = remaining & (~remaining + 27'd1);
    next_rank = '0;
    for (int k = 0; k < 27; k++) begin
      if (next_bit[k]) begin
        if (k % 3 == 1) begin
          next_rank = next_rank | {1'b0, offered[k - 1]};
        end else if (k % 3 == 2) begin
          next_rank = next_rank | (2'(offered[k - 2]) + 2'(offered[k - 1]));
        end
      end
    end
    next_status = entry_status[issue[1:0]];
    next_last = next_status || ((remaining & ~next_bit) == '0);
  end

  assign pick_ready = (issue != finish) || finished;
  assign pick_now = (!pick_valid || advance) && pick_ready;

  logic pick_clock;

  sce_clock_gate u_pick_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(pick_now),
    .test_enable(scan_en),
    .gclk(pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_slot <= issue;
    pick_status <= next_status;
    pick_offset <= next_offset;
    pick_rank <= next_rank;
    pick_last <= next_last;
  end

  logic issued_clock;
  logic issued_load;

  assign issued_load = pick_now && !next_status;

  sce_clock_gate u_issued_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(issued_load || clear),
    .test_enable(scan_en),
    .gclk(issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    if (!rst_n || clear || next_last) begin
      issued <= '0;
    end else begin
      issued <= issued | next_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue <= '0;
      pick_valid <= 1'b0;
      index_valid <= 1'b0;
      pace <= '0;
      started <= 1'b0;
      match_valid <= 1'b0;
      slot_alloc <= 1'b0;
      out_hold_valid <= 1'b0;
    end else begin
      out_hold_valid <= match_valid;
      match_valid <= emit_match;
      slot_alloc <= emit_alloc;
      if (emit_match) begin
        started <= !index_last;
      end
      if (emit_match || emit_alloc) begin
        pace <= 2'(MATCH_CYCLES - 1);
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      index_valid <= advance || (index_valid && !consume);
      pick_valid <= pick_now || (pick_valid && !advance);
      if (pick_now && next_last) begin
        issue <= slot_after(issue);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_hold <= out_index;
    out_index <= index_value;
    match_offset <= index_offset;
    match_first <= emit_first;
    match_last <= index_last;
    slot_key <= index_status ? STATUS_KEY : {1'b0, index_flag, 2'b00, index_key};
  end

  assign match_index = out_index[INDEX_BITS-1:0];
  assign out_any = match_valid || slot_alloc;
  assign issued_seq = index_valid ? index_seq : (hold_occupied ? entry_seq[hold_index] : fetch_seq);
  assign mapgen_idle = !hold_occupied && !index_valid && !out_any && (fetch_seq == seq_written) && !eol_known
                       && (release_point == seq_written);

  // release: every row's hold, the center fetch, the index stage and the last two matches, over four stages
  localparam int HOLDS = ROWS + 4;
  localparam int GROUPS = (HOLDS + 3) / 4;

  logic [HOLDS-1:0] hold_stage_valid;
  logic [SEQ_BITS-1:0] hold_reference;
  logic [SEQ_BITS-1:0] gap_stage [HOLDS];
  logic [SEQ_BITS-1:0] gap_reference;
  logic [SEQ_BITS-1:0] group_stage [GROUPS];
  logic [SEQ_BITS-1:0] group_reference;
  logic [SEQ_BITS-1:0] candidate_reference;
  logic [SEQ_BITS-1:0] candidate_gap;
  logic [SEQ_BITS-1:0] moved;
  logic [SEQ_BITS-1:0] gap [HOLDS];
  logic [SEQ_BITS-1:0] group_min [GROUPS];
  logic [SEQ_BITS-1:0] smallest;

  always_comb begin
    // a hold more than a ring ahead lies behind the reference
    for (int i = 0; i < HOLDS; i++) begin
      logic [SEQ_BITS-1:0] ahead;
      ahead = hold_stage[i] - hold_reference;
      if (!hold_stage_valid[i]) begin
        gap[i] = SEQ_BITS'(RING_DEPTH);
      end else if (ahead > SEQ_BITS'(RING_DEPTH)) begin
        gap[i] = '0;
      end else begin
        gap[i] = ahead;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_min[g] = gap_stage[4 * g];
      for (int i = 4 * g + 1; i < 4 * g + 4 && i < HOLDS; i++) begin
        if (gap_stage[i] < group_min[g]) begin
          group_min[g] = gap_stage[i];
        end
      end
    end
    smallest = group_stage[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group_stage[g] < smallest) begin
        smallest = group_stage[g];
      end
    end
  end

  logic [SEQ_BITS-1:0] release_next;

  assign moved = release_point - candidate_reference;

  always_comb begin
    release_next = release_point;
    if (forced_apply) begin
      release_next = release_point + SEQ_BITS'(1);
    end else if (!moved[10] && candidate_gap > moved) begin
      release_next = candidate_reference + candidate_gap;
    end
  end

  // the rows take a second copy of the release point, which halves its fanout;
  // the copy is held inverted so that synthesis keeps both registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      release_point <= '0;
      row_release_n <= '1;
    end else begin
      release_point <= release_next;
      row_release_n <= ~release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hold_reference <= '0;
      hold_stage_valid <= {3'b000, {(ROWS + 1){1'b1}}};
      gap_reference <= '0;
      group_reference <= '0;
      candidate_reference <= '0;
      candidate_gap <= '0;
      for (int i = 0; i < HOLDS; i++) begin
        hold_stage[i] <= '0;
        gap_stage[i] <= '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_stage[g] <= '0;
      end
    end else begin
      candidate_reference <= group_reference;
      candidate_gap <= smallest;
      group_reference <= gap_reference;
      for (int g = 0; g < GROUPS; g++) begin
        group_stage[g] <= group_min[g];
      end
      gap_reference <= hold_reference;
      for (int i = 0; i < HOLDS; i++) begin
        gap_stage[i] <= gap[i];
      end
      hold_reference <= release_point;
      for (int r = 0; r < ROWS; r++) begin
        hold_stage[r] <= hold_value[r];
      end
      hold_stage[ROWS] <= fetch_seq;
      hold_stage[ROWS + 1] <= index_value;
      hold_stage[ROWS + 2] <= out_index;
      hold_stage[ROWS + 3] <= out_hold;
      hold_stage_valid <= {out_hold_valid, match_valid, index_valid && !index_status, {(ROWS + 1){1'b1}}};
    end
  end

`ifndef SYNTHESIS
  // the other readers of an entry's records act in no cycle in which a
  // record or a status arrives for what they read: the index stage reads the
  // pointer of a pick made in an earlier cycle, and the overflow release
  // tests the pointers while the rows stand still
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clear) begin
      if (advance && arriving[pick_slot[1:0]][pick_row]) begin
        $error("sce_mapgen: the index stage reads a pointer in the cycle in which its record arrives");
      end
      if (forced_apply && (row_record != '0 || row_status != '0)) begin
        $error("sce_mapgen: a record or status arrives in the cycle of an overflow release");
      end
    end
  end
`endif

endmodule
