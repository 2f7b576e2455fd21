`timescale 1ns / 1ps

module sce_mapgen_tb;
  import sce_pkg::*;

  localparam int STREAM_MAX = 8192;
  localparam int EXPECT_MAX = 131072;
  localparam int IDLE_FLUSH = 4;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // device under test
  logic [SEQ_BITS-1:0] seq_written;
  logic [SEQ_BITS-1:0] seq_release;
  logic eol_valid;
  logic [SEQ_BITS-1:0] eol_seq;
  logic eol_ready;
  logic plane_valid;
  logic [SEQ_BITS-1:0] plane_seq;
  logic [10:0] plane_x;
  logic plane_first;
  logic ring_clear;
  logic key_rd_req;
  logic [LINE_BITS-1:0] key_rd_line;
  logic key_rd_valid;
  logic [LINE_BITS-1:0] key_rd_line_q;
  logic [4*KEY_BITS-1:0] key_rd_data;
  logic match_valid;
  logic [INDEX_BITS-1:0] match_index;
  logic [4:0] match_offset;
  logic match_first;
  logic match_last;
  logic [SEQ_BITS-1:0] issued_seq;
  logic slot_alloc;
  logic [KEY_BITS-1:0] slot_key;
  logic slot_free;
  logic mapgen_idle;
  logic swap_pending;
  logic [SEQ_BITS-1:0] swap_seq;

  sce_mapgen u_dut (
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
    .result_empty(1'b0),
    .swap_pending(swap_pending),
    .swap_seq(swap_seq),
    .mapgen_idle(mapgen_idle)
  );

  // case files
  string case_name;
  string case_dir;
  logic [31:0] stream [STREAM_MAX];
  logic [63:0] expected [EXPECT_MAX];
  logic [31:0] setup [8];
  int list_count;

  // ingress and ring, the same steps as the cycle model
  logic [31:0] ring [RING_DEPTH];
  int position;
  logic [SEQ_BITS-1:0] next_seq;
  logic [SEQ_BITS-1:0] written;
  logic build_valid;
  logic [8:0] build_line;
  logic [31:0] build_keys [4];
  logic [3:0] build_mask;
  logic pending_valid;
  logic [8:0] pending_line;
  logic [31:0] pending_keys [4];
  logic [3:0] pending_mask;
  logic waited;
  int idle;
  logic first_voxel;
  logic [10:0] last_x;
  logic eol_offer;
  logic [SEQ_BITS-1:0] eol_offer_seq;

  // layer swap after every list end, released like the gather releases it
  int swap_delay;
  int swap_wait;
  logic [SEQ_BITS-1:0] issued_seq_q;
  logic swap_pending_before;
  logic [SEQ_BITS-1:0] swap_seq_before;

  // patterns
  logic [15:0] slot_state;
  logic [15:0] deny_state;
  logic slot_random;
  logic deny_random;

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
  endfunction

  function automatic logic stream_end(input int at);
    return at >= STREAM_MAX || stream[at] === 32'hFFFF_FFFF || $isunknown(stream[at]);
  endfunction

  // checking
  int cycle;
  int expect_at;
  int errors;
  int match_count;
  int allocations;
  int statuses;
  logic [SEQ_BITS-1:0] center_seq;
  int first_match_cycle;
  int last_match_cycle;
  int last_issue_cycle;
  logic slot_free_before;
  logic check_pending;
  logic [INDEX_BITS-1:0] check_index;
  logic [COORD_BITS-1:0] check_key;
  logic running;
  logic finished;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  task automatic check_outputs();
    logic [63:0] want;
    logic [SEQ_BITS-1:0] gap;
    if (slot_alloc) begin
      want = expected[expect_at];
      if (!slot_free_before) begin
        fail("slot_alloc without slot_free in the cycle before");
      end
      if (want[63:60] != 4'h1 || want[31:0] != slot_key) begin
        fail($sformatf("slot %0d: key %08h, expected entry %016h", allocations, slot_key, want));
      end
      expect_at++;
      allocations++;
      if (slot_key == STATUS_KEY) begin
        statuses++;
      end else if (allocations > statuses + 1) begin
        center_seq = center_seq + SEQ_BITS'(1);
      end
    end
    if (match_valid) begin
      want = expected[expect_at];
      if (want[63:60] != 4'h2 || want[16] != match_last || want[15] != match_first
          || want[14:10] != match_offset || want[9:0] != match_index) begin
        fail($sformatf("match %0d: index %0d offset %0d first %0b last %0b, expected entry %016h",
                       match_count, match_index, match_offset, match_first, match_last, want));
      end
      if (match_count > 0 && cycle - last_issue_cycle < MATCH_CYCLES) begin
        fail("matches closer than MATCH_CYCLES");
      end
      gap = issued_seq - center_seq - SEQ_BITS'(match_last);
      if (gap != '0 && gap <= SEQ_BITS'(RING_DEPTH)) begin
        fail($sformatf("issued_seq %0d passed center %0d before its last match", issued_seq, center_seq));
      end
      gap = center_seq - swap_seq_before;
      if (match_first && swap_pending_before && !gap[10]) begin
        fail($sformatf("center %0d started while the swap before %0d was pending", center_seq, swap_seq_before));
      end
      check_pending = 1'b1;
      check_index = match_index;
      check_key = want[44:17];
      expect_at++;
      if (match_count == 0) begin
        first_match_cycle = cycle;
      end
      last_match_cycle = cycle;
      last_issue_cycle = cycle;
      match_count++;
    end
  endtask

  task automatic ingress_step(output logic granted);
    logic write_now;
    logic accepted;
    logic at_end;
    logic [31:0] key;
    logic denied;

    denied = deny_random && (deny_state[2:0] == 3'd0);
    write_now = pending_valid && (waited || !(key_rd_req && !denied));
    granted = key_rd_req && !denied && !write_now;
    if (write_now) begin
      int top;
      top = 0;
      for (int s = 0; s < 4; s++) begin
        if (pending_mask[s]) begin
          ring[{pending_line[7:0], 2'(s)}] = pending_keys[s];
          top = s;
        end
      end
      written = {pending_line, 2'(top)} + SEQ_BITS'(1);
      pending_valid = 1'b0;
      waited = 1'b0;
    end else if (pending_valid) begin
      waited = 1'b1;
    end

    if (eol_offer && eol_ready) begin
      eol_offer = 1'b0;
      position++;
    end

    plane_valid <= 1'b0;
    accepted = 1'b0;
    if (!stream_end(position) && !stream[position][31] && !eol_offer) begin
      logic [SEQ_BITS-1:0] room;
      room = next_seq - seq_release;
      if (room < SEQ_BITS'(RING_DEPTH) && (!build_valid || build_line == next_seq[10:2])) begin
        key = stream[position];
        if (first_voxel || key[X_MSB:X_LSB] != last_x) begin
          plane_valid <= 1'b1;
          plane_seq <= next_seq;
          plane_x <= key[X_MSB:X_LSB];
          plane_first <= first_voxel;
        end
        first_voxel = 1'b0;
        last_x = key[X_MSB:X_LSB];
        build_valid = 1'b1;
        build_line = next_seq[10:2];
        build_keys[next_seq[1:0]] = key;
        build_mask[next_seq[1:0]] = 1'b1;
        next_seq = next_seq + SEQ_BITS'(1);
        position++;
        accepted = 1'b1;
      end
    end
    idle = accepted ? 0 : ((idle + 1 > IDLE_FLUSH) ? IDLE_FLUSH : idle + 1);

    at_end = !stream_end(position) && stream[position][31];
    if (build_valid && !pending_valid) begin
      if (next_seq[1:0] == 2'd0 || idle >= IDLE_FLUSH || at_end) begin
        pending_valid = 1'b1;
        pending_line = build_line;
        pending_keys = build_keys;
        pending_mask = build_mask;
        build_valid = 1'b0;
        build_mask = '0;
      end
    end

    if (at_end && !eol_offer && !build_valid && !pending_valid && !write_now) begin
      eol_offer = 1'b1;
      eol_offer_seq = next_seq;
      first_voxel = 1'b1;
    end
  endtask

  task automatic swap_step();
    logic [SEQ_BITS-1:0] gap;
    gap = issued_seq_q - swap_seq;
    issued_seq_q = issued_seq;
    if (swap_pending && !gap[10]) begin
      if (swap_wait >= swap_delay) begin
        swap_pending <= 1'b0;
      end
      swap_wait++;
    end
    // at most one swap is outstanding, as at the ingress
    if (swap_delay != 0 && eol_offer && eol_ready && !swap_pending) begin
      swap_pending <= 1'b1;
      swap_seq <= eol_offer_seq;
      swap_wait = 0;
    end
  endtask

  always @(posedge clk) begin
    logic granted;
    if (running && !finished) begin
      if (check_pending && ring[check_index] != {4'h0, check_key}) begin
        fail($sformatf("ring slot %0d was overwritten before its feature read", check_index));
      end
      check_pending = 1'b0;
      check_outputs();
      slot_free_before = slot_free;
      swap_pending_before = swap_pending;
      swap_seq_before = swap_seq;
      swap_step();
      ingress_step(granted);
      key_rd_valid <= granted;
      key_rd_line_q <= key_rd_line;
      for (int s = 0; s < 4; s++) begin
        key_rd_data[KEY_BITS*s +: KEY_BITS] <= ring[{key_rd_line, 2'(s)}];
      end
      seq_written <= written;
      eol_valid <= eol_offer;
      eol_seq <= eol_offer_seq;
      slot_state = lfsr_step(slot_state);
      deny_state = lfsr_step(deny_state);
      slot_free <= !slot_random || (slot_state[1:0] != 2'd0);
      if (mapgen_idle && seq_release != seq_written) begin
        fail($sformatf("mapgen_idle with release %0d behind written %0d", seq_release, seq_written));
      end
      cycle++;
      if (stream_end(position) && statuses == list_count && mapgen_idle) begin
        finished <= 1'b1;
      end
      if (cycle > TIMEOUT) begin
        fail("timeout");
        finished <= 1'b1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "dense";
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases/mapgen";
    end
    $readmemh({case_dir, "/", case_name, ".hex"}, stream);
    $readmemh({case_dir, "/", case_name, "_expect.hex"}, expected);
    $readmemh({case_dir, "/", case_name, "_setup.hex"}, setup);
    list_count = 0;
    for (int i = 0; !stream_end(i); i++) begin
      if (stream[i][31]) begin
        list_count++;
      end
    end

    position = 0;
    next_seq = '0;
    written = '0;
    build_valid = 1'b0;
    build_mask = '0;
    pending_valid = 1'b0;
    pending_mask = '0;
    waited = 1'b0;
    idle = 0;
    first_voxel = 1'b1;
    last_x = '0;
    eol_offer = 1'b0;
    eol_offer_seq = '0;
    slot_random = setup[0] != 0;
    deny_random = setup[1] != 0;
    swap_delay = setup[6];
    swap_wait = 0;
    swap_pending = 1'b0;
    swap_seq = '0;
    swap_pending_before = 1'b0;
    swap_seq_before = '0;
    issued_seq_q = '0;
    slot_state = setup[0][15:0];
    deny_state = setup[1][15:0];
    cycle = 0;
    expect_at = 0;
    errors = 0;
    match_count = 0;
    allocations = 0;
    statuses = 0;
    center_seq = '0;
    first_match_cycle = 0;
    last_match_cycle = 0;
    last_issue_cycle = 0;
    check_pending = 1'b0;
    running = 1'b0;
    finished = 1'b0;

    seq_written = '0;
    eol_valid = 1'b0;
    eol_seq = '0;
    plane_valid = 1'b0;
    plane_seq = '0;
    plane_x = '0;
    plane_first = 1'b0;
    key_rd_valid = 1'b0;
    key_rd_line_q = '0;
    key_rd_data = '0;
    slot_free = !slot_random || (slot_state[1:0] != 2'd0);
    slot_free_before = 1'b0;

    // a ring clear while in reset, as the BIST does
    ring_clear = 1'b1;
    repeat (3) @(posedge clk);
    ring_clear <= 1'b0;
    rst_n <= 1'b1;
    running <= 1'b1;

    wait (finished);
    @(posedge clk);
    if (expected[expect_at] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("%0d expected entries were not issued", EXPECT_MAX - expect_at));
    end
    // the RTL follows the cycle model of model/bank_schedule.py exactly
    if (setup[2] != cycle || setup[3] != first_match_cycle || setup[4] != last_match_cycle
        || setup[5] != match_count) begin
      fail("cycles differ from the cycle model");
    end
    $display("RESULT case %s: %0d cycles, %0d matches, %0d slots, %0d errors",
             case_name, cycle, match_count, allocations, errors);
    if (match_count > 0) begin
      $display("FIGURE cycles_per_match %0.4f", real'(last_match_cycle - first_match_cycle + MATCH_CYCLES)
               / real'(match_count));
    end
    $display("MODEL cycles %0d first %0d last %0d matches %0d; bench first %0d last %0d: %s",
             setup[2], setup[3], setup[4], setup[5], first_match_cycle, last_match_cycle,
             (setup[2] == cycle && setup[3] == first_match_cycle && setup[4] == last_match_cycle)
               ? "same cycles" : "cycles differ");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
