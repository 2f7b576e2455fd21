package sce_fault_pkg;

  // stuck read bit in every fakeram7_64x256 model, for the BIST fault run
  bit sram_fault_enable = 1'b0;
  bit sram_fault_low = 1'b0;
  int unsigned sram_fault_addr = 0;
  int unsigned sram_fault_bit = 0;

endpackage
