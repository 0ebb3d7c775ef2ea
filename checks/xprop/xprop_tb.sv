// Four-state check that no control output of rewa_eq is unknown after reset

`timescale 1ns / 1ps

module xprop_tb;

  import rewa_pkg::*;

  // Resets are held for this many ring cycles, which covers both wavefronts
  // and at least five TCK cycles.
  localparam int RESET_RING_CYCLES = 40;

  // The one tone sent leaves LATENCY cycles after it enters, so the window
  // reaches past it.
  localparam int CHECK_CYCLES = LATENCY + 400;
  localparam int PRINT_LIMIT = 20;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.1;
    forever #0.339 core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #4.0 ring_clk = ~ring_clk;
  end

  initial begin
    #3.7;
    forever #20.0 tck = ~tck;
  end

  // Design
  logic                   core_rst_n;
  logic                   tone_valid;
  logic                   tone_first;
  logic [127:0]           tone_data;
  logic                   ch_valid;
  logic                   ch_ready;
  logic [11:0]            ch_tone;
  logic                   ch_half;
  logic [191:0]           ch_data;
  logic                   llr_valid;
  logic                   llr_first;
  logic [191:0]           llr_data;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic [15:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   trst_n;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rewa_eq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .tone_data      (tone_data),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .ch_tone        (ch_tone),
    .ch_half        (ch_half),
    .ch_data        (ch_data),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .llr_data       (llr_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Unknown outputs
  int  errors = 0;
  int  cycle = -1;
  bit  checking = 1'b0;
  bit  llr_seen = 1'b0;
  bit  ring_seen = 1'b0;

  function automatic void unknown(string signal, string when);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $error("%s is unknown %s (%.3f ns)", signal, when, $realtime);
    end
  endfunction

  function automatic string at_cycle();
    return $sformatf("in core cycle %0d after reset", cycle);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(ch_ready)) unknown("ch_ready", at_cycle());
      if ($isunknown(llr_valid)) unknown("llr_valid", at_cycle());
      if ($isunknown(llr_first)) unknown("llr_first", at_cycle());
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", at_cycle());
      if (llr_valid === 1'b1) begin
        llr_seen = 1'b1;
        if ($isunknown(llr_data)) unknown("llr_data", at_cycle());
      end
      if (ring_out_valid === 1'b1) begin
        ring_seen = 1'b1;
        if ($isunknown(ring_out_data)) unknown("ring_out_data", at_cycle());
      end
    end
  end

  // TAP
  // TMS changes on the falling edge and TDO is taken on the rising edge. TDO
  // is checked only where the previous step left the TAP in a shift state.
  logic [31:0] idcode_read;
  logic [3:0]  capture_read;

  task automatic tap_step(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift(input int bits, output logic [31:0] value);
    logic bit_value;
    value = '0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, bit_value);
      if ($isunknown(bit_value)) unknown("tdo", $sformatf("in shift bit %0d", i));
      value[i] = bit_value;
    end
  endtask

  task automatic tap_sequence();
    logic        ignored;
    logic [31:0] value;

    repeat (5) tap_step(1'b1, ignored);

    // Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0, ignored);
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
    tap_step(1'b0, ignored);
    tap_shift(32, value);
    idcode_read = value;

    // Update-DR, Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_step(1'b1, ignored);
    tap_step(1'b1, ignored);
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
    tap_step(1'b0, ignored);
    tap_shift(4, value);
    capture_read = value[3:0];

    // Update-IR, Run-Test/Idle
    tap_step(1'b1, ignored);
    tap_step(1'b0, ignored);
  endtask

  // Traffic
  // One ring read of a partition register and one tone, so that both output
  // words are seen with their valid high.
  task automatic ring_frame();
    repeat (4) @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {2'd0, 4'd1, 2'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data <= 16'h0000;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic one_tone();
    repeat (20) @(negedge core_clk);
    tone_valid <= 1'b1;
    tone_first <= 1'b1;
    tone_data <= {$urandom, $urandom, $urandom, $urandom};
    @(negedge core_clk);
    tone_valid <= 1'b0;
    tone_first <= 1'b0;
  endtask

  // Sequence
  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_data = {$urandom, $urandom, $urandom, $urandom};
    ch_valid = 1'b0;
    ch_tone = '0;
    ch_half = 1'b0;
    ch_data = {6{$urandom}};
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Every reset falls from high, with every clock running
    #10;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // trst_n rises with TMS high
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    fork
      tap_sequence();
      ring_frame();
      one_tone();
      repeat (CHECK_CYCLES) @(posedge core_clk);
    join
    checking = 1'b0;

    // Results
    if (!llr_seen) begin
      errors++;
      $error("llr_valid never rose, so llr_data went unchecked");
    end
    if (!ring_seen) begin
      errors++;
      $error("ring_out_valid never rose, so ring_out_data went unchecked");
    end
    if (idcode_read !== IDCODE) begin
      errors++;
      $error("IDCODE read as %h, so the TAP was not in Shift-DR where TDO was checked", idcode_read);
    end
    if (capture_read !== 4'b0001) begin
      errors++;
      $error("Capture-IR read as %b, so the TAP was not in Shift-IR where TDO was checked", capture_read);
    end
    $display("xprop: %0d core cycles checked after reset, %0d errors", cycle + 1, errors);
    if (errors != 0) begin
      $fatal(1, "xprop: FAIL");
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
