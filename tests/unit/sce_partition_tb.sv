`timescale 1ns/1ps

module sce_partition_tb;
  import sce_pkg::*;
  import sce_fault_pkg::*;

  localparam int PHASES = MATCH_CYCLES;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bcast_match_valid = 1'b0;
  logic [4:0] bcast_match_offset = '0;
  logic bcast_match_first = 1'b0;
  logic bcast_match_last = 1'b0;
  logic [127:0] bcast_data = '0;
  logic bcast_cfg_valid = 1'b0;
  logic [1:0] bcast_cfg_type = '0;
  logic [6:0] bcast_cfg_addr = '0;
  logic part_res_valid;
  logic [31:0] part_res_data;
  logic part_res_swap_done;
  logic bist_start = 1'b0;
  logic [1:0] bist_sel = '0;
  logic bist_done;
  logic [1:0] bist_fail;
  logic [1:0] scan_out;

  always #0.5 clk = ~clk;

  sce_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_match_valid(bcast_match_valid),
    .bcast_match_offset(bcast_match_offset),
    .bcast_match_first(bcast_match_first),
    .bcast_match_last(bcast_match_last),
    .bcast_data(bcast_data),
    .bcast_cfg_valid(bcast_cfg_valid),
    .bcast_cfg_type(bcast_cfg_type),
    .bcast_cfg_addr(bcast_cfg_addr),
    .part_res_valid(part_res_valid),
    .part_res_data(part_res_data),
    .part_res_swap_done(part_res_swap_done),
    .bist_start(bist_start),
    .bist_sel(bist_sel),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // reference state
  logic [255:0] bank_model [2][64];
  int current_model;
  logic [21:0] next_setting [4];
  logic [21:0] current_setting [4];
  bit next_relu;
  bit current_relu;
  bit half0_pending;
  int half0_word;
  logic [127:0] half0_data;
  longint center_acc [4];

  // checking
  longint reset_slot = -1;
  bit list_aborted = 1'b0;
  bit swap_outstanding = 1'b0;
  logic [31:0] expected_data [$];
  longint expected_slot [$];
  longint swap_slot [$];
  longint slot = 0;
  longint last_match_slot = -1000;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  int swaps_checked = 0;
  int result_latency = -1;
  int swap_latency = -1;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR in cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs are sampled at the falling edge and inputs change just after the
  // rising edge, so the bench never races the design's flops.
  always @(negedge clk) begin
    if (rst_n && (^{part_res_valid, part_res_swap_done, bist_done, bist_fail, scan_out}) === 1'bx) begin
      fail_check("control output unknown");
    end
    if (part_res_valid) begin
      if (expected_data.size() == 0) begin
        fail_check("result with none expected");
      end else begin
        logic [31:0] expected;
        longint issued;
        expected = expected_data.pop_front();
        issued = expected_slot.pop_front();
        checks++;
        if (part_res_data !== expected) begin
          fail_check($sformatf("result %h, expected %h", part_res_data, expected));
        end
        if (result_latency < 0) begin
          result_latency = int'(cycle - issued);
        end else if (result_latency != int'(cycle - issued)) begin
          fail_check($sformatf("result latency %0d, earlier %0d", cycle - issued, result_latency));
        end
      end
    end
    if (part_res_swap_done) begin
      if (swap_slot.size() == 0) begin
        fail_check("swap done with no swap outstanding");
      end else begin
        longint issued;
        issued = swap_slot.pop_front();
        swaps_checked++;
        swap_outstanding = 1'b0;
        if (swap_latency < 0) begin
          swap_latency = int'(cycle - issued);
        end else if (swap_latency != int'(cycle - issued)) begin
          fail_check($sformatf("swap latency %0d, earlier %0d", cycle - issued, swap_latency));
        end
      end
    end
    if (!rst_n) begin
      expected_data.delete();
      expected_slot.delete();
      swap_slot.delete();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // reference arithmetic
  function automatic logic [7:0] requantize(input longint acc, input logic [21:0] setting, input bit relu);
    longint scale;
    longint product;
    longint quotient;
    int shift;
    scale = longint'(setting[15:0]);
    shift = int'(setting[21:16]);
    product = acc * scale;
    if (shift == 0) begin
      quotient = product;
    end else begin
      quotient = (product + (longint'(1) <<< (shift - 1))) >>> shift;
    end
    if (quotient > 127) begin
      quotient = 127;
    end
    if (quotient < -128) begin
      quotient = -128;
    end
    if (relu && quotient < 0) begin
      quotient = 0;
    end
    return quotient[7:0];
  endfunction

  // broadcast slots
  task automatic next_slot();
    @(posedge clk);
    #0.1;
    slot = cycle;
  endtask

  task automatic send_idle();
    next_slot();
    bcast_match_valid = 1'b0;
    bcast_cfg_valid = 1'b0;
  endtask

  task automatic send_match(input int offset, input bit first, input bit last, input logic [127:0] features, input int extra_gap = 0);
    while (slot + 1 - last_match_slot < PHASES + extra_gap) begin
      send_idle();
    end
    if (reset_slot >= 0 && slot >= reset_slot) begin
      reset_slot = -1;
      list_aborted = 1'b1;
      apply_reset(3);
      return;
    end
    next_slot();
    last_match_slot = slot;
    bcast_match_valid = 1'b1;
    bcast_match_offset = 5'(offset);
    bcast_match_first = first;
    bcast_match_last = last;
    bcast_data = features;
    bcast_cfg_valid = 1'b0;
    if (first) begin
      for (int j = 0; j < 4; j++) begin
        center_acc[j] = 0;
      end
    end
    for (int h = 0; h < 2; h++) begin
      logic [255:0] word;
      word = bank_model[current_model][2 * offset + h];
      for (int j = 0; j < 4; j++) begin
        for (int m = 0; m < 8; m++) begin
          center_acc[j] += longint'($signed(word[8 * (8 * j + m) +: 8])) * longint'($signed(features[8 * (8 * h + m) +: 8]));
        end
      end
    end
    if (last) begin
      logic [31:0] expected;
      for (int j = 0; j < 4; j++) begin
        expected[8 * j +: 8] = requantize(center_acc[j], current_setting[j], current_relu);
      end
      expected_data.push_back(expected);
      expected_slot.push_back(slot);
    end
  endtask

  // Like the gather, hold every configuration item from a swap until the
  // partition reports it done.
  task automatic send_cfg(input logic [1:0] kind, input logic [6:0] addr, input logic [127:0] payload);
    while (swap_outstanding) begin
      send_idle();
    end
    next_slot();
    bcast_match_valid = 1'b0;
    bcast_cfg_valid = 1'b1;
    bcast_cfg_type = kind;
    bcast_cfg_addr = addr;
    bcast_data = payload;
    case (kind)
      CFG_WEIGHT: begin
        if (!addr[0]) begin
          half0_pending = 1'b1;
          half0_word = int'(addr[6:1]);
          half0_data = payload;
        end else if (half0_pending && half0_word == int'(addr[6:1])) begin
          bank_model[1 - current_model][half0_word] = {payload, half0_data};
          half0_pending = 1'b0;
        end
      end
      CFG_REQUANT: begin
        next_setting[addr[1:0]] = payload[21:0];
      end
      CFG_LAYER: begin
        next_relu = payload[0];
      end
      default: begin
        current_model = 1 - current_model;
        for (int j = 0; j < 4; j++) begin
          current_setting[j] = next_setting[j];
        end
        current_relu = next_relu;
        swap_slot.push_back(slot);
        swap_outstanding = 1'b1;
      end
    endcase
  endtask

  task automatic send_swap();
    send_cfg(CFG_SWAP, 7'd0, '0);
  endtask

  // stimulus helpers
  function automatic logic [127:0] random_vector();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    if ($urandom_range(0, 15) == 0) begin
      value = {16{8'h80}};
    end
    return value;
  endfunction

  // Most settings keep a one-match center inside the INT8 range, so that a
  // wrong weight or scale shows in the result instead of saturating.
  function automatic logic [21:0] random_setting();
    logic [15:0] scale;
    logic [5:0] shift;
    scale = 16'($urandom_range(1, 65535));
    case ($urandom_range(0, 4))
      0: shift = 6'($urandom_range(0, 40));
      1: shift = 6'($urandom_range(30, 40));
      default: shift = 6'($clog2(scale) + $urandom_range(8, 12));
    endcase
    if ($urandom_range(0, 15) == 0) begin
      scale = 16'hffff;
    end
    return {shift, scale};
  endfunction

  // cfg items waiting for free slots between matches
  logic [1:0] pending_kind [$];
  logic [6:0] pending_addr [$];
  logic [127:0] pending_payload [$];

  task automatic queue_cfg(input logic [1:0] kind, input logic [6:0] addr, input logic [127:0] payload);
    pending_kind.push_back(kind);
    pending_addr.push_back(addr);
    pending_payload.push_back(payload);
  endtask

  task automatic queue_layer(input bit with_weights);
    if (with_weights) begin
      for (int w = 0; w < WEIGHT_WORDS; w++) begin
        queue_cfg(CFG_WEIGHT, {6'(w), 1'b0}, random_vector());
        queue_cfg(CFG_WEIGHT, {6'(w), 1'b1}, random_vector());
      end
    end
    for (int j = 0; j < 4; j++) begin
      queue_cfg(CFG_REQUANT, 7'(j), {106'd0, random_setting()});
    end
    queue_cfg(CFG_LAYER, 7'd0, {127'd0, 1'($urandom_range(0, 1))});
  endtask

  task automatic flush_cfg();
    while (pending_kind.size() > 0) begin
      send_cfg(pending_kind.pop_front(), pending_addr.pop_front(), pending_payload.pop_front());
    end
  endtask

  // Free slots between matches carry queued configuration, as the gather does.
  task automatic fill_gap(input int extra_gap);
    while (pending_kind.size() > 0 && !swap_outstanding && slot + 1 - last_match_slot < PHASES + extra_gap) begin
      send_cfg(pending_kind.pop_front(), pending_addr.pop_front(), pending_payload.pop_front());
    end
  endtask

  task automatic send_center(input int count, input bit sparse_gaps);
    int offsets [$];
    int chosen;
    int needed;
    needed = count;
    for (int k = 0; k < OFFSETS; k++) begin
      if ($urandom_range(0, OFFSETS - k - 1) < needed) begin
        offsets.push_back(k);
        needed--;
      end
    end
    for (int i = 0; i < count && !list_aborted; i++) begin
      int gap;
      gap = sparse_gaps ? $urandom_range(0, 3) : 0;
      fill_gap(gap);
      chosen = offsets[i];
      send_match(chosen, i == 0, i == count - 1, random_vector(), gap);
    end
  endtask

  task automatic send_list(input int centers, input int single_tail, input bit sparse_gaps);
    for (int c = 0; c < centers && !list_aborted; c++) begin
      int count;
      count = ($urandom_range(0, 3) == 0) ? OFFSETS : $urandom_range(1, OFFSETS);
      send_center(count, sparse_gaps);
    end
    for (int c = 0; c < single_tail && !list_aborted; c++) begin
      send_center(1, 1'b0);
    end
    list_aborted = 1'b0;
  endtask

  task automatic drain();
    for (int i = 0; i < 40; i++) begin
      send_idle();
    end
    if (expected_data.size() != 0 || swap_slot.size() != 0) begin
      fail_check($sformatf("%0d results and %0d swaps still outstanding", expected_data.size(), swap_slot.size()));
    end
  endtask

  task automatic apply_reset(input int cycles);
    next_slot();
    rst_n = 1'b0;
    bcast_match_valid = 1'b0;
    bcast_cfg_valid = 1'b0;
    for (int i = 1; i < cycles; i++) begin
      next_slot();
    end
    next_slot();
    rst_n = 1'b1;
    current_model = 0;
    for (int j = 0; j < 4; j++) begin
      next_setting[j] = '0;
      current_setting[j] = '0;
    end
    next_relu = 1'b0;
    current_relu = 1'b0;
    half0_pending = 1'b0;
    swap_outstanding = 1'b0;
    pending_kind.delete();
    pending_addr.delete();
    pending_payload.delete();
  endtask

  // swap right behind a list, then the next list at the earliest slot
  task automatic swap_after(input int delay);
    for (int i = 0; i < delay; i++) begin
      send_idle();
    end
    send_swap();
  endtask

  // bist
  int bist_cycles;

  task automatic run_bist(input logic [1:0] select, input logic [1:0] expected_fail);
    logic [1:0] fail_before;
    next_slot();
    bist_start = 1'b1;
    bist_sel = select;
    next_slot();
    bist_start = 1'b0;
    bist_cycles = 1;
    @(negedge clk);
    fail_before = bist_fail;
    while (bist_done !== 1'b1 && bist_cycles < 2000) begin
      fail_before = bist_fail;
      next_slot();
      @(negedge clk);
      bist_cycles++;
    end
    if (bist_done !== 1'b1) begin
      fail_check($sformatf("bist with select %b did not finish", select));
    end
    if (bist_fail !== fail_before) begin
      fail_check("bist fail changed in the cycle done rose");
    end
    if (bist_fail !== expected_fail) begin
      fail_check($sformatf("bist select %b fail %b, expected %b", select, bist_fail, expected_fail));
    end
    for (int i = 0; i < 5; i++) begin
      next_slot();
      @(negedge clk);
      if (bist_done !== 1'b1) begin
        fail_check("bist done fell before the next start");
      end
    end
  endtask

  task automatic check_banks_zero(input logic [1:0] select);
    for (int a = 0; a < 64; a++) begin
      if (select[0] && dut.u_weight_store.u_bank0.u_macro.mem[a] !== '0) begin
        fail_check($sformatf("bank 0 word %0d not zero after bist", a));
      end
      if (select[1] && dut.u_weight_store.u_bank1.u_macro.mem[a] !== '0) begin
        fail_check($sformatf("bank 1 word %0d not zero after bist", a));
      end
    end
  endtask

  task automatic clear_bank_model(input logic [1:0] select);
    for (int a = 0; a < 64; a++) begin
      if (select[0]) begin
        bank_model[0][a] = '0;
      end
      if (select[1]) begin
        bank_model[1][a] = '0;
      end
    end
  endtask

  // requantizer corners from a hand-checked table
  localparam int CORNERS = 20;
  logic [63:0] corner [CORNERS];

  task automatic run_corners();
    for (int c = 0; c < CORNERS; c++) begin
      corner[c] = '0;
    end
    $readmemh("tests/cases/partition/requant_corners.hex", corner);
    for (int c = 0; c < CORNERS; c++) begin
      if (corner[c] == '0 || (^corner[c]) === 1'bx) begin
        fail_check($sformatf("corner row %0d missing from the table", c));
      end
    end
    for (int c = 0; c < CORNERS; c += 4) begin
      logic [127:0] half0;
      logic [127:0] half1;
      logic [63:0] row;
      logic [7:0] feature;
      logic [31:0] model_result;
      bit relu;
      half0 = '0;
      half1 = '0;
      row = corner[c];
      feature = row[55:48];
      relu = row[16];
      for (int j = 0; j < 4; j++) begin
        row = corner[c + j];
        if (row[55:48] !== feature || row[16] !== relu) begin
          fail_check($sformatf("corner row %0d does not share its group's feature and relu", c + j));
        end
        if (j < 2) begin
          half0[64 * j +: 8] = row[63:56];
        end else begin
          half1[64 * (j - 2) +: 8] = row[63:56];
        end
        send_cfg(CFG_REQUANT, 7'(j), {106'd0, row[29:24], row[47:32]});
      end
      send_cfg(CFG_WEIGHT, 7'd0, half0);
      send_cfg(CFG_WEIGHT, 7'd1, half1);
      send_cfg(CFG_WEIGHT, 7'd2, '0);
      send_cfg(CFG_WEIGHT, 7'd3, '0);
      send_cfg(CFG_LAYER, 7'd0, {127'd0, relu});
      send_swap();
      send_match(0, 1'b1, 1'b1, {120'd0, feature});
      model_result = expected_data[expected_data.size() - 1];
      for (int j = 0; j < 4; j++) begin
        row = corner[c + j];
        if (model_result[8 * j +: 8] !== row[15:8]) begin
          fail_check($sformatf("corner row %0d: model gives %h, table %h", c + j, model_result[8 * j +: 8], row[15:8]));
        end
      end
    end
    drain();
  endtask

  // scenario
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    current_model = 0;
    for (int j = 0; j < 4; j++) begin
      next_setting[j] = '0;
      current_setting[j] = '0;
    end
    next_relu = 1'b0;
    current_relu = 1'b0;
    half0_pending = 1'b0;

    repeat (4) next_slot();
    next_slot();
    rst_n = 1'b1;

    // layer a, then lists whose next layer is loaded in their gaps; each list
    // ends with single-match centers and its swap 1, 2 or 16/C slots after the
    // last match
    queue_layer(1'b1);
    flush_cfg();
    send_swap();
    queue_layer(1'b1);
    send_list(30, 0, 1'b0);
    flush_cfg();
    send_list(0, 3, 1'b0);
    swap_after(0);
    queue_layer(1'b1);
    send_list(30, 0, 1'b1);
    flush_cfg();
    send_list(0, 2, 1'b0);
    swap_after(1);
    queue_layer(1'b1);
    send_list(20, 0, 1'b0);
    flush_cfg();
    send_list(0, 2, 1'b0);
    swap_after(PHASES - 1);
    send_list(20, 0, 1'b0);
    drain();
    $display("swap lists checked: %0d results, %0d swaps", checks, swaps_checked);

    // half-word rule
    queue_layer(1'b1);
    flush_cfg();
    send_cfg(CFG_WEIGHT, {6'd5, 1'b1}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd7, 1'b0}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd7, 1'b0}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd7, 1'b1}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd9, 1'b0}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd10, 1'b1}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd9, 1'b1}, random_vector());
    send_cfg(CFG_WEIGHT, {6'd9, 1'b1}, random_vector());
    send_swap();
    for (int k = 0; k < OFFSETS; k++) begin
      send_match(k, k == 0, k == OFFSETS - 1, random_vector());
    end
    for (int k = 2; k < 6; k++) begin
      send_match(k, 1'b1, 1'b1, random_vector());
    end
    drain();
    $display("half-word rule checked: %0d results", checks);

    run_corners();
    $display("requantizer corners checked: %0d results", checks);

    // core reset in mid-traffic with bank 1 current; every result is 0 until a
    // swap, and a swap of the settings alone makes bank 1 current again, whose
    // kept words the model still knows
    if (current_model == 0) begin
      queue_layer(1'b0);
      flush_cfg();
      send_swap();
    end
    queue_layer(1'b1);
    reset_slot = slot + 300;
    send_list(40, 0, 1'b0);
    if (reset_slot >= 0) begin
      fail_check("list ended before the core reset");
    end
    send_list(10, 2, 1'b0);
    drain();
    queue_layer(1'b0);
    flush_cfg();
    send_swap();
    send_list(8, 1, 1'b0);
    drain();
    queue_layer(1'b1);
    flush_cfg();
    send_swap();
    send_list(15, 1, 1'b1);
    drain();
    $display("core reset checked: %0d results", checks);

    // bist, clean and with a stuck bit
    run_bist(2'b11, 2'b00);
    $display("bist run of both banks took %0d cycles from start to done", bist_cycles);
    check_banks_zero(2'b11);
    clear_bank_model(2'b11);
    run_bist(2'b01, 2'b00);
    run_bist(2'b00, 2'b00);
    $display("bist with an empty select took %0d cycles", bist_cycles);
    sram_fault_addr = 37;
    sram_fault_bit = 201;
    sram_fault_enable = 1'b1;
    run_bist(2'b11, 2'b11);
    run_bist(2'b10, 2'b10);
    sram_fault_addr = 63;
    sram_fault_bit = 0;
    run_bist(2'b01, 2'b01);
    sram_fault_enable = 1'b0;

    // bist abandoned by a core reset
    next_slot();
    bist_start = 1'b1;
    bist_sel = 2'b11;
    next_slot();
    bist_start = 1'b0;
    repeat (100) next_slot();
    apply_reset(2);
    next_slot();
    @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 2'b00 || dut.u_bist.sram_en !== 1'b0) begin
      fail_check("bist not abandoned by the core reset");
    end
    repeat (700) next_slot();
    @(negedge clk);
    if (bist_done !== 1'b0) begin
      fail_check("bist done rose after an abandoned run");
    end
    run_bist(2'b11, 2'b00);
    check_banks_zero(2'b11);
    clear_bank_model(2'b11);

    // traffic again after bist
    queue_layer(1'b1);
    flush_cfg();
    send_swap();
    send_list(10, 1, 1'b0);
    drain();

    $display("result latency %0d cycles from the broadcast slot, swap done latency %0d", result_latency, swap_latency);
    $display("ic_per_cycle %0d, %0d results and %0d swaps checked", IC_PER_CYCLE, checks, swaps_checked);
    if (errors == 0 && checks > 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
