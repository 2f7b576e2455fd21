module sce_partition_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] select,
  output logic done,
  output logic [1:0] fail,
  output logic sram_en,
  output logic [1:0] sram_ce,
  output logic sram_we,
  output logic [5:0] sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata
);

  // march elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0
  logic running;
  logic [2:0] element;
  logic second;
  logic [5:0] address;
  logic [1:0] selected;

  logic single;
  logic writing;
  logic descending;
  logic last_address;
  logic step;
  logic finish;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign writing = (element == 3'd0) | ((element != 3'd5) & second);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == 6'd0) : (address == 6'd63);
  assign step = single | second;
  assign finish = running & step & last_address & (element == 3'd5);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 6'd0;
    end else if (start) begin
      running <= |select;
      element <= 3'd0;
      second <= 1'b0;
      address <= 6'd0;
    end else if (running) begin
      second <= ~step;
      if (step && last_address) begin
        running <= element != 3'd5;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
      end else if (step) begin
        address <= descending ? address - 6'd1 : address + 6'd1;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected[n] <= 1'b0;
      end else if (start) begin
        selected[n] <= select[n];
      end
    end
  end

  assign sram_en = running;
  assign sram_ce = {2{running}} & selected;
  assign sram_we = writing;
  assign sram_addr = address;
  assign sram_wdata = {256{element[0]}};

  // read check, one cycle after the read
  logic check;
  logic check_ones;
  logic [1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= running & ~writing & ~start;
    end
  end

  always_ff @(posedge clk) begin
    check_ones <= ~element[0];
  end

  assign mismatch[0] = check_ones ? ~(&bank0_rdata) : |bank0_rdata;
  assign mismatch[1] = check_ones ? ~(&bank1_rdata) : |bank1_rdata;

  for (genvar n = 0; n < 2; n++) begin : g_fail
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fail[n] <= 1'b0;
      end else if (check && selected[n] && mismatch[n]) begin
        fail[n] <= 1'b1;
      end
    end
  end

  // done rises a cycle after the last fail update; an empty select ends at once
  logic [1:0] ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 2'b00;
    end else if (start) begin
      ending <= {1'b0, ~|select};
    end else begin
      ending <= {ending[0], finish};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (ending[1]) begin
      done <= 1'b1;
    end
  end

endmodule
