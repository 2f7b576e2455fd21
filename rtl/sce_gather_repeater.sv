module sce_gather_repeater (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic match_valid,
  input  logic [4:0] match_offset,
  input  logic match_first,
  input  logic match_last,
  input  logic [127:0] data,
  input  logic cfg_valid,
  input  logic [1:0] cfg_type,
  input  logic [6:0] cfg_addr,

  output logic bcast_match_valid,
  output logic [4:0] bcast_match_offset,
  output logic bcast_match_first,
  output logic bcast_match_last,
  output logic [127:0] bcast_data,
  output logic bcast_cfg_valid,
  output logic [1:0] bcast_cfg_type,
  output logic [6:0] bcast_cfg_addr
);

  logic load_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_match_valid <= 1'b0;
      bcast_cfg_valid <= 1'b0;
    end else begin
      bcast_match_valid <= match_valid;
      bcast_cfg_valid <= cfg_valid;
    end
  end

  sce_clock_gate u_load_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(match_valid | cfg_valid),
    .test_enable(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock) begin
    bcast_match_offset <= match_offset;
    bcast_match_first <= match_first;
    bcast_match_last <= match_last;
    bcast_data <= data;
    bcast_cfg_type <= cfg_type;
    bcast_cfg_addr <= cfg_addr;
  end

endmodule
