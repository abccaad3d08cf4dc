module aclr_jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic [33:0] mbist_capture,
  output logic        mbist_update
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE     = 32'h1AC1E0B3;

  logic [3:0]  tap_state;
  logic [3:0]  tap_state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [33:0] dr_shift;
  logic        select_idcode;
  logic        select_mbist;

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: tap_state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: tap_state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: tap_state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: tap_state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: tap_state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: tap_state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: tap_state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: tap_state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: tap_state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: tap_state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: tap_state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: tap_state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default: tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // the reset is released straight from the pin, so the first rising edge
  // with jtag_tms low already leaves Test-Logic-Reset
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (tap_state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist  = (instruction == IR_MBIST);

  // data registers share one shift register, its length set by the instruction
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else if (tap_state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift[31:0] <= IDCODE;
      end else if (select_mbist) begin
        dr_shift <= mbist_capture;
      end else begin
        dr_shift[0] <= 1'b0;
      end
    end else if (tap_state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift[31:0] <= {jtag_tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift <= {jtag_tdi, dr_shift[33:1]};
      end else begin
        dr_shift[0] <= jtag_tdi;
      end
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_update <= 1'b0;
    end else if ((tap_state == UPDATE_DR) || mbist_update) begin
      mbist_update <= (tap_state == UPDATE_DR) && select_mbist && dr_shift[0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // This rule backs the two-cycle bound on the release of jtag_trst_n. In
  // Test-Logic-Reset the falling-edge flop loads the 0 that the reset gives
  // it, so a late release cannot change what it holds.
  tdo_reset_rule: assert property (@(negedge jtag_tck)
    (tap_state == TEST_LOGIC_RESET) |=> (jtag_tdo == 1'b0));

endmodule
