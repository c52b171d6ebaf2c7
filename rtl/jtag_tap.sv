// IEEE 1149.1 test access port with IDCODE, BYPASS and two MBIST instructions, and no
// boundary register. Its flops are reset asynchronously by the synchronized trst_n, so the
// TAP sits in Test-Logic-Reset even with tck parked. An MBIST start is a level that crosses
// into clk through sync_2ff and stays up until the acknowledge comes back the same way; the
// status crosses into tck bit by bit, its result bits settling a cycle before done.
module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h0DA7_0001
) (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        trst_n_core,
  output logic        start_request,
  input  logic        start_taken,
  input  logic [11:0] status,
  output logic        wake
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

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_START = 4'b0010;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b0011;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic        tdo_q;
  logic        request_q;
  logic        ack_tck;
  logic [11:0] status_tck;
  logic        request_core;
  logic        ack_q;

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

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register, two low bits captured as 01
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register; tdi enters at the selected length
  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    case (instruction)
      INSTR_IDCODE:       dr_shifted[31] = tdi;
      INSTR_MBIST_STATUS: dr_shifted[11] = tdi;
      default:            dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= IDCODE;
        INSTR_MBIST_STATUS: dr_shift <= {20'd0, status_tck};
        default:            dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // tdo changes on the falling edge of tck
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // MBIST start request, held until the clk side acknowledges
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      request_q <= 1'b0;
    end else if (ack_tck) begin
      request_q <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == INSTR_MBIST_START) & dr_shift[0]) begin
      request_q <= 1'b1;
    end
  end

  sync_2ff u_request_sync (
    .clk(free_clk),
    .d  (request_q),
    .q  (request_core)
  );

  sync_2ff u_ack_sync (
    .clk(tck),
    .d  (ack_q),
    .q  (ack_tck)
  );

  for (genvar i = 0; i < 12; i++) begin : g_status_sync
    sync_2ff u_status_sync (
      .clk(tck),
      .d  (status[i]),
      .q  (status_tck[i])
    );
  end

  // clk side of the handshake, deaf while trst_n is seen low, which needs no tck edge; a
  // request that meets a core reset is acknowledged and dropped
  always_ff @(posedge clk) begin
    if (!trst_n_core) begin
      ack_q <= 1'b0;
    end else if (start_taken | (!rst_n & request_core)) begin
      ack_q <= 1'b1;
    end else if (!request_core) begin
      ack_q <= 1'b0;
    end
  end

  assign start_request = request_core & ~ack_q & trst_n_core;
  assign wake = request_core | ack_q;

endmodule
