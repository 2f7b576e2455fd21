package sce_fault_pkg;

  // stuck read bit in every model of one SRAM type, for the BIST fault runs
  localparam int unsigned FAULT_WEIGHT = 0;
  localparam int unsigned FAULT_KEY = 1;
  localparam int unsigned FAULT_FEATURE = 2;

  bit sram_fault_enable = 1'b0;
  bit sram_fault_low = 1'b0;
  int unsigned sram_fault_type = FAULT_WEIGHT;
  int unsigned sram_fault_addr = 0;
  int unsigned sram_fault_bit = 0;

endpackage
