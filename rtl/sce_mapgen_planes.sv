module sce_mapgen_planes
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_en,

  input  logic plane_valid,
  input  logic [10:0] plane_x,
  input  logic plane_first,

  // line read arriving this cycle
  input  logic bus_valid,
  input  logic [8:0] bus_line,
  input  logic [4*COORD_BITS-1:0] bus_keys,
  input  logic [2:0] bus_fill,

  input  logic [SEQ_BITS-1:0] seq_written,
  input  logic [SEQ_BITS-1:0] seq_release,
  input  logic [SEQ_BITS-1:0] list_start,
  input  logic start_ahead,
  input  logic eol_known,
  input  logic [SEQ_BITS-1:0] eol_seq,
  input  logic [10:0] eol_plane,

  input  logic [9*12-1:0] row_plane,
  input  logic [9*11-1:0] row_y,
  // the oldest center's plane
  input  logic [10:0] probe_x,
  input  logic [8:0] row_done,
  input  logic [8:0] row_found,
  input  logic [9*3-1:0] row_slot,

  output logic scout_request,
  output logic [8:0] scout_line,
  output logic [10:0] last_x,
  // the probe, a cycle after probe_x: the plane after it is known, lies two or
  // more x steps on, and has this first y; plane x - 1 holds nothing that a
  // center of plane x reads
  output logic probe_known,
  output logic probe_far,
  output logic [10:0] probe_first_y,
  output logic probe_below_clear,
  output logic jump_valid,
  output logic [3:0] jump_row,
  output logic [2:0] jump_slot,
  // a cycle ahead of the jump's valid, row and slot
  output logic [SEQ_BITS-1:0] jump_seq_next
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [SEQ_BITS-1:0] entry_seq [DEPTH];
  logic [10:0] entry_x [DEPTH];
  logic [10:0] entry_previous [DEPTH];
  logic [10:0] entry_last_y [DEPTH];
  logic [10:0] entry_first_y [DEPTH];
  logic [DEPTH-1:0] entry_far;
  logic [DEPTH-1:0] entry_clear;

  // entries that the release has passed are dropped
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] free_one;
  logic push;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [SEQ_BITS-1:0] gap;
      gap = entry_seq[i] - seq_release;
      stale[i] = entry_valid[i] && (gap > SEQ_BITS'(RING_DEPTH));
    end
    kept = entry_valid & ~stale;
    free_one = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!kept[i]) begin
        free_one = '0;
        free_one[i] = 1'b1;
      end
    end
  end

  // plane scout: it reads the ring ahead of the rows and enters each plane
  // start of the current list while an entry is free, with the last y of the
  // plane before and its own first y
  logic [SEQ_BITS-1:0] scout_seq;
  logic [10:0] scout_x;
  logic [10:0] scout_y;
  // the first y of the current plane and of the plane before, each with
  // whether it is known, whether the current plane starts two or more x steps
  // on (or its list), and whether the scout starts a list
  logic [10:0] scout_first;
  logic scout_first_ok;
  logic [10:0] scout_prior;
  logic scout_prior_ok;
  logic scout_plane_gap;
  logic scout_start;
  // the y of the voxel before the scout is known: it has taken a voxel since
  // it last went on from the release
  logic scout_y_ok;
  logic [4*11-1:0] held_y;
  logic scout_open;
  logic [8:0] held_line;
  logic [4*11-1:0] held_x;
  logic [2:0] held_fill;
  logic [8:0] seq_line;
  logic [1:0] seq_slot;
  logic [SEQ_BITS-1:0] scout_age;
  logic [SEQ_BITS-1:0] scout_gap;
  logic scout_behind;
  logic scout_at_end;
  logic room;
  logic [2:0] limit_fill;
  logic scout_ready;
  logic scout_capture;
  logic [3:0] change;
  logic change_exists;
  logic [1:0] change_slot;

  assign seq_line = scout_seq[10:2];
  assign seq_slot = scout_seq[1:0];
  assign scout_age = seq_release - scout_seq;
  assign scout_gap = seq_written - scout_seq;
  assign scout_behind = (scout_age != '0) && !scout_age[10];
  assign scout_at_end = eol_known && (scout_seq == eol_seq);
  assign room = kept != '1;
  assign scout_capture = bus_valid && (bus_line == seq_line) && ((held_line != seq_line) || (bus_fill > held_fill));

  always_comb begin
    limit_fill = held_fill;
    if (eol_known && (eol_seq[10:2] == seq_line) && ({1'b0, eol_seq[1:0]} < held_fill)) begin
      limit_fill = {1'b0, eol_seq[1:0]};
    end
  end

  assign scout_ready = (held_line == seq_line) && ({1'b0, seq_slot} < limit_fill);

  always_comb begin
    change_exists = 1'b0;
    change_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      change[s] = (2'(s) >= seq_slot) && (3'(s) < limit_fill) && (held_x[11*s +: 11] != scout_x);
      if (change[s]) begin
        change_exists = 1'b1;
        change_slot = 2'(s);
      end
    end
  end

  assign push = !scout_behind && !scout_at_end && scout_ready && scout_open && change_exists && room;
  // the scout reads while an entry is free
  assign scout_request = !scout_behind && !scout_at_end && !scout_ready && room
                         && (scout_gap != '0) && (scout_gap <= SEQ_BITS'(RING_DEPTH));
  assign scout_line = seq_line;

  logic [SEQ_BITS-1:0] plane_seq;
  logic [10:0] start_x;
  logic [10:0] plane_first_y;
  logic [10:0] before_y;

  assign plane_seq = {seq_line, change_slot};
  assign start_x = held_x[11*change_slot +: 11];
  assign plane_first_y = held_y[11*change_slot +: 11];
  logic [1:0] before_slot;
  logic [1:0] fill_last;

  assign before_slot = change_slot - 2'd1;
  assign fill_last = limit_fill[1:0] - 2'd1;
  assign before_y = (change_slot != seq_slot) ? held_y[11*before_slot +: 11] : scout_y;

  // an entry keeps whether its plane lies two or more x steps on, and whether
  // the plane before it lies clear of the plane before that: that plane holds
  // no voxel, or its rows lie beyond those of the plane before
  logic push_far;
  logic push_clear;

  assign push_far = {1'b0, start_x} > {1'b0, scout_x} + 12'd1;
  assign push_clear = scout_plane_gap || (scout_prior_ok && ({1'b0, scout_prior} > {1'b0, before_y} + 12'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scout_seq <= '0;
      scout_x <= '0;
      scout_y <= '0;
      scout_first <= '0;
      scout_first_ok <= 1'b0;
      scout_prior <= '0;
      scout_prior_ok <= 1'b0;
      scout_plane_gap <= 1'b0;
      scout_start <= 1'b1;
      scout_y_ok <= 1'b0;
      scout_open <= 1'b0;
      held_fill <= '0;
    end else begin
      if (scout_behind) begin
        scout_y_ok <= 1'b0;
      end else if (!scout_at_end && scout_ready && (!scout_open || !change_exists || push)) begin
        scout_y_ok <= 1'b1;
      end
      if (scout_behind) begin
        scout_start <= 1'b0;
      end else if (scout_at_end) begin
        scout_start <= 1'b1;
      end
      if (scout_behind) begin
        scout_seq <= seq_release;
        scout_x <= '0;
        scout_y <= '0;
        scout_open <= 1'b0;
      end else if (scout_at_end) begin
        scout_open <= 1'b0;
      end else if (scout_ready && !scout_open) begin
        scout_seq <= scout_seq + SEQ_BITS'(1);
        scout_x <= held_x[11*seq_slot +: 11];
        scout_y <= held_y[11*seq_slot +: 11];
        // a list's first voxel has no plane before it; after a restart from the
        // release, neither its plane's first y nor the plane before is known
        scout_first <= held_y[11*seq_slot +: 11];
        scout_first_ok <= scout_start;
        scout_plane_gap <= scout_start;
        scout_open <= 1'b1;
      end else if (scout_ready && !change_exists) begin
        scout_seq <= {seq_line, 2'd0} + SEQ_BITS'(limit_fill);
        scout_y <= held_y[11*fill_last +: 11];
      end else if (push) begin
        scout_seq <= plane_seq + SEQ_BITS'(1);
        scout_x <= start_x;
        scout_y <= plane_first_y;
        scout_prior <= scout_first;
        scout_prior_ok <= scout_first_ok;
        scout_first <= plane_first_y;
        scout_first_ok <= 1'b1;
        scout_plane_gap <= push_far;
      end
      if (scout_behind) begin
        held_fill <= '0;
      end else if (scout_capture) begin
        held_fill <= bus_fill;
      end
    end
  end

  logic held_clock;

  sce_clock_gate u_held_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(scout_capture && !scout_behind),
    .test_enable(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_line <= bus_line;
    for (int s = 0; s < 4; s++) begin
      held_x[11*s +: 11] <= bus_keys[COORD_BITS*s + X_LSB +: 11];
      held_y[11*s +: 11] <= bus_keys[COORD_BITS*s + Y_LSB +: 11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      last_x <= '0;
    end else begin
      entry_valid <= kept | (push ? free_one : '0);
      if (plane_valid) begin
        last_x <= plane_x;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    sce_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && free_one[i]),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    logic [SEQ_BITS-1:0] seq_q;
    logic [10:0] x_q;
    logic [10:0] previous_q;
    logic [10:0] last_y_q;
    logic [10:0] first_y_q;
    logic far_q;
    logic clear_q;

    always_ff @(posedge entry_clock) begin
      seq_q <= plane_seq;
      x_q <= start_x;
      previous_q <= scout_x;
      last_y_q <= before_y;
      first_y_q <= plane_first_y;
      far_q <= push_far;
      clear_q <= push_clear;
    end

    assign entry_far[i] = far_q;
    assign entry_clear[i] = clear_q;
    assign entry_seq[i] = seq_q;
    assign entry_x[i] = x_q;
    assign entry_previous[i] = previous_q;
    assign entry_last_y[i] = last_y_q;
    assign entry_first_y[i] = first_y_q;
  end

  // one row a cycle: take its plane and y, find the entries inside the list
  // that start the plane or end it below the row's y, then take the first
  // voxel after the list's last plane or after the list's last row, else
  // after the plane's end, else at the plane's start
  logic [3:0] lookup_row;
  logic [3:0] capture_row;
  logic [2:0] capture_slot;
  logic [2:0] start_slot;
  logic [11:0] wanted;
  logic [10:0] wanted_y;
  logic eligible;
  logic [3:0] start_row;
  logic [11:0] start_plane;
  logic [10:0] start_y;
  logic start_eligible;
  logic [SEQ_BITS-1:0] limit;
  logic [DEPTH-1:0] in_list;
  logic [DEPTH-1:0] starts;
  logic [DEPTH-1:0] ends;
  logic [DEPTH-1:0] starts_q;
  logic [DEPTH-1:0] ends_q;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] end_hit;
  logic [SEQ_BITS-1:0] hit_seq;
  logic [SEQ_BITS-1:0] end_seq;
  logic beyond_list;

  assign limit = eol_known ? (eol_seq - seq_release) : SEQ_BITS'(RING_DEPTH + 1);

  // the next row in turn that is still looking for its head
  logic [8:0] looking;
  logic [8:0] after_lookup;
  logic [8:0] later;
  logic [3:0] lookup_next;

  assign looking = ~row_done & ~row_found;
  assign after_lookup = ~((9'd2 << lookup_row) - 9'd1);
  assign later = looking & after_lookup;

  always_comb begin
    lookup_next = (lookup_row == 4'd8) ? 4'd0 : lookup_row + 4'd1;
    for (int r = 8; r >= 0; r--) begin
      if (looking[r]) begin
        lookup_next = 4'(r);
      end
    end
    for (int r = 8; r >= 0; r--) begin
      if (later[r]) begin
        lookup_next = 4'(r);
      end
    end
  end

  // entries inside the oldest list; an entry written at this edge has its
  // check in the next round
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [SEQ_BITS-1:0] gap;
      logic [SEQ_BITS-1:0] before_start;
      logic older;
      gap = entry_seq[i] - seq_release;
      before_start = list_start - entry_seq[i];
      older = start_ahead && (before_start != '0) && !before_start[10];
      in_list[i] = entry_valid[i] && (gap < limit) && !older;
      starts[i] = ({1'b0, entry_previous[i]} < wanted) && (wanted <= {1'b0, entry_x[i]})
                  && in_list[i] && !(push && free_one[i]);
      ends[i] = ({1'b0, entry_previous[i]} == wanted) && (entry_last_y[i] < wanted_y)
                && in_list[i] && !(push && free_one[i]);
    end
  end

  always_comb begin
    hit_seq = '0;
    end_seq = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = entry_valid[i] && (starts_q[i] || ends_q[i]);
      end_hit[i] = entry_valid[i] && ends_q[i];
      if (entry_valid[i] && starts_q[i]) begin
        hit_seq = hit_seq | entry_seq[i];
      end
      if (end_hit[i]) begin
        end_seq = end_seq | entry_seq[i];
      end
    end
  end

  // the scout waits at the list end with the y of the list's last voxel
  assign beyond_list = eol_known && ((start_plane > {1'b0, eol_plane})
                                     || ((start_plane == {1'b0, eol_plane}) && scout_at_end && scout_y_ok
                                         && (start_y > scout_y)));

  // the probe: the entry of the oldest list that starts the plane after plane
  // x, of which there is at most one, or the list end after plane x
  logic [DEPTH-1:0] after_match;
  logic after_any;
  logic after_far;
  logic after_clear;
  logic [10:0] after_first;
  logic end_after;

  always_comb begin
    after_far = 1'b0;
    after_clear = 1'b0;
    after_first = '0;
    for (int i = 0; i < DEPTH; i++) begin
      after_match[i] = in_list[i] && (entry_previous[i] == probe_x);
      if (after_match[i]) begin
        after_far = after_far | entry_far[i];
        after_clear = after_clear | entry_clear[i];
        after_first = after_first | entry_first_y[i];
      end
    end
  end

  assign after_any = after_match != '0;
  assign end_after = eol_known && (eol_plane == probe_x);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      probe_known <= 1'b0;
      probe_far <= 1'b0;
      probe_below_clear <= 1'b0;
    end else begin
      probe_known <= after_any || end_after;
      probe_far <= !after_any || after_far;
      probe_below_clear <= after_any && after_clear;
    end
    probe_first_y <= after_any ? after_first : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lookup_row <= '0;
      capture_row <= '0;
      wanted <= '0;
      wanted_y <= '0;
      eligible <= 1'b0;
      start_row <= '0;
      start_plane <= '0;
      start_y <= '0;
      start_eligible <= 1'b0;
      starts_q <= '0;
      ends_q <= '0;
      jump_valid <= 1'b0;
    end else begin
      lookup_row <= lookup_next;
      capture_row <= lookup_row;
      wanted <= row_plane[12*lookup_row +: 12];
      wanted_y <= row_y[11*lookup_row +: 11];
      eligible <= !row_done[lookup_row] && !row_found[lookup_row];
      start_row <= capture_row;
      start_plane <= wanted;
      start_y <= wanted_y;
      start_eligible <= eligible;
      starts_q <= starts;
      ends_q <= ends;
      jump_valid <= ((hit != '0) || beyond_list) && start_eligible;
    end
    jump_row <= start_row;
    capture_slot <= row_slot[3*lookup_row +: 3];
    start_slot <= capture_slot;
    jump_slot <= start_slot;
  end

  assign jump_seq_next = beyond_list ? eol_seq : ((end_hit != '0) ? end_seq : hit_seq);

endmodule
