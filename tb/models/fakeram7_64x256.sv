module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [0:63];
  logic [255:0] read_word;

  always_comb begin
    read_word = mem[addr_in];
    if (sce_fault_pkg::sram_fault_enable && sce_fault_pkg::sram_fault_type == sce_fault_pkg::FAULT_WEIGHT
        && addr_in == sce_fault_pkg::sram_fault_addr[5:0]) begin
      read_word[sce_fault_pkg::sram_fault_bit[7:0]] = !sce_fault_pkg::sram_fault_low;
    end
  end

  // read data is valid only in the cycle after a read, as in the kit's views
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
