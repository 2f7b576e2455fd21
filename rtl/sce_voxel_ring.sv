module sce_voxel_ring
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] key_wr_en,
  input  logic [LINE_BITS-1:0] key_wr_line,
  input  logic [127:0] key_wr_data,
  output logic key_wr_ready,
  input  logic feat_wr_en,
  input  logic [INDEX_BITS-1:0] feat_wr_index,
  input  logic [127:0] feat_wr_data,
  output logic feat_wr_ready,

  input  logic key_rd_req,
  input  logic [LINE_BITS-1:0] key_rd_line,
  output logic key_rd_valid,
  output logic [LINE_BITS-1:0] key_rd_line_q,
  output logic [127:0] key_rd_data,

  input  logic feat_rd_en,
  input  logic [INDEX_BITS-1:0] feat_rd_index,
  output logic [127:0] feat_rd_data,

  input  logic bist_en,
  input  logic [7:0] bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wbit,
  output logic [127:0] bist_rdata_key,
  output logic [511:0] bist_rdata_feature
);

  // coordinate bank arbitration
  logic write_waited;
  logic write_request;
  logic write_grant;
  logic read_grant;
  logic [3:0] key_ce;
  logic [3:0] key_we;
  logic [LINE_BITS-1:0] key_addr;
  logic [31:0] key_rdata [4];

  assign write_request = key_wr_en != 4'd0;
  assign write_grant = write_request & (write_waited | ~key_rd_req);
  assign read_grant = key_rd_req & ~write_grant;
  assign key_wr_ready = write_grant;

  assign key_we = key_wr_en & {4{write_grant}};
  assign key_ce = key_we | {4{read_grant}};
  assign key_addr = write_grant ? key_wr_line : key_rd_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waited <= 1'b0;
      key_rd_valid <= 1'b0;
    end else begin
      write_waited <= write_request & ~write_grant;
      key_rd_valid <= read_grant;
    end
  end

  logic line_clock;

  sce_clock_gate u_line_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(key_rd_req),
    .test_enable(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    key_rd_line_q <= key_rd_line;
  end

  assign key_rd_data = {key_rdata[3], key_rdata[2], key_rdata[1], key_rdata[0]};
  assign bist_rdata_key = key_rd_data;

  // feature banks: the gather's read goes straight to the pins and wins
  logic [3:0] feature_read;
  logic [3:0] feature_write;
  logic [3:0] feature_ce;
  logic [LINE_BITS-1:0] feature_addr [4];
  logic [127:0] feature_rdata [4];
  logic [1:0] read_bank;

  assign feat_wr_ready = ~(feat_rd_en & (feat_rd_index[1:0] == feat_wr_index[1:0]));

  for (genvar b = 0; b < 4; b++) begin : g_feature_port
    assign feature_read[b] = feat_rd_en & (feat_rd_index[1:0] == b);
    assign feature_write[b] = feat_wr_en & (feat_wr_index[1:0] == b) & ~feature_read[b];
    assign feature_ce[b] = feature_read[b] | feature_write[b];
    assign feature_addr[b] = feature_read[b] ? feat_rd_index[INDEX_BITS-1:2] : feat_wr_index[INDEX_BITS-1:2];
  end

  always_ff @(posedge clk) begin
    read_bank <= feat_rd_index[1:0];
  end

  assign feat_rd_data = feature_rdata[read_bank];
  assign bist_rdata_feature = {feature_rdata[3], feature_rdata[2], feature_rdata[1], feature_rdata[0]};

  // macros
  sce_sram_256x32 u_key_bank0 (
    .clk(clk),
    .ce(key_ce[0]),
    .we(key_we[0]),
    .addr(key_addr),
    .wdata(key_wr_data[31:0]),
    .rdata(key_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_wbit}})
  );

  sce_sram_256x32 u_key_bank1 (
    .clk(clk),
    .ce(key_ce[1]),
    .we(key_we[1]),
    .addr(key_addr),
    .wdata(key_wr_data[63:32]),
    .rdata(key_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_wbit}})
  );

  sce_sram_256x32 u_key_bank2 (
    .clk(clk),
    .ce(key_ce[2]),
    .we(key_we[2]),
    .addr(key_addr),
    .wdata(key_wr_data[95:64]),
    .rdata(key_rdata[2]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_wbit}})
  );

  sce_sram_256x32 u_key_bank3 (
    .clk(clk),
    .ce(key_ce[3]),
    .we(key_we[3]),
    .addr(key_addr),
    .wdata(key_wr_data[127:96]),
    .rdata(key_rdata[3]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_wbit}})
  );

  sce_sram_256x128 u_feature_bank0 (
    .clk(clk),
    .ce(feature_ce[0]),
    .we(feature_write[0]),
    .addr(feature_addr[0]),
    .wdata(feat_wr_data),
    .rdata(feature_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[4]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({128{bist_wbit}})
  );

  sce_sram_256x128 u_feature_bank1 (
    .clk(clk),
    .ce(feature_ce[1]),
    .we(feature_write[1]),
    .addr(feature_addr[1]),
    .wdata(feat_wr_data),
    .rdata(feature_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[5]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({128{bist_wbit}})
  );

  sce_sram_256x128 u_feature_bank2 (
    .clk(clk),
    .ce(feature_ce[2]),
    .we(feature_write[2]),
    .addr(feature_addr[2]),
    .wdata(feat_wr_data),
    .rdata(feature_rdata[2]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[6]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({128{bist_wbit}})
  );

  sce_sram_256x128 u_feature_bank3 (
    .clk(clk),
    .ce(feature_ce[3]),
    .we(feature_write[3]),
    .addr(feature_addr[3]),
    .wdata(feat_wr_data),
    .rdata(feature_rdata[3]),
    .bist_en(bist_en),
    .bist_ce(bist_ce[7]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({128{bist_wbit}})
  );

endmodule
