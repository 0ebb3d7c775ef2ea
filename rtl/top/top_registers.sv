// Top identity, carrier size, status and error counters on the core side of the ring

module top_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        reg_error,
  input  logic        spacing_error_event,
  input  logic        first_error_event,
  input  logic        ch_error_event,
  input  logic        dropped_tone_event,
  input  logic        bist_running,
  input  logic        waiting_for_first,
  output logic [8:0]  carrier_blocks
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LATENCY = 8'h01;
  localparam logic [7:0] ADDRESS_CARRIER_BLOCKS = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_SPACING_ERRORS = 8'h04;
  localparam logic [7:0] ADDRESS_FIRST_ERRORS = 8'h05;
  localparam logic [7:0] ADDRESS_CH_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_DROPPED_TONES = 8'h07;

  localparam logic [15:0] LATENCY_VALUE = 16'(rewa_pkg::LATENCY);
  localparam logic [8:0] CARRIER_BLOCKS_RESET = 9'(rewa_pkg::MAX_BLOCKS);

  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0][15:0] counters;
  logic [COUNTERS-1:0] events;
  logic        write_request;
  logic        carrier_blocks_legal;

  assign write_request = reg_request && reg_write;

  // Counter order follows the address map from SPACING_ERRORS on
  assign events = {dropped_tone_event, ch_error_event, first_error_event, spacing_error_event};

  // A carrier size outside 1 to MAX_BLOCKS is refused with an error and leaves the register as it was.
  assign carrier_blocks_legal = reg_write_data[15:9] == 7'd0
                             && reg_write_data[8:0] != 9'd0
                             && reg_write_data[8:0] <= CARRIER_BLOCKS_RESET;

  // Carrier size

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carrier_blocks <= CARRIER_BLOCKS_RESET;
    end else if (write_request && reg_address == ADDRESS_CARRIER_BLOCKS && carrier_blocks_legal) begin
      carrier_blocks <= reg_write_data[8:0];
    end
  end

  // Counters

  // A write clears a counter, and an event in the same cycle is still counted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write_request && reg_address == ADDRESS_SPACING_ERRORS + 8'(i)) begin
          counters[i] <= {15'd0, events[i]};
        end else if (events[i] && counters[i] != 16'hFFFF) begin
          counters[i] <= counters[i] + 16'd1;
        end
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
        ADDRESS_ID: begin
          reg_read_data <= rewa_pkg::ID_VALUE;
          reg_error <= reg_write;
        end
        ADDRESS_LATENCY: begin
          reg_read_data <= LATENCY_VALUE;
          reg_error <= reg_write;
        end
        ADDRESS_CARRIER_BLOCKS: begin
          reg_read_data <= {7'd0, carrier_blocks};
          reg_error <= reg_write && !carrier_blocks_legal;
        end
        ADDRESS_STATUS: begin
          reg_read_data <= {14'd0, waiting_for_first, bist_running};
          reg_error <= reg_write;
        end
        ADDRESS_SPACING_ERRORS: reg_read_data <= counters[0];
        ADDRESS_FIRST_ERRORS: reg_read_data <= counters[1];
        ADDRESS_CH_ERRORS: reg_read_data <= counters[2];
        ADDRESS_DROPPED_TONES: reg_read_data <= counters[3];
        default: begin
          reg_read_data <= 16'd0;
          reg_error <= 1'b1;
        end
      endcase
    end
  end

endmodule
