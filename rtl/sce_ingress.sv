module sce_ingress
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic vox_in_valid,
  input  logic [159:0] vox_in_data,
  output logic vox_in_ready,

  output logic [3:0] key_wr_en,
  output logic [LINE_BITS-1:0] key_wr_line,
  output logic [127:0] key_wr_data,
  input  logic key_wr_ready,
  output logic feat_wr_en,
  output logic [INDEX_BITS-1:0] feat_wr_index,
  output logic [127:0] feat_wr_data,
  input  logic feat_wr_ready,

  output logic [SEQ_BITS-1:0] seq_written,
  input  logic [SEQ_BITS-1:0] seq_release,
  output logic eol_valid,
  output logic [SEQ_BITS-1:0] eol_seq,
  input  logic eol_ready,
  output logic plane_valid,
  output logic [SEQ_BITS-1:0] plane_seq,
  output logic [X_MSB-X_LSB:0] plane_x,
  output logic plane_first,
  input  logic ring_clear,

  output logic cfg_valid,
  input  logic cfg_ready,
  output logic [KEY_BITS-1:0] cfg_key,
  output logic [127:0] cfg_data,
  output logic [SEQ_BITS-1:0] cfg_seq,
  input  logic swap_done,

  input  logic bist_request,
  input  logic bist_busy,
  output logic ingress_closed,

  output logic err_order,
  output logic err_half,
  output logic err_format,
  output logic ring_empty
);

  logic head_valid;
  logic [159:0] head_data;
  logic head_pop;
  logic [KEY_BITS-1:0] head_key;
  logic [127:0] head_payload;
  logic [2:0] head_type;
  logic head_above;
  logic head_first;
  logic [31:0] entry0_key;
  logic [31:0] entry1_key;

  logic [SEQ_BITS-1:0] next_seq;
  logic [SEQ_BITS-1:0] distance_now;
  logic [SEQ_BITS-1:0] distance_after;
  logic ring_space;

  logic list_open;
  logic list_open_next;
  logic [COORD_BITS-1:0] last_key;

  logic [3:0] line_mask;
  logic line_pending;
  logic [1:0] idle_count;
  logic flush;
  logic write_done;

  logic [3:0] half0_valid;
  logic [5:0] half0_word [4];

  logic swap_outstanding;
  logic port_taken;
  logic [3:0] port_type;
  logic port_voxel;
  logic port_end;
  logic port_open;
  logic port_open_now;
  logic watching;
  logic closing;
  logic closed;
  logic closed_next;
  logic port_hold;
  logic busy_seen;

  // head decode
  logic is_voxel;
  logic is_weight;
  logic is_requant;
  logic is_layer;
  logic is_end;
  logic is_swap;
  logic is_reserved;
  logic voxel_format_ok;
  logic voxel_rises;
  logic voxel_go;
  logic accept;
  logic [1:0] weight_partition;
  logic [5:0] weight_word;
  logic weight_half;
  logic word_ok;
  logic half_ok;
  logic settings_hold;
  logic config_item;
  logic config_taken;
  logic half0_taken;
  logic half1_taken;
  logic swap_taken;
  logic end_taken;
  logic drop_order;
  logic drop_half;
  logic drop_format;
  logic bad_setting;
  logic line_empty;
  logic blocked;

  sce_ingress_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(vox_in_valid),
    .in_data(vox_in_data),
    .in_ready(vox_in_ready),
    .hold(port_hold),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .order_key(last_key),
    .head_above(head_above),
    .head_first(head_first),
    .entry0_key(entry0_key),
    .entry1_key(entry1_key)
  );

  assign head_key = head_data[159:128];
  assign head_payload = head_data[127:0];
  assign head_type = head_key[30:28];

  assign is_voxel = head_valid & ~head_key[31];
  assign is_weight = head_valid & head_key[31] & (head_type == PKT_WEIGHT);
  assign is_requant = head_valid & head_key[31] & (head_type == PKT_REQUANT);
  assign is_layer = head_valid & head_key[31] & (head_type == PKT_LAYER);
  assign is_end = head_valid & head_key[31] & (head_type == PKT_END);
  assign is_swap = head_valid & head_key[31] & (head_type == PKT_SWAP);
  assign is_reserved = head_valid & head_key[31] & (head_type > PKT_SWAP);

  // the slot check is registered from this cycle's release pointer, which only
  // moves forward, so a release is seen a cycle late but never early; accept
  // only selects between the two results
  assign distance_now = next_seq - seq_release;
  assign distance_after = distance_now + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_clear) begin
      ring_space <= 1'b1;
    end else if (accept) begin
      ring_space <= ~distance_after[SEQ_BITS-1];
    end else begin
      ring_space <= ~distance_now[SEQ_BITS-1];
    end
  end

  // voxels
  assign voxel_format_ok = head_type == 3'd0;
  assign voxel_rises = ~list_open | head_above;
  assign voxel_go = is_voxel & voxel_format_ok & voxel_rises & ~line_pending & ring_space;
  assign accept = voxel_go & feat_wr_ready;

  assign feat_wr_en = voxel_go;
  assign feat_wr_index = next_seq[INDEX_BITS-1:0];
  assign feat_wr_data = head_payload;

  // configuration
  assign weight_partition = head_key[25:24];
  assign weight_word = head_key[13:8];
  assign weight_half = head_key[0];
  assign word_ok = weight_word < 6'(WEIGHT_WORDS);
  // the half check is made on both skid entries, so that it skips the head mux
  function automatic logic half_check(input logic [31:0] key);
    return ~key[0] | (half0_valid[key[25:24]] & (half0_word[key[25:24]] == key[13:8]));
  endfunction

  assign half_ok = head_first ? half_check(entry0_key) : half_check(entry1_key);

  assign settings_hold = swap_outstanding & (is_weight | is_requant | is_layer | is_swap);
  assign config_item = (is_weight & word_ok & half_ok) | is_requant | is_layer | (is_swap & ~list_open);

  assign cfg_valid = config_item & ~settings_hold;
  assign cfg_key = head_key;
  assign cfg_data = head_payload;
  assign cfg_seq = next_seq;
  assign config_taken = cfg_valid & cfg_ready;
  assign half0_taken = config_taken & is_weight & ~weight_half;
  assign half1_taken = (config_taken & is_weight & weight_half) | drop_half;
  assign swap_taken = config_taken & is_swap;

  // end of list waits until the line buffer is in the banks
  assign line_empty = line_mask == 4'd0;
  assign eol_valid = is_end & line_empty;
  assign eol_seq = next_seq;
  assign end_taken = eol_valid & eol_ready;

  // drops
  assign drop_order = is_voxel & voxel_format_ok & ~voxel_rises;
  assign bad_setting = (is_weight & ~word_ok) | (is_swap & list_open);
  assign drop_half = is_weight & word_ok & ~half_ok & ~settings_hold;
  assign drop_format = (is_voxel & ~voxel_format_ok) | is_reserved | (bad_setting & ~settings_hold);

  assign head_pop = accept | config_taken | end_taken | drop_order | drop_half | drop_format;

  // sequence numbers and list state
  assign list_open_next = (list_open | accept) & ~end_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_clear) begin
      next_seq <= '0;
      list_open <= 1'b0;
    end else begin
      if (accept) begin
        next_seq <= next_seq + 1'b1;
      end
      list_open <= list_open_next;
    end
  end

  logic last_key_clock;

  sce_clock_gate u_last_key_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(last_key_clock)
  );

  always_ff @(posedge last_key_clock) begin
    last_key <= head_key[COORD_BITS-1:0];
  end

  // line buffer
  assign blocked = (is_voxel & voxel_format_ok & voxel_rises & ~ring_space) | settings_hold | (cfg_valid & ~cfg_ready) | is_end;
  assign flush = ~line_empty & ~line_pending & ~accept & (blocked | (idle_count == 2'd3));
  assign write_done = line_pending & key_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_clear) begin
      line_mask <= 4'd0;
      line_pending <= 1'b0;
      idle_count <= 2'd0;
    end else begin
      if (write_done) begin
        line_mask <= 4'd0;
      end else if (accept) begin
        line_mask[next_seq[1:0]] <= 1'b1;
      end
      if (write_done) begin
        line_pending <= 1'b0;
      end else if ((accept & (next_seq[1:0] == 2'd3)) | flush) begin
        line_pending <= 1'b1;
      end
      if (accept | line_empty | line_pending) begin
        idle_count <= 2'd0;
      end else begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_line
    logic line_clock;
    logic [COORD_BITS-1:0] slot_key;

    // the slot may load a voxel that the feature bank then turns away; its mask bit stays clear
    sce_clock_gate u_line_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(voxel_go & (next_seq[1:0] == b)),
      .test_enable(scan_en),
      .gclk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      slot_key <= head_key[COORD_BITS-1:0];
    end

    assign key_wr_data[32*b+31:32*b] = {4'd0, slot_key};
  end

  assign key_wr_en = line_mask & {4{line_pending}};
  assign key_wr_line = seq_written[INDEX_BITS-1:2];

  logic written_clock;

  sce_clock_gate u_written_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(write_done | ring_clear),
    .test_enable(scan_en),
    .gclk(written_clock)
  );

  always_ff @(posedge written_clock) begin
    if (!rst_n || ring_clear) begin
      seq_written <= '0;
    end else begin
      seq_written <= next_seq;
    end
  end

  assign ring_empty = (seq_written == seq_release) & line_empty;

  // plane starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
    end else begin
      plane_valid <= accept & (~list_open | (head_key[X_MSB:X_LSB] != last_key[X_MSB:X_LSB]));
    end
  end

  always_ff @(posedge clk) begin
    plane_seq <= next_seq;
    plane_x <= head_key[X_MSB:X_LSB];
    plane_first <= ~list_open;
  end

  // pending half 0 per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half0_valid <= 4'd0;
    end else if (half0_taken) begin
      half0_valid[weight_partition] <= 1'b1;
    end else if (half1_taken) begin
      half0_valid[weight_partition] <= 1'b0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_half0
    logic half0_clock;
    logic [5:0] word;

    sce_clock_gate u_half0_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(half0_taken & (weight_partition == p)),
      .test_enable(scan_en),
      .gclk(half0_clock)
    );

    always_ff @(posedge half0_clock) begin
      word <= weight_word;
    end

    assign half0_word[p] = word;
  end

  // layer swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_outstanding <= 1'b0;
    end else if (swap_taken) begin
      swap_outstanding <= 1'b1;
    end else if (swap_done) begin
      swap_outstanding <= 1'b0;
    end
  end

  // list state at the port, decoded a cycle after the packet was taken so
  // that the port pins drive only registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= vox_in_valid & vox_in_ready;
    end
    port_type <= vox_in_data[159:156];
  end

  assign port_voxel = port_type == 4'b0000;
  assign port_end = port_type == {1'b1, PKT_END};
  assign port_open_now = (port_open | (port_taken & port_voxel)) & ~(port_taken & port_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_now;
    end
  end

  // bist hold
  // the port closes on the end of list as it is taken, not when it leaves the
  // skid buffer, so that no packet of the next list slips in behind it. While
  // the port waits for that end, ready drops after every cycle in which a
  // packet may have been taken, so that each packet is decoded before the next.
  assign watching = ~closed & (bist_request | closing);

  always_comb begin
    closed_next = closed;
    if (closed) begin
      closed_next = ~(busy_seen & ~bist_busy);
    end else if (watching) begin
      closed_next = ~vox_in_ready & ~port_open_now;
    end
  end

  assign port_hold = closed_next | (watching & vox_in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      closed <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      closing <= watching & ~closed_next;
      closed <= closed_next;
      busy_seen <= closed & (busy_seen | bist_busy) & closed_next;
    end
  end

  assign ingress_closed = closed & ~head_valid;

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_order <= 1'b0;
      err_half <= 1'b0;
      err_format <= 1'b0;
    end else begin
      err_order <= drop_order;
      err_half <= drop_half;
      err_format <= drop_format;
    end
  end

endmodule
