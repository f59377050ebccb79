// IEEE 1149.1 TAP controller with the MBIST registers.
module llc_tap
  import llc_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        mbist_done,
  input  logic [79:0] mbist_fail,
  output logic        mbist_run
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;  // UPDATE_IR
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // EXTEST and SAMPLE/PRELOAD fall to BYPASS with every unknown code,
  // because the boundary register belongs to the chip's pads.
  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // MBIST RESULT
  // The fail bits come from the clk domain and hold still once done is
  // set, so they are taken only while the synchronized done is 1.
  logic done_sync;

  llc_sync u_done_sync (
    .clk      (tck),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  // DATA REGISTERS
  // BYPASS and MBIST_CTRL share the one-bit register.
  logic        dr_bit;
  logic [31:0] dr_idcode;
  logic [80:0] dr_status;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_bit <= select_ctrl & mbist_run;
    end else if (state == SHIFT_DR) begin
      dr_bit <= jtag_tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_idcode) begin
      dr_idcode <= JTAG_IDCODE;
    end else if (state == SHIFT_DR && select_idcode) begin
      dr_idcode <= {jtag_tdi, dr_idcode[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_status) begin
      dr_status <= {done_sync ? mbist_fail : 80'd0, done_sync};
    end else if (state == SHIFT_DR && select_status) begin
      dr_status <= {jtag_tdi, dr_status[80:1]};
    end
  end

  // RUN BIT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_run <= dr_bit;
    end
  end

  // TDO
  // TDO leaves a falling-edge register, as IEEE 1149.1 asks, so each bit stands from the falling
  // edge after it reaches bit 0 of its register until the rising edge that shifts it out. The
  // register has no trst_n, because the state machine is already in Test-Logic-Reset at the next
  // falling edge, which clears it.
  logic shift_out;

  always_comb begin
    if (state == SHIFT_IR) begin
      shift_out = ir_shift[0];
    end else if (select_idcode) begin
      shift_out = dr_idcode[0];
    end else if (select_status) begin
      shift_out = dr_status[0];
    end else begin
      shift_out = dr_bit;
    end
  end

  always_ff @(negedge tck) begin
    if (state == SHIFT_IR || state == SHIFT_DR) begin
      jtag_tdo <= shift_out;
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
