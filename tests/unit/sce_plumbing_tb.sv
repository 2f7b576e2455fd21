`timescale 1ns/1ps

module sce_plumbing_tb;
  import sce_pkg::*;

  localparam int VOXELS = 16384;
  localparam int RESULT_LATENCY = 14;
  localparam int SWAP_LATENCY = 9;
  localparam int RESULT_SLOTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int cycle = 0;
  int errors = 0;
  int seed = 1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // chain under test
  logic vox_in_valid;
  logic [159:0] vox_in_data;
  logic vox_in_ready;
  logic [3:0] key_wr_en;
  logic [7:0] key_wr_line;
  logic [127:0] key_wr_data;
  logic key_wr_ready;
  logic feat_wr_en;
  logic [9:0] feat_wr_index;
  logic [127:0] feat_wr_data;
  logic feat_wr_ready;
  logic [10:0] seq_written;
  logic [10:0] seq_release;
  logic eol_valid;
  logic [10:0] eol_seq;
  logic eol_ready;
  logic plane_valid;
  logic [10:0] plane_seq;
  logic [10:0] plane_x;
  logic plane_first;
  logic ring_clear;
  logic cfg_valid;
  logic cfg_ready;
  logic [31:0] cfg_key;
  logic [127:0] cfg_data;
  logic [10:0] cfg_seq;
  logic swap_done;
  logic bist_request;
  logic bist_busy;
  logic ingress_closed;
  logic err_order;
  logic err_half;
  logic err_format;
  logic ring_empty;

  logic key_rd_req;
  logic [7:0] key_rd_line;
  logic key_rd_valid;
  logic [7:0] key_rd_line_q;
  logic [127:0] key_rd_data;
  logic feat_rd_en;
  logic [9:0] feat_rd_index;
  logic [127:0] feat_rd_data;
  logic bist_en;
  logic [7:0] bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic [127:0] bist_rdata_key;
  logic [511:0] bist_rdata_feature;

  logic match_valid;
  logic [9:0] match_index;
  logic [4:0] match_offset;
  logic match_first;
  logic match_last;
  logic [10:0] issued_seq;
  logic [3:0] part_res_swap_done;
  logic swap_pending;
  logic [10:0] swap_seq;
  logic gather_idle;
  logic bcast_match_valid [4];
  logic [4:0] bcast_match_offset [4];
  logic bcast_match_first [4];
  logic bcast_match_last [4];
  logic [127:0] bcast_data [4];
  logic bcast_cfg_valid [4];
  logic [1:0] bcast_cfg_type [4];
  logic [6:0] bcast_cfg_addr [4];

  logic slot_alloc;
  logic [31:0] slot_key;
  logic slot_free;
  logic result_empty;
  logic [3:0] part_res_valid;
  logic [127:0] part_res_data;
  logic res_out_valid;
  logic [159:0] res_out_data;
  logic res_out_ready;

  sce_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_clear(ring_clear),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_key(cfg_key),
    .cfg_data(cfg_data),
    .cfg_seq(cfg_seq),
    .swap_done(swap_done),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .ingress_closed(ingress_closed),
    .err_order(err_order),
    .err_half(err_half),
    .err_format(err_format),
    .ring_empty(ring_empty)
  );

  sce_voxel_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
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

  sce_gather u_gather (
    .clk(clk),
    .rst_n(rst_n),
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
    .bcast0_match_valid(bcast_match_valid[0]),
    .bcast0_match_offset(bcast_match_offset[0]),
    .bcast0_match_first(bcast_match_first[0]),
    .bcast0_match_last(bcast_match_last[0]),
    .bcast0_data(bcast_data[0]),
    .bcast0_cfg_valid(bcast_cfg_valid[0]),
    .bcast0_cfg_type(bcast_cfg_type[0]),
    .bcast0_cfg_addr(bcast_cfg_addr[0]),
    .bcast1_match_valid(bcast_match_valid[1]),
    .bcast1_match_offset(bcast_match_offset[1]),
    .bcast1_match_first(bcast_match_first[1]),
    .bcast1_match_last(bcast_match_last[1]),
    .bcast1_data(bcast_data[1]),
    .bcast1_cfg_valid(bcast_cfg_valid[1]),
    .bcast1_cfg_type(bcast_cfg_type[1]),
    .bcast1_cfg_addr(bcast_cfg_addr[1]),
    .bcast2_match_valid(bcast_match_valid[2]),
    .bcast2_match_offset(bcast_match_offset[2]),
    .bcast2_match_first(bcast_match_first[2]),
    .bcast2_match_last(bcast_match_last[2]),
    .bcast2_data(bcast_data[2]),
    .bcast2_cfg_valid(bcast_cfg_valid[2]),
    .bcast2_cfg_type(bcast_cfg_type[2]),
    .bcast2_cfg_addr(bcast_cfg_addr[2]),
    .bcast3_match_valid(bcast_match_valid[3]),
    .bcast3_match_offset(bcast_match_offset[3]),
    .bcast3_match_first(bcast_match_first[3]),
    .bcast3_match_last(bcast_match_last[3]),
    .bcast3_data(bcast_data[3]),
    .bcast3_cfg_valid(bcast_cfg_valid[3]),
    .bcast3_cfg_type(bcast_cfg_type[3]),
    .bcast3_cfg_addr(bcast_cfg_addr[3]),
    .gather_idle(gather_idle)
  );

  sce_result u_result (
    .clk(clk),
    .rst_n(rst_n),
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

  // second result buffer, driven directly for cycle-exact status cases
  logic unit_alloc;
  logic [31:0] unit_key;
  logic unit_free;
  logic unit_empty;
  logic [3:0] unit_res_valid;
  logic [127:0] unit_res_data;
  logic unit_err_order;
  logic unit_err_half;
  logic unit_err_format;
  logic unit_out_valid;
  logic [159:0] unit_out_data;
  logic unit_out_ready;

  sce_result u_result_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_alloc(unit_alloc),
    .slot_key(unit_key),
    .slot_free(unit_free),
    .result_empty(unit_empty),
    .part_res_valid(unit_res_valid),
    .part_res_data(unit_res_data),
    .err_order(unit_err_order),
    .err_half(unit_err_half),
    .err_format(unit_err_format),
    .res_out_valid(unit_out_valid),
    .res_out_data(unit_out_data),
    .res_out_ready(unit_out_ready)
  );

  // the kit's fakeram models OR the write data into the stored word, so the
  // bench stores each written word again after the write and clears the banks
  // at time zero; the banks then behave as plain SRAMs
  `define PATCH_BANK(name, bank, width) \
    logic name``_write; \
    logic [7:0] name``_addr; \
    logic [width-1:0] name``_word; \
    always @(posedge clk) begin \
      name``_write <= bank.ce_in === 1'b1 && bank.we_in === 1'b1; \
      name``_addr <= bank.addr_in; \
      name``_word <= bank.wd_in; \
    end \
    always @(negedge clk) begin \
      if (name``_write) begin \
        bank.mem[name``_addr] = name``_word; \
      end \
    end \
    initial begin \
      for (int i = 0; i < 256; i++) begin \
        bank.mem[i] = '0; \
      end \
    end

  `PATCH_BANK(key0, u_ring.u_key_bank0.u_macro, 32)
  `PATCH_BANK(key1, u_ring.u_key_bank1.u_macro, 32)
  `PATCH_BANK(key2, u_ring.u_key_bank2.u_macro, 32)
  `PATCH_BANK(key3, u_ring.u_key_bank3.u_macro, 32)
  `PATCH_BANK(feature0, u_ring.u_feature_bank0.u_macro, 128)
  `PATCH_BANK(feature1, u_ring.u_feature_bank1.u_macro, 128)
  `PATCH_BANK(feature2, u_ring.u_feature_bank2.u_macro, 128)
  `PATCH_BANK(feature3, u_ring.u_feature_bank3.u_macro, 128)

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // expected voxels by global sequence number
  logic [27:0] voxel_key [VOXELS];
  logic [127:0] voxel_feature [VOXELS];
  int voxel_list_start [VOXELS];

  // reference of the ingress rules, applied in packet order
  int ref_next;
  int ref_list_start;
  logic ref_list_open;
  logic [27:0] ref_last_key;
  logic [3:0] ref_half0_valid;
  logic [5:0] ref_half0_word [4];
  int expect_order;
  int expect_half;
  int expect_format;
  int seen_order;
  int seen_half;
  int seen_format;
  int seq_base;

  logic [159:0] send_queue [$];
  int plane_queue [$];
  logic [11:0] plane_x_queue [$];
  int eol_queue [$];
  logic [138:0] cfg_queue [4][$];
  int swap_seq_queue [$];

  function automatic logic [10:0] port_seq(input int number);
    return 11'(number - seq_base);
  endfunction

  function automatic logic [159:0] packet(input logic [31:0] key, input logic [127:0] payload);
    return {key, payload};
  endfunction

  task automatic send_voxel(input logic [31:0] key, input logic [127:0] feature);
    send_queue.push_back(packet(key, feature));
    if (key[30:28] != 3'd0) begin
      expect_format++;
    end else if (ref_list_open && key[27:0] <= ref_last_key) begin
      expect_order++;
    end else begin
      if (!ref_list_open || key[27:17] != ref_last_key[27:17]) begin
        plane_queue.push_back(ref_next);
        plane_x_queue.push_back({!ref_list_open, key[27:17]});
      end
      if (!ref_list_open) begin
        ref_list_start = ref_next;
      end
      voxel_key[ref_next] = key[27:0];
      voxel_feature[ref_next] = feature;
      voxel_list_start[ref_next] = ref_list_start;
      ref_next++;
      ref_list_open = 1'b1;
      ref_last_key = key[27:0];
    end
  endtask

  task automatic send_to(input logic [3:0] mask, input logic [1:0] kind, input logic [6:0] addr, input logic [127:0] payload);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        cfg_queue[p].push_back({kind, addr, 2'b00, payload});
      end
    end
  endtask

  task automatic send_weight(input int partition, input int word, input int half, input logic [127:0] payload);
    logic [31:0] key;
    key = {1'b1, PKT_WEIGHT, 2'b00, 2'(partition), 10'd0, 6'(word), 7'd0, 1'(half)};
    send_queue.push_back(packet(key, payload));
    if (word > 53) begin
      expect_format++;
    end else if (half == 0) begin
      ref_half0_valid[partition] = 1'b1;
      ref_half0_word[partition] = 6'(word);
      send_to(4'b0001 << partition, CFG_WEIGHT, {6'(word), 1'b0}, payload);
    end else begin
      if (ref_half0_valid[partition] && ref_half0_word[partition] == 6'(word)) begin
        send_to(4'b0001 << partition, CFG_WEIGHT, {6'(word), 1'b1}, payload);
      end else begin
        expect_half++;
      end
      ref_half0_valid[partition] = 1'b0;
    end
  endtask

  task automatic send_requant(input int partition, input int channel, input logic [15:0] scale, input logic [5:0] shift);
    logic [31:0] key;
    logic [127:0] payload;
    key = {1'b1, PKT_REQUANT, 2'b00, 2'(partition), 22'd0, 2'(channel)};
    payload = {106'd0, shift, scale};
    send_queue.push_back(packet(key, payload));
    send_to(4'b0001 << partition, CFG_REQUANT, {5'd0, 2'(channel)}, payload);
  endtask

  task automatic send_layer(input logic relu);
    logic [127:0] payload;
    payload = {127'd0, relu};
    send_queue.push_back(packet({1'b1, PKT_LAYER, 28'd0}, payload));
    send_to(4'b1111, CFG_LAYER, 7'd0, payload);
  endtask

  task automatic send_eol();
    send_queue.push_back(packet({1'b1, PKT_END, 28'd0}, 128'd0));
    eol_queue.push_back(ref_next);
    ref_list_open = 1'b0;
  endtask

  task automatic send_swap();
    send_queue.push_back(packet({1'b1, PKT_SWAP, 28'd0}, 128'd0));
    if (ref_list_open) begin
      expect_format++;
    end else begin
      send_to(4'b1111, CFG_SWAP, 7'd0, 128'd0);
      swap_seq_queue.push_back(ref_next);
    end
  endtask

  task automatic send_reserved(input logic [2:0] kind);
    send_queue.push_back(packet({1'b1, kind, 28'h123_4567}, 128'd0));
    expect_format++;
  endtask

  function automatic logic [127:0] random_feature();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32*i +: 32] = 32'(random_below(32'h7fffff)) ^ (32'(random_below(512)) << 23);
    end
    return value;
  endfunction

  function automatic logic [31:0] voxel_key_of(input int x, input int y, input int z);
    return {4'd0, 11'(x), 11'(y), 6'(z)};
  endfunction

  // a list of increasing keys over a few x planes
  task automatic send_list(input int count, input int x_start);
    int x;
    int y;
    int z;
    x = x_start;
    y = random_below(4);
    z = random_below(8);
    for (int i = 0; i < count; i++) begin
      send_voxel(voxel_key_of(x, y, z), random_feature());
      z = z + 1 + random_below(3);
      if (z > 63 || random_below(6) == 0) begin
        z = random_below(4);
        y = y + 1 + random_below(2);
        if (y > 2047 || random_below(5) == 0) begin
          y = random_below(3);
          x = x + 1;
        end
      end
    end
    send_eol();
  endtask

  task automatic send_layer_settings(input int salt);
    for (int p = 0; p < 4; p++) begin
      for (int word = 0; word < 3; word++) begin
        send_weight(p, word + salt, 0, random_feature());
        send_weight(p, word + salt, 1, random_feature());
      end
      for (int c = 0; c < 4; c++) begin
        send_requant(p, c, 16'(random_below(65536)), 6'(random_below(41)));
      end
    end
    send_layer(1'b1);
  endtask

  // port driver
  logic drive_valid;
  logic [159:0] drive_data;
  int gap_percent = 20;
  int ready_percent = 80;

  // map generator stand-in
  localparam int MG_IDLE = 0;
  localparam int MG_READ = 1;
  localparam int MG_WAIT_READ = 2;
  localparam int MG_ALLOC = 3;
  localparam int MG_ISSUE = 4;

  int mg_state;
  int mg_center;
  int mg_issued;
  int mg_release;
  int mg_written;
  logic [10:0] mg_written_port;
  int mg_accepted;
  int mg_count;
  int mg_k;
  int mg_wait;
  int mg_lists;
  int mg_eol_queue [$];
  logic mg_hold = 1'b0;
  logic [31:0] mg_key;
  logic [31:0] mg_sum [4];
  int mg_flagged;
  int background_line = -1;
  int background_global;

  // matches in flight: {cycle, neighbor, 8'd0, offset, first, last, center}
  logic [63:0] flight_queue [$];

  // expected output stream: {is_status, count, key, data}
  logic [176:0] output_queue [$];
  logic [159:0] last_status;
  int outputs_seen;

  // partition stand-ins
  logic [31:0] part_sum [4];
  logic [159:0] result_schedule [$];
  int swap_schedule [$];
  logic [3:0] swap_reports;

  // swap flag for the map generator
  logic swap_queued;
  int swap_unflagged;

  // port state for the bist hold
  logic port_list_open;
  logic port_request_seen;

  // status bits seen from the ingress, for the sticky model
  logic [2:0] sticky_model;
  logic [2:0] sticky_cycle_events;
  logic [2:0] status_bits_queue [$];
  logic previous_valid;
  logic previous_ready;
  logic [159:0] previous_data;
  int write_waited_model;
  logic read_granted_model;
  int stalled_cycles;
  int full_unwritten_cycles;
  int full_written_before;
  int full_accepted_before;
  int count_key_conflicts;
  int count_write_wins;
  int count_feature_conflicts;
  int count_partial_lines;
  int count_status;

  // bist stand-in
  logic bist_start_on_request = 1'b1;
  int bist_phase;
  int bist_step;
  logic bist_check_pending;
  logic [7:0] bist_check_addr;
  logic bist_check_value;
  logic bist_request_seen;
  int bist_runs;
  int bist_on_open;
  int count_queue_full;

  task automatic clear_bench();
    send_queue.delete();
    plane_queue.delete();
    plane_x_queue.delete();
    eol_queue.delete();
    for (int p = 0; p < 4; p++) begin
      cfg_queue[p].delete();
      part_sum[p] = 32'd0;
    end
    swap_seq_queue.delete();
    flight_queue.delete();
    output_queue.delete();
    result_schedule.delete();
    swap_schedule.delete();
    status_bits_queue.delete();
    drive_valid = 1'b0;
    seq_base = ref_next;
    ref_list_open = 1'b0;
    ref_half0_valid = 4'd0;
    mg_state = MG_IDLE;
    mg_center = ref_next;
    mg_issued = ref_next;
    mg_release = ref_next;
    mg_written = ref_next;
    mg_written_port = 11'd0;
    mg_accepted = ref_next;
    mg_eol_queue.delete();
    mg_flagged = 0;
    background_line = -1;
    sticky_model = 3'd0;
    previous_valid = 1'b0;
    write_waited_model = 0;
    read_granted_model = 1'b0;
    bist_phase = 0;
    bist_request_seen = 1'b0;
    swap_queued = 1'b0;
    swap_unflagged = 0;
    port_list_open = 1'b0;
    port_request_seen = 1'b0;
    expect_order = 0;
    expect_half = 0;
    expect_format = 0;
    seen_order = 0;
    seen_half = 0;
    seen_format = 0;
  endtask

  function automatic int neighbor_count(input int center);
    int limit;
    limit = center - voxel_list_start[center] + 1;
    return (1 + (voxel_key[center][3:0] % 3)) < limit ? (1 + (voxel_key[center][3:0] % 3)) : limit;
  endfunction

  function automatic logic center_flagged(input int center);
    return voxel_key[center][8:6] == 3'd5;
  endfunction

  // one bench cycle: drive at the falling edge, settle, then check what the
  // rising edge will take
  always @(negedge clk) begin
    // drive
    if (!drive_valid && send_queue.size() != 0 && random_below(100) >= gap_percent) begin
      drive_valid = 1'b1;
      drive_data = send_queue.pop_front();
    end
    vox_in_valid = drive_valid;
    vox_in_data = drive_data;
    res_out_ready = random_below(100) < ready_percent;

    map_generator_drive();
    partition_drive();
    bist_drive();

    #1;
    if (rst_n) begin
      check_ingress();
      check_ring();
      check_result();
      check_swap_flag();
      check_port_hold();
    end

    if (vox_in_valid && vox_in_ready) begin
      drive_valid = 1'b0;
    end
  end

  // centers at or after a queued swap wait until it is broadcast
  function automatic logic held_by_swap(input int center);
    logic [10:0] distance;
    distance = port_seq(center) - swap_seq;
    return swap_pending && !distance[10];
  endfunction

  task automatic map_generator_drive();
    logic [10:0] written_now;
    int n;
    int j;

    match_valid = 1'b0;
    match_index = 10'd0;
    match_offset = 5'd0;
    match_first = 1'b0;
    match_last = 1'b0;
    slot_alloc = 1'b0;
    slot_key = 32'd0;
    key_rd_req = 1'b0;
    key_rd_line = 8'd0;
    eol_ready = 1'b0;
    if (!rst_n) begin
      seq_release = 11'd0;
      issued_seq = 11'd0;
      return;
    end

    written_now = seq_written;
    mg_written = mg_written + int'(11'(written_now - mg_written_port));
    mg_written_port = written_now;

    // background line reads keep the coordinate banks contended
    if (key_rd_valid && background_line >= 0) begin
      for (int b = 0; b < 4; b++) begin
        if (background_global + b < mg_written && background_global + b >= mg_release) begin
          if (key_rd_data[32*b +: 32] !== {4'd0, voxel_key[background_global + b]}) begin
            fail($sformatf("background read of seq %0d gave %h", background_global + b, key_rd_data[32*b +: 32]));
          end
        end
      end
    end
    background_line = -1;

    // status slot once every center of the list has issued
    if (mg_eol_queue.size() != 0 && mg_eol_queue[0] == mg_center && mg_state == MG_IDLE && slot_free) begin
      slot_alloc = 1'b1;
      slot_key = STATUS_KEY;
      output_queue.push_back({1'b1, 16'(mg_flagged), STATUS_KEY, 128'd0});
      mg_flagged = 0;
      void'(mg_eol_queue.pop_front());
      mg_release = mg_center;
    end else begin
      case (mg_state)
        MG_IDLE: begin
          if (!mg_hold && mg_center < mg_written && (mg_eol_queue.size() == 0 || mg_eol_queue[0] != mg_center)
              && !held_by_swap(mg_center)) begin
            mg_state = MG_READ;
          end
        end
        MG_WAIT_READ: begin
          if (key_rd_valid) begin
            if (key_rd_line_q !== 8'(port_seq(mg_center) >> 2)) begin
              fail("key_rd_line_q differs from the line read");
            end
            if (key_rd_data[32*(port_seq(mg_center) % 4) +: 32] !== {4'd0, voxel_key[mg_center]}) begin
              fail($sformatf("center %0d key %h, expected %h", mg_center, key_rd_data[32*(port_seq(mg_center) % 4) +: 32], voxel_key[mg_center]));
            end
            mg_state = MG_ALLOC;
          end else begin
            mg_state = MG_READ;
          end
        end
        default: begin
        end
      endcase

      if (mg_state == MG_ALLOC && slot_free) begin
        mg_count = neighbor_count(mg_center);
        mg_key = {1'b0, center_flagged(mg_center), 2'b00, voxel_key[mg_center]};
        for (int p = 0; p < 4; p++) begin
          mg_sum[p] = 32'd0;
        end
        for (int k = 0; k < mg_count; k++) begin
          j = mg_count - 1 - k;
          for (int p = 0; p < 4; p++) begin
            mg_sum[p] = mg_sum[p] + voxel_feature[mg_center - j][32*p +: 32] + 32'(13 - j);
          end
        end
        output_queue.push_back({1'b0, 16'd0, mg_key, mg_sum[3], mg_sum[2], mg_sum[1], mg_sum[0]});
        if (center_flagged(mg_center)) begin
          mg_flagged++;
        end
        mg_k = 0;
        mg_wait = 0;
        mg_state = MG_ISSUE;
      end

      if (mg_state == MG_ISSUE) begin
        if (mg_wait == 0) begin
          j = mg_count - 1 - mg_k;
          match_valid = 1'b1;
          match_index = 10'(port_seq(mg_center - j));
          match_offset = 5'(13 - j);
          match_first = mg_k == 0;
          match_last = mg_k == mg_count - 1;
          slot_alloc = mg_k == 0;
          slot_key = mg_key;
          flight_queue.push_back({16'(cycle), 16'(mg_center - j), 8'd0, 5'(13 - j), 1'(mg_k == 0), 1'(mg_k == mg_count - 1), 17'(mg_center)});
          mg_k++;
          mg_wait = MATCH_CYCLES - 1;
          if (mg_k == mg_count) begin
            mg_center++;
            mg_issued = mg_center;
            mg_state = MG_IDLE;
            if (mg_center - 2 > mg_release) begin
              mg_release = mg_center - 2;
            end
          end
        end else begin
          mg_wait--;
        end
      end
    end

    if (mg_state == MG_READ) begin
      key_rd_req = 1'b1;
      key_rd_line = 8'(port_seq(mg_center) >> 2);
      mg_state = MG_WAIT_READ;
    end else if (mg_state != MG_WAIT_READ && mg_written - mg_release >= 4 && random_below(2) == 0) begin
      background_global = mg_release + random_below(mg_written - mg_release - 3);
      background_global = background_global - ((background_global - seq_base) % 4);
      background_line = background_global;
      key_rd_req = 1'b1;
      key_rd_line = 8'(port_seq(background_global) >> 2);
    end

    eol_ready = !mg_hold && mg_eol_queue.size() < 2;
    seq_release = port_seq(mg_release);
    issued_seq = port_seq(mg_issued);
  endtask

  task automatic partition_drive();
    logic [31:0] sums [4];
    logic [63:0] flight;
    logic [138:0] expected;
    part_res_valid = 4'd0;
    part_res_data = 128'd0;
    part_res_swap_done = 4'd0;
    if (!rst_n) begin
      return;
    end

    for (int p = 0; p < 4; p++) begin
      if (bcast_match_valid[p] && bcast_cfg_valid[p]) begin
        fail($sformatf("partition %0d gets a match and a configuration item together", p));
      end
    end

    if (bcast_match_valid[0]) begin
      if (flight_queue.size() == 0) begin
        fail("broadcast match without an issued match");
      end else begin
        flight = flight_queue.pop_front();
        if (int'(16'(cycle - 3)) != int'(flight[63:48])) begin
          fail($sformatf("match issued in cycle %0d reached the repeaters in cycle %0d", flight[63:48], cycle));
        end
        for (int p = 0; p < 4; p++) begin
          if (!bcast_match_valid[p] || bcast_match_offset[p] !== flight[23:19] || bcast_match_first[p] !== flight[18] || bcast_match_last[p] !== flight[17]) begin
            fail($sformatf("partition %0d match fields differ", p));
          end
          if (bcast_data[p] !== voxel_feature[flight[47:32]]) begin
            fail($sformatf("partition %0d features of seq %0d differ", p, flight[47:32]));
          end
          if (bcast_match_first[p]) begin
            part_sum[p] = 32'd0;
          end
          part_sum[p] = part_sum[p] + bcast_data[p][32*p +: 32] + 32'(bcast_match_offset[p]);
        end
        if (swap_seq_queue.size() != 0 && int'(flight[16:0]) >= swap_seq_queue[0]) begin
          fail($sformatf("match of center %0d reached the partitions ahead of the swap", flight[16:0]));
        end
        if (bcast_match_last[0]) begin
          result_schedule.push_back({32'(cycle + RESULT_LATENCY), part_sum[3], part_sum[2], part_sum[1], part_sum[0]});
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (bcast_cfg_valid[p]) begin
        if (cfg_queue[p].size() == 0) begin
          fail($sformatf("partition %0d got an unexpected configuration item", p));
        end else begin
          expected = cfg_queue[p].pop_front();
          if (bcast_cfg_type[p] !== expected[138:137] || bcast_cfg_addr[p] !== expected[136:130] || (expected[138:137] != CFG_SWAP && bcast_data[p] !== expected[127:0])) begin
            fail($sformatf("partition %0d configuration item %0d/%0d, expected %0d/%0d", p, bcast_cfg_type[p], bcast_cfg_addr[p], expected[138:137], expected[136:130]));
          end
          if (bcast_cfg_type[p] == CFG_SWAP && p == 0) begin
            if (swap_pending) begin
              fail("swap_pending still high with the swap at the partitions");
            end
            swap_queued = 1'b0;
            swap_unflagged = 0;
            swap_schedule.push_back(cycle + SWAP_LATENCY);
            swap_reports = 4'd0;
            if (swap_seq_queue.size() != 0) begin
              int swap_global;
              swap_global = swap_seq_queue.pop_front();
              if (flight_queue.size() != 0 && int'(flight_queue[0][16:0]) < swap_global) begin
                fail("swap broadcast ahead of a match of the previous list");
              end
            end
          end
        end
      end
    end

    if (result_schedule.size() != 0 && int'(result_schedule[0][159:128]) == cycle) begin
      part_res_valid = 4'b1111;
      part_res_data = result_schedule.pop_front();
    end
    // the four reports are spread over four cycles to exercise the collection
    if (swap_done && swap_reports != 4'b1111) begin
      fail("swap_done before all four partitions reported");
    end
    for (int p = 0; p < 4; p++) begin
      if (swap_schedule.size() != 0 && swap_schedule[0] + p == cycle) begin
        part_res_swap_done[p] = 1'b1;
        swap_reports[p] = 1'b1;
      end
    end
    if (swap_schedule.size() != 0 && swap_schedule[0] + 3 == cycle) begin
      void'(swap_schedule.pop_front());
    end
  endtask

  task automatic bist_drive();
    ring_clear = 1'b0;
    bist_request = 1'b0;
    bist_en = 1'b0;
    bist_ce = 8'd0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_wbit = 1'b0;
    if (!rst_n) begin
      bist_busy = 1'b0;
      return;
    end

    if (bist_check_pending) begin
      for (int b = 0; b < 4; b++) begin
        if (bist_rdata_key[32*b +: 32] !== {32{bist_check_value}}) begin
          fail($sformatf("bist read of coordinate bank %0d address %0d", b, bist_check_addr));
        end
        if (bist_rdata_feature[128*b +: 128] !== {128{bist_check_value}}) begin
          fail($sformatf("bist read of feature bank %0d address %0d", b, bist_check_addr));
        end
      end
      bist_check_pending = 1'b0;
    end

    case (bist_phase)
      1: begin
        bist_request = 1'b1;
        bist_busy = bist_start_on_request;
        bist_phase = 2;
      end
      6: begin
        // request in the very cycle in which a voxel opens a list
        if (u_ingress.voxel_go && feat_wr_ready && !u_ingress.list_open) begin
          bist_request = 1'b1;
          bist_busy = bist_start_on_request;
          bist_phase = 2;
          bist_on_open++;
        end
      end
      2: begin
        if (ingress_closed && ring_empty && gather_idle && result_empty && mg_state == MG_IDLE && mg_eol_queue.size() == 0 && flight_queue.size() == 0 && result_schedule.size() == 0) begin
          bist_busy = 1'b1;
          bist_step = 0;
          bist_phase = 3;
        end else if (ingress_closed && vox_in_ready) begin
          fail("vox_in_ready high while the port is closed");
        end
      end
      3: begin
        // ones, read back, zeros, read back over a few addresses
        bist_en = 1'b1;
        bist_ce = 8'hff;
        bist_addr = 8'(bist_step % 8 * 37);
        bist_we = (bist_step / 8) % 2 == 0;
        bist_wbit = bist_step < 16;
        if (!bist_we) begin
          bist_check_pending = 1'b1;
          bist_check_addr = bist_addr;
          bist_check_value = bist_wbit;
        end
        bist_step++;
        if (bist_step == 32) begin
          bist_phase = 4;
        end
      end
      4: begin
        ring_clear = 1'b1;
        seq_base = mg_accepted;
        mg_center = mg_accepted;
        mg_issued = mg_accepted;
        mg_release = mg_accepted;
        mg_written = mg_accepted;
        mg_written_port = 11'd0;
        bist_phase = 5;
      end
      5: begin
        bist_busy = 1'b0;
        bist_runs++;
        bist_phase = 0;
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_ingress();
    logic [10:0] expected_seq;
    logic [11:0] expected_x;
    int written_count;

    if (plane_valid) begin
      if (plane_queue.size() == 0) begin
        fail("unexpected plane event");
      end else begin
        expected_seq = port_seq(plane_queue.pop_front());
        expected_x = plane_x_queue.pop_front();
        if (plane_seq !== expected_seq || plane_x !== expected_x[10:0] || plane_first !== expected_x[11]) begin
          fail($sformatf("plane event seq %0d x %0d first %0d, expected %0d %0d %0d", plane_seq, plane_x, plane_first, expected_seq, expected_x[10:0], expected_x[11]));
        end
      end
    end

    if (eol_valid && eol_ready) begin
      if (eol_queue.size() == 0) begin
        fail("unexpected end of list");
      end else begin
        expected_seq = port_seq(eol_queue.pop_front());
        if (eol_seq !== expected_seq) begin
          fail($sformatf("end of list at seq %0d, expected %0d", eol_seq, expected_seq));
        end
        if (seq_written !== eol_seq) begin
          fail("end of list handed over before its keys were written");
        end
      end
      mg_eol_queue.push_back(mg_written);
      mg_lists++;
    end

    seen_order += err_order;
    seen_half += err_half;
    seen_format += err_format;

    if (feat_wr_en && feat_wr_ready) begin
      if (mg_accepted - mg_release >= RING_DEPTH) begin
        fail("voxel accepted into a slot that is not released");
      end
      if (feat_wr_index !== 10'(port_seq(mg_accepted)) || feat_wr_data !== voxel_feature[mg_accepted]) begin
        fail($sformatf("feature write of seq %0d to index %0d differs", mg_accepted, feat_wr_index));
      end
      mg_accepted++;
    end

    if (key_wr_ready) begin
      written_count = 0;
      for (int b = 0; b < 4; b++) begin
        if (key_wr_en[b]) begin
          if (key_wr_line !== 8'(port_seq(mg_written + written_count) >> 2) || (port_seq(mg_written + written_count) % 4) != b) begin
            fail($sformatf("key line write of seq %0d in line %0d bank %0d", mg_written + written_count, key_wr_line, b));
          end
          if (key_wr_data[32*b +: 32] !== {4'd0, voxel_key[mg_written + written_count]}) begin
            fail($sformatf("key write of seq %0d differs", mg_written + written_count));
          end
          written_count++;
        end
      end
      if (written_count == 0) begin
        fail("empty line write");
      end
    end

    if (vox_in_valid && !vox_in_ready) begin
      stalled_cycles++;
    end

    // counted from the cycle after the voxel that filled the ring
    if (mg_written != full_written_before || mg_accepted != full_accepted_before) begin
      full_unwritten_cycles = 0;
    end else if (mg_accepted - mg_release == RING_DEPTH && mg_written != mg_accepted) begin
      full_unwritten_cycles++;
      if (full_unwritten_cycles == 4) begin
        fail("partial line left in the line buffer with the ring full");
      end
    end
    full_written_before = mg_written;
    full_accepted_before = mg_accepted;
  endtask

  // swap_pending from the cycle after the swap enters the queue until it is
  // issued, which is one cycle before it reaches the repeater outputs
  task automatic check_swap_flag();
    if (swap_pending) begin
      if (swap_seq_queue.size() == 0 || swap_seq !== port_seq(swap_seq_queue[0])) begin
        fail($sformatf("swap_seq %0d differs from the swap's sequence number", swap_seq));
      end
    end else if (swap_queued) begin
      swap_unflagged++;
      if (swap_unflagged > 1) begin
        fail("swap_pending low while the swap waits in the queue");
      end
    end
    if (cfg_valid && cfg_ready && cfg_key[30:28] == PKT_SWAP) begin
      swap_queued = 1'b1;
      swap_unflagged = 0;
    end
  endtask

  // after a bist request the port takes the open list's end of list and nothing more
  task automatic check_port_hold();
    if (vox_in_valid && vox_in_ready) begin
      if (port_request_seen && !port_list_open) begin
        fail("packet taken behind the end of list with a bist request pending");
      end
      if (vox_in_data[159:156] == 4'b0000) begin
        port_list_open = 1'b1;
      end else if (vox_in_data[159:156] == {1'b1, PKT_END}) begin
        port_list_open = 1'b0;
      end
    end
    if (bist_request) begin
      port_request_seen = 1'b1;
    end else if (bist_phase == 0) begin
      port_request_seen = 1'b0;
    end
  endtask

  task automatic check_ring();
    logic write_request;
    write_request = key_wr_en != 4'd0;
    if (key_rd_valid !== read_granted_model) begin
      fail("key_rd_valid does not follow the granted read");
    end
    count_key_conflicts += write_request && key_rd_req;
    count_write_wins += write_request && key_rd_req && key_wr_ready;
    count_feature_conflicts += feat_wr_en && feat_rd_en && feat_rd_index[1:0] == feat_wr_index[1:0];
    count_partial_lines += key_wr_ready && key_wr_en != 4'b1111;
    count_queue_full += cfg_valid && !cfg_ready;
    if (write_request && key_rd_req && key_wr_ready !== (write_waited_model != 0)) begin
      fail("coordinate bank arbitration differs from the rule");
    end
    if (write_request && !key_rd_req && !key_wr_ready) begin
      fail("line write refused with no read");
    end
    read_granted_model = key_rd_req && !key_wr_ready;
    write_waited_model = write_request && !key_wr_ready;
    if (feat_wr_en && feat_wr_ready === (feat_rd_en && feat_rd_index[1:0] == feat_wr_index[1:0])) begin
      fail("feature write and read meet in one bank");
    end
  endtask

  task automatic check_result();
    logic [176:0] expected;
    logic [2:0] events;
    logic loaded;

    // a packet loaded now carries the events seen before this cycle
    events = {err_format, err_half, err_order};
    loaded = res_out_valid && (!previous_valid || previous_ready);
    if (previous_valid && !previous_ready) begin
      if (!res_out_valid || res_out_data !== previous_data) begin
        fail("result changed while held");
      end
      loaded = 1'b0;
    end
    if (loaded && res_out_data[159:128] == STATUS_KEY) begin
      status_bits_queue.push_back(sticky_model);
      sticky_model = sticky_cycle_events;
    end else begin
      sticky_model = sticky_model | sticky_cycle_events;
    end
    sticky_cycle_events = events;

    if (res_out_valid && res_out_ready) begin
      if (output_queue.size() == 0) begin
        fail("unexpected result");
      end else begin
        expected = output_queue.pop_front();
        if (expected[176]) begin
          logic [2:0] bits;
          bits = status_bits_queue.size() != 0 ? status_bits_queue.pop_front() : 3'd0;
          if (res_out_data !== {STATUS_KEY, 96'd0, expected[175:160], 12'd0, bits[2], expected[175:160] != 16'd0, bits[1], bits[0]}) begin
            fail($sformatf("status packet %h, expected count %0d bits %b", res_out_data, expected[175:160], bits));
          end
          last_status = res_out_data;
          count_status++;
        end else if (res_out_data !== expected[159:0]) begin
          fail($sformatf("result %h, expected %h", res_out_data, expected[159:0]));
        end
      end
      outputs_seen++;
    end
    previous_valid = res_out_valid;
    previous_ready = res_out_ready;
    previous_data = res_out_data;
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string name);
    int limit;
    limit = 0;
    while ((send_queue.size() != 0 || drive_valid || output_queue.size() != 0 || !ring_empty || !gather_idle || !result_empty || mg_state != MG_IDLE || mg_eol_queue.size() != 0 || flight_queue.size() != 0 || swap_schedule.size() != 0 || result_schedule.size() != 0) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(4);
    if (limit >= 200000) begin
      fail($sformatf("%s did not drain: %0d results and %0d packets left", name, output_queue.size(), send_queue.size()));
    end
    for (int p = 0; p < 4; p++) begin
      if (cfg_queue[p].size() != 0) begin
        fail($sformatf("%s: partition %0d missed %0d configuration items", name, p, cfg_queue[p].size()));
      end
    end
    if (plane_queue.size() != 0 || eol_queue.size() != 0) begin
      fail($sformatf("%s: %0d plane events and %0d ends of list missing", name, plane_queue.size(), eol_queue.size()));
    end
    if (seen_order != expect_order || seen_half != expect_half || seen_format != expect_format) begin
      fail($sformatf("%s: error pulses %0d/%0d/%0d, expected %0d/%0d/%0d", name, seen_order, seen_half, seen_format, expect_order, expect_half, expect_format));
    end
    $display("%-26s done at cycle %0d, %0d outputs", name, cycle, outputs_seen);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    wait_cycles(1);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      #2;
      if (vox_in_ready || res_out_valid || unit_out_valid || eol_valid || cfg_valid || plane_valid || (key_wr_en != 4'd0) || key_rd_valid || bcast_match_valid[0] || bcast_cfg_valid[0] || swap_done) begin
        fail("a valid or ready is high during reset");
      end
    end
    @(negedge clk);
    clear_bench();
    rst_n = 1'b1;
  endtask

  task automatic wait_bist();
    int limit;
    limit = 0;
    while (bist_phase != 0 && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (bist_phase != 0) begin
      fail($sformatf("bist run never started, phase %0d", bist_phase));
      bist_phase = 0;
      bist_busy = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (cycle > 400000) begin
      $display("FAIL sce_plumbing_tb: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // result buffer alone
  task automatic unit_idle();
    unit_alloc = 1'b0;
    unit_key = 32'd0;
    unit_res_valid = 4'd0;
    unit_res_data = 128'd0;
    unit_err_order = 1'b0;
    unit_err_half = 1'b0;
    unit_err_format = 1'b0;
  endtask

  task automatic unit_take(input logic [159:0] expected, input string what);
    int limit;
    limit = 0;
    unit_out_ready = 1'b1;
    while (!unit_out_valid && limit < 100) begin
      @(negedge clk);
      limit++;
    end
    if (unit_out_data !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, unit_out_data, expected));
    end
    @(negedge clk);
    unit_out_ready = 1'b0;
  endtask

  task automatic test_result_unit();
    logic [159:0] status;

    // events in the cycle of a status load wait for the next packet
    @(negedge clk);
    unit_idle();
    unit_out_ready = 1'b0;
    unit_err_half = 1'b1;
    @(negedge clk);
    unit_idle();
    unit_alloc = 1'b1;
    unit_key = STATUS_KEY;
    @(negedge clk);
    unit_idle();
    unit_alloc = 1'b1;
    unit_key = STATUS_KEY;
    unit_err_order = 1'b1;
    unit_err_half = 1'b1;
    unit_err_format = 1'b1;
    @(negedge clk);
    unit_idle();
    if (!unit_out_valid || unit_out_data !== {STATUS_KEY, 124'd0, 4'b0010}) begin
      fail($sformatf("first status packet %h should hold only the earlier half-word error", unit_out_data));
    end
    unit_out_ready = 1'b1;
    @(negedge clk);
    unit_idle();
    unit_out_ready = 1'b0;
    if (!unit_out_valid || unit_out_data !== {STATUS_KEY, 124'd0, 4'b1011}) begin
      fail($sformatf("second status packet %h should hold the three errors of the first load cycle", unit_out_data));
    end
    unit_out_ready = 1'b1;
    @(negedge clk);
    unit_idle();
    unit_out_ready = 1'b0;
    unit_alloc = 1'b1;
    unit_key = STATUS_KEY;
    @(negedge clk);
    unit_idle();
    @(negedge clk);
    if (!unit_out_valid || unit_out_data !== {STATUS_KEY, 128'd0}) begin
      fail($sformatf("third status packet %h should be clear", unit_out_data));
    end
    unit_out_ready = 1'b1;
    @(negedge clk);
    unit_out_ready = 1'b0;

    // every slot, then no credit
    for (int i = 0; i < RESULT_SLOTS; i++) begin
      unit_idle();
      if (!unit_free) begin
        fail($sformatf("slot_free low after %0d slots", i));
      end
      unit_alloc = 1'b1;
      unit_key = {1'b0, 1'(i % 2), 2'b00, 28'(i)};
      @(negedge clk);
    end
    unit_idle();
    @(negedge clk);
    if (unit_free || unit_empty) begin
      fail("result buffer full but slot_free high");
    end
    for (int i = 0; i < RESULT_SLOTS; i++) begin
      unit_res_valid = 4'b1111;
      unit_res_data = {4{32'(i * 977)}};
      @(negedge clk);
      unit_idle();
    end
    for (int i = 0; i < RESULT_SLOTS; i++) begin
      unit_take({1'b0, 1'(i % 2), 2'b00, 28'(i), {4{32'(i * 977)}}}, "full buffer");
    end
    unit_alloc = 1'b1;
    unit_key = STATUS_KEY;
    @(negedge clk);
    unit_idle();
    unit_take({STATUS_KEY, 96'd0, 16'(RESULT_SLOTS / 2), 12'd0, 4'b0100}, "status after the flagged results");
    if (!unit_empty) begin
      fail("result_empty low after the buffer was sent");
    end

    // the count saturates at 65,535
    unit_out_ready = 1'b1;
    for (int i = 0; i <= 65600; i++) begin
      unit_alloc = i < 65600;
      unit_key = {1'b0, 1'b1, 30'(i)};
      unit_res_valid = {4{i > 0}};
      unit_res_data = 128'(i);
      @(negedge clk);
    end
    unit_idle();
    unit_alloc = 1'b1;
    unit_key = STATUS_KEY;
    @(negedge clk);
    unit_idle();
    status = 160'd0;
    for (int i = 0; i < 100 && status == 160'd0; i++) begin
      if (unit_out_valid && unit_out_data[159:128] == STATUS_KEY) begin
        status = unit_out_data;
      end
      @(negedge clk);
    end
    if (status !== {STATUS_KEY, 96'd0, 16'hffff, 12'd0, 4'b0100}) begin
      fail($sformatf("saturated status packet %h", status));
    end
    unit_out_ready = 1'b0;
    $display("%-26s done at cycle %0d", "result buffer alone", cycle);
  endtask

  // swap hold: the weight behind a swap waits at the port
  task automatic test_swap_hold();
    int ready_low;
    send_swap();
    send_weight(2, 7, 0, random_feature());
    send_weight(2, 7, 1, random_feature());
    send_list(20, 300);
    ready_low = 0;
    repeat (60) begin
      @(negedge clk);
      #1;
      if (drive_valid && !vox_in_ready) begin
        ready_low++;
      end
    end
    drain("swap hold");
    if (ready_low < SWAP_LATENCY) begin
      fail($sformatf("weight after a swap waited only %0d cycles at the port", ready_low));
    end
  endtask

  initial begin
    if ($test$plusargs("dump")) begin
      $dumpfile("sce_plumbing_tb.vcd");
      $dumpvars(0, sce_plumbing_tb);
    end
    void'($value$plusargs("seed=%d", seed));
    ref_next = 0;
    bist_check_pending = 1'b0;
    bist_runs = 0;
    mg_lists = 0;
    outputs_seen = 0;
    stalled_cycles = 0;
    full_unwritten_cycles = 0;
    swap_reports = 4'd0;
    count_key_conflicts = 0;
    count_write_wins = 0;
    count_feature_conflicts = 0;
    count_partial_lines = 0;
    count_status = 0;
    count_queue_full = 0;
    bist_on_open = 0;
    sticky_cycle_events = 3'd0;
    unit_idle();
    unit_out_ready = 1'b0;
    clear_bench();
    apply_reset(4);

    // configuration, a swap and two lists
    send_layer_settings(0);
    send_swap();
    send_list(40, 10);
    send_list(25, 11);
    drain("basic lists");

    // order, format and half-word errors
    send_voxel(voxel_key_of(5, 5, 5), random_feature());
    send_voxel(voxel_key_of(5, 5, 5), random_feature());
    send_voxel(voxel_key_of(5, 5, 4), random_feature());
    send_voxel(voxel_key_of(5, 5, 6) | 32'h1000_0000, random_feature());
    send_voxel(voxel_key_of(5, 5, 7), random_feature());
    send_reserved(3'd5);
    send_reserved(3'd6);
    send_reserved(3'd7);
    send_weight(1, 54, 0, random_feature());
    send_weight(1, 63, 1, random_feature());
    send_weight(1, 9, 1, random_feature());
    send_weight(1, 9, 0, random_feature());
    send_weight(1, 10, 1, random_feature());
    send_weight(1, 10, 1, random_feature());
    send_weight(3, 4, 0, random_feature());
    send_weight(3, 5, 0, random_feature());
    send_weight(3, 4, 1, random_feature());
    send_weight(3, 6, 0, random_feature());
    send_weight(3, 6, 1, random_feature());
    send_weight(3, 6, 1, random_feature());
    send_swap();
    send_voxel(voxel_key_of(6, 0, 0), random_feature());
    send_eol();
    drain("order and format errors");
    if (last_status[3] !== 1'b1 || last_status[1:0] !== 2'b11) begin
      fail($sformatf("status after the error list %h", last_status[31:0]));
    end
    send_list(12, 40);
    drain("clean list after errors");
    if (last_status[3] !== 1'b0 || last_status[1:0] !== 2'b00) begin
      fail("status bits not cleared after the status packet");
    end

    // swap hold and swap order against the matches
    test_swap_hold();

    // results under backpressure
    ready_percent = 30;
    gap_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send_list(30 + random_below(40), 100 + 10 * i);
    end
    drain("backpressure");
    ready_percent = 0;
    send_list(60, 200);
    wait_cycles(600);
    if (slot_free) begin
      fail("slot_free still high with the output held for 600 cycles");
    end
    ready_percent = 100;
    drain("result buffer full");
    ready_percent = 80;
    gap_percent = 20;

    // ring full: the map generator stops releasing
    mg_hold = 1'b1;
    gap_percent = 0;
    stalled_cycles = 0;
    send_list(1100, 500);
    wait_cycles(1500);
    if (mg_accepted - mg_release != RING_DEPTH) begin
      fail($sformatf("%0d voxels beyond the release pointer, expected 1,024", mg_accepted - mg_release));
    end
    if (mg_written != mg_accepted) begin
      fail("line buffer not written while the port is blocked");
    end
    if (stalled_cycles < 300) begin
      fail("port not stalled with the ring full");
    end
    mg_hold = 1'b0;
    drain("ring full");
    gap_percent = 20;

    // bist request with a list open, busy raised at the request
    send_list(30, 700);
    wait_cycles(12);
    bist_start_on_request = 1'b1;
    bist_phase = 1;
    send_list(10, 720);
    wait_bist();
    if (mg_accepted != ref_next - 10) begin
      fail("voxels of the next list accepted behind the bist request");
    end
    drain("bist with a list open");

    // bist request with no list open, busy raised at the start
    bist_start_on_request = 1'b0;
    bist_phase = 1;
    wait_cycles(2);
    send_list(8, 730);
    wait_bist();
    if (mg_accepted != ref_next - 8) begin
      fail("voxels accepted while the port was held");
    end
    drain("bist with no list open");

    // bist request in the cycle a list opens
    bist_start_on_request = 1'b1;
    bist_phase = 6;
    send_list(12, 740);
    send_list(6, 750);
    wait_bist();
    if (bist_on_open != 1) begin
      fail("bist request never met an opening list");
    end
    drain("bist as a list opens");

    // reset in mid-traffic, then an access in the first ready cycle
    send_layer_settings(20);
    send_list(80, 800);
    wait_cycles(150);
    apply_reset(5);
    gap_percent = 0;
    send_list(16, 900);
    #1;
    if (vox_in_ready) begin
      fail("port ready in the release cycle");
    end
    @(negedge clk);
    #2;
    if (!vox_in_ready || !vox_in_valid || mg_accepted != seq_base) begin
      fail("port not ready with the first packet in the cycle after the release");
    end
    @(negedge clk);
    #2;
    if (send_queue.size() != 15) begin
      fail("first packet after reset not taken in the first ready cycle");
    end
    drain("reset in mid-traffic");

    // long random run
    gap_percent = 10;
    ready_percent = 90;
    send_layer_settings(30);
    send_swap();
    for (int i = 0; i < 20; i++) begin
      send_list(20 + random_below(120), 1000 + 4 * i);
      if (i % 5 == 2) begin
        send_swap();
      end else if (i % 5 == 4) begin
        send_layer_settings(i);
        send_swap();
        send_list(1 + random_below(2), 1200 + 4 * i);
      end
    end
    drain("random lists");

    test_result_unit();

    $display("bist runs %0d, lists %0d, outputs %0d, status packets %0d", bist_runs, mg_lists, outputs_seen, count_status);
    $display("line read and write together %0d, write won %0d, partial lines %0d, feature bank conflicts %0d", count_key_conflicts, count_write_wins, count_partial_lines, count_feature_conflicts);
    $display("configuration queue full %0d cycles, bist requests as a list opened %0d", count_queue_full, bist_on_open);
    if (errors == 0) begin
      $display("PASS sce_plumbing_tb");
    end else begin
      $display("FAIL sce_plumbing_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
