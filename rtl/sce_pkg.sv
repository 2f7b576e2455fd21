package sce_pkg;

  // sizing: input channels a cycle, 4 as delivered; a simulation build may
  // set 8 by defining SCE_IC_PER_CYCLE
`ifdef SCE_IC_PER_CYCLE
  localparam int IC_PER_CYCLE = `SCE_IC_PER_CYCLE;
`else
  localparam int IC_PER_CYCLE = 4;
`endif
  localparam int MATCH_CYCLES = 16 / IC_PER_CYCLE;

  // ring
  localparam int RING_DEPTH = 1024;
  localparam int SEQ_BITS = 11;
  localparam int INDEX_BITS = 10;
  localparam int LINE_BITS = 8;

  // key fields
  localparam int KEY_BITS = 32;
  localparam int COORD_BITS = 28;
  localparam int X_MSB = 27;
  localparam int X_LSB = 17;
  localparam int Y_MSB = 16;
  localparam int Y_LSB = 6;
  localparam int Z_MSB = 5;
  localparam int Z_LSB = 0;
  localparam logic [31:0] STATUS_KEY = 32'h8000_0000;

  // configuration packet types, key bits 30:28
  localparam logic [2:0] PKT_WEIGHT = 3'd0;
  localparam logic [2:0] PKT_REQUANT = 3'd1;
  localparam logic [2:0] PKT_LAYER = 3'd2;
  localparam logic [2:0] PKT_END = 3'd3;
  localparam logic [2:0] PKT_SWAP = 3'd4;

  // broadcast configuration types
  localparam logic [1:0] CFG_WEIGHT = 2'd0;
  localparam logic [1:0] CFG_REQUANT = 2'd1;
  localparam logic [1:0] CFG_LAYER = 2'd2;
  localparam logic [1:0] CFG_SWAP = 2'd3;

  // layer
  localparam int OFFSETS = 27;
  localparam int WEIGHT_WORDS = 54;
  localparam int ACC_BITS = 26;
  localparam int SCALE_BITS = 16;
  localparam int SHIFT_BITS = 6;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h05CE_1001;
  localparam int SRAM_COUNT = 16;

  // scan
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int PART_SCAN_CHAINS = 2;

endpackage
