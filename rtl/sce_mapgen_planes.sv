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
  input  logic [8:0] row_done,
  input  logic [8:0] row_found,
  input  logic [9*3-1:0] row_slot,

  output logic scout_request,
  output logic [8:0] scout_line,
  output logic [10:0] last_x,
  output logic gap_valid,
  output logic [10:0] gap_x,
  output logic jump_valid,
  output logic [3:0] jump_row,
  output logic [2:0] jump_slot,
  output logic [SEQ_BITS-1:0] jump_seq
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [SEQ_BITS-1:0] entry_seq [DEPTH];
  logic [10:0] entry_x [DEPTH];
  logic [10:0] entry_previous [DEPTH];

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
  // start of the current list while an entry is free
  logic [SEQ_BITS-1:0] scout_seq;
  logic [10:0] scout_x;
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
  // the scout reads only while two entries are free, which leaves the bank
  // port to the rows when the table is nearly full
  logic two_free;

  always_comb begin
    two_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (!kept[i] && !kept[j]) begin
          two_free = 1'b1;
        end
      end
    end
  end

  assign scout_request = !scout_behind && !scout_at_end && !scout_ready && two_free
                         && (scout_gap != '0) && (scout_gap <= SEQ_BITS'(RING_DEPTH));
  assign scout_line = seq_line;

  logic [SEQ_BITS-1:0] plane_seq;
  logic [10:0] start_x;

  assign plane_seq = {seq_line, change_slot};
  assign start_x = held_x[11*change_slot +: 11];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scout_seq <= '0;
      scout_x <= '0;
      scout_open <= 1'b0;
      held_fill <= '0;
    end else begin
      if (scout_behind) begin
        scout_seq <= seq_release;
        scout_x <= '0;
        scout_open <= 1'b0;
      end else if (scout_at_end) begin
        scout_open <= 1'b0;
      end else if (scout_ready && !scout_open) begin
        scout_seq <= scout_seq + SEQ_BITS'(1);
        scout_x <= held_x[11*seq_slot +: 11];
        scout_open <= 1'b1;
      end else if (scout_ready && !change_exists) begin
        scout_seq <= {seq_line, 2'd0} + SEQ_BITS'(limit_fill);
      end else if (push) begin
        scout_seq <= plane_seq + SEQ_BITS'(1);
        scout_x <= start_x;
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

  // latest plane of the ingress's list whose next plane lies two or more x steps on
  logic gap_found;

  assign gap_found = plane_valid && !plane_first && ({1'b0, plane_x} > {1'b0, last_x} + 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gap_valid <= 1'b0;
    end else if (plane_valid && plane_first) begin
      gap_valid <= 1'b0;
    end else if (gap_found) begin
      gap_valid <= 1'b1;
    end
  end

  logic gap_clock;

  sce_clock_gate u_gap_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(gap_found),
    .test_enable(scan_en),
    .gclk(gap_clock)
  );

  always_ff @(posedge gap_clock) begin
    gap_x <= last_x;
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

    always_ff @(posedge entry_clock) begin
      seq_q <= plane_seq;
      x_q <= start_x;
      previous_q <= scout_x;
    end

    assign entry_seq[i] = seq_q;
    assign entry_x[i] = x_q;
    assign entry_previous[i] = previous_q;
  end

  // one row a cycle: take its plane, find the entries inside the list that
  // start it, then take the first voxel at or above the plane
  logic [3:0] lookup_row;
  logic [3:0] capture_row;
  logic [2:0] capture_slot;
  logic [2:0] start_slot;
  logic [11:0] wanted;
  logic eligible;
  logic [3:0] start_row;
  logic [11:0] start_plane;
  logic start_eligible;
  logic [SEQ_BITS-1:0] limit;
  logic [DEPTH-1:0] starts;
  logic [DEPTH-1:0] starts_q;
  logic [DEPTH-1:0] hit;
  logic [SEQ_BITS-1:0] hit_seq;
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

  // an entry written at this edge has its check in the next round
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [SEQ_BITS-1:0] gap;
      logic [SEQ_BITS-1:0] before_start;
      logic older;
      gap = entry_seq[i] - seq_release;
      before_start = list_start - entry_seq[i];
      older = start_ahead && (before_start != '0) && !before_start[10];
      starts[i] = ({1'b0, entry_previous[i]} < wanted) && (wanted <= {1'b0, entry_x[i]})
                  && (gap < limit) && !older && !(push && free_one[i]);
    end
  end

  always_comb begin
    hit_seq = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = entry_valid[i] && starts_q[i];
      if (hit[i]) begin
        hit_seq = hit_seq | entry_seq[i];
      end
    end
  end

  assign beyond_list = eol_known && (start_plane > {1'b0, eol_plane});

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lookup_row <= '0;
      capture_row <= '0;
      wanted <= '0;
      eligible <= 1'b0;
      start_row <= '0;
      start_plane <= '0;
      start_eligible <= 1'b0;
      starts_q <= '0;
      jump_valid <= 1'b0;
    end else begin
      lookup_row <= lookup_next;
      capture_row <= lookup_row;
      wanted <= row_plane[12*lookup_row +: 12];
      eligible <= !row_done[lookup_row] && !row_found[lookup_row];
      start_row <= capture_row;
      start_plane <= wanted;
      start_eligible <= eligible;
      starts_q <= starts;
      jump_valid <= ((hit != '0) || beyond_list) && start_eligible;
    end
    jump_row <= start_row;
    capture_slot <= row_slot[3*lookup_row +: 3];
    start_slot <= capture_slot;
    jump_slot <= start_slot;
    jump_seq <= (hit != '0) ? hit_seq : eol_seq;
  end

endmodule
