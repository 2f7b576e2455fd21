module sce_mapgen_row
  import sce_pkg::*;
#(
  parameter int DX = 0,
  parameter int DY = 0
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
  input  logic next_at_finish,
  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic [COORD_BITS-1:0] next_key,
  input  logic [2:0] finish,
  input  logic [2:0] target,

  // overflow
  input  logic freeze,
  input  logic forced_apply,
  input  logic record_victim,
  input  logic [COORD_BITS-1:0] victim_key,
  input  logic early,

  // takeover from the row one step up in y, and plane jumps
  input  logic donor_enable,
  input  logic [SEQ_BITS-1:0] donor_pointer,
  input  logic [28:0] donor_lower,
  input  logic jump_hit,
  input  logic [SEQ_BITS-1:0] jump_seq,

  output logic [2:0] slot,
  output logic done,
  output logic found,
  output logic [SEQ_BITS-1:0] pointer,
  output logic [28:0] lower,
  output logic [11:0] plane,
  output logic waiting,
  output logic request_valid,
  output logic [8:0] request_line,

  output logic record_valid,
  output logic [2:0] record_slot,
  output logic [SEQ_BITS-1:0] record_pointer,
  output logic [2:0] record_present,
  output logic record_empty,
  output logic record_flag,
  output logic status_valid,
  output logic [2:0] status_slot
);

  // bounds of the current center
  logic [22:0] prefix;
  logic [5:0] z_low;
  logic [5:0] z_high;
  logic [5:0] z_center;
  logic empty;

  // scan state
  logic [SEQ_BITS-1:0] scan_index;
  logic own_ready;
  logic [2:0] present;
  logic [8:0] line_seq;
  logic [4*COORD_BITS-1:0] line_keys;
  logic [2:0] line_fill;
  logic [COORD_BITS-1:0] recorded;
  logic recorded_valid;

  assign lower = {prefix, z_low};
  assign plane = prefix[22:11];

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

  // a row outside the grid starts where its range would sit in key order
  always_comb begin
    if (x_under) begin
      next_prefix = 23'd0;
    end else if (y_under) begin
      next_prefix = {1'b0, next_x, next_y} + 23'(DX * 2048);
    end else begin
      next_prefix = {1'b0, next_x, next_y} + 23'(DX * 2048 + DY);
    end
  end

  assign next_low = (next_empty || next_z == 6'd0) ? 6'd0 : next_z - 6'd1;
  assign next_high = (next_z == 6'd63) ? 6'd63 : next_z + 6'd1;

  // next index to examine
  logic [8:0] scan_line;
  logic [1:0] scan_slot;
  logic [SEQ_BITS-1:0] release_gap;
  logic [SEQ_BITS-1:0] written_gap;
  logic behind;
  logic at_end;
  logic bus_ready;
  logic have_data;
  logic active;
  logic written_ahead;

  assign scan_line = scan_index[10:2];
  assign scan_slot = scan_index[1:0];
  assign release_gap = seq_release - scan_index;
  assign written_gap = seq_written - scan_index;
  assign behind = (release_gap != '0) && !release_gap[10];
  assign at_end = eol_known && (scan_index == eol_seq);
  assign bus_ready = bus_valid && (bus_line == scan_line) && ({1'b0, scan_slot} < bus_fill);
  assign have_data = own_ready || bus_ready;
  assign active = !done && !behind && !at_end;
  assign written_ahead = (written_gap != '0) && (written_gap <= SEQ_BITS'(RING_DEPTH));
  assign request_valid = active && !have_data && written_ahead;
  assign request_line = scan_line;
  assign waiting = active && !have_data && !written_ahead;

  // compare a whole line against the bounds
  logic [4*COORD_BITS-1:0] data_keys;
  logic [2:0] data_fill;
  logic [3:0] above;
  logic [3:0] candidate;
  logic [3:0] z_below;
  logic [3:0] z_above;
  logic [3:0] started;
  logic [3:0] eol_mark;
  logic [3:0] valid;

  assign data_keys = own_ready ? line_keys : bus_keys;
  assign data_fill = own_ready ? line_fill : bus_fill;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [21:0] key_prefix;
      logic [5:0] key_z;
      logic prefix_equal;
      logic prefix_greater;
      key_prefix = data_keys[COORD_BITS*s+6 +: 22];
      key_z = data_keys[COORD_BITS*s +: 6];
      prefix_equal = {1'b0, key_prefix} == prefix;
      prefix_greater = {1'b0, key_prefix} > prefix;
      above[s] = prefix_greater || (prefix_equal && key_z >= z_low);
      candidate[s] = !empty && prefix_equal && key_z >= z_low && key_z <= z_high;
      z_below[s] = key_z < z_center;
      z_above[s] = key_z > z_center;
      started[s] = 2'(s) >= scan_slot;
      eol_mark[s] = eol_known && (eol_seq[10:2] == scan_line) && (2'(s) >= eol_seq[1:0]);
      valid[s] = 3'(s) < data_fill;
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
      pass[s] = started[s] && !eol_mark[s] && valid[s] && !found && !above[s];
      take[s] = started[s] && !eol_mark[s] && valid[s] && candidate[s];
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

  logic compare_done;
  logic compare_found;
  logic [SEQ_BITS-1:0] compare_pointer;
  logic [SEQ_BITS-1:0] compare_scan;
  logic [2:0] compare_present;

  always_comb begin
    compare_done = stop_exists && (eol_mark[stop_slot] || valid[stop_slot]);
    compare_found = found || (head_exists && (valid[head_slot] || eol_mark[head_slot]));
    if (found) begin
      compare_pointer = pointer;
    end else if (head_exists) begin
      compare_pointer = {scan_line, head_slot};
    end else begin
      compare_pointer = {scan_line + 9'd1, 2'd0};
    end
    if (stop_exists) begin
      compare_scan = {scan_line, stop_slot};
    end else begin
      compare_scan = {scan_line + 9'd1, 2'd0};
    end
    compare_present = present;
    for (int s = 0; s < 4; s++) begin
      if (take[s] && (!stop_exists || 2'(s) < stop_slot)) begin
        compare_present[z_below[s] ? 0 : (z_above[s] ? 2 : 1)] = 1'b1;
      end
    end
  end

  // takeover and plane jumps, only while the head is still unknown
  logic [SEQ_BITS-1:0] donor_gap;
  logic [SEQ_BITS-1:0] donor_age;
  logic [SEQ_BITS-1:0] jump_gap;
  logic take_donor;
  logic take_jump;
  logic [SEQ_BITS-1:0] jump_target;

  assign donor_gap = donor_pointer - pointer;
  assign donor_age = donor_pointer - seq_release;
  assign jump_gap = jump_seq - pointer;
  assign take_donor = donor_enable && (donor_lower <= lower) && (donor_gap != '0)
                      && !donor_gap[10] && !donor_age[10];
  assign take_jump = jump_hit && (jump_gap != '0) && !jump_gap[10];
  assign jump_target = take_donor ? donor_pointer : jump_seq;

  // decisions known from registers
  logic early_here;
  logic end_finish;
  logic compare_now;
  logic jump_ready;
  logic move_ok;

  assign early_here = early && !done && (slot == finish);
  assign end_finish = !done && !behind && at_end;
  assign compare_now = active && have_data;
  assign jump_ready = active && !found && (take_donor || take_jump);
  assign move_ok = next_valid && (!(next_status || next_first) || next_at_finish);

  // decisions after the compare
  logic finish_now;
  logic jump_now;
  logic step_now;
  logic load;
  logic load_center;
  logic store;
  logic [SEQ_BITS-1:0] finish_pointer;
  logic [2:0] finish_present;

  assign finish_now = !freeze && !early_here && (end_finish || (compare_now && compare_done));
  assign jump_now = !freeze && !early_here && jump_ready
                    && !(compare_now && (compare_done || compare_found));
  assign step_now = !freeze && !early_here && compare_now && !compare_done && !jump_now;
  assign finish_pointer = end_finish ? (found ? pointer : scan_index) : compare_pointer;
  assign finish_present = end_finish ? present : compare_present;
  assign load = !freeze && ((done && move_ok) || (finish_now && move_ok));
  assign load_center = load && !next_status;
  assign store = compare_now && !own_ready && (compare_pointer[10:2] == scan_line)
                 && (finish_now || step_now);

  // records go to the window one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_valid <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      record_valid <= !done && (early_here || finish_now);
      status_valid <= load && next_status;
    end
    record_slot <= slot;
    record_pointer <= early_here ? pointer : finish_pointer;
    record_present <= early_here ? present : finish_present;
    record_empty <= empty;
    record_flag <= !empty && recorded_valid && ({1'b0, recorded} >= lower);
    status_slot <= target;
  end

  // own line readiness for the next scan index, from line matches known early
  logic pointer_ready;
  logic release_ready;
  logic line_here;
  logic line_next;
  logic pointer_here;
  logic [1:0] slot_after;
  logic after_here;
  logic after_match;
  logic own_after;

  assign pointer_ready = (line_seq == pointer[10:2]) && ({1'b0, pointer[1:0]} < line_fill);
  assign release_ready = (line_seq == seq_release[10:2]) && ({1'b0, seq_release[1:0]} < line_fill);
  assign line_here = line_seq == scan_line;
  assign line_next = line_seq == scan_line + 9'd1;
  assign pointer_here = pointer[10:2] == scan_line;
  assign slot_after = finish_now ? finish_pointer[1:0] : compare_scan[1:0];

  always_comb begin
    if (finish_now) begin
      after_here = !found || pointer_here;
      after_match = (found && !pointer_here) ? pointer_ready : line_here;
    end else begin
      after_here = stop_exists;
      after_match = stop_exists ? line_here : line_next;
    end
    if (store) begin
      own_after = after_here && ({1'b0, slot_after} < bus_fill);
    end else begin
      own_after = after_match && ({1'b0, slot_after} < line_fill);
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      // the window entry before the first one, {wrap 1, index 2}
      slot <= 3'b110;
      done <= 1'b1;
      found <= 1'b0;
      pointer <= '0;
      scan_index <= '0;
      own_ready <= 1'b0;
      present <= '0;
      line_fill <= '0;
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
        present <= '0;
        found <= 1'b0;
        done <= next_status;
        // a row parked on a list end holds its sequence number, so the release can reach the end
        if (next_status || next_first) begin
          pointer <= next_seq;
          scan_index <= next_seq;
          own_ready <= 1'b0;
          line_fill <= '0;
          recorded_valid <= 1'b0;
        end else begin
          scan_index <= pointer;
          own_ready <= pointer_ready;
        end
      end
    end else if (behind) begin
      pointer <= seq_release;
      scan_index <= seq_release;
      own_ready <= release_ready;
      present <= '0;
    end else if (finish_now) begin
      if (store) begin
        line_fill <= bus_fill;
      end
      if (move_ok) begin
        slot <= target;
        present <= '0;
        found <= 1'b0;
        done <= next_status;
        if (next_status || next_first) begin
          pointer <= next_seq;
          scan_index <= next_seq;
          own_ready <= 1'b0;
          line_fill <= '0;
          recorded_valid <= 1'b0;
        end else begin
          pointer <= finish_pointer;
          scan_index <= finish_pointer;
          own_ready <= own_after;
        end
      end else begin
        pointer <= finish_pointer;
        scan_index <= finish_pointer;
        own_ready <= own_after;
        done <= 1'b1;
      end
    end else if (jump_now) begin
      pointer <= jump_target;
      scan_index <= jump_target;
      own_ready <= 1'b0;
      line_fill <= '0;
    end else if (step_now) begin
      pointer <= compare_pointer;
      scan_index <= compare_scan;
      own_ready <= own_after;
      present <= compare_present;
      found <= compare_found;
      if (store) begin
        line_fill <= bus_fill;
      end
    end
  end

  // line register
  logic line_clock;

  sce_clock_gate u_line_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(store),
    .test_enable(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_seq <= scan_line;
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
      z_center <= '0;
      empty <= 1'b1;
    end else begin
      prefix <= next_prefix;
      z_low <= next_low;
      z_high <= next_high;
      z_center <= next_z;
      empty <= next_empty;
    end
  end

  // key of the last voxel released before the row passed it
  logic recorded_clock;

  sce_clock_gate u_recorded_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(forced_apply && record_victim),
    .test_enable(scan_en),
    .gclk(recorded_clock)
  );

  always_ff @(posedge recorded_clock) begin
    recorded <= victim_key;
  end

endmodule
