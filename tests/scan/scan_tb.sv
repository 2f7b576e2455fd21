`timescale 1ns/10ps
module scan_tb;

`ifdef TOP_LEVEL
  localparam int Chains = 12;
`else
  localparam int Chains = 2;
`endif
  localparam int Observed = 256;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  int latency [Chains];
  int polarity [Chains];
  int total;
  bit pattern [];
  int first_known [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int failed;

  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  // both clocks shift together at 10 ns
  pekan_sce dut (
    .clk(clk),
    .rst_n(1'b1),
    .vox_in_valid(1'b0),
    .vox_in_data('0),
    .vox_in_ready(),
    .res_out_valid(),
    .res_out_data(),
    .res_out_ready(1'b0),
    .tap_tck(clk),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_trst_n(1'b1),
    .tap_tdo(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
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
`endif

  initial begin
    int seed;
    int value;
    int window;

    total = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", k), value)) begin
        $display("SCAN SHIFT FAIL chain %0d: +latency%0d is required", k, k);
        $fatal(1);
      end
      latency[k] = value;
      if (!$value$plusargs($sformatf("polarity%0d=%%d", k), value)) begin
        $display("SCAN SHIFT FAIL chain %0d: +polarity%0d is required", k, k);
        $fatal(1);
      end
      polarity[k] = value;
      if (latency[k] + Observed > total) begin
        total = latency[k] + Observed;
      end
    end

    // each chain's observed bits: a random run, then a lone one in zeros
    pattern = new[Chains * total];
    for (int k = 0; k < Chains; k++) begin
      seed = 17 + 1000 * k;
      window = total - latency[k];
      for (int t = 0; t < total; t++) begin
        pattern[k * total + t] = t < window - 64 ? $random(seed) : t == window - 32;
      end
      first_known[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // scan_in changes a quarter period after each rising edge, so that a
    // falling-edge flop at the head of a chain takes it half a period later;
    // step counts the rising edges so far
    #2.5;
    for (int step = 0; step < total; step++) begin
      for (int k = 0; k < Chains; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = step;
        end
        if (step >= latency[k] && scan_out[k] !== (pattern[k * total + step - latency[k]] ^ polarity[k][0])) begin
          if (mismatches[k] == 0) begin
            first_mismatch[k] = step;
          end
          mismatches[k]++;
        end
        scan_in[k] = pattern[k * total + step];
      end
      #10;
    end

    failed = 0;
    for (int k = 0; k < Chains; k++) begin
      if (first_known[k] != latency[k]) begin
        $display("SCAN SHIFT FAIL chain %0d: first known output after %0d cycles, expected %0d", k, first_known[k], latency[k]);
        failed = 1;
      end else if (mismatches[k] != 0) begin
        $display("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong, first after %0d cycles", k, mismatches[k], total - latency[k], first_mismatch[k]);
        failed = 1;
      end else begin
        $display("SCAN SHIFT PASS chain %0d latency %0d, %0d bits", k, latency[k], total - latency[k]);
      end
    end
    if (failed) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
