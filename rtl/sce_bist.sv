module sce_bist
  import sce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tap_rst_n,
  input  logic run,
  input  logic [SRAM_COUNT-1:0] sel,
  output logic done,
  output logic [SRAM_COUNT-1:0] fail,
  output logic bist_request,
  output logic bist_busy,
  input  logic ingress_closed,
  input  logic ring_empty,
  input  logic mapgen_idle,
  input  logic gather_idle,
  input  logic result_empty,
  output logic ring_clear,
  output logic bist_en,
  output logic [7:0] bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_wbit,
  input  logic [127:0] bist_rdata_key,
  input  logic [511:0] bist_rdata_feature,
  output logic [3:0] part_start,
  output logic [7:0] part_sel,
  input  logic [3:0] part_done,
  input  logic [7:0] part_fail
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    DRAIN = 3'd1,
    TEST = 3'd2,
    FINISH = 3'd3,
    CLEAR = 3'd4
  } bist_state_t;

  localparam logic [7:0] LAST_ADDR = 8'hFF;

  bist_state_t state;
  logic accept;
  logic drained;
  logic start_test;
  logic test_complete;
  logic finish_test;
  logic [SRAM_COUNT-1:0] select;
  logic select_clk;
  logic [3:0] part_selected;
  logic [3:0] part_done_q;
  logic [3:0] part_seen_low;
  logic [3:0] part_complete;
  logic fail_clk;

  // march sequencer
  logic march_active;
  logic [2:0] element;
  logic down;
  logic next_down;
  logic last;
  logic step;
  logic check;
  logic expect_one;
  logic [7:0] mismatch;
  logic [7:0] error;
  logic [7:0] top_error;
  logic top_error_clk;

  // request
  sce_bist_request u_request (
    .clk(clk),
    .rst_n(rst_n),
    .tap_rst_n(tap_rst_n),
    .run(run),
    .idle(state == IDLE),
    .accept(accept)
  );

  // select, held for the run
  sce_clock_gate u_select_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= sel;
    end
  end

  // drain, registered across the band
  // sampled only from the cycle that carries the request, so a closed port left
  // over from the previous run cannot start a request taken in its last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (state == DRAIN) & ingress_closed & ring_empty & mapgen_idle & gather_idle & result_empty;
    end
  end

  // run control
  assign start_test = (state == DRAIN) & drained;
  assign test_complete = ~march_active & ~check & (&part_complete);
  assign finish_test = (state == TEST) & test_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= TEST;
          end
        end
        TEST: begin
          if (test_complete) begin
            state <= FINISH;
          end
        end
        FINISH: state <= CLEAR;
        default: state <= IDLE;
      endcase
    end
  end

  assign bist_busy = (state != IDLE);
  assign ring_clear = (state == CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_request <= accept;
      if (start_test) begin
        bist_en <= 1'b1;
      end else if (finish_test) begin
        bist_en <= 1'b0;
      end
      if (accept) begin
        done <= 1'b0;
      end else if (state == FINISH) begin
        done <= 1'b1;
      end
    end
  end

  // partition engines
  // a partition's done counts only once it has been seen low after the start,
  // because it shows the previous run until the start reaches the engine
  assign part_sel = select[15:8];

  for (genvar p = 0; p < 4; p++) begin : g_part
    assign part_selected[p] = |select[9+2*p:8+2*p];
    assign part_complete[p] = ~part_selected[p] | (part_seen_low[p] & part_done_q[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_start <= '0;
      part_done_q <= '0;
      part_seen_low <= '0;
    end else begin
      part_start <= start_test ? part_selected : 4'b0000;
      part_done_q <= part_done;
      if (start_test) begin
        part_seen_low <= 4'b0000;
      end else begin
        part_seen_low <= part_seen_low | ~part_done_q;
      end
    end
  end

  // march c- over the top sram banks
  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last = down ? (bist_addr == 8'h00) : (bist_addr == LAST_ADDR);
  assign step = bist_we | (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_active <= 1'b0;
      element <= 3'd0;
      bist_addr <= 8'h00;
      bist_we <= 1'b0;
    end else if (start_test) begin
      march_active <= |select[7:0];
      element <= 3'd0;
      bist_addr <= 8'h00;
      bist_we <= 1'b1;
    end else if (march_active) begin
      if (element == 3'd0) begin
        bist_we <= ~last;
      end else if (element != 3'd5) begin
        bist_we <= ~bist_we;
      end
      if (step) begin
        if (!last) begin
          bist_addr <= down ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end else if (element == 3'd5) begin
          march_active <= 1'b0;
        end else begin
          element <= element + 3'd1;
          bist_addr <= {8{next_down}};
        end
      end
    end
  end

  assign bist_ce = select[7:0] & {8{march_active}};
  assign bist_wbit = element[0];

  // read compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= march_active & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= ~element[0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign mismatch[b] = expect_one ? ~&bist_rdata_key[32*b+31:32*b] : |bist_rdata_key[32*b+31:32*b];
    assign mismatch[4+b] = expect_one ? ~&bist_rdata_feature[128*b+127:128*b] : |bist_rdata_feature[128*b+127:128*b];
  end

  assign error = mismatch & select[7:0] & {8{check}};

  sce_clock_gate u_top_error_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start_test | check),
    .test_enable(scan_en),
    .gclk(top_error_clk)
  );

  always_ff @(posedge top_error_clk) begin
    if (!rst_n || start_test) begin
      top_error <= '0;
    end else begin
      top_error <= top_error | error;
    end
  end

  // result, final one cycle before done rises
  // no reset in the register or its gate, so the bits change only at the end
  // of a run. A core reset clears done, which tck may still read as 1 for two
  // edges, and the fail bits read beside it must be those of its run
  sce_clock_gate u_fail_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(finish_test),
    .test_enable(scan_en),
    .gclk(fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail <= {part_fail & select[15:8], top_error};
  end

endmodule
