module sbr_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1534_2001,
  parameter int NUM_FAIL = 35
) (
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                bist_select,
  output logic                bist_start,
  input  logic                bist_done,
  input  logic [NUM_FAIL-1:0] bist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int STATUS_BITS = NUM_FAIL + 1;

  tap_state_t state;
  tap_state_t state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n clears the state, instruction and control registers without tck
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register, updated on the falling edge
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_bypass;

  // unused opcodes act as BYPASS
  assign select_idcode  = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_MBIST_CTRL);
  assign select_status  = (instruction == IR_MBIST_STATUS);
  assign select_bypass  = !(select_idcode || select_control || select_status);

  // done crosses from the core; the fail flags are held there while done is high
  logic done_sync;

  sbr_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // data registers
  logic [STATUS_BITS-1:0] dr_shift;
  logic                   bypass_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      if (select_idcode) begin
        dr_shift <= STATUS_BITS'(IDCODE_VALUE);
      end else if (select_control) begin
        dr_shift <= STATUS_BITS'(bist_select);
      end else if (select_status) begin
        dr_shift <= {done_sync, done_sync ? bist_fail : {NUM_FAIL{1'b0}}};
      end
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      if (select_idcode) begin
        dr_shift <= {{(STATUS_BITS - 32){1'b0}}, tdi, dr_shift[31:1]};
      end else if (select_control) begin
        dr_shift <= {{(STATUS_BITS - 2){1'b0}}, tdi, dr_shift[1]};
      end else if (select_status) begin
        dr_shift <= {tdi, dr_shift[STATUS_BITS-1:1]};
      end
    end
  end

  // MBIST control: [0] BIST select, [1] start
  // start is a pulse of one tck period, long enough for the core's synchronizer
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
      bist_start  <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
      bist_start  <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_select <= dr_shift[0];
      bist_start  <= dr_shift[1];
    end else begin
      bist_start  <= 1'b0;
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= select_bypass ? bypass_shift : dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
