module sce_partition
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bcast_match_valid,
  input  logic [4:0] bcast_match_offset,
  input  logic bcast_match_first,
  input  logic bcast_match_last,
  input  logic [127:0] bcast_data,
  input  logic bcast_cfg_valid,
  input  logic [1:0] bcast_cfg_type,
  input  logic [6:0] bcast_cfg_addr,
  output logic part_res_valid,
  output logic [31:0] part_res_data,
  output logic part_res_swap_done,
  input  logic bist_start,
  input  logic [1:0] bist_sel,
  output logic bist_done,
  output logic [1:0] bist_fail,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // input register
  logic match_valid;
  logic [4:0] match_offset;
  logic match_first;
  logic match_last;
  logic cfg_valid;
  logic [1:0] cfg_type;
  logic [6:0] cfg_addr;
  logic data_clk;
  logic [127:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      match_valid <= bcast_match_valid;
      cfg_valid <= bcast_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_offset <= bcast_match_offset;
    match_first <= bcast_match_first;
    match_last <= bcast_match_last;
    cfg_type <= bcast_cfg_type;
    cfg_addr <= bcast_cfg_addr;
  end

  sce_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(bcast_match_valid | bcast_cfg_valid),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (bcast_match_valid | bcast_cfg_valid) begin
      data <= bcast_data;
    end
  end

  // configuration decode
  logic weight_write;
  logic setting_write;
  logic layer_write;
  logic swap;

  assign weight_write = cfg_valid & (cfg_type == CFG_WEIGHT);
  assign setting_write = cfg_valid & (cfg_type == CFG_REQUANT);
  assign layer_write = cfg_valid & (cfg_type == CFG_LAYER);
  assign swap = cfg_valid & (cfg_type == CFG_SWAP);

  // units
  logic weight_valid;
  logic [255:0] weight_data;
  logic sum_valid;
  logic [3:0][ACC_BITS-1:0] sums;
  logic sum_swap;
  logic sram_en;
  logic [1:0] sram_ce;
  logic sram_we;
  logic [5:0] sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;

  sce_weight_store u_weight_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(match_valid),
    .match_offset(match_offset),
    .swap(swap),
    .write_valid(weight_write),
    .write_word(cfg_addr[6:1]),
    .write_half(cfg_addr[0]),
    .write_data(data),
    .weight_valid(weight_valid),
    .weight_data(weight_data),
    .bist_en(sram_en),
    .bist_ce(sram_ce),
    .bist_we(sram_we),
    .bist_addr(sram_addr),
    .bist_wdata(sram_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_rdata(bank1_rdata)
  );

  sce_mac_array u_mac_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(match_valid),
    .match_first(match_first),
    .match_last(match_last),
    .features(data),
    .swap(swap),
    .weight_valid(weight_valid),
    .weight_data(weight_data),
    .sum_valid(sum_valid),
    .sums(sums),
    .sum_swap(sum_swap)
  );

  sce_requant u_requant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .setting_valid(setting_write),
    .setting_channel(cfg_addr[1:0]),
    .setting_data(data[SCALE_BITS+SHIFT_BITS-1:0]),
    .layer_valid(layer_write),
    .layer_relu(data[0]),
    .sum_valid(sum_valid),
    .sums(sums),
    .swap(sum_swap),
    .result_valid(part_res_valid),
    .result_data(part_res_data),
    .swap_done(part_res_swap_done)
  );

  sce_partition_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .select(bist_sel),
    .done(bist_done),
    .fail(bist_fail),
    .sram_en(sram_en),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_rdata(bank1_rdata)
  );

  // the chains are stitched in layout
  assign scan_out = 2'b00;

endmodule
