// IEEE 1149.1 host: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge

`timescale 1ns / 1ps

module tap_host (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [3:0] SCAN_SETUP = 4'hA;
  localparam logic [3:0] BYPASS = 4'hF;

  int errors = 0;

  // When the last data register scan captured and when it updated
  realtime capture_time;
  realtime update_time;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR: tap: %s (time %0t)", message, $realtime);
  endfunction

  task automatic step(input logic tms_value, input logic tdi_value = 1'b0);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
  endtask

  task automatic step_sample(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Reset
  // TMS is high while trst_n rises; the first rising edge after that sees TMS low and
  // moves Test-Logic-Reset to Run-Test/Idle, so it is an access in the first TCK cycle.
  task automatic pulse_trst();
    @(negedge tck);
    tms <= 1'b1;
    trst_n <= 1'b0;
    repeat (2) @(negedge tck);
    #5;
    trst_n <= 1'b1;
    #5;
    tms <= 1'b0;
    @(posedge tck);
  endtask

  // Ends in Run-Test/Idle, like every task below.
  task automatic release_trst();
    @(negedge tck);
    tms <= 1'b1;
    #5;
    trst_n <= 1'b1;
    @(posedge tck);
    step(1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0);
  endtask

  // Scans, each from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      step_sample(i == 3, instruction[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    capture_time = $realtime;
    for (int i = 0; i < width; i++) begin
      step_sample(i == width - 1, data_in[i], data_out[i]);
    end
    step(1'b1);
    @(negedge tck);
    update_time = $realtime;
    tms <= 1'b0;
    tdi <= 1'b0;
    @(posedge tck);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    end
  endtask

  task automatic read_data_register(input logic [3:0] instruction, input int width, output logic [127:0] value);
    load_instruction(instruction);
    shift_dr(width, '0, value);
  endtask

  task automatic write_data_register(input logic [3:0] instruction, input int width, input logic [127:0] value,
                                     output logic [127:0] previous);
    load_instruction(instruction);
    shift_dr(width, value, previous);
  endtask

  task automatic expect_idcode(input logic [127:0] value, input string when);
    if (value[31:0] !== rewa_pkg::IDCODE) begin
      fail($sformatf("IDCODE %s reads %h, expected %h", when, value[31:0], rewa_pkg::IDCODE));
    end
  endtask

endmodule
