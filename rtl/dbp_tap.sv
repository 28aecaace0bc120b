// IEEE 1149.1 test access port with IDCODE and the BIST control and status registers.
module dbp_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000,
  parameter logic [15:0] PART_NUMBER  = 16'hDB01,
  parameter logic [3:0]  VERSION      = 4'h1
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  output logic [7:0]  bist_mask,
  input  logic        bist_ack,
  input  logic        bist_active,
  input  logic [71:0] bist_status
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_CAPTURE     = 4'b0101;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = {VERSION, PART_NUMBER, MANUFACTURER, 1'b1};

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  logic        clear_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_bypass;
  logic [72:0] dr_shift;
  logic [72:0] dr_capture;
  logic [72:0] dr_shifted;
  logic        ack_sync;
  logic        active_sync;
  logic        handshake_busy;    // last request not yet released by its acknowledge
  logic        status_busy;       // status bus may be changing
  logic [71:0] status_held;
  logic [71:0] status_sample;
  logic        ctrl_update;
  logic        run_request;

  // ASYNCHRONOUS CLEAR
  // Scan holds test_mode high, which keeps trst_n from clearing the TAP flops mid-pattern.
  assign clear_n = trst_n | test_mode;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n)
      ir <= IR_IDCODE;
    else if (state_next == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // Undefined codes fall through to BYPASS
  assign select_idcode      = (ir == IR_IDCODE);
  assign select_bist_ctrl   = (ir == IR_BIST_CTRL);
  assign select_bist_status = (ir == IR_BIST_STATUS);
  assign select_bypass      = !select_idcode && !select_bist_ctrl && !select_bist_status;

  // CLOCK DOMAIN CROSSINGS
  dbp_sync u_sync_ack (
    .clk (tck),
    .d   (bist_ack),
    .q   (ack_sync)
  );

  dbp_sync u_sync_active (
    .clk (tck),
    .d   (bist_active),
    .q   (active_sync)
  );

  assign handshake_busy = bist_req || ack_sync;

  // The request and acknowledge are counted as busy too, because the synchronized
  // bist_active lags the start of the engines by two tck cycles.
  assign status_busy = handshake_busy || active_sync;

  // STATUS HOLD
  always_ff @(posedge tck) begin
    if (!status_busy)
      status_held <= bist_status;
  end

  assign status_sample = status_busy ? status_held : bist_status;

  // BIST REQUEST
  // An update during the handshake of the previous request is dropped, so that
  // bist_mask never moves while the clk side may still be sampling it.
  assign ctrl_update = (state == UPDATE_DR) && select_bist_ctrl && !handshake_busy;
  assign run_request = ctrl_update && dr_shift[8] && (dr_shift[7:0] != 8'h00);

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n)
      bist_mask <= 8'h00;
    else if (ctrl_update)
      bist_mask <= dr_shift[7:0];
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n)
      bist_req <= 1'b0;
    else if (run_request)
      bist_req <= 1'b1;
    else if (ack_sync)
      bist_req <= 1'b0;
  end

  // DATA REGISTERS
  // One shift register serves every instruction. The register length sets where tdi enters.
  always_comb begin
    if (select_idcode)
      dr_capture = {41'd0, IDCODE_VALUE};
    else if (select_bist_ctrl)
      dr_capture = {64'd0, 1'b0, bist_mask};
    else if (select_bist_status)
      dr_capture = {status_sample, status_busy};
    else
      dr_capture = 73'd0;
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[72:1]};
    if (select_idcode)
      dr_shifted[31] = tdi;
    if (select_bist_ctrl)
      dr_shifted[8] = tdi;
    if (select_bypass)
      dr_shifted[0] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // TDO
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
