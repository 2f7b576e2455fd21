module sce_sram_256x32 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata
);

  // test access mux
  logic ce_mux;
  logic we_mux;
  logic [7:0] addr_mux;
  logic [31:0] wdata_mux;

  assign ce_mux = bist_en ? bist_ce : ce;
  assign we_mux = bist_en ? bist_we : we;
  assign addr_mux = bist_en ? bist_addr : addr;
  assign wdata_mux = bist_en ? bist_wdata : wdata;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(ce_mux),
    .we_in(we_mux),
    .addr_in(addr_mux),
    .wd_in(wdata_mux),
    .rd_out(rdata)
  );

endmodule
