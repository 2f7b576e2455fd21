module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [0:255];

  // a write replaces the word; read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (sce_fault_pkg::sram_fault_enable && sce_fault_pkg::sram_fault_type == sce_fault_pkg::FAULT_FEATURE
          && addr_in == sce_fault_pkg::sram_fault_addr[7:0]) begin
        rd_out[sce_fault_pkg::sram_fault_bit[6:0]] <= !sce_fault_pkg::sram_fault_low;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
