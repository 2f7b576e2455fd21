`timescale 1ns/1ps

module pekan_sce_tb;
  import sce_pkg::*;
  import sce_fault_pkg::sram_fault_enable;
  import sce_fault_pkg::sram_fault_low;
  import sce_fault_pkg::sram_fault_type;

  localparam int PROGRAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int TIMING_DEPTH = 4096;
  localparam int MAX_ERRORS = 10;
  localparam longint STALL_LIMIT = 40000;
  localparam int POLL_LIMIT = 60;
  localparam int WALK_STEPS = 40;
  localparam int MAX_CASES = 4;
  localparam real TCK_HALF_NS = 10.0;

  // throughput bounds, as multiples of 16/C cycles per match
  localparam real TARGET_RATIO_LIMIT = 1.01;
  // a list's span at C = 4: 1.01 times 16n/C for a held list, the sparse
  // bound for the rest. At C = 8 the schedule sized for C = 4 holds every
  // list to 4n a center, twice 16n/C (specification, Sizing parameter)
  localparam real SPAN_TARGET_LIMIT = (IC_PER_CYCLE == 8) ? 2.0 : TARGET_RATIO_LIMIT;
  localparam real SPAN_SPARSE_LIMIT = (IC_PER_CYCLE == 8) ? 2.0 : SPARSE_RATIO_LIMIT;
  localparam real SPARSE_RATIO_LIMIT = 1.05;

  // program operations, written by model/gen_cases.py
  localparam logic [7:0] OP_SEND = 8'h00;
  localparam logic [7:0] OP_WAIT_SENT = 8'h01;
  localparam logic [7:0] OP_DRAIN = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_READY = 8'h04;
  localparam logic [7:0] OP_LIMIT = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_TRST = 8'h07;
  localparam logic [7:0] OP_TRST_PULSE = 8'h08;
  localparam logic [7:0] OP_TCK = 8'h09;
  localparam logic [7:0] OP_TAP_IR = 8'h0A;
  localparam logic [7:0] OP_TAP_DR = 8'h0B;
  localparam logic [7:0] OP_TAP_POLL = 8'h0C;
  localparam logic [7:0] OP_CLOSED = 8'h0D;
  localparam logic [7:0] OP_SPAN = 8'h0E;
  localparam logic [7:0] OP_FIGURE = 8'h0F;
  localparam logic [7:0] OP_FAULT = 8'h10;
  localparam logic [7:0] OP_WATCHDOG = 8'h11;
  localparam logic [7:0] OP_TAP_WALK = 8'h12;
  localparam logic [7:0] OP_TIMING = 8'h13;
  localparam logic [7:0] OP_TCK_HOLD = 8'h14;
  localparam logic [7:0] OP_STATUS_RESET = 8'h15;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_SCARCE = 3;

  // timing reference entries, written by model/gen_cases.py
  localparam logic [3:0] TIMING_ACCEPT = 4'h1;
  localparam logic [3:0] TIMING_RESULT = 4'h2;

  // queued packet: {program line, idle cycles, packet}
  typedef logic [215:0] send_item_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vox_in_valid = 1'b0;
  logic [159:0] vox_in_data = '0;
  logic vox_in_ready;
  logic res_out_valid;
  logic [159:0] res_out_data;
  logic res_out_ready = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b0;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  pekan_sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .vox_in_valid(vox_in_valid),
    .vox_in_data(vox_in_data),
    .vox_in_ready(vox_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_trst_n(tap_trst_n),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real period_ns = 0.941;
  logic [191:0] program_memory [PROGRAM_DEPTH];
  logic [163:0] expect_memory [EXPECT_DEPTH];
  longint accept_edge [PROGRAM_DEPTH];
  longint receive_edge [EXPECT_DEPTH];
  logic [63:0] timing_memory [TIMING_DEPTH];
  longint release_edge = 0;

  longint cycle = 0;
  longint case_start = 0;
  longint last_progress = 0;
  longint watchdog_limit = 100000;
  int error_count = 0;
  int unsigned received = 0;
  int unsigned result_limit = '1;
  int unsigned expected_total = 0;
  int program_line = 0;

  // clocks

  initial begin : core_clock
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  bit tck_running = 1'b1;

  // stopping leaves tck low
  initial begin : test_clock
    forever begin
      #(TCK_HALF_NS);
      if (tck_running || tap_tck) begin
        tap_tck = ~tap_tck;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reporting

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic fail_now(input string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - case_start > watchdog_limit) begin
      fail_now($sformatf("watchdog: run exceeded %0d cycles at program line %0d", watchdog_limit, program_line));
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail_now($sformatf("watchdog: no transfer or test port activity for %0d cycles at program line %0d",
                         STALL_LIMIT, program_line));
    end
  end

  // input stream

  send_item_t send_queue [$];
  send_item_t current_item;
  bit offering = 1'b0;
  bit flush_request = 1'b0;
  int unsigned idle_left = 0;
  int unsigned accepted_count = 0;
  logic ready_seen = 1'b0;

  // a weight half 1 reaches a partition only when the ingress's half0_valid
  // and half0_word match it, and both sides clear on the same core reset, so
  // half0_pending in sce_weight_store is always set when a half 1 arrives and
  // no run can see it stuck high
  always @(posedge clk) begin : input_driver
    if (vox_in_valid && ready_seen) begin
      accept_edge[current_item[215:184]] = cycle + 1;
      accepted_count++;
      offering = 1'b0;
      last_progress = cycle;
    end
    if (flush_request) begin
      send_queue.delete();
      offering = 1'b0;
      flush_request = 1'b0;
    end
    if (!offering && send_queue.size() > 0) begin
      current_item = send_queue.pop_front();
      idle_left = 32'(current_item[183:160]);
      offering = 1'b1;
    end
    if (offering && idle_left > 0) begin
      idle_left--;
      vox_in_valid <= 1'b0;
    end else if (offering) begin
      vox_in_valid <= 1'b1;
      vox_in_data <= current_item[159:0];
    end else begin
      vox_in_valid <= 1'b0;
    end
  end

  // result stream

  int ready_mode = READY_HIGH;
  logic [31:0] ready_state = 32'h1;
  int unsigned stall_left = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) begin : ready_driver
    ready_state = next_random(ready_state);
    case (ready_mode)
      READY_RANDOM: begin
        res_out_ready <= ready_state[7];
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          res_out_ready <= 1'b0;
        end else if (ready_state[7:0] == 8'd0) begin
          stall_left = 64 + int'(ready_state[16:8]);
          res_out_ready <= 1'b0;
        end else begin
          res_out_ready <= ready_state[20:18] > 3'd2;
        end
      end
      READY_SCARCE: begin
        res_out_ready <= ready_state[13:8] == 6'd0;
      end
      default: begin
        res_out_ready <= 1'b1;
      end
    endcase
  end

  bit hold_pending = 1'b0;
  logic [159:0] held_data;
  bit reset_guard = 1'b1;
  bit expect_quiet = 1'b0;
  bit outputs_known = 1'b0;

  task automatic check_result(input logic [159:0] data);
    logic [163:0] entry;
    logic [159:0] mask;
    if (received >= result_limit || received >= expected_total || received >= EXPECT_DEPTH) begin
      fail($sformatf("unexpected result %0d: %h", received, data));
      received++;
      return;
    end
    entry = expect_memory[received];
    mask = entry[160] ? {32'hFFFF_FFFF, 128'h0} : '1;
    if ((data & mask) !== (entry[159:0] & mask)) begin
      fail($sformatf("result %0d: key %h data %h, expected key %h data %h%s", received,
                     data[159:128], data[127:0], entry[159:128], entry[127:0],
                     entry[160] ? " (flagged, key only)" : ""));
    end
    receive_edge[received] = cycle + 1;
    received++;
  endtask

  always @(negedge clk) begin : monitor
    ready_seen = vox_in_ready;
    if (outputs_known && !reset_guard && ($isunknown(vox_in_ready) || $isunknown(res_out_valid))) begin
      fail("vox_in_ready or res_out_valid unknown");
    end
    if (expect_quiet && (vox_in_ready !== 1'b0 || res_out_valid !== 1'b0)) begin
      fail("vox_in_ready or res_out_valid high while reset is applied");
    end
    if (hold_pending && !reset_guard) begin
      if (res_out_valid !== 1'b1 || res_out_data !== held_data) begin
        fail("result withdrawn or changed while res_out_ready was low");
      end
    end
    // no transfer counts until the reset has acted and been released
    if (!reset_guard && res_out_valid === 1'b1 && res_out_ready) begin
      check_result(res_out_data);
      last_progress = cycle;
    end
    hold_pending = res_out_valid === 1'b1 && !res_out_ready;
    held_data = res_out_data;
  end

  // resets

  // rst_n falls now and rises at a falling edge of clk about low_cycles later
  task automatic apply_core_reset(input int low_cycles);
    rst_n = 1'b0;
    reset_guard = 1'b1;
    flush_request = 1'b1;
    hold_pending = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    expect_quiet = 1'b1;
    repeat (low_cycles - 3) @(negedge clk);
    expect_quiet = 1'b0;
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  task automatic assert_core_reset(input int hold_cycles);
    @(negedge clk);
    apply_core_reset(hold_cycles + 3);
  endtask

  task automatic check_release();
    @(posedge clk);
    @(negedge clk);
    if (vox_in_ready !== 1'b0 || res_out_valid !== 1'b0) begin
      fail("vox_in_ready or res_out_valid high before the reset release passed the synchronizer");
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (vox_in_ready !== 1'b1) begin
      fail("vox_in_ready not high three cycles after the reset release");
    end
    reset_guard = 1'b0;
    outputs_known = 1'b1;
  endtask

  // test access port

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    last_progress = cycle;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [31:0] shift_in, output logic [31:0] shift_out);
    logic bit_out;
    shift_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, shift_in[i], bit_out);
      shift_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // tms, tdi, expected tdo and check mask, one bit per step
  task automatic tap_walk(input int line, input int steps, input logic [159:0] data);
    logic bit_out;
    for (int i = 0; i < steps && i < WALK_STEPS; i++) begin
      tap_step(data[i], data[40 + i], bit_out);
      if (data[120 + i] && bit_out !== data[80 + i]) begin
        fail($sformatf("line %0d: tdo %b at test port step %0d, expected %b", line, bit_out, i, data[80 + i]));
      end
    end
  endtask

  // two faults in the test access cannot fail any run. A key bank whose chip
  // enable is held on while bist_en is high (u_ring.u_key_bank*.ce_mux) takes
  // the march's accesses unselected; sce_bist masks its read data with
  // select, and the ring is cleared after the run, so every key is written
  // again before it is read. At a start the partition engine is idle, so the
  // start branch of ending in sce_partition_bist differs from its shift only
  // for an empty select, and sce_bist starts only partitions with a bank
  // selected (part_start).
  task automatic poll_done(input bit see_low_first, input logic [15:0] fail_expected);
    logic [31:0] status;
    bit seen_low;
    seen_low = !see_low_first;
    tap_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      tap_dr(17, '0, status);
      if (status[0] !== 1'b1) begin
        if (status[16:1] !== '0) begin
          fail($sformatf("BIST_STATUS fail bits %h while done is low", status[16:1]));
        end
        seen_low = 1'b1;
      end else if (seen_low) begin
        if (status[16:1] !== fail_expected) begin
          fail($sformatf("BIST fail bits %h, expected %h", status[16:1], fail_expected));
        end else begin
          $display("BIST run done after %0d polls, fail bits %h", poll + 1, status[16:1]);
        end
        return;
      end
    end
    fail("BIST run did not finish");
  endtask

  // called on the rising edge into Update-DR. IEEE 1149.1 loads BIST_CTRL at
  // the falling edge that follows, so a run bit written there must start the
  // run with tck held low, and the ingress closes the port for it
  task automatic tck_stop_in_update(input int line, input int cycles);
    int fell;
    tck_running = 1'b0;
    if (tap_tck) begin
      @(negedge tap_tck);
    end
    if (vox_in_ready !== 1'b1) begin
      fail($sformatf("line %0d: vox_in_ready low before the falling edge of tap_tck in Update-DR", line));
    end
    fell = -1;
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk);
      if (fell < 0 && vox_in_ready === 1'b0) begin
        fell = i;
      end else if (fell >= 0 && vox_in_ready !== 1'b0) begin
        fail($sformatf("line %0d: vox_in_ready rose again %0d cycles of clk into the BIST run, with tap_tck stopped",
                       line, i));
        break;
      end
    end
    if (fell < 0) begin
      fail($sformatf("line %0d: no BIST run in %0d cycles of clk with tap_tck stopped in Update-DR (vox_in_ready high)",
                     line, cycles));
    end else begin
      $display("line %0d: vox_in_ready fell %0d cycles of clk after the falling edge of tap_tck in Update-DR",
               line, fell);
    end
  endtask

  // BIST_STATUS is selected and the port is in Run-Test/Idle. rst_n falls
  // lead_ns before the rising edge of tap_tck in Capture-DR, which is the
  // third rising edge after the falling edge that starts the scan.
  task automatic status_under_reset(input int line, input real lead_ns, input int low_cycles,
                                    input logic [15:0] fail_expected);
    logic [31:0] status;
    fork
      begin
        @(negedge tap_tck);
        #(5.0 * TCK_HALF_NS - lead_ns);
        apply_core_reset(low_cycles);
        check_release();
      end
      tap_dr(17, '0, status);
    join
    if ($isunknown(status[16:0])) begin
      fail($sformatf("line %0d: rst_n %0.1f ns before Capture-DR, BIST_STATUS read %h", line, lead_ns,
                     status[16:0]));
    end else if (status[0] && status[16:1] !== fail_expected) begin
      fail($sformatf("line %0d: rst_n %0.1f ns before Capture-DR, BIST_STATUS done 1 with fail bits %h, expected %h",
                     line, lead_ns, status[16:1], fail_expected));
    end else if (!status[0] && status[16:1] !== '0) begin
      fail($sformatf("line %0d: rst_n %0.1f ns before Capture-DR, BIST_STATUS done 0 with fail bits %h", line,
                     lead_ns, status[16:1]));
    end else begin
      $display("line %0d: rst_n %0.1f ns before Capture-DR, BIST_STATUS done %b, fail bits %h", line, lead_ns,
               status[0], status[16:1]);
    end
  endtask

  // the plane scout's scout_y_ok set one step late, leaving out its open
  // step, cannot fail any run. Only the lookup's list-end test reads it, while
  // the scout waits at the list end, and it is late there only when the open
  // step lands on the end with scout_y_ok low: after a reset or ring clear on
  // lists of one voxel, or after a restart from the release at a list's last
  // voxel. The test then serves only row 5 (dx = 0, dy = +1) of that voxel's
  // center, and the plane table holds no entry that the release has not
  // passed. After a reset or clear all rows take the center in one cycle with
  // empty line registers, and row 4 must compare its line and reach the end
  // behind it, as row 5 does without the test, so the center finishes in the
  // same cycle; the list end too is taken only at the finish. After a restart
  // the release stands at the voxel, so no earlier center is left, and row 5
  // loads its line from the read that the scout opens on, or holds it, and is
  // done before the test's jump arrives. A seek that row 5's compare starts
  // stops at the end, as does any other row's of that cycle.

`ifdef SCE_BEHIND_FAULT
  // the rows see the release one voxel past row 4's pointer for a cycle, with
  // no overflow release, and the row checks must fail the run
  initial begin : behind_fault
    logic [SEQ_BITS-1:0] ahead;
    wait (received >= 100);
    @(negedge clk);
    ahead = dut.u_mapgen.g_row[4].u_row.pointer + 1'b1;
    force dut.u_mapgen.row_release_n = ~ahead;
    @(negedge clk);
    release dut.u_mapgen.row_release_n;
  end
`endif

  // timing against the cycle model

  // each entry holds the edges after the last release of rst_n at which a
  // packet was taken or a result left, as model/result_timing.py predicts
  task automatic check_timing(input int line, input string folder);
    int checked;
    int missed;
    logic [63:0] entry;
    longint seen;
    string what;
    for (int i = 0; i < TIMING_DEPTH; i++) begin
      timing_memory[i] = '1;
    end
    $readmemh({folder, "/timing.hex"}, timing_memory);
    checked = 0;
    missed = 0;
    for (int i = 0; i < TIMING_DEPTH; i++) begin
      entry = timing_memory[i];
      if ($isunknown(entry) || entry == '1) begin
        break;
      end
      if (entry[63:60] == TIMING_ACCEPT && entry[59:32] < PROGRAM_DEPTH) begin
        what = "packet of line";
        seen = accept_edge[entry[59:32]] - release_edge;
      end else if (entry[63:60] == TIMING_RESULT && entry[59:32] < EXPECT_DEPTH && entry[59:32] < received) begin
        what = "result";
        seen = receive_edge[entry[59:32]] - release_edge;
      end else begin
        fail_now($sformatf("line %0d: timing entry %0d (%h) names no packet or result of this run", line, i, entry));
        return;
      end
      if (seen != longint'(entry[31:0])) begin
        missed++;
        fail($sformatf("line %0d: %s %0d at edge %0d after the reset release, the cycle model gives %0d", line,
                       what, entry[59:32], seen, entry[31:0]));
      end
      checked++;
      if (error_count >= MAX_ERRORS) begin
        break;
      end
    end
    if (checked == 0) begin
      fail_now({"no timing reference in ", folder, "/timing.hex"});
      return;
    end
    $display("TIMING line %0d: %0d packets and results against the cycle model, %0d off", line, checked, missed);
  endtask

  // program

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_program();
    logic [191:0] word;
    logic [7:0] op;
    logic [23:0] arg;
    logic [159:0] data;
    logic [31:0] shifted;
    longint start;
    for (int line = 0; line < PROGRAM_DEPTH; line++) begin
      program_line = line;
      word = program_memory[line];
      op = word[191:184];
      arg = word[183:160];
      data = word[159:0];
      case (op)
        OP_SEND: begin
          send_queue.push_back({32'(line), arg, data});
        end
        OP_WAIT_SENT: begin
          start = cycle;
          while (offering || send_queue.size() > 0) begin
            @(posedge clk);
            if (arg != 0 && cycle - start > longint'(arg)) begin
              fail_now($sformatf("line %0d: port did not take the packets within %0d cycles", line, arg));
            end
          end
        end
        OP_DRAIN: begin
          wait (received >= data[31:0]);
        end
        OP_IDLE: begin
          wait_cycles(int'(arg));
        end
        OP_READY: begin
          ready_mode = int'(arg);
          ready_state = data[31:0] == 0 ? 32'h1 : data[31:0];
          stall_left = 0;
        end
        OP_LIMIT: begin
          result_limit = data[31:0];
        end
        OP_CORE_RESET: begin
          assert_core_reset(int'(arg));
          if (received < data[63:32]) begin
            fail($sformatf("line %0d: only %0d of the %0d results due before the reset arrived", line,
                           received, data[63:32]));
          end
          $display("core reset at line %0d: %0d results of the open list delivered, %0d packets taken", line,
                   received > data[63:32] ? received - data[63:32] : 0, accepted_count);
          received = data[31:0];
          result_limit = '1;
          fork
            check_release();
          join_none
        end
        OP_TRST: begin
          tap_trst_n = arg[0];
        end
        OP_TRST_PULSE: begin
          tap_trst_n = 1'b0;
          #(real'(arg));
          tap_trst_n = 1'b1;
          repeat (5) @(posedge tap_tck);
        end
        OP_TCK: begin
          tck_running = arg[0];
          if (arg[0]) begin
            tap_tms = arg[1];
            repeat (3) @(posedge tap_tck);
          end else begin
            #40;
          end
        end
        OP_TAP_IR: begin
          tap_ir(data[3:0]);
        end
        OP_TAP_DR: begin
          tap_dr(int'(arg), data[31:0], shifted);
          if ((shifted & data[95:64]) !== (data[63:32] & data[95:64])) begin
            fail($sformatf("line %0d: data register shifted out %h, expected %h", line,
                           shifted & data[95:64], data[63:32] & data[95:64]));
          end
        end
        OP_TAP_WALK: begin
          tap_walk(line, int'(arg), data);
        end
        OP_TAP_POLL: begin
          poll_done(arg[0], data[15:0]);
        end
        OP_CLOSED: begin
          wait (offering && current_item[215:184] == data[31:0]);
          start = cycle;
          repeat (int'(arg)) begin
            @(negedge clk);
            if (!offering || current_item[215:184] != data[31:0]) begin
              fail($sformatf("line %0d: port took a packet %0d cycles into the closed window", line, cycle - start));
              break;
            end
          end
        end
        OP_SPAN: begin
          longint span;
          longint budget;
          real ratio;
          real limit;
          wait (received > data[63:32]);
          span = receive_edge[data[63:32]] - receive_edge[data[31:0]];
          budget = longint'(data[95:64]) * MATCH_CYCLES;
          ratio = real'(span) / real'(budget);
          limit = data[96] ? SPAN_TARGET_LIMIT : SPAN_SPARSE_LIMIT;
          $display("RATIO %s list %0d: %0d cycles from first to last result against %0d (16n/C sum), ratio %0.4f",
                   test_name, arg, span, budget, ratio);
          if (ratio > limit) begin
            fail($sformatf("%s list %0d: ratio %0.4f of 16n/C exceeds %0.2f", test_name, arg, ratio, limit));
          end
        end
        OP_FIGURE: begin
          longint cycles;
          real per_match;
          real ratio;
          wait (received > data[63:32]);
          cycles = receive_edge[data[63:32]] - accept_edge[data[31:0]];
          per_match = real'(cycles) / real'(data[95:64]);
          ratio = per_match * IC_PER_CYCLE / 16.0;
          $display("workload: %0d cycles for %0d matches, ratio %0.4f of 16/C", cycles, data[95:64], ratio);
          $display("FIGURE cycles_per_match %0.5f", per_match);
          $display("FIGURE ic_per_cycle %0d", IC_PER_CYCLE);
          if (ratio > TARGET_RATIO_LIMIT) begin
            fail($sformatf("workload: ratio %0.4f of 16/C exceeds %0.2f", ratio, TARGET_RATIO_LIMIT));
          end
        end
        OP_FAULT: begin
          sram_fault_enable = data[0];
          sram_fault_low = data[1];
          sram_fault_type = data[3:2];
        end
        OP_TIMING: begin
          check_timing(line, {"tests/cases/", test_name});
        end
        OP_TCK_HOLD: begin
          tck_stop_in_update(line, int'(arg));
        end
        OP_STATUS_RESET: begin
          status_under_reset(line, real'(arg) / 1000.0, int'(data[47:32]), data[15:0]);
        end
        OP_WATCHDOG: begin
          watchdog_limit = longint'(data[31:0]);
        end
        OP_END: begin
          wait (received >= expected_total);
          wait_cycles(200);
          if (offering || send_queue.size() > 0) begin
            fail("packets left unsent at the end");
          end
          return;
        end
        default: begin
          fail_now($sformatf("line %0d: unknown operation %h", line, op));
        end
      endcase
    end
    fail_now("program has no end");
  endtask

  // a run may chain cases (+test=NAME,NAME), each from a power-up reset

  string case_names [MAX_CASES];
  int case_count = 0;

  task automatic split_cases(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (case_count == MAX_CASES || i == first) begin
          fail_now({"bad case list in +test=", list});
        end
        case_names[case_count] = list.substr(first, i - 1);
        case_count++;
        first = i + 1;
      end
    end
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name};
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_memory[i] = {OP_END, 184'h0};
    end
    program_memory[0] = {8'hEE, 184'h0};
    $readmemh({folder, "/stim.hex"}, program_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    if (program_memory[0][191:184] == 8'hEE) begin
      fail_now({"cannot read ", folder, "/stim.hex"});
    end
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      if (program_memory[i][191:184] == OP_END) begin
        expected_total = program_memory[i][31:0];
        break;
      end
    end
    $display("BENCH run %s: %0d results expected, clk period %0.3f ns, C = %0d", test_name, expected_total, period_ns,
             IC_PER_CYCLE);
  endtask

  // both resets are low at time 0; a later case lowers them again and
  // returns the bench's own state to its start
  task automatic power_up(input bit first);
    if (!first) begin
      rst_n = 1'b0;
      tap_trst_n = 1'b0;
      reset_guard = 1'b1;
      flush_request = 1'b1;
      hold_pending = 1'b0;
      tck_running = 1'b1;
      tap_tms = 1'b0;
      tap_tdi = 1'b0;
      ready_mode = READY_HIGH;
      result_limit = '1;
      received = 0;
      accepted_count = 0;
      watchdog_limit = 100000;
      sram_fault_enable = 1'b0;
      sram_fault_low = 1'b0;
      sram_fault_type = sce_fault_pkg::FAULT_WEIGHT;
    end
    case_start = cycle;
    last_progress = cycle;
    #100;
    tap_trst_n = 1'b1;
    repeat (5) @(posedge tap_tck);
    repeat (3) @(posedge clk);
    @(negedge clk);
    expect_quiet = 1'b1;
    repeat (20) @(negedge clk);
    expect_quiet = 1'b0;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    check_release();
    wait_cycles(5);
  endtask

  initial begin : sequencer
    string list;
    if (!$value$plusargs("test=%s", list)) begin
      fail_now("no +test=NAME given");
    end
    split_cases(list);
    for (int n = 0; n < case_count; n++) begin
      test_name = case_names[n];
      load_case();
      power_up(n == 0);
      run_program();
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
