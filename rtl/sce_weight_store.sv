module sce_weight_store
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic match_valid,
  input  logic [4:0] match_offset,
  input  logic swap,
  input  logic write_valid,
  input  logic [5:0] write_word,
  input  logic write_half,
  input  logic [127:0] write_data,
  output logic weight_valid,
  output logic [255:0] weight_data,
  input  logic bist_en,
  input  logic [1:0] bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bank0_rdata,
  output logic [255:0] bank1_rdata
);

  // word 2k+1 is read this many cycles after word 2k
  localparam int READ_GAP = MATCH_CYCLES / 2;
  localparam logic [READ_GAP-1:0] AHEAD_MASK = {READ_GAP{1'b1}} >> 1;

  logic current_bank;

  // half 0 holding register
  logic half0_load;
  logic half0_clk;
  logic [127:0] half0_data;
  logic [5:0] half0_word;
  logic half0_pending;
  logic write_commit;

  assign half0_load = write_valid & ~write_half;
  assign write_commit = write_valid & write_half & half0_pending & (write_word == half0_word);

  sce_clock_gate u_half0_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(half0_load),
    .test_enable(scan_en),
    .gclk(half0_clk)
  );

  always_ff @(posedge half0_clk) begin
    if (half0_load) begin
      half0_data <= write_data;
      half0_word <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half0_pending <= 1'b0;
    end else if (half0_load) begin
      half0_pending <= 1'b1;
    end else if (write_commit) begin
      half0_pending <= 1'b0;
    end
  end

  // read sequence
  logic offset_clk;
  logic [4:0] held_offset;
  logic [READ_GAP-1:0] read_delay;
  logic second_read;
  logic read_ahead;
  logic read_enable;
  logic [5:0] read_addr;

  sce_clock_gate u_offset_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(match_valid),
    .test_enable(scan_en),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (match_valid) begin
      held_offset <= match_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= (read_delay << 1) | READ_GAP'(match_valid);
    end
  end

  assign second_read = read_delay[READ_GAP-1];
  assign read_ahead = |(read_delay & AHEAD_MASK);
  assign read_enable = match_valid | second_read;
  assign read_addr = match_valid ? {match_offset, 1'b0} : {held_offset, 1'b1};

  // bank roles
  // A swap that arrives between the two reads of one match waits for the second,
  // so that both words of that match come from the old bank.
  logic swap_waiting;
  logic flip;

  assign flip = (swap | swap_waiting) & ~read_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
      current_bank <= 1'b0;
    end else begin
      swap_waiting <= (swap | swap_waiting) & read_ahead;
      current_bank <= current_bank ^ flip;
    end
  end

  // macro ports
  logic [255:0] write_word_data;
  logic bank0_ce;
  logic bank1_ce;
  logic [5:0] bank0_addr;
  logic [5:0] bank1_addr;

  assign write_word_data = {write_data, half0_data};
  assign bank0_ce = current_bank ? write_commit : read_enable;
  assign bank1_ce = current_bank ? read_enable : write_commit;
  assign bank0_addr = current_bank ? write_word : read_addr;
  assign bank1_addr = current_bank ? read_addr : write_word;

  sce_sram_64x256 u_bank0 (
    .clk(clk),
    .ce(bank0_ce),
    .we(current_bank),
    .addr(bank0_addr),
    .wdata(write_word_data),
    .rdata(bank0_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  sce_sram_64x256 u_bank1 (
    .clk(clk),
    .ce(bank1_ce),
    .we(~current_bank),
    .addr(bank1_addr),
    .wdata(write_word_data),
    .rdata(bank1_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // read data
  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= current_bank;
  end

  assign weight_data = read_bank ? bank1_rdata : bank0_rdata;

endmodule
