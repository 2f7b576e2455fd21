`timescale 1ns/10ps
module sce_partition_scan_tb;

  localparam int Chains = 2;
  localparam int MaximumBits = 8192;

  logic clk = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  int length [Chains];
  int polarity [Chains];
  int total;
  bit pattern [Chains][MaximumBits];
  int first_known [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int failed;

  always #5 clk = ~clk;

  sce_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_cfg_valid(1'b0),
    .bcast_match_first(1'b0),
    .bcast_match_last(1'b0),
    .bcast_match_valid(1'b0),
    .bcast_cfg_addr('0),
    .bcast_cfg_type('0),
    .bcast_data('0),
    .bcast_match_offset('0),
    .bist_start(1'b0),
    .bist_sel('0),
    .bist_done(),
    .bist_fail(),
    .part_res_swap_done(),
    .part_res_valid(),
    .part_res_data()
  );

  initial begin
    int seed;
    int chain_length;
    int chain_polarity;

    total = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), chain_length) || !$value$plusargs($sformatf("polarity%0d=%%d", k), chain_polarity)) begin
        $display("SCAN SHIFT FAIL chain %0d: +length%0d and +polarity%0d are required", k, k, k);
        $fatal(1);
      end
      length[k] = chain_length;
      polarity[k] = chain_polarity;
      if (2 * length[k] + 128 > total) begin
        total = 2 * length[k] + 128;
      end
    end
    if (total > MaximumBits) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the bench takes", (total - 128) / 2);
      $fatal(1);
    end

    // random run, then a walking one in zeros
    for (int k = 0; k < Chains; k++) begin
      seed = 17 + 1000 * k;
      for (int t = 0; t < total; t++) begin
        if (t < length[k] + 64) begin
          pattern[k][t] = $random(seed);
        end else begin
          pattern[k][t] = (t == length[k] + 96);
        end
      end
      first_known[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // sample before each new bit; cycle counts rising edges so far
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < Chains; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle;
        end
        if (cycle >= length[k] && scan_out[k] !== (pattern[k][cycle - length[k]] ^ polarity[k][0])) begin
          if (mismatches[k] == 0) begin
            first_mismatch[k] = cycle;
          end
          mismatches[k]++;
        end
        scan_in[k] = pattern[k][cycle];
      end
    end

    failed = 0;
    for (int k = 0; k < Chains; k++) begin
      if (first_known[k] != length[k]) begin
        $display("SCAN SHIFT FAIL chain %0d: first known output after %0d cycles, expected %0d", k, first_known[k], length[k]);
        failed = 1;
      end else if (mismatches[k] != 0) begin
        $display("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong, first after %0d cycles", k, mismatches[k], total - length[k], first_mismatch[k]);
        failed = 1;
      end else begin
        $display("SCAN SHIFT PASS chain %0d length %0d", k, length[k]);
      end
    end
    if (failed) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
