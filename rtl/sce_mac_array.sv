module sce_mac_array
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic match_valid,
  input  logic match_first,
  input  logic match_last,
  input  logic [127:0] features,
  input  logic swap,
  input  logic weight_valid,
  input  logic [255:0] weight_data,
  output logic sum_valid,
  output logic [3:0][ACC_BITS-1:0] sums,
  output logic sum_swap
);

  localparam int CHANNELS = 4;
  localparam int PHASES = MATCH_CYCLES;
  localparam int PHASE_BITS = (PHASES > 2) ? 2 : 1;
  localparam int SLICE_BITS = 8 * IC_PER_CYCLE;
  localparam int PHASES_PER_WORD = 8 / IC_PER_CYCLE;
  localparam int GROUPS = IC_PER_CYCLE / 4;
  localparam int PRODUCT_BITS = 16;
  localparam int GROUP_BITS = PRODUCT_BITS + 2;
  localparam int LATENCY = PHASES + 4;

  // feature register
  logic feature_clk;
  logic [127:0] feature_data;
  logic feature_first;
  logic feature_last;

  sce_clock_gate u_feature_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(match_valid),
    .test_enable(scan_en),
    .gclk(feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    if (match_valid) begin
      feature_data <= features;
      feature_first <= match_first;
      feature_last <= match_last;
    end
  end

  // phase counter
  logic feature_busy;
  logic [PHASE_BITS-1:0] feature_phase;
  logic feature_end;

  assign feature_end = feature_phase == PHASE_BITS'(PHASES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_busy <= 1'b0;
      feature_phase <= '0;
    end else if (match_valid) begin
      feature_busy <= 1'b1;
      feature_phase <= '0;
    end else if (feature_busy) begin
      feature_busy <= ~feature_end;
      feature_phase <= feature_phase + 1'b1;
    end
  end

  // feature slice
  logic slice_clk;
  logic [SLICE_BITS-1:0] slice;

  sce_clock_gate u_slice_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(feature_busy),
    .test_enable(scan_en),
    .gclk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (feature_busy) begin
      slice <= feature_data[feature_phase * SLICE_BITS +: SLICE_BITS];
    end
  end

  // operand stage control
  logic operand_valid;
  logic operand_load;
  logic operand_final;
  logic [PHASE_BITS-1:0] operand_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= feature_busy;
    end
  end

  always_ff @(posedge clk) begin
    operand_load <= feature_first & (feature_phase == '0);
    operand_final <= feature_last & feature_end;
    operand_phase <= feature_phase;
  end

  // weight register
  logic weight_shift;
  logic weight_clk;
  logic [255:0] weight_register;
  logic [255:0] weight_next;

  assign weight_shift = operand_valid && ((int'(operand_phase) % PHASES_PER_WORD) != PHASES_PER_WORD - 1);

  sce_clock_gate u_weight_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(weight_valid | weight_shift),
    .test_enable(scan_en),
    .gclk(weight_clk)
  );

  // With fewer than eight input channels a cycle, each output channel's bytes
  // move down by one slice between the phases that share a word. The top slice
  // is not read again before the next load, so it takes the read data unmuxed.
  if (PHASES_PER_WORD > 1) begin : g_weight_shift
    for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
      localparam int BASE = 64 * j;
      assign weight_next[BASE +: 64 - SLICE_BITS] = weight_valid ? weight_data[BASE +: 64 - SLICE_BITS] : weight_register[BASE + SLICE_BITS +: 64 - SLICE_BITS];
      assign weight_next[BASE + 64 - SLICE_BITS +: SLICE_BITS] = weight_data[BASE + 64 - SLICE_BITS +: SLICE_BITS];
    end
  end else begin : g_weight_load
    assign weight_next = weight_data;
  end

  always_ff @(posedge weight_clk) begin
    if (weight_valid | weight_shift) begin
      weight_register <= weight_next;
    end
  end

  // multipliers
  logic product_clk;
  logic [CHANNELS-1:0][IC_PER_CYCLE-1:0][PRODUCT_BITS-1:0] product_next;
  logic [CHANNELS-1:0][IC_PER_CYCLE-1:0][PRODUCT_BITS-1:0] product;
  logic product_valid;
  logic product_load;
  logic product_final;

  for (genvar j = 0; j < CHANNELS; j++) begin : g_multiply
    for (genvar m = 0; m < IC_PER_CYCLE; m++) begin : g_input
      assign product_next[j][m] = $signed(weight_register[64 * j + 8 * m +: 8]) * $signed(slice[8 * m +: 8]);
    end
  end

  sce_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (operand_valid) begin
      product <= product_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_load <= operand_load;
    product_final <= operand_final;
  end

  // adder trees, four products per group
  logic group_clk;
  logic [CHANNELS-1:0][GROUPS-1:0][GROUP_BITS-1:0] group_next;
  logic [CHANNELS-1:0][GROUPS-1:0][GROUP_BITS-1:0] group_sum;
  logic group_valid;
  logic group_load;
  logic group_final;

  for (genvar j = 0; j < CHANNELS; j++) begin : g_tree
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_next[j][g] = GROUP_BITS'($signed(product[j][4 * g])) + GROUP_BITS'($signed(product[j][4 * g + 1]))
                              + GROUP_BITS'($signed(product[j][4 * g + 2])) + GROUP_BITS'($signed(product[j][4 * g + 3]));
    end
  end

  sce_clock_gate u_group_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(product_valid),
    .test_enable(scan_en),
    .gclk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (product_valid) begin
      group_sum <= group_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_load <= product_load;
    group_final <= product_final;
  end

  // accumulators
  logic acc_clk;
  logic [CHANNELS-1:0][ACC_BITS-1:0] acc;
  logic [CHANNELS-1:0][ACC_BITS-1:0] acc_next;

  for (genvar j = 0; j < CHANNELS; j++) begin : g_acc
    logic [GROUPS:0][ACC_BITS-1:0] partial_total;

    assign partial_total[0] = group_load ? '0 : acc[j];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial_total[g + 1] = partial_total[g] + ACC_BITS'($signed(group_sum[j][g]));
    end

    assign acc_next[j] = partial_total[GROUPS];
  end

  sce_clock_gate u_acc_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(group_valid),
    .test_enable(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (group_valid) begin
      acc <= acc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_valid & group_final;
    end
  end

  assign sums = acc;

  // swap token, aligned with a final sum of a match in the same input slot
  logic [LATENCY-1:0] swap_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[LATENCY-2:0], swap};
    end
  end

  assign sum_swap = swap_delay[LATENCY-1];

endmodule
