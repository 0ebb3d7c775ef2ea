// IEEE 1149.1 test access port with IDCODE, BYPASS and the private MBIST_CTRL, MBIST_STATUS
// and SCAN_SETUP instructions. One 80-bit shift register serves every data register, with TDI
// entering at the last bit of the selected length. trst_n resets the state, the instruction and
// the two setting flops asynchronously, so it acts while TCK is stopped and the first TMS bits
// after its release are taken. TDO is launched on the falling edge of TCK.

module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  output logic        scan_cg_force,
  input  logic [79:0] mbist_status
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'h8;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'h9;
  localparam logic [3:0] INSTRUCTION_SCAN_SETUP = 4'hA;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int DR_BITS = 80;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t         state;
  tap_state_t         state_next;
  logic [3:0]         instruction;
  logic [3:0]         ir_shift;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_next;
  logic [DR_BITS-1:0] dr_capture;
  logic [6:0]         dr_last;

  // State machine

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

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers

  always_comb begin
    dr_capture = '0;
    case (instruction)
      INSTRUCTION_IDCODE: begin
        dr_capture[31:0] = rewa_pkg::IDCODE;
        dr_last = 7'd31;
      end
      INSTRUCTION_MBIST_CTRL: begin
        dr_capture[0] = mbist_start;
        dr_last = 7'd0;
      end
      INSTRUCTION_MBIST_STATUS: begin
        dr_capture = mbist_status;
        dr_last = 7'(DR_BITS - 1);
      end
      INSTRUCTION_SCAN_SETUP: begin
        dr_capture[0] = scan_cg_force;
        dr_last = 7'd0;
      end
      default: begin
        dr_last = 7'd0;
      end
    endcase
  end

  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < DR_BITS; i++) begin
        if (i == int'(dr_last)) begin
          dr_next[i] = tdi;
        end else if (i < DR_BITS - 1) begin
          dr_next[i] = dr_shift[i+1];
        end else begin
          dr_next[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge tck) begin
    dr_shift <= dr_next;
  end

  // Settings

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      scan_cg_force <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      scan_cg_force <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == INSTRUCTION_MBIST_CTRL) begin
        mbist_start <= dr_shift[0];
      end
      if (instruction == INSTRUCTION_SCAN_SETUP) begin
        scan_cg_force <= dr_shift[0];
      end
    end
  end

  // Test data out

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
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
