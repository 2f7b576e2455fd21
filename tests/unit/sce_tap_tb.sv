`timescale 1ns / 1ps

module sce_tap_tb;
  import sce_pkg::*;

  localparam real TCK_HALF = 10.0;

  logic tck = 1'b0;
  logic tck_running = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tap_rst_n;
  logic bist_run;
  logic [15:0] bist_sel;
  logic bist_done = 1'b0;
  logic [15:0] bist_fail = 16'h0000;

  int passed = 0;
  int failed = 0;

  sce_reset_sync u_reset_sync (
    .clk(tck),
    .async_rst_n(trst_n),
    .rst_n(tap_rst_n)
  );

  sce_tap u_tap (
    .tck(tck),
    .rst_n(tap_rst_n),
    .scan_en(1'b0),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_run(bist_run),
    .bist_sel(bist_sel),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // stopping leaves tck low
  always #(TCK_HALF) begin
    if (tck_running || tck) begin
      tck = ~tck;
    end
  end

  // checks
  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endtask

  // one tck cycle with tms and tdi set on the falling edge; tdo is read on the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // from Shift-xR, leaves the state machine in Exit1-xR
  task automatic shift_bits(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(4, {28'b0, code}, data_out);
    move(1'b1);
    move(1'b0);
    #1;
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(length, data_in, data_out);
    move(1'b1);
    move(1'b0);
    #1;
  endtask

  // from Exit1-xR into Update-xR, where tck stops low after the falling edge
  task automatic stop_in_update();
    move(1'b1);
    @(negedge tck);
    tck_running = 1'b0;
    #(40 * TCK_HALF + 1);
  endtask

  // tck runs again and leaves Update-xR for Run-Test/Idle
  task automatic resume_to_idle();
    tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    #1;
  endtask

  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++) begin
      move(1'b1);
    end
    move(1'b0);
  endtask

  logic [3:0] captured;
  logic [31:0] data_out;
  logic [31:0] pattern;
  logic bit_out;

  initial begin
    // tap reset
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    #1;
    check("run after tap reset", 32'(bist_run), 32'h0);
    check("sel after tap reset", 32'(bist_sel), 32'h0);
    move(1'b0);

    // idcode is selected after reset
    scan_dr(32, 32'h0, data_out);
    check("idcode after reset", data_out, IDCODE);

    // instruction capture
    scan_ir(IR_BYPASS, captured);
    check("ir capture", 32'(captured), 32'h5);

    // bypass is one bit, captured as 0
    pattern = 32'hA5C3_1E7B;
    scan_dr(32, pattern, data_out);
    check("bypass", data_out, {pattern[30:0], 1'b0});

    // an unlisted code selects bypass
    scan_ir(4'b0111, captured);
    scan_dr(16, 32'h0000_BEEF, data_out);
    check("unlisted code is bypass", data_out, {16'h0, 16'hBEEF << 1});

    // idcode by instruction
    scan_ir(IR_IDCODE, captured);
    scan_dr(32, 32'hFFFF_FFFF, data_out);
    check("idcode", data_out, IDCODE);

    // bist control: select and run in one write
    scan_ir(IR_BIST_CTRL, captured);
    scan_dr(17, {15'b0, 16'h00F3, 1'b1}, data_out);
    check("ctrl capture after reset", data_out, 32'h0);
    check("run written", 32'(bist_run), 32'h1);
    check("sel written", 32'(bist_sel), 32'h00F3);

    // a new select while run is high is dropped
    scan_dr(17, {15'b0, 16'h5A00, 1'b1}, data_out);
    check("ctrl capture", data_out, {15'b0, 16'h00F3, 1'b1});
    check("sel held while run", 32'(bist_sel), 32'h00F3);
    scan_dr(17, {15'b0, 16'h5A00, 1'b0}, data_out);
    check("run taken back", 32'(bist_run), 32'h0);
    check("sel held at run fall", 32'(bist_sel), 32'h00F3);
    scan_dr(17, {15'b0, 16'h5A00, 1'b0}, data_out);
    check("sel written while run low", 32'(bist_sel), 32'h5A00);

    // pause and resume in the middle of a scan
    pattern = {15'b0, 16'h3C5A, 1'b1};
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(5, pattern, data_out);
    move(1'b0);
    for (int i = 0; i < 3; i++) begin
      step(1'b0, 1'b1, bit_out);
      check("tdo low in pause-dr", 32'(bit_out), 32'h0);
    end
    move(1'b1);
    move(1'b0);
    shift_bits(12, pattern >> 5, data_out);
    move(1'b1);
    move(1'b0);
    #1;
    check("ctrl scan through pause, run", 32'(bist_run), 32'h1);
    check("ctrl scan through pause, sel", 32'(bist_sel), 32'h3C5A);

    // tdo stays low outside the shift states
    for (int i = 0; i < 4; i++) begin
      step(1'b0, 1'b1, bit_out);
      check("tdo low in run-test/idle", 32'(bit_out), 32'h0);
      @(negedge tck);
      #1;
      check("tdo low in run-test/idle after the falling edge", 32'(tdo), 32'h0);
    end

    // status before done: fail bits hidden
    bist_fail = 16'hC3A5;
    scan_ir(IR_BIST_STATUS, captured);
    scan_dr(17, {15'b0, 16'hFFFF, 1'b1}, data_out);
    check("status while not done", data_out, 32'h0);

    // status after done has passed the synchronizer
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    scan_dr(17, {15'b0, 16'hFFFF, 1'b1}, data_out);
    check("status when done", data_out, {15'b0, 16'hC3A5, 1'b1});
    check("status write ignored, run", 32'(bist_run), 32'h1);
    check("status write ignored, sel", 32'(bist_sel), 32'h3C5A);

    // done that has not yet passed both synchronizer stages is not seen
    bist_done = 1'b0;
    repeat (3) @(posedge tck);
    move(1'b1);
    move(1'b0);
    @(negedge tck);
    bist_done = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    shift_bits(17, 32'h0, data_out);
    move(1'b1);
    move(1'b0);
    check("status captured before done arrives", data_out, 32'h0);

    // test-logic-reset by tms clears control and selects idcode
    reset_by_tms();
    #1;
    check("run after tms reset", 32'(bist_run), 32'h0);
    check("sel after tms reset", 32'(bist_sel), 32'h0);
    scan_dr(32, 32'h0, data_out);
    check("idcode after tms reset", data_out, IDCODE);

    // tap reset in the middle of a data scan
    scan_ir(IR_BIST_CTRL, captured);
    scan_dr(17, {15'b0, 16'h0101, 1'b1}, data_out);
    check("run before trst", 32'(bist_run), 32'h1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(6, 32'h3F, data_out);
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #1;
    check("run during trst", 32'(bist_run), 32'h0);
    check("sel during trst", 32'(bist_sel), 32'h0);
    check("tdo during trst", 32'(tdo), 32'h0);
    trst_n = 1'b1;
    repeat (3) @(posedge tck);
    move(1'b0);
    scan_dr(32, 32'h0, data_out);
    check("idcode after trst", data_out, IDCODE);

    // tck stopped low after the falling edge in update-ir
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(4, {28'b0, IR_BIST_CTRL}, data_out);
    stop_in_update();
    check("instruction with tck stopped in update-ir", 32'(u_tap.ir), 32'(IR_BIST_CTRL));
    resume_to_idle();

    // tck stopped low after the falling edge in update-dr
    scan_dr(17, {15'b0, 16'h0F0F, 1'b0}, data_out);
    check("ctrl capture after the stopped update-ir", data_out, 32'h0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_bits(17, {15'b0, 16'h00FF, 1'b1}, data_out);
    stop_in_update();
    check("run with tck stopped in update-dr", 32'(bist_run), 32'h1);
    check("sel with tck stopped in update-dr", 32'(bist_sel), 32'h00FF);
    resume_to_idle();
    scan_dr(17, {15'b0, 16'h0000, 1'b0}, data_out);
    check("ctrl capture after the stopped update-dr", data_out, {15'b0, 16'h00FF, 1'b1});
    check("run taken back after the stop", 32'(bist_run), 32'h0);

    $display("sce_tap_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("sce_tap_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
