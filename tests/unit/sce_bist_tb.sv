`timescale 1ns / 1ps

module sce_bist_tb;
  import sce_pkg::*;

  localparam int MARCH_OPS = 2560;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic core_rst_n;
  logic tap_rst_n;

  // request flop and select field, as left by the tap
  logic run = 1'b0;
  logic [15:0] sel = 16'h0000;

  logic done;
  logic [15:0] fail;
  logic bist_request;
  logic bist_busy;
  logic ingress_closed;
  logic ring_empty = 1'b1;
  logic mapgen_idle = 1'b1;
  logic gather_idle = 1'b1;
  logic result_empty = 1'b1;
  logic ring_clear;
  logic bist_en;
  logic [7:0] bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic [127:0] bist_rdata_key;
  logic [511:0] bist_rdata_feature;
  logic [3:0] part_start;
  logic [7:0] part_sel;
  logic [3:0] part_done;
  logic [7:0] part_fail;

  // test clock and the tap's done synchronizer
  logic tck = 1'b0;
  logic done_sync;

  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;
  always #10 tck = ~tck;

  sce_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  sce_reset_sync u_tap_reset_sync (
    .clk(clk),
    .async_rst_n(trst_n),
    .rst_n(tap_rst_n)
  );

  sce_sync u_done_sync (
    .clk(tck),
    .async_in(done),
    .sync_out(done_sync)
  );

  sce_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .tap_rst_n(tap_rst_n),
    .run(run),
    .sel(sel),
    .done(done),
    .fail(fail),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .ingress_closed(ingress_closed),
    .ring_empty(ring_empty),
    .mapgen_idle(mapgen_idle),
    .gather_idle(gather_idle),
    .result_empty(result_empty),
    .ring_clear(ring_clear),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_rdata_key(bist_rdata_key),
    .bist_rdata_feature(bist_rdata_feature),
    .part_start(part_start),
    .part_sel(part_sel),
    .part_done(part_done),
    .part_fail(part_fail)
  );

  // only the first failures are printed
  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: got %h, expected %h at %0t", name, got, expected, $time);
      end
    end
  endtask

  task automatic error(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s at %0t", message, $time);
    end
  endtask

  // ingress: closes some cycles after the request (an open list), opens when busy falls
  int close_delay = 0;
  int close_count = 0;
  logic close_pending = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_closed <= 1'b0;
      close_pending <= 1'b0;
    end else if (bist_request) begin
      close_pending <= 1'b1;
      close_count <= close_delay;
    end else if (close_pending && close_count == 0) begin
      ingress_closed <= 1'b1;
      close_pending <= 1'b0;
    end else if (close_pending) begin
      close_count <= close_count - 1;
    end else if (!bist_busy) begin
      ingress_closed <= 1'b0;
    end
  end

  logic drained_now;
  assign drained_now = ingress_closed & ring_empty & mapgen_idle & gather_idle & result_empty;

  // top sram banks: [3:0] coordinate, [7:4] feature
  logic [31:0] key_memory [4][256];
  logic [127:0] feature_memory [4][256];
  logic [31:0] key_initial [4][256];
  logic [127:0] feature_initial [4][256];

  // stuck-at cell and a one-shot read corruption
  logic stuck_enable [8];
  int stuck_addr [8];
  int stuck_bit [8];
  logic stuck_value [8];
  int flip_bank = -1;
  int flip_op = -1;
  int op_index = 0;

  function automatic logic [127:0] apply_faults(input int bank, input int addr, input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (stuck_enable[bank] && stuck_addr[bank] == addr) begin
      result[stuck_bit[bank]] = stuck_value[bank];
    end
    if (flip_bank == bank && flip_op == op_index) begin
      result[0] = ~result[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    logic [127:0] word;
    for (int b = 0; b < 4; b++) begin
      if (bist_en && bist_ce[b]) begin
        word = apply_faults(b, int'(bist_addr), {96'b0, key_memory[b][bist_addr]});
        bist_rdata_key[32*b+:32] <= word[31:0];
        if (bist_we) begin
          key_memory[b][bist_addr] <= {32{bist_wbit}};
        end
      end else begin
        bist_rdata_key[32*b+:32] <= 'x;
      end
      if (bist_en && bist_ce[4+b]) begin
        word = apply_faults(4 + b, int'(bist_addr), feature_memory[b][bist_addr]);
        bist_rdata_feature[128*b+:128] <= word;
        if (bist_we) begin
          feature_memory[b][bist_addr] <= {128{bist_wbit}};
        end
      end else begin
        bist_rdata_feature[128*b+:128] <= 'x;
      end
    end
  end

  // march c- reference, checked operation by operation
  logic [9:0] march_ops [$];

  function automatic logic [9:0] march_op(input logic we, input int addr, input logic wbit);
    return {we, wbit, 8'(addr)};
  endfunction

  task automatic build_march();
    march_ops.delete();
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back(march_op(1'b1, a, 1'b0));
    end
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back(march_op(1'b0, a, 1'b0));
      march_ops.push_back(march_op(1'b1, a, 1'b1));
    end
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back(march_op(1'b0, a, 1'b0));
      march_ops.push_back(march_op(1'b1, a, 1'b0));
    end
    for (int a = 255; a >= 0; a--) begin
      march_ops.push_back(march_op(1'b0, a, 1'b0));
      march_ops.push_back(march_op(1'b1, a, 1'b1));
    end
    for (int a = 255; a >= 0; a--) begin
      march_ops.push_back(march_op(1'b0, a, 1'b0));
      march_ops.push_back(march_op(1'b1, a, 1'b0));
    end
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back(march_op(1'b0, a, 1'b0));
    end
  endtask

  // monitors
  int request_count = 0;
  int start_count = 0;
  int clear_count = 0;
  int run_cycles = 0;
  int drain_cycles = 0;
  logic [7:0] expected_ce = 8'h00;
  logic drained_seen = 1'b0;
  logic done_last = 1'b0;
  logic request_last = 1'b0;
  logic [15:0] fail_last = 16'h0000;
  logic [15:0] fail_expected = 16'h0000;
  logic fail_check = 1'b0;

  always_ff @(posedge clk) begin
    logic [9:0] expected_op;
    request_last <= bist_request;
    done_last <= done;
    fail_last <= fail;
    if (bist_request) begin
      request_count <= request_count + 1;
      if (request_last) begin
        error("bist_request longer than one cycle");
      end
    end
    if (ring_clear) begin
      clear_count <= clear_count + 1;
      if (!bist_busy) begin
        error("ring_clear outside a run");
      end
    end
    if (bist_busy && !drained_now) begin
      drain_cycles <= drain_cycles + 1;
    end
    // the drain counts only once the ingress has seen the request
    if (bist_request) begin
      drained_seen <= 1'b0;
    end else if (drained_now) begin
      drained_seen <= 1'b1;
    end
    if (bist_en) begin
      run_cycles <= run_cycles + 1;
      if (!drained_seen) begin
        error("sram access before the drain");
      end
    end
    if (bist_en && bist_ce != 8'h00) begin
      if (bist_ce != expected_ce) begin
        error($sformatf("bist_ce %h, expected %h", bist_ce, expected_ce));
      end
      if (march_ops.size() == 0) begin
        error("march operation beyond the sequence");
      end else begin
        expected_op = march_ops.pop_front();
        if (bist_we !== expected_op[9] || bist_addr !== expected_op[7:0] || (bist_we && bist_wbit !== expected_op[8])) begin
          error($sformatf("march op %0d: we %b addr %h wbit %b, expected %h", op_index, bist_we, bist_addr, bist_wbit, expected_op));
        end
      end
      op_index <= op_index + 1;
    end
    if (!bist_en && bist_ce != 8'h00) begin
      error("bist_ce without bist_en");
    end
    if (done && !done_last && core_rst_n) begin
      if (fail !== fail_last) begin
        error("fail changed in the cycle that done rose");
      end
      if (fail_check) begin
        check("fail at done", 32'(fail), 32'(fail_expected));
      end
    end
    if (done && done_last && fail !== fail_last) begin
      error("fail changed while done was high");
    end
  end

  // status capture, as the tap takes it at each rising edge of tck
  logic status_watch = 1'b0;
  logic [15:0] status_fail = 16'h0000;
  int stale_reads = 0;

  always @(posedge tck) begin
    if (status_watch && done_sync) begin
      if (!done) begin
        stale_reads++;
      end
      if (fail !== status_fail) begin
        error($sformatf("status capture: done 1 with fail %h, expected %h", fail, status_fail));
      end
    end
  end

  // partition engines
  int part_length [4] = '{700, 700, 700, 700};
  int part_fall_delay = 1;
  logic [1:0] part_fault [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  logic [3:0] part_running = 4'h0;
  int part_count [4];
  logic [1:0] part_sel_q [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        part_running[p] <= 1'b0;
        part_done[p] <= 1'b0;
        part_fail[2*p+:2] <= 2'b00;
      end else if (part_start[p]) begin
        if (part_running[p]) begin
          error($sformatf("partition %0d started while running", p));
        end
        if (part_sel[2*p+:2] == 2'b00) begin
          error($sformatf("partition %0d started with nothing selected", p));
        end
        part_running[p] <= 1'b1;
        part_count[p] <= 0;
        part_sel_q[p] <= part_sel[2*p+:2];
        if (part_fall_delay == 0) begin
          part_done[p] <= 1'b0;
        end
      end else if (part_running[p]) begin
        part_count[p] <= part_count[p] + 1;
        if (part_count[p] + 1 == part_fall_delay) begin
          part_done[p] <= 1'b0;
        end
        if (part_count[p] + 2 == part_length[p]) begin
          part_fail[2*p+:2] <= part_fault[p] & part_sel_q[p];
        end
        if (part_count[p] + 1 == part_length[p]) begin
          part_done[p] <= 1'b1;
          part_running[p] <= 1'b0;
        end
      end
    end
    start_count <= start_count + $countones(part_start);
  end

  // helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic fill_memories();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        key_memory[b][a] = $urandom();
        feature_memory[b][a] = {$urandom(), $urandom(), $urandom(), $urandom()};
        key_initial[b][a] = key_memory[b][a];
        feature_initial[b][a] = feature_memory[b][a];
      end
    end
  endtask

  task automatic clear_faults();
    for (int b = 0; b < 8; b++) begin
      stuck_enable[b] = 1'b0;
    end
    flip_bank = -1;
    flip_op = -1;
    for (int p = 0; p < 4; p++) begin
      part_fault[p] = 2'b00;
    end
  endtask

  task automatic expect_run(input logic [15:0] select);
    build_march();
    expected_ce = select[7:0];
    op_index = 0;
    run_cycles = 0;
    drain_cycles = 0;
  endtask

  // the tap raises run and sets the select in the same tck edge
  task automatic write_request(input logic [15:0] select);
    #0.37;
    sel = select;
    run = 1'b1;
  endtask

  task automatic take_back();
    #0.29;
    run = 1'b0;
  endtask

  task automatic wait_request(input int requests);
    int waited;
    waited = 0;
    while (request_count == requests && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    #0.1;
  endtask

  task automatic wait_done(input int limit, output int taken);
    taken = 0;
    while (!done && taken < limit) begin
      @(posedge clk);
      taken++;
    end
    #0.1;
  endtask

  task automatic check_memories(input string name, input logic [15:0] select);
    int wrong;
    wrong = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (select[b] && key_memory[b][a] !== 32'h0) begin
          wrong++;
        end
        if (!select[b] && key_memory[b][a] !== key_initial[b][a]) begin
          wrong++;
        end
        if (select[4+b] && feature_memory[b][a] !== 128'h0) begin
          wrong++;
        end
        if (!select[4+b] && feature_memory[b][a] !== feature_initial[b][a]) begin
          wrong++;
        end
      end
    end
    check(name, 32'(wrong), 32'h0);
  endtask

  task automatic full_run(input string name, input logic [15:0] select, input logic [15:0] expected, output int taken);
    int requests;
    int clears;
    requests = request_count;
    clears = clear_count;
    fail_expected = expected;
    fail_check = 1'b1;
    expect_run(select);
    write_request(select);
    wait_request(requests);
    wait_done(20000, taken);
    check({name, ": done"}, 32'(done), 32'h1);
    check({name, ": fail"}, 32'(fail), 32'(expected));
    check({name, ": one request"}, 32'(request_count - requests), 32'h1);
    cycles(2);
    check({name, ": one ring clear"}, 32'(clear_count - clears), 32'h1);
    check({name, ": busy low after the run"}, 32'(bist_busy), 32'h0);
    if (select[7:0] != 8'h00) begin
      check({name, ": every march operation"}, 32'(march_ops.size()), 32'h0);
    end
    check_memories({name, ": sram contents"}, select);
    take_back();
    cycles(4);
  endtask

  int taken;
  int requests;
  int starts;

  initial begin
    clear_faults();
    fill_memories();

    // request flop at 1 with tck stopped; tap_trst_n released after rst_n
    run = 1'b1;
    sel = 16'hFFFF;
    cycles(5);
    rst_n = 1'b1;
    cycles(20);
    trst_n = 1'b1;
    cycles(300);
    check("power-up with run high: no request", 32'(request_count), 32'h0);
    check("power-up with run high: not busy", 32'(bist_busy), 32'h0);
    check("power-up with run high: done low", 32'(done), 32'h0);

    // full run, slow drain, partitions shorter than the march
    take_back();
    cycles(4);
    close_delay = 25;
    mapgen_idle = 1'b0;
    fork
      begin
        wait (bist_request);
        cycles(60);
        mapgen_idle = 1'b1;
      end
    join_none
    full_run("all srams", 16'hFFFF, 16'h0000, taken);
    check("drain wait held the run", 32'(drain_cycles >= 60), 32'h1);
    $display("full run: %0d cycles from request to done, %0d with the srams", taken, run_cycles);
    close_delay = 0;

    // stuck-at faults; an unselected faulty bank is not reported
    fill_memories();
    stuck_enable[2] = 1'b1;
    stuck_addr[2] = 77;
    stuck_bit[2] = 5;
    stuck_value[2] = 1'b1;
    stuck_enable[5] = 1'b1;
    stuck_addr[5] = 200;
    stuck_bit[5] = 100;
    stuck_value[5] = 1'b0;
    stuck_enable[3] = 1'b1;
    stuck_addr[3] = 3;
    stuck_bit[3] = 31;
    stuck_value[3] = 1'b0;
    part_fault[0] = 2'b11;
    part_fault[2] = 2'b10;
    part_length = '{3000, 3100, 3200, 3300};
    full_run("stuck-at faults", 16'hFCF7, 16'h2024, taken);
    $display("faulty run with slow partitions: %0d cycles", taken);
    clear_faults();
    part_length = '{700, 700, 700, 700};

    // a fault on the last read of the march only
    fill_memories();
    flip_bank = 7;
    flip_op = MARCH_OPS - 1;
    full_run("fault on the last read", 16'h00FF, 16'h0080, taken);
    clear_faults();

    // partitions only, done still high from the last run and slow to fall
    fill_memories();
    part_fall_delay = 5;
    starts = start_count;
    full_run("partition 1 only", 16'h0C00, 16'h0000, taken);
    check("partition 1 only: one start", 32'(start_count - starts), 32'h1);
    check("partition 1 only: waited for the engine", 32'(taken >= 700), 32'h1);
    part_fault[3] = 2'b01;
    full_run("partition 3, one sram", 16'h4000, 16'h4000, taken);
    clear_faults();
    part_fall_delay = 1;

    // empty select ends at once
    fill_memories();
    starts = start_count;
    full_run("empty select", 16'h0000, 16'h0000, taken);
    check("empty select: ends at once", 32'(taken <= 16), 32'h1);
    check("empty select: no partition start", 32'(start_count - starts), 32'h0);
    $display("empty select: %0d cycles from request to done", taken);

    // short tap reset during a run with tck stopped: the run ends, no new one
    fill_memories();
    requests = request_count;
    fail_check = 1'b0;
    expect_run(16'h000F);
    write_request(16'h000F);
    wait_request(requests);
    cycles(400);
    trst_n = 1'b0;
    cycles(3);
    trst_n = 1'b1;
    wait_done(20000, taken);
    check("tap reset in a run: run completes", 32'(done), 32'h1);
    check("tap reset in a run: fail", 32'(fail), 32'h0);
    cycles(3000);
    check("tap reset in a run: no new run", 32'(request_count - requests), 32'h1);
    check("tap reset in a run: done kept", 32'(done), 32'h1);

    // the tap reset also drops run when tck runs: armed, but nothing until a new write
    trst_n = 1'b0;
    cycles(2);
    take_back();
    cycles(3);
    trst_n = 1'b1;
    cycles(100);
    check("tap reset with run dropped: no run", 32'(request_count - requests), 32'h1);
    fill_memories();
    full_run("request after tap reset", 16'h0011, 16'h0000, taken);

    // core reset in a run with the request held high: abandoned, no new run
    requests = request_count;
    fail_check = 1'b0;
    expect_run(16'h00F0);
    write_request(16'h00F0);
    cycles(1000);
    rst_n = 1'b0;
    cycles(4);
    check("core reset: busy low", 32'(bist_busy), 32'h0);
    check("core reset: sram access off", 32'(bist_en), 32'h0);
    rst_n = 1'b1;
    cycles(4000);
    check("core reset: done stays low", 32'(done), 32'h0);
    check("core reset: no new run", 32'(request_count - requests), 32'h1);
    take_back();
    cycles(4);
    fill_memories();
    full_run("request after core reset", 16'h00F0, 16'h0000, taken);

    // core reset while armed, request raised during the reset: no run
    requests = request_count;
    cycles(10);
    rst_n = 1'b0;
    cycles(3);
    write_request(16'h0001);
    cycles(3);
    rst_n = 1'b1;
    cycles(200);
    check("request raised in core reset: no run", 32'(request_count - requests), 32'h0);
    take_back();
    cycles(10);

    // armed, then a request that arrives while tap_trst_n is asserted: forced low
    trst_n = 1'b0;
    cycles(4);
    write_request(16'h0001);
    cycles(10);
    take_back();
    cycles(4);
    trst_n = 1'b1;
    cycles(200);
    check("request during tap reset: no run", 32'(request_count - requests), 32'h0);

    // a low request seen only during tap reset does not arm
    rst_n = 1'b0;
    trst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(10);
    #0.37;
    trst_n = 1'b1;
    run = 1'b1;
    cycles(200);
    check("request rising with the tap reset release: no run", 32'(request_count - requests), 32'h0);
    take_back();
    cycles(4);
    fill_memories();
    full_run("request after the reset cases", 16'h0002, 16'h0000, taken);

    // request edge during a run waits for its end
    fill_memories();
    requests = request_count;
    fail_check = 1'b0;
    expect_run(16'h0001);
    write_request(16'h0001);
    cycles(200);
    take_back();
    cycles(10);
    write_request(16'h0001);
    wait_done(20000, taken);
    check("second request: first run done", 32'(done), 32'h1);
    check("second request: waits", 32'(request_count - requests), 32'h1);
    expect_run(16'h0001);
    cycles(5);
    check("second request: taken after the first", 32'(request_count - requests), 32'h2);
    check("second request: done cleared", 32'(done), 32'h0);
    wait_done(20000, taken);
    check("second request: done", 32'(done), 32'h1);
    take_back();
    cycles(4);

    // the select is sampled when the request is taken
    fill_memories();
    fail_check = 1'b1;
    fail_expected = 16'h0000;
    requests = request_count;
    expect_run(16'h0022);
    write_request(16'h0022);
    wait_request(requests);
    sel = 16'h00FF;
    wait_done(20000, taken);
    check("select sampled once", 32'(march_ops.size()), 32'h0);
    check_memories("select sampled once: sram contents", 16'h0022);
    take_back();
    cycles(4);

    // core reset at several leads before a status capture: done falls, the
    // fail bits of the run that set it stay
    status_watch = 1'b1;
    for (int lead = 4; lead < 40; lead += 12) begin
      fill_memories();
      for (int b = 4; b < 8; b++) begin
        stuck_enable[b] = 1'b1;
        stuck_addr[b] = 0;
        stuck_bit[b] = 9;
        stuck_value[b] = 1'b1;
      end
      status_fail = 16'h00F0;
      full_run("feature banks stuck", 16'h00F0, 16'h00F0, taken);
      clear_faults();
      repeat (3) @(posedge tck);
      check("status before the core reset: done", 32'(done_sync), 32'h1);
      stale_reads = 0;
      @(posedge tck);
      #(40 - lead);
      rst_n = 1'b0;
      cycles(20);
      check("core reset before a capture: done low", 32'(done), 32'h0);
      check("core reset before a capture: fail kept", 32'(fail), 32'h00F0);
      check("core reset before a capture: done read after it fell", 32'(stale_reads > 0), 32'h1);
      rst_n = 1'b1;
      cycles(100);
      check("core reset before a capture: done stays low", 32'(done), 32'h0);
      check("core reset before a capture: fail after the release", 32'(fail), 32'h00F0);
    end
    status_watch = 1'b0;

    $display("sce_bist_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL timeout");
    $display("sce_bist_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
