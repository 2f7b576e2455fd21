module sce_result
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic slot_alloc,
  input  logic [KEY_BITS-1:0] slot_key,
  output logic slot_free,
  output logic result_empty,

  input  logic [3:0] part_res_valid,
  input  logic [127:0] part_res_data,

  input  logic err_order,
  input  logic err_half,
  input  logic err_format,

  output logic res_out_valid,
  output logic [159:0] res_out_data,
  input  logic res_out_ready
);

  localparam int SLOTS = 16;
  localparam int POINTER_BITS = 4;

  // key bits 29:28 are 0 in every voxel and status key, so they are not stored
  logic [29:0] key_store [SLOTS];
  logic [127:0] result_store [SLOTS];

  // pointers carry a wrap bit above the slot index
  logic [POINTER_BITS:0] alloc_pointer;
  logic [POINTER_BITS:0] send_pointer;
  logic [POINTER_BITS:0] fill_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic slots_empty;
  logic results_empty;

  logic result_arrival;
  logic [29:0] head_stored;
  logic [KEY_BITS-1:0] head_key;
  logic head_status;
  logic head_ready;
  logic load;
  logic status_load;
  logic result_load;
  logic flagged_load;

  assign result_arrival = part_res_valid[0];

  // slot keys
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic key_clock;
    logic result_clock;
    logic [29:0] key;
    logic [127:0] result;

    sce_clock_gate u_key_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(slot_alloc & (alloc_pointer[POINTER_BITS-1:0] == s)),
      .test_enable(scan_en),
      .gclk(key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= {slot_key[31:30], slot_key[27:0]};
    end

    assign key_store[s] = key;

    // partition results, in the order of the voxel slots
    sce_clock_gate u_result_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(result_arrival & (fill_pointer[POINTER_BITS-1:0] == s)),
      .test_enable(scan_en),
      .gclk(result_clock)
    );

    always_ff @(posedge result_clock) begin
      result <= part_res_data;
    end

    assign result_store[s] = result;
  end

  // head of the buffer
  assign slots_empty = alloc_pointer == send_pointer;
  assign results_empty = fill_pointer == read_pointer;
  assign head_stored = key_store[send_pointer[POINTER_BITS-1:0]];
  assign head_key = {head_stored[29:28], 2'b00, head_stored[27:0]};
  assign head_status = head_key[31];
  assign head_ready = ~slots_empty & (head_status | ~results_empty);
  assign load = head_ready & (~res_out_valid | res_out_ready);
  assign status_load = load & head_status;
  assign result_load = load & ~head_status;
  assign flagged_load = result_load & head_key[30];

  assign slot_free = alloc_pointer != {~send_pointer[POINTER_BITS], send_pointer[POINTER_BITS-1:0]};
  assign result_empty = slots_empty & ~res_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      send_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (slot_alloc) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (load) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (result_arrival) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (result_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // sticky status
  logic order_seen;
  logic half_seen;
  logic format_seen;
  logic [15:0] flagged_count;
  logic flagged_sent;
  logic [15:0] flagged_total;
  logic [127:0] status_payload;

  // a flagged result joins the count in the cycle after its load, so that the
  // late res_out_ready reaches only one flop here; flagged_total includes it
  // for a status packet that follows at once
  assign flagged_total = flagged_count + {15'd0, flagged_sent & (flagged_count != 16'hffff)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_seen <= 1'b0;
      half_seen <= 1'b0;
      format_seen <= 1'b0;
      flagged_count <= 16'd0;
      flagged_sent <= 1'b0;
    end else begin
      order_seen <= err_order | (order_seen & ~status_load);
      half_seen <= err_half | (half_seen & ~status_load);
      format_seen <= err_format | (format_seen & ~status_load);
      flagged_count <= flagged_total & {16{~status_load}};
      flagged_sent <= flagged_load;
    end
  end

  // the count saturates and never returns to 0, so it also gives the overflow bit
  assign status_payload = {96'd0, flagged_total, 12'd0, format_seen, flagged_total != 16'd0, half_seen, order_seen};

  // output register
  logic output_clock;

  sce_clock_gate u_output_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (head_status) begin
      res_out_data <= {STATUS_KEY, status_payload};
    end else begin
      res_out_data <= {head_key, result_store[read_pointer[POINTER_BITS-1:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
    end else if (load) begin
      res_out_valid <= 1'b1;
    end else if (res_out_ready) begin
      res_out_valid <= 1'b0;
    end
  end

endmodule
