module sce_ingress_skid
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [159:0] in_data,
  output logic in_ready,
  input  logic hold,
  output logic head_valid,
  output logic [159:0] head_data,
  input  logic head_pop,
  input  logic [COORD_BITS-1:0] order_key,
  output logic head_above,
  output logic head_first,
  output logic [31:0] entry0_key,
  output logic [31:0] entry1_key
);

  logic [159:0] entry0;
  logic [159:0] entry1;
  logic [1:0] count;
  logic [1:0] count_next;
  logic write_pointer;
  logic read_pointer;
  logic push;
  logic entry0_clock;
  logic entry1_clock;
  logic key_select_n;

  // the key half of the head has its own, inverted copy of the read pointer, so
  // the packet decode does not wait for the select tree of the payload mux
  assign push = in_valid & in_ready;
  assign head_valid = count != 2'd0;
  assign head_data[127:0] = read_pointer ? entry1[127:0] : entry0[127:0];
  assign head_data[159:128] = key_select_n ? entry0[159:128] : entry1[159:128];
  assign head_first = key_select_n;
  assign entry0_key = entry0[159:128];
  assign entry1_key = entry1[159:128];

  // both entries are compared so that the order check skips the wide head mux
  logic entry0_above;
  logic entry1_above;

  assign entry0_above = entry0[128+COORD_BITS-1:128] > order_key;
  assign entry1_above = entry1[128+COORD_BITS-1:128] > order_key;
  assign head_above = key_select_n ? entry0_above : entry1_above;

  always_comb begin
    count_next = count;
    if (push & ~head_pop) begin
      count_next = count + 2'd1;
    end else if (head_pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
      in_ready <= (count_next != 2'd2) & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_select_n <= 1'b1;
    end else if (head_pop) begin
      key_select_n <= ~key_select_n;
    end
  end

  // entries
  // the free entry loads whenever the port is ready, so that its gate does not
  // wait for in_valid. An entry loaded without a push stays free.
  sce_clock_gate u_entry0_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_ready & ~write_pointer),
    .test_enable(scan_en),
    .gclk(entry0_clock)
  );

  sce_clock_gate u_entry1_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_ready & write_pointer),
    .test_enable(scan_en),
    .gclk(entry1_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry0 <= in_data;
  end

  always_ff @(posedge entry1_clock) begin
    entry1 <= in_data;
  end

endmodule
