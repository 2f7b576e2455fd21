module sce_requant
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic setting_valid,
  input  logic [1:0] setting_channel,
  input  logic [SCALE_BITS+SHIFT_BITS-1:0] setting_data,
  input  logic layer_valid,
  input  logic layer_relu,
  input  logic sum_valid,
  input  logic [3:0][ACC_BITS-1:0] sums,
  input  logic swap,
  output logic result_valid,
  output logic [31:0] result_data,
  output logic swap_done
);

  localparam int CHANNELS = 4;
  localparam int ROUNDS = MATCH_CYCLES;
  localparam int LANES = CHANNELS / ROUNDS;
  localparam int SETTING_BITS = SCALE_BITS + SHIFT_BITS;
  localparam int PRODUCT_BITS = ACC_BITS + SCALE_BITS;
  localparam int ROWS = SCALE_BITS + 1;
  localparam int SHIFTED_BITS = PRODUCT_BITS + 1;
  localparam int KEPT_BITS = 10;

  // Each row carries its sign bit inverted, which adds 2^(ACC_BITS-1) to it;
  // the last row takes all those additions back, so no row is sign extended.
  localparam logic [PRODUCT_BITS-1:0] CORRECTION = PRODUCT_BITS'(-(((64'd1 << SCALE_BITS) - 1) << (ACC_BITS - 1)));

  function automatic int operands(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (operands(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // settings, next and current
  logic [CHANNELS-1:0][SETTING_BITS-1:0] next_setting;
  logic [CHANNELS-1:0][SETTING_BITS-1:0] current_setting;
  logic next_relu;
  logic current_relu;
  logic current_clk;

  for (genvar j = 0; j < CHANNELS; j++) begin : g_next
    logic load;
    logic setting_clk;
    logic [SETTING_BITS-1:0] setting;

    assign load = setting_valid & (setting_channel == j);

    sce_clock_gate u_setting_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(load),
      .test_enable(scan_en),
      .gclk(setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (!rst_n) begin
        setting <= '0;
      end else if (load) begin
        setting <= setting_data;
      end
    end

    assign next_setting[j] = setting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_relu <= 1'b0;
    end else if (layer_valid) begin
      next_relu <= layer_relu;
    end
  end

  // The swap copies the settings as it enters, one slot behind the last sum
  // of the old layer. Each center takes its settings along when its sums
  // enter, so it is finished with the settings it started with.
  sce_clock_gate u_current_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(swap),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      current_setting <= '0;
      current_relu <= 1'b0;
    end else if (swap) begin
      current_setting <= next_setting;
      current_relu <= next_relu;
    end
  end

  // channel rounds
  // Centers arrive at least ROUNDS cycles apart, so the four channels are
  // held on entry and each lane takes one of them a cycle.
  logic [ROUNDS-1:0] round;
  logic [ROUNDS-1:0] swap_round;
  logic held_load;
  logic held_clk;
  logic [CHANNELS-1:0][ACC_BITS-1:0] held_sum;
  logic [CHANNELS-1:0][SETTING_BITS-1:0] held_setting;
  logic held_relu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= '0;
      swap_round <= '0;
    end else begin
      round <= (round << 1) | ROUNDS'(sum_valid);
      swap_round <= (swap_round << 1) | ROUNDS'(swap);
    end
  end

  assign held_load = sum_valid | (|round[ROUNDS-2:0]);

  sce_clock_gate u_held_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(held_load),
    .test_enable(scan_en),
    .gclk(held_clk)
  );

  for (genvar i = 0; i < CHANNELS; i++) begin : g_held
    logic [ACC_BITS-1:0] sum;
    logic [SETTING_BITS-1:0] setting;

    if (i + LANES < CHANNELS) begin : g_move
      always_ff @(posedge held_clk) begin
        if (sum_valid) begin
          sum <= sums[i];
          setting <= current_setting[i];
        end else begin
          sum <= held_sum[i + LANES];
          setting <= held_setting[i + LANES];
        end
      end
    end else begin : g_load
      always_ff @(posedge held_clk) begin
        if (sum_valid) begin
          sum <= sums[i];
          setting <= current_setting[i];
        end
      end
    end

    assign held_sum[i] = sum;
    assign held_setting[i] = setting;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      held_relu <= current_relu;
    end
  end

  // stage control
  logic lane_valid;
  logic pair_clk;
  logic pair_relu;
  logic [ROUNDS-1:0] pair_round;
  logic pair_valid;
  logic pair_swap;
  logic product_clk;
  logic product_relu;
  logic [ROUNDS-1:0] product_round;
  logic product_valid;
  logic product_swap;
  logic shift_clk;
  logic kept_relu;
  logic [ROUNDS-1:0] kept_round;
  logic kept_valid;
  logic kept_swap;

  assign lane_valid = |round;

  sce_clock_gate u_pair_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  sce_clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  sce_clock_gate u_shift_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(product_valid),
    .test_enable(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (lane_valid) begin
      pair_relu <= held_relu;
      pair_round <= round;
    end
  end

  always_ff @(posedge product_clk) begin
    if (pair_valid) begin
      product_relu <= pair_relu;
      product_round <= pair_round;
    end
  end

  always_ff @(posedge shift_clk) begin
    if (product_valid) begin
      kept_relu <= product_relu;
      kept_round <= product_round;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_swap <= 1'b0;
      product_valid <= 1'b0;
      product_swap <= 1'b0;
      kept_valid <= 1'b0;
      kept_swap <= 1'b0;
    end else begin
      pair_valid <= lane_valid;
      pair_swap <= swap_round[ROUNDS-1];
      product_valid <= pair_valid;
      product_swap <= pair_swap;
      kept_valid <= product_valid;
      kept_swap <= product_swap;
    end
  end

  // lanes
  logic [LANES-1:0][7:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SHIFTED_BITS-1:0] shifted;
    logic [KEPT_BITS-1:0] kept;
    logic above;
    logic below;
    logic round_up;
    logic [KEPT_BITS-1:0] quotient;
    logic [7:0] result;

    // scale, rows compressed to a carry-save pair
    logic [LEVELS:0][ROWS-1:0][PRODUCT_BITS-1:0] tree;

    for (genvar i = 0; i < SCALE_BITS; i++) begin : g_row
      logic [ACC_BITS-1:0] row;

      assign row = {~(held_setting[l][i] & held_sum[l][ACC_BITS-1]), {(ACC_BITS - 1){held_setting[l][i]}} & held_sum[l][ACC_BITS-2:0]};
      assign tree[0][i] = PRODUCT_BITS'(row) << i;
    end

    assign tree[0][ROWS-1] = CORRECTION;

    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      localparam int COUNT = operands(k);
      localparam int NEXT = operands(k + 1);

      for (genvar g = 0; g < COUNT / 3; g++) begin : g_counter
        logic [PRODUCT_BITS-1:0] a;
        logic [PRODUCT_BITS-1:0] b;
        logic [PRODUCT_BITS-1:0] c;

        assign a = tree[k][3 * g];
        assign b = tree[k][3 * g + 1];
        assign c = tree[k][3 * g + 2];
        assign tree[k + 1][2 * g] = a ^ b ^ c;
        assign tree[k + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign tree[k + 1][2 * (COUNT / 3) + r] = tree[k][3 * (COUNT / 3) + r];
      end

      for (genvar u = NEXT; u < ROWS; u++) begin : g_unused
        assign tree[k + 1][u] = '0;
      end
    end

    logic [1:0][PRODUCT_BITS-1:0] pair;
    logic [SHIFT_BITS-1:0] pair_shift;
    logic [PRODUCT_BITS-1:0] product;
    logic [SHIFT_BITS-1:0] product_shift;

    always_ff @(posedge pair_clk) begin
      if (lane_valid) begin
        pair <= {tree[LEVELS][1], tree[LEVELS][0]};
        pair_shift <= held_setting[l][SETTING_BITS-1:SCALE_BITS];
      end
    end

    // scale, carry-propagate add
    always_ff @(posedge product_clk) begin
      if (pair_valid) begin
        product <= pair[0] + pair[1];
        product_shift <= pair_shift;
      end
    end

    // shift and range check
    // The product is doubled before the shift by s, so that the later add of
    // the rounding bit and shift by one give round half up for every s, and
    // p itself for s = 0. Ten bits of the doubled quotient decide saturation.
    assign shifted = $signed({product, 1'b0}) >>> product_shift;

    always_ff @(posedge shift_clk) begin
      if (product_valid) begin
        kept <= shifted[KEPT_BITS-1:0];
        above <= ~shifted[SHIFTED_BITS-1] & (|shifted[SHIFTED_BITS-2:KEPT_BITS-1]);
        below <= shifted[SHIFTED_BITS-1] & ~(&shifted[SHIFTED_BITS-2:KEPT_BITS-1]);
        round_up <= |product_shift;
      end
    end

    // round, saturate, relu
    assign quotient = KEPT_BITS'(((KEPT_BITS + 1)'($signed(kept)) + (KEPT_BITS + 1)'(round_up)) >> 1);

    always_comb begin
      if (above) begin
        result = 8'd127;
      end else if (below) begin
        result = 8'h80;
      end else if ($signed(quotient) > 127) begin
        result = 8'd127;
      end else if ($signed(quotient) < -128) begin
        result = 8'h80;
      end else begin
        result = quotient[7:0];
      end
      if (kept_relu && result[7]) begin
        result = 8'd0;
      end
    end

    assign lane_result[l] = result;
  end

  // output register, one group of channels per round
  for (genvar r = 0; r < ROUNDS; r++) begin : g_result
    logic load;
    logic result_clk;
    logic [8*LANES-1:0] group;

    assign load = kept_valid & kept_round[r];

    sce_clock_gate u_result_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(load),
      .test_enable(scan_en),
      .gclk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (load) begin
        group <= lane_result;
      end
    end

    assign result_data[8 * LANES * r +: 8 * LANES] = group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      result_valid <= kept_valid & kept_round[ROUNDS-1];
      swap_done <= kept_swap;
    end
  end

endmodule
