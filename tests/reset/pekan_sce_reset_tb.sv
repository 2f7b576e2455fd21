`timescale 1ns/1ps

module pekan_sce_reset_tb;
  import sce_pkg::*;

  localparam int RESET_TEST_CYCLES = 4;
  localparam int RESET_EDGES = 3;
  localparam int TMS_HIGH_CYCLES = 3;
  localparam int CORE_SETTLE_CYCLES = 5;
  localparam int TEST_SETTLE_CYCLES = 3;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vox_in_valid = 1'b0;
  logic [159:0] vox_in_data = '0;
  logic vox_in_ready;
  logic res_out_valid;
  logic [159:0] res_out_data;
  logic res_out_ready = 1'b1;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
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

  // clocks
  // 941 ps is split 470 + 471 so that both edges land on the 1 ps grid
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always begin
    #10 tap_tck = 1'b1;
    #10 tap_tck = 1'b0;
  end

  task automatic fail(input string name);
    $display("RESET CHECK FAIL: %s at %t", name, $realtime);
    $fatal(1);
  endtask

  // reset and release
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (RESET_TEST_CYCLES) @(posedge tap_tck);
    @(negedge clk);
    rst_n = 1'b1;

    @(negedge tap_tck);
    tap_trst_n = 1'b1;

    repeat (TMS_HIGH_CYCLES) @(negedge tap_tck);
    tap_tms = 1'b0;
  end

  // watch windows
  int core_reset_edges = 0;
  int test_reset_edges = 0;
  bit core_watch = 1'b0;
  bit test_watch = 1'b0;
  int watched_cycles = 0;
  int watched_test_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge tap_tck) begin
    if (!tap_trst_n) begin
      test_reset_edges <= test_reset_edges + 1;
    end
    if (test_watch) begin
      watched_test_cycles <= watched_test_cycles + 1;
    end
  end

  initial begin
    @(posedge rst_n);
    repeat (CORE_SETTLE_CYCLES) @(posedge clk);
    core_watch = 1'b1;
  end

  initial begin
    @(posedge tap_trst_n);
    repeat (TEST_SETTLE_CYCLES) @(posedge tap_tck);
    test_watch = 1'b1;
  end

  // checks, sampled mid-cycle
  // while in reset the ports must already be low by the third edge of their clock
  always @(negedge clk) begin
    if (!rst_n && core_reset_edges >= RESET_EDGES) begin
      if (vox_in_ready !== 1'b0) begin
        fail("vox_in_ready");
      end
      if (res_out_valid !== 1'b0) begin
        fail("res_out_valid");
      end
    end

    if (!tap_trst_n && test_reset_edges >= RESET_EDGES && tap_tdo !== 1'b0) begin
      fail("tap_tdo");
    end

    if (core_watch) begin
      if ($isunknown(vox_in_ready)) begin
        fail("vox_in_ready");
      end
      if ($isunknown(res_out_valid)) begin
        fail("res_out_valid");
      end
      if (res_out_valid && $isunknown(res_out_data)) begin
        fail("res_out_data");
      end

      // no input was offered, so any result is spurious
      if (res_out_valid) begin
        fail("res_out_valid");
      end
      watched_cycles <= watched_cycles + 1;
    end

    if (test_watch && $isunknown(tap_tdo)) begin
      fail("tap_tdo");
    end
  end

  // end of run
  initial begin
    wait (watched_cycles == WATCH_CYCLES);
    if (!test_watch || watched_test_cycles < TMS_HIGH_CYCLES) begin
      fail("tap_tdo");
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
