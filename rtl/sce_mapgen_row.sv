module sce_mapgen_row
  import sce_pkg::*;
#(
  parameter int DX = 0,
  parameter int DY = 0,
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_en,

  // ring state
  input  logic [SEQ_BITS-1:0] seq_written,
  input  logic [SEQ_BITS-1:0] seq_release,
  input  logic eol_known,
  input  logic [SEQ_BITS-1:0] eol_seq,

  // line read arriving this cycle
  input  logic bus_valid,
  input  logic [8:0] bus_line,
  input  logic [4*COORD_BITS-1:0] bus_keys,
  input  logic [2:0] bus_fill,

  // window entry after the row's slot
  input  logic next_valid,
  input  logic next_status,
  input  logic next_first,
  input  logic next_same,
  input  logic next_below_empty,
  input  logic next_same_x,
  input  logic next_at_finish,
  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic [COORD_BITS-1:0] next_key,
  // next_seq lies behind the release, or at it
  input  logic next_behind,
  input  logic next_at_release,
  input  logic [2:0] finish,
  input  logic [2:0] target_after,

  // overflow
  input  logic freeze,
  input  logic forced_apply,
  input  logic record_victim,
  input  logic [COORD_BITS-1:0] victim_key,
  input  logic early,

  // takeover from the row one step up in y, the memo of the row with dy = +1
  // (dy = -1 rows), plane jumps and the seek
  input  logic donor_enable,
  input  logic [SEQ_BITS-1:0] donor_pointer,
  input  logic [28:0] donor_lower,
  input  logic memo_valid,
  input  logic [SEQ_BITS-1:0] memo_pointer,
  input  logic [28:0] memo_lower,
  input  logic jump_hit,
  input  logic [SEQ_BITS-1:0] jump_seq,
  // jump_seq lies behind the release, or at it
  input  logic jump_behind,
  input  logic jump_at_release,
  input  logic line_offer,

  // the probe of the plane table, for the dx = -1 rows' parking
  input  logic [10:0] probe_x,
  input  logic probe_known,
  input  logic probe_far,
  input  logic [10:0] probe_first_y,
  input  logic probe_below_clear,

  output logic [2:0] slot,
  output logic [2:0] target,
  output logic [SLOTS-1:0] target_hot,
  output logic done,
  output logic found,
  output logic [SEQ_BITS-1:0] pointer,
  output logic [28:0] lower,
  output logic [11:0] plane,
  output logic waiting,
  output logic behind,
  output logic request_valid,
  output logic [8:0] request_line,
  output logic seek_ready,

  output logic record_valid,
  output logic [2:0] record_slot,
  output logic [SEQ_BITS-1:0] record_pointer,
  output logic [2:0] record_present,
  output logic record_empty,
  output logic record_flag,
  output logic record_memo,
  output logic status_valid,
  output logic [2:0] status_slot,
  output logic arrive_finish,
  output logic arrive_after
);

  // bounds of the current center
  logic [22:0] prefix;
  logic [5:0] z_low;
  logic [5:0] z_high;
  logic z_clipped;
  logic empty;

  assign lower = {prefix, z_low};
  assign plane = prefix[22:11];

  // scan state
  logic [SEQ_BITS-1:0] scan_index;
  logic [2:0] present;
  logic [8:0] line_seq;
  logic [4*COORD_BITS-1:0] line_keys;
  logic [2:0] line_fill;
  logic [COORD_BITS-1:0] recorded;
  logic recorded_valid;
  logic center_first;

  // bounds of the next center
  logic [10:0] next_x;
  logic [10:0] next_y;
  logic [5:0] next_z;
  logic x_under;
  logic x_over;
  logic y_under;
  logic y_over;
  logic [22:0] next_prefix;
  logic next_empty;
  logic [5:0] next_low;
  logic [5:0] next_high;

  assign next_x = next_key[X_MSB:X_LSB];
  assign next_y = next_key[Y_MSB:Y_LSB];
  assign next_z = next_key[Z_MSB:Z_LSB];
  assign x_under = (DX < 0) && (next_x == 11'd0);
  assign x_over = (DX > 0) && (next_x == 11'd2047);
  assign y_under = (DY < 0) && (next_y == 11'd0);
  assign y_over = (DY > 0) && (next_y == 11'd2047);
  assign next_empty = x_under | x_over | y_under | y_over;

  // a row outside the grid starts where its range would sit in key order; a
  // dy = -1 row steps y only when y is above 0, so its x takes no borrow
  always_comb begin
    if (x_under) begin
      next_prefix = 23'd0;
    end else if (DY < 0) begin
      next_prefix = {12'({1'b0, next_x} + 12'(DX)), y_under ? 11'd0 : next_y - 11'd1};
    end else begin
      next_prefix = {1'b0, next_x, next_y} + 23'(DX * 2048 + DY);
    end
  end

  assign next_low = (next_empty || next_z == 6'd0) ? 6'd0 : next_z - 6'd1;
  assign next_high = (next_z == 6'd63) ? 6'd63 : next_z + 6'd1;

  // position of the scan
  logic [8:0] scan_line;
  logic [8:0] line_after;
  logic [1:0] scan_slot;
  logic [SEQ_BITS-1:0] written_gap;
  logic at_end;
  logic own_ready;
  logic open_row;
  logic active;
  logic written_ahead;

  assign scan_line = scan_index[10:2];
  assign line_after = scan_line + 9'd1;
  assign scan_slot = scan_index[1:0];
  assign written_gap = seq_written - scan_index;
  assign at_end = eol_known && (scan_index == eol_seq);
  assign own_ready = (line_seq == scan_line) && ({1'b0, scan_slot} < line_fill);
  assign open_row = !done && !at_end;
  assign active = open_row && !behind;
  assign written_ahead = (written_gap != '0) && (written_gap <= SEQ_BITS'(RING_DEPTH));

  // a row that has fallen behind the release still asks for its line, which
  // keeps the release compare out of the read choice; it happens only after
  // an overflow release
  assign request_valid = open_row && !own_ready && written_ahead;
  assign request_line = scan_line;
  assign waiting = open_row && !own_ready && !written_ahead;

  // compare the line register against the bounds
  logic [3:0] above;
  logic [3:0] candidate;
  logic [1:0] z_offset [4];
  logic [3:0] started;
  logic [3:0] valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [28:0] key;
      key = {1'b0, line_keys[COORD_BITS*s +: COORD_BITS]};
      above[s] = (key[28:6] > prefix) || ((key[28:6] == prefix) && (key[5:0] >= z_low));
      candidate[s] = !empty && (key[28:6] == prefix) && (key[5:0] >= z_low) && (key[5:0] <= z_high);
      z_offset[s] = key[1:0] - z_low[1:0] + 2'(z_clipped);
      started[s] = 2'(s) >= scan_slot;
      valid[s] = 3'(s) < line_fill;
    end
  end

  // keys are sorted: slots passed below the bounds, a run of candidates, then the stop
  logic [3:0] pass;
  logic [3:0] take;
  logic head_exists;
  logic [1:0] head_slot;
  logic stop_exists;
  logic [1:0] stop_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pass[s] = started[s] && valid[s] && !found && !above[s];
      take[s] = started[s] && valid[s] && candidate[s];
    end
    head_exists = 1'b0;
    head_slot = 2'd0;
    stop_exists = 1'b0;
    stop_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (started[s] && !pass[s]) begin
        head_exists = 1'b1;
        head_slot = 2'(s);
      end
      if (started[s] && !pass[s] && !take[s]) begin
        stop_exists = 1'b1;
        stop_slot = 2'(s);
      end
    end
  end

  logic [3:0] reach;
  logic compare_done;
  logic compare_found;
  logic [SEQ_BITS-1:0] compare_pointer;
  logic [SEQ_BITS-1:0] compare_scan;
  logic [2:0] compare_present;

  // the valid slots are a prefix of the line, so a valid slot that stops or
  // heads tells that the stop or the head is valid; every candidate lies
  // before the stop, so the present bits need no stop position
  always_comb begin
    reach = started & valid & ({4{found}} | above);
    compare_done = (reach & ~candidate) != '0;
    compare_found = found || (reach != '0);
    if (found) begin
      compare_pointer = pointer;
    end else if (head_exists) begin
      compare_pointer = {scan_line, head_slot};
    end else begin
      compare_pointer = {line_after, 2'd0};
    end
    if (stop_exists) begin
      compare_scan = {scan_line, stop_slot};
    end else begin
      compare_scan = {line_after, 2'd0};
    end
    compare_present = present;
    for (int s = 0; s < 4; s++) begin
      if (take[s]) begin
        compare_present[z_offset[s]] = 1'b1;
      end
    end
  end

  // takeover, plane jumps and the seek's find, only while the head is still
  // unknown. The donor's bounds are compared a cycle ahead, so its pointer is
  // checked again when it is taken. A dy = -1 row takes the memo before the
  // row one step up in y.
  logic [SEQ_BITS-1:0] donor_age;
  logic donor_ok;
  logic memo_ok;
  logic donor_hit;
  logic [SEQ_BITS-1:0] donor_target;
  logic [SEQ_BITS-1:0] donor_gap;
  logic [SEQ_BITS-1:0] jump_gap;
  logic take_donor;
  logic take_jump;
  logic [SEQ_BITS-1:0] jump_target;

  assign donor_age = donor_pointer - seq_release;
  assign donor_ok = donor_enable && (donor_lower <= lower) && !donor_age[10];

  if (DX < 0 && DY < 0) begin : g_memo
    logic [SEQ_BITS-1:0] memo_age;

    assign memo_age = memo_pointer - seq_release;
    assign memo_ok = memo_valid && (memo_lower <= lower) && !memo_age[10];
  end else begin : g_no_memo
    assign memo_ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      donor_hit <= 1'b0;
    end else begin
      donor_hit <= memo_ok || donor_ok;
    end
    donor_target <= memo_ok ? memo_pointer : donor_pointer;
  end

  assign donor_gap = donor_target - pointer;
  assign jump_gap = jump_seq - pointer;
  assign take_donor = donor_hit && (donor_gap != '0) && !donor_gap[10];
  assign take_jump = jump_hit && (jump_gap != '0) && !jump_gap[10];
  assign jump_target = take_donor ? donor_target : jump_seq;

  // the center's own row passes the candidates of the center before that lie
  // below its new range, which keeps it off the line before; the other rows
  // go back to their head
  logic [1:0] passed;
  logic [SEQ_BITS-1:0] pass_pointer;

  if (DX == 0 && DY == 0) begin : g_pass
    logic [5:0] center_z;
    logic [6:0] step;
    logic [2:0] below;
    logic [2:0] pass_slot;

    assign center_z = z_clipped ? 6'd0 : z_low + 6'd1;
    assign step = {1'b0, next_z} - {1'b0, center_z};

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        below[i] = present[i] && !step[6] && (step[5:0] > 6'(i));
      end
    end

    assign passed = 2'(below[0]) + 2'(below[1]) + 2'(below[2]);

    // the line after the pointer's is formed beside the count, which then
    // selects it
    assign pass_slot = {1'b0, pointer[1:0]} + {1'b0, passed};
    assign pass_pointer = {pass_slot[2] ? pointer[10:2] + 9'd1 : pointer[10:2], pass_slot[1:0]};
  end else begin : g_no_pass
    assign passed = 2'd0;
    assign pass_pointer = pointer;
  end

  // every decision but the compare's own result comes from registers
  logic early_here;
  logic move_ok;
  logic load;
  logic load_center;
  logic fresh;
  logic end_finish;
  logic jump_now;
  logic compare_now;
  logic store;

  assign early_here = early && !done && (slot == finish);
  assign move_ok = next_valid && (!(next_status || next_first) || next_at_finish);
  assign load = !early_here && !freeze && done && move_ok;
  assign load_center = load && !next_status;
  assign fresh = load && (next_status || next_first);
  assign end_finish = !early_here && !freeze && !done && !behind && at_end;
  assign jump_now = !early_here && !freeze && active && !found && (take_donor || take_jump);
  assign compare_now = !early_here && !freeze && active && own_ready && !jump_now;
  // the read of the scan's line loads the line register unless it holds the
  // key at the scan, and so does a line that the seek compares for this row
  // unless the register holds the key at the scan in a line after it
  logic [8:0] offer_ahead;

  assign offer_ahead = bus_line - scan_line;
  assign store = !done && ((bus_valid && (bus_line == scan_line) && !own_ready)
                           || (line_offer && (!own_ready || !offer_ahead[8])));

  // the first key of its (x, y) starts the rows with dx = 0 and dy = 0, and
  // with dy = -1 when row y - 1 holds no center: every key before it lies
  // below their ranges
  logic center_start;

  assign center_start = (DX == 0) && (DY <= 0) && !next_same && ((DY == 0) || next_below_empty);

  // a compare that passed its whole line without reaching the range hands the
  // scan to the seek
  assign seek_ready = (DY != 0) && compare_now && !compare_done && !compare_found && !empty;

  // a dx = -1 row parks on its center, with no candidate, when plane x - 1
  // holds nothing that this or a later center of plane x reads (it holds no
  // voxel, the row parked at a center of plane x before, or its rows lie
  // beyond those of plane x) and plane x + 1 no voxel at or
  // below y + 1, whose centers read plane x through their dx = -1 rows, as the
  // probe of the plane table tells for the oldest center's plane. A row with a
  // recorded key compares, so that its flag stays as defined.
  logic skip;
  logic parked;

  if (DX < 0) begin : g_park
    logic clear_after;
    logic clear_before;

    assign clear_after = (probe_x == next_x) && probe_known
                         && (probe_far || ({1'b0, probe_first_y} > {1'b0, next_y} + 12'd1));
    // the row's center before is the entry before, so next_same_x tells that
    // the row parked at a center of the same plane
    assign clear_before = (parked && next_same_x) || probe_below_clear;
    assign skip = clear_after && clear_before && (!recorded_valid || next_first);
  end else begin : g_no_park
    assign skip = 1'b0;
  end

  // the record reaches the window one cycle after the finish, from the state
  // registers, with the slot and flag registered beside them
  assign record_pointer = pointer;
  assign record_present = present;
  assign record_empty = empty;

  // behind the release, known a cycle ahead
  // the release passes a scan only at an overflow release, while the rows
  // stand still. Otherwise it stays at or below every row's pointer, so a row
  // that compares never falls behind, and every other row's next scan index
  // comes from registers.
  // each next scan index is compared with the release ahead of the choice,
  // so that the parking, the center's pass and the jumps only select bits; the
  // window compares next_seq and jump_seq, and one subtractor here takes the
  // pointer while done and the donor's target otherwise
  logic [SEQ_BITS-1:0] scan_gap;
  logic [SEQ_BITS-1:0] held_gap;
  logic [SEQ_BITS-1:0] pass_gap [4];
  logic scan_behind;
  logic scan_at_release;
  logic [3:0] pass_behind;
  logic [3:0] pass_at_release;
  logic after_behind;
  logic after_at_release;
  logic behind_next;

  assign scan_gap = seq_release - scan_index;
  assign held_gap = seq_release - (done ? pointer : donor_target);
  assign scan_behind = (scan_gap != '0) && !scan_gap[10];
  assign scan_at_release = scan_gap == '0;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pass_gap[q] = held_gap - SEQ_BITS'(q);
      pass_behind[q] = (pass_gap[q] != '0) && !pass_gap[q][10];
      pass_at_release[q] = pass_gap[q] == '0;
    end
  end

  always_comb begin
    after_behind = scan_behind;
    after_at_release = scan_at_release;
    if (early_here || freeze) begin
      after_behind = scan_behind;
      after_at_release = scan_at_release;
    end else if (done) begin
      if (move_ok && (next_status || next_first || skip || center_start)) begin
        after_behind = next_behind;
        after_at_release = next_at_release;
      end else if (move_ok && next_same) begin
        after_behind = pass_behind[passed];
        after_at_release = pass_at_release[passed];
      end
    end else if (behind) begin
      after_behind = 1'b0;
      after_at_release = 1'b1;
    end else if (jump_now) begin
      after_behind = take_donor ? pass_behind[0] : jump_behind;
      after_at_release = take_donor ? pass_at_release[0] : jump_at_release;
    end else if (compare_now) begin
      after_behind = 1'b0;
      after_at_release = 1'b0;
    end
  end

  assign behind_next = after_behind || (forced_apply && after_at_release);

  // the record or status that reaches the oldest center's entry, registered
  // beside them against the oldest center as it stands and against the entry
  // after it, which is the oldest once that center finishes; the window takes
  // one of the two by its registered finish, so that its finish needs no slot
  // compare
  logic record_next;
  logic status_next;
  logic [1:0] finish_after;

  assign record_next = early_here || end_finish || (compare_now && compare_done);
  assign status_next = load && (next_status || skip);
  assign finish_after = (finish[1:0] == 2'(SLOTS - 1)) ? 2'd0 : finish[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_valid <= 1'b0;
      status_valid <= 1'b0;
      behind <= 1'b0;
      arrive_finish <= 1'b0;
      arrive_after <= 1'b0;
    end else begin
      behind <= behind_next;
      record_valid <= record_next;
      status_valid <= status_next;
      arrive_finish <= (record_next && (slot[1:0] == finish[1:0]))
                       || (status_next && (target[1:0] == finish[1:0]));
      arrive_after <= (record_next && (slot[1:0] == finish_after))
                      || (status_next && (target[1:0] == finish_after));
    end
    status_slot <= target;
    record_slot <= slot;
    record_flag <= !empty && recorded_valid && ({1'b0, recorded} >= lower);
    // the record of the row with dx = -1 and dy = +1 at the first center of its
    // (x, y) is the memo of the row with dx = -1 and dy = -1
    record_memo <= (DY > 0) && (DX < 0) && center_first && !empty;
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      // the window entry before the first one, {wrap 1, last index}, and the first one
      slot <= {1'b1, 2'(SLOTS - 1)};
      target <= 3'b000;
      target_hot <= SLOTS'(1);
      done <= 1'b1;
      found <= 1'b0;
      pointer <= '0;
      scan_index <= '0;
      present <= '0;
      recorded_valid <= 1'b0;
    end else if (early_here) begin
      done <= 1'b1;
    end else if (freeze) begin
      if (forced_apply && record_victim) begin
        recorded_valid <= 1'b1;
      end
    end else if (done) begin
      if (move_ok) begin
        slot <= target;
        target <= target_after;
        target_hot <= SLOTS'(1) << target_after[1:0];
        present <= '0;
        found <= 1'b0;
        done <= next_status || skip;
        // a row parked on a list end holds its sequence number, so the release can reach the end
        if (next_status || next_first) begin
          pointer <= next_seq;
          scan_index <= next_seq;
          recorded_valid <= 1'b0;
        end else if (skip || center_start) begin
          pointer <= next_seq;
          scan_index <= next_seq;
        end else if (next_same) begin
          pointer <= pass_pointer;
          scan_index <= pass_pointer;
        end else begin
          // every key passed for another (x, y) lies below the new range
          pointer <= scan_index;
        end
      end
    end else if (behind) begin
      pointer <= seq_release;
      scan_index <= seq_release;
      present <= '0;
    end else if (at_end) begin
      if (!found) begin
        pointer <= scan_index;
      end
      done <= 1'b1;
    end else if (jump_now) begin
      pointer <= jump_target;
      scan_index <= jump_target;
    end else if (compare_now) begin
      pointer <= compare_pointer;
      scan_index <= compare_scan;
      present <= compare_present;
      found <= compare_found;
      done <= compare_done;
    end
  end

  // line register, loaded from the read that brings the scan's line
  // a line that holds the list end keeps only the keys before it, so the scan
  // stops at the end and at_end finishes the center in the next cycle
  logic [2:0] store_fill;

  always_comb begin
    store_fill = bus_fill;
    if (eol_known && (eol_seq[10:2] == bus_line) && ({1'b0, eol_seq[1:0]} < bus_fill)) begin
      store_fill = {1'b0, eol_seq[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || fresh) begin
      line_fill <= '0;
    end else if (store) begin
      line_fill <= store_fill;
    end
  end

  logic line_clock;

  sce_clock_gate u_line_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(store),
    .test_enable(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_seq <= bus_line;
    line_keys <= bus_keys;
  end

  // bounds register
  logic bounds_clock;

  sce_clock_gate u_bounds_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_center || clear),
    .test_enable(scan_en),
    .gclk(bounds_clock)
  );

  always_ff @(posedge bounds_clock) begin
    if (!rst_n || clear) begin
      prefix <= '0;
      z_low <= '0;
      z_high <= '0;
      z_clipped <= 1'b0;
      empty <= 1'b1;
      center_first <= 1'b0;
    end else begin
      prefix <= next_prefix;
      z_low <= next_low;
      z_high <= next_high;
      z_clipped <= next_z == 6'd0;
      empty <= next_empty;
      center_first <= next_first || !next_same;
    end
  end

  // whether the row parked at a center of the plane of its center, for the
  // dx = -1 rows' parking
  if (DX < 0) begin : g_center
    always_ff @(posedge bounds_clock) begin
      if (!rst_n || clear) begin
        parked <= 1'b0;
      end else begin
        parked <= skip || (parked && next_same_x);
      end
    end
  end else begin : g_no_center
    assign parked = 1'b0;
  end

  // key of the last voxel released before the row passed it; the gate is
  // open for the whole overflow read (freeze, a register), which holds every
  // apply cycle, and the key is taken in the apply cycle alone
  logic recorded_clock;

  sce_clock_gate u_recorded_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(freeze),
    .test_enable(scan_en),
    .gclk(recorded_clock)
  );

  always_ff @(posedge recorded_clock) begin
    if (forced_apply && record_victim) begin
      recorded <= victim_key;
    end
  end

`ifndef SYNTHESIS
  // checked once a reset has been seen, since the registers start unknown
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && forced_apply && record_victim && !freeze) begin
      $error("sce_mapgen_row: an apply cycle outside the overflow read");
    end
  end
`endif

endmodule
