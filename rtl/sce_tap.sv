module sce_tap
  import sce_pkg::*;
(
  input  logic tck,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_run,
  output logic [SRAM_COUNT-1:0] bist_sel,
  input  logic bist_done,
  input  logic [SRAM_COUNT-1:0] bist_fail
);

  // state codes of the standard's state table
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int CTRL_BITS = SRAM_COUNT + 1;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_capture;
  logic done_sync;
  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;
  logic ir_shift_load;
  logic ir_load;
  logic dr_load;
  logic ctrl_update;
  logic sel_load;
  logic ir_shift_clk;
  logic dr_clk;

  // state machine
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  assign ir_shift_load = (state == CAPTURE_IR) | (state == SHIFT_IR);
  assign ir_load = (state == UPDATE_IR);

  sce_clock_gate u_ir_shift_gate (
    .clk(tck),
    .rst_n(rst_n),
    .enable(ir_shift_load),
    .test_enable(scan_en),
    .gclk(ir_shift_clk)
  );

  always_ff @(posedge ir_shift_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // the instruction and BIST_CTRL load on the falling edge in their update
  // state, so they take effect while tck is stopped low there. They use a
  // plain enable, since a clock gate would latch the next state from tms in
  // the low phase before and pass the test reset half a period late
  always_ff @(negedge tck) begin
    if (!rst_n || state == RESET) begin
      ir <= IR_IDCODE;
    end else if (ir_load) begin
      ir <= ir_shift;
    end
  end

  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl = (ir == IR_BIST_CTRL);
  assign select_status = (ir == IR_BIST_STATUS);
  assign select_bypass = ~(select_idcode | select_ctrl | select_status);

  // status from the clk domain
  sce_sync u_done_sync (
    .clk(tck),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // data registers share one shift register, entered at the selected length
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = IDCODE;
    end
    if (select_ctrl) begin
      dr_capture[CTRL_BITS-1:0] = {bist_sel, bist_run};
    end
    if (select_status) begin
      dr_capture[CTRL_BITS-1:0] = {bist_fail & {SRAM_COUNT{done_sync}}, done_sync};
    end
  end

  always_comb begin
    dr_shift_next = {tdi, dr_shift[31:1]};
    if (select_ctrl | select_status) begin
      dr_shift_next[CTRL_BITS-1] = tdi;
    end
    if (select_bypass) begin
      dr_shift_next[0] = tdi;
    end
  end

  assign dr_load = (state == CAPTURE_DR) | (state == SHIFT_DR);

  sce_clock_gate u_dr_gate (
    .clk(tck),
    .rst_n(rst_n),
    .enable(dr_load),
    .test_enable(scan_en),
    .gclk(dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // bist control
  // a select written while run is already high is dropped, so the field never
  // moves while the clk side may be sampling it
  assign ctrl_update = (state == UPDATE_DR) & select_ctrl;
  assign sel_load = ctrl_update & ~bist_run;

  always_ff @(negedge tck) begin
    if (!rst_n || state == RESET) begin
      bist_run <= 1'b0;
    end else if (ctrl_update) begin
      bist_run <= dr_shift[0];
    end
  end

  always_ff @(negedge tck) begin
    if (!rst_n || state == RESET) begin
      bist_sel <= '0;
    end else if (sel_load) begin
      bist_sel <= dr_shift[CTRL_BITS-1:1];
    end
  end

  // test data out
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
