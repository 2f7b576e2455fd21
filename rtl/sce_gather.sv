module sce_gather
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic match_valid,
  input  logic [INDEX_BITS-1:0] match_index,
  input  logic [4:0] match_offset,
  input  logic match_first,
  input  logic match_last,
  input  logic [SEQ_BITS-1:0] issued_seq,

  output logic feat_rd_en,
  output logic [INDEX_BITS-1:0] feat_rd_index,
  input  logic [127:0] feat_rd_data,

  input  logic cfg_valid,
  output logic cfg_ready,
  input  logic [KEY_BITS-1:0] cfg_key,
  input  logic [127:0] cfg_data,
  input  logic [SEQ_BITS-1:0] cfg_seq,
  output logic swap_done,
  input  logic [3:0] part_res_swap_done,
  output logic swap_pending,
  output logic [SEQ_BITS-1:0] swap_seq,

  output logic bcast0_match_valid,
  output logic [4:0] bcast0_match_offset,
  output logic bcast0_match_first,
  output logic bcast0_match_last,
  output logic [127:0] bcast0_data,
  output logic bcast0_cfg_valid,
  output logic [1:0] bcast0_cfg_type,
  output logic [6:0] bcast0_cfg_addr,

  output logic bcast1_match_valid,
  output logic [4:0] bcast1_match_offset,
  output logic bcast1_match_first,
  output logic bcast1_match_last,
  output logic [127:0] bcast1_data,
  output logic bcast1_cfg_valid,
  output logic [1:0] bcast1_cfg_type,
  output logic [6:0] bcast1_cfg_addr,

  output logic bcast2_match_valid,
  output logic [4:0] bcast2_match_offset,
  output logic bcast2_match_first,
  output logic bcast2_match_last,
  output logic [127:0] bcast2_data,
  output logic bcast2_cfg_valid,
  output logic [1:0] bcast2_cfg_type,
  output logic [6:0] bcast2_cfg_addr,

  output logic bcast3_match_valid,
  output logic [4:0] bcast3_match_offset,
  output logic bcast3_match_first,
  output logic bcast3_match_last,
  output logic [127:0] bcast3_data,
  output logic bcast3_cfg_valid,
  output logic [1:0] bcast3_cfg_type,
  output logic [6:0] bcast3_cfg_addr,

  output logic gather_idle
);

  localparam int QUEUE_DEPTH = 4;

  // feature read in the match's own cycle
  assign feat_rd_en = match_valid;
  assign feat_rd_index = match_index;

  logic stage1_valid;
  logic [4:0] stage1_offset;
  logic stage1_first;
  logic stage1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_offset <= match_offset;
    stage1_first <= match_first;
    stage1_last <= match_last;
  end

  // configuration entry
  logic [3:0] item_mask;
  logic [1:0] item_type;
  logic [6:0] item_addr;

  always_comb begin
    item_mask = 4'b1111;
    item_type = CFG_SWAP;
    item_addr = 7'd0;
    case (cfg_key[30:28])
      PKT_WEIGHT: begin
        item_mask = 4'b0001 << cfg_key[25:24];
        item_type = CFG_WEIGHT;
        item_addr = {cfg_key[13:8], cfg_key[0]};
      end
      PKT_REQUANT: begin
        item_mask = 4'b0001 << cfg_key[25:24];
        item_type = CFG_REQUANT;
        item_addr = {5'd0, cfg_key[1:0]};
      end
      PKT_LAYER: begin
        item_type = CFG_LAYER;
      end
      default: begin
        item_type = CFG_SWAP;
      end
    endcase
  end

  // configuration queue
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic push;
  logic issue;
  logic [3:0] entry_mask [QUEUE_DEPTH];
  logic [1:0] entry_type [QUEUE_DEPTH];
  logic [6:0] entry_addr [QUEUE_DEPTH];
  logic [127:0] entry_data [QUEUE_DEPTH];
  logic [3:0] head_mask;
  logic [1:0] head_type;
  logic [6:0] head_addr;
  logic [127:0] head_data;
  logic head_swap;
  logic swap_push;

  assign cfg_ready = count != 3'(QUEUE_DEPTH);
  assign push = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~issue) begin
        count <= count + 3'd1;
      end else if (issue & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic [3:0] mask;
    logic [1:0] kind;
    logic [6:0] addr;
    logic [127:0] data;

    sce_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push & (write_pointer == e)),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      mask <= item_mask;
      kind <= item_type;
      addr <= item_addr;
      data <= cfg_data;
    end

    assign entry_mask[e] = mask;
    assign entry_type[e] = kind;
    assign entry_addr[e] = addr;
    assign entry_data[e] = data;
  end

  assign head_mask = entry_mask[read_pointer];
  assign head_type = entry_type[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_swap = head_type == CFG_SWAP;

  // at most one swap is outstanding, so one sequence register serves the queue
  logic swap_seq_clock;

  assign swap_push = push & (cfg_key[30:28] == PKT_SWAP);

  sce_clock_gate u_swap_seq_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(swap_push),
    .test_enable(scan_en),
    .gclk(swap_seq_clock)
  );

  always_ff @(posedge swap_seq_clock) begin
    swap_seq <= cfg_seq;
  end

  // compare a registered copy of issued_seq, because issued_seq may cover a
  // center while its last match is still in the match register; the swap then
  // finds that match in stage 1 and goes out behind it
  logic [SEQ_BITS-1:0] issued_seq_q;
  logic [SEQ_BITS-1:0] swap_distance;
  logic swap_reached;

  always_ff @(posedge clk) begin
    issued_seq_q <= issued_seq;
  end

  assign swap_distance = issued_seq_q - swap_seq;
  assign swap_reached = ~swap_distance[SEQ_BITS-1];
  assign issue = (count != 3'd0) & ~stage1_valid & (~head_swap | swap_reached);

  // swap queued but not yet broadcast, for the map generator's center hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (swap_push) begin
      swap_pending <= 1'b1;
    end else if (issue & head_swap) begin
      swap_pending <= 1'b0;
    end
  end

  // broadcast register
  logic bcast_match_valid;
  logic [3:0] bcast_cfg_mask;
  logic [4:0] bcast_offset;
  logic bcast_first;
  logic bcast_last;
  logic [127:0] bcast_data;
  logic [1:0] bcast_type;
  logic [6:0] bcast_addr;
  logic bcast_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_match_valid <= 1'b0;
      bcast_cfg_mask <= 4'd0;
    end else begin
      bcast_match_valid <= stage1_valid;
      bcast_cfg_mask <= head_mask & {4{issue}};
    end
  end

  sce_clock_gate u_bcast_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage1_valid | issue),
    .test_enable(scan_en),
    .gclk(bcast_clock)
  );

  always_ff @(posedge bcast_clock) begin
    bcast_offset <= stage1_offset;
    bcast_first <= stage1_first;
    bcast_last <= stage1_last;
    bcast_data <= stage1_valid ? feat_rd_data : head_data;
    bcast_type <= head_type;
    bcast_addr <= head_addr;
  end

  // one repeater per partition
  sce_gather_repeater u_repeater0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(bcast_match_valid),
    .match_offset(bcast_offset),
    .match_first(bcast_first),
    .match_last(bcast_last),
    .data(bcast_data),
    .cfg_valid(bcast_cfg_mask[0]),
    .cfg_type(bcast_type),
    .cfg_addr(bcast_addr),
    .bcast_match_valid(bcast0_match_valid),
    .bcast_match_offset(bcast0_match_offset),
    .bcast_match_first(bcast0_match_first),
    .bcast_match_last(bcast0_match_last),
    .bcast_data(bcast0_data),
    .bcast_cfg_valid(bcast0_cfg_valid),
    .bcast_cfg_type(bcast0_cfg_type),
    .bcast_cfg_addr(bcast0_cfg_addr)
  );

  sce_gather_repeater u_repeater1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(bcast_match_valid),
    .match_offset(bcast_offset),
    .match_first(bcast_first),
    .match_last(bcast_last),
    .data(bcast_data),
    .cfg_valid(bcast_cfg_mask[1]),
    .cfg_type(bcast_type),
    .cfg_addr(bcast_addr),
    .bcast_match_valid(bcast1_match_valid),
    .bcast_match_offset(bcast1_match_offset),
    .bcast_match_first(bcast1_match_first),
    .bcast_match_last(bcast1_match_last),
    .bcast_data(bcast1_data),
    .bcast_cfg_valid(bcast1_cfg_valid),
    .bcast_cfg_type(bcast1_cfg_type),
    .bcast_cfg_addr(bcast1_cfg_addr)
  );

  sce_gather_repeater u_repeater2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(bcast_match_valid),
    .match_offset(bcast_offset),
    .match_first(bcast_first),
    .match_last(bcast_last),
    .data(bcast_data),
    .cfg_valid(bcast_cfg_mask[2]),
    .cfg_type(bcast_type),
    .cfg_addr(bcast_addr),
    .bcast_match_valid(bcast2_match_valid),
    .bcast_match_offset(bcast2_match_offset),
    .bcast_match_first(bcast2_match_first),
    .bcast_match_last(bcast2_match_last),
    .bcast_data(bcast2_data),
    .bcast_cfg_valid(bcast2_cfg_valid),
    .bcast_cfg_type(bcast2_cfg_type),
    .bcast_cfg_addr(bcast2_cfg_addr)
  );

  sce_gather_repeater u_repeater3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(bcast_match_valid),
    .match_offset(bcast_offset),
    .match_first(bcast_first),
    .match_last(bcast_last),
    .data(bcast_data),
    .cfg_valid(bcast_cfg_mask[3]),
    .cfg_type(bcast_type),
    .cfg_addr(bcast_addr),
    .bcast_match_valid(bcast3_match_valid),
    .bcast_match_offset(bcast3_match_offset),
    .bcast_match_first(bcast3_match_first),
    .bcast_match_last(bcast3_match_last),
    .bcast_data(bcast3_data),
    .bcast_cfg_valid(bcast3_cfg_valid),
    .bcast_cfg_type(bcast3_cfg_type),
    .bcast_cfg_addr(bcast3_cfg_addr)
  );

  // swap completion from the partitions
  logic swap_wait;
  logic [3:0] swap_reported;
  logic [3:0] swap_reported_next;

  assign swap_reported_next = swap_reported | part_res_swap_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_wait <= 1'b0;
      swap_reported <= 4'd0;
      swap_done <= 1'b0;
    end else begin
      swap_done <= 1'b0;
      if (issue & head_swap) begin
        swap_wait <= 1'b1;
        swap_reported <= 4'd0;
      end else if (swap_wait) begin
        if (swap_reported_next == 4'b1111) begin
          swap_wait <= 1'b0;
          swap_reported <= 4'd0;
          swap_done <= 1'b1;
        end else begin
          swap_reported <= swap_reported_next;
        end
      end
    end
  end

  // a swap still inside the partitions keeps the gather busy, so BIST cannot start under it
  assign gather_idle = (count == 3'd0) & ~stage1_valid & ~bcast_match_valid & (bcast_cfg_mask == 4'd0) & ~swap_wait
    & ~bcast0_match_valid & ~bcast0_cfg_valid & ~bcast1_match_valid & ~bcast1_cfg_valid
    & ~bcast2_match_valid & ~bcast2_cfg_valid & ~bcast3_match_valid & ~bcast3_cfg_valid;

endmodule
