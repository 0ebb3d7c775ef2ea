// Partition settings and event counters on the core side of the ring

module partition_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        reg_error,
  input  logic        erasure_event,
  input  logic        tone_event,
  input  logic        held_load_event,
  output logic [15:0] noise_var,
  output logic [15:0] refine_step,
  output logic [15:0] llr_scale
);

  localparam logic [7:0] ADDRESS_NOISE_VAR = 8'h00;
  localparam logic [7:0] ADDRESS_REFINE_STEP = 8'h01;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h02;
  localparam logic [7:0] ADDRESS_ERASURES = 8'h03;
  localparam logic [7:0] ADDRESS_TONES = 8'h04;
  localparam logic [7:0] ADDRESS_HELD_LOADS = 8'h05;

  logic [15:0] erasures;
  logic [15:0] tones;
  logic [15:0] held_loads;
  logic        write_request;

  assign write_request = reg_request && reg_write;

  // Settings

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      noise_var <= rewa_pkg::NOISE_VAR_RESET;
      refine_step <= rewa_pkg::REFINE_STEP_RESET;
      llr_scale <= rewa_pkg::LLR_SCALE_RESET;
    end else if (write_request) begin
      case (reg_address)
        ADDRESS_NOISE_VAR: noise_var <= reg_write_data;
        ADDRESS_REFINE_STEP: refine_step <= reg_write_data;
        ADDRESS_LLR_SCALE: llr_scale <= reg_write_data;
        default: ;
      endcase
    end
  end

  // Counters

  // A write clears a counter, and an event in the same cycle is still counted. ERASURES and
  // HELD_LOADS saturate, TONES wraps.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      erasures <= 16'd0;
      tones <= 16'd0;
      held_loads <= 16'd0;
    end else begin
      if (write_request && reg_address == ADDRESS_ERASURES) begin
        erasures <= {15'd0, erasure_event};
      end else if (erasure_event && erasures != 16'hFFFF) begin
        erasures <= erasures + 16'd1;
      end

      if (write_request && reg_address == ADDRESS_TONES) begin
        tones <= {15'd0, tone_event};
      end else if (tone_event) begin
        tones <= tones + 16'd1;
      end

      if (write_request && reg_address == ADDRESS_HELD_LOADS) begin
        held_loads <= {15'd0, held_load_event};
      end else if (held_load_event && held_loads != 16'hFFFF) begin
        held_loads <= held_loads + 16'd1;
      end
    end
  end

  // Read and error

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_read_data <= 16'd0;
      reg_error <= 1'b0;
    end else if (reg_request) begin
      reg_error <= 1'b0;
      case (reg_address)
        ADDRESS_NOISE_VAR: reg_read_data <= noise_var;
        ADDRESS_REFINE_STEP: reg_read_data <= refine_step;
        ADDRESS_LLR_SCALE: reg_read_data <= llr_scale;
        ADDRESS_ERASURES: reg_read_data <= erasures;
        ADDRESS_TONES: reg_read_data <= tones;
        ADDRESS_HELD_LOADS: reg_read_data <= held_loads;
        default: begin
          reg_read_data <= 16'd0;
          reg_error <= 1'b1;
        end
      endcase
    end
  end

endmodule
